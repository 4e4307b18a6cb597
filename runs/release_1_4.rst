Release 1.4, not made
=====================

Release 1.4 was to carry the third plan for the partition's entry paths (``runs/part_bus_registers.rst``, Third plan): the bus inputs without port buffers, and every repair keeping the bus registers at their masters, so that each entry path's cells and routed wire lie within the specification's 200 um and ``make check-entry-paths`` joins ``make signoff``. The top's flow was release 1.3's. It was to be made like release 1.3: one uninterrupted ``make signoff`` from a clean checkout, with ``build/`` empty and an empty ``HOME``, then ``signoff run --release`` at both levels beside the lock, one after the other.

It was not made. Its partition met the bound and signed off, but the top built on it ended its ECO at setup -0.213 ns. Commit ``b210ac7`` takes the plan off the flow again, and release 1.3 (``31e1c3e``) stays the release.

Every attempt ran in a clean clone of its commit beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to an empty folder under ``/var/cache``:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

Attempt 1
---------

Commit ``41fe90c``, started at 11:09:29 UTC on 26 December 2026. It stopped after two minutes, in the partition's resize step: the hook before design repair held the bus registers dont-touch before it gave the inputs outside the buses their port buffers, and ``insert_buffer`` on ``scan_en``, whose loads include the bus registers' scan enables, stopped with ``RSZ-3006``. A trial build of the next version then found that design repair stops the same way with the registers dont-touch (``u_uplink.rd_own_valid``), and that the setup repair of ``remove_rebuffer_chains`` still sized ``smp_q[0]`` up. Commits ``14e19cf`` and ``d91ca31`` mend both: the port buffers come first, design repair runs without ``sg13g2_sdfrbpq_2`` instead, and the repair helpers are wrapped once a session, so that every setup repair holds the registers (``flow/corr_part/keep_repairs.tcl``).

Attempt 2
---------

Commit ``d91ca31``, started at 11:23:11 UTC. It stopped at 13:05:20 UTC in the top's ECO with ``make: *** [flow/top.mk:116: ...] Error 2``. Nothing was rerun by hand.

The partition:

- Every repair held 322 bus registers, antenna repair's PLACED marks were set back to fixed after global routing (1) and detailed routing (3), and detailed routing ended at 0 violations. Its ECO started from setup +0.019 ns and hold -0.060 ns and ended its first round at +0.019 and +0.053 ns in both modes; it found nothing to repair in round 2. Every figure equals the trial build's (``runs/part_bus_registers.rst``, Third plan).
- ``make check-entry-paths``: ``check_floorplan: 0 violations``, the longest routed wire from a pin to its register 172.8 um (``smp_in[33]``).
- ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, from 12:01 to 12:12 UTC: setup +0.108 ns on ``u_downlink.smp_q[10]`` to ``u_downlink.data_d1[21]``, hold +0.064 ns, 40.59 mW.

The top, built on this partition with release 1.3's flow: its LEF is the same file as release 1.3's partition's, and only the timing views differ. Global placement again diverged and went back to an earlier iteration (``GPL-0324``), at overflow 0.224 against release 1.3's 0.199, and design repair at placement resized 289 cells and inserted 233 buffers (release 1.3: 69 and 111). Global routing's congestion iterations stopped on their limit of overflow increases (``GRT-0230``) with an overflow of 165 (Metal3 18, Metal4 83, Metal5 57, TopMetal1 7), against 12 after all 100 iterations in release 1.3, in the strip's logic west of the code SRAMs (x 295 to 390 um, y 250 to 500 um), one track over on each tile. The route step's repair on global routes read setup -0.45 ns on the phase loop's ``stage5[13]``, and detailed routing ended at 4 violations at its limit of 30 iterations (9072, 2964, 2816, 246, 93, 89, ...). The routed and extracted top read setup -0.184 ns and hold +0.034 ns before the ECO in the functional mode, within 5% of the period.

The ECO's first round repaired setup by its own timing to +0.185 ns and routed to 0 violations, but the routed round read setup -0.213 ns and hold +0.056 ns, on the phase loop's CORDIC from ``stage4[43]`` to ``stage5[13]`` (6.8 ns of cells and wire). Its second round then stopped in ``buffer_overloaded_nets``: the slew report names ``u_register_file.read_select[9]$_DFFE_PN0P_/SCD`` without the backslashes that the database keeps before a bit index's brackets, and the procedure, finding no such pin, stopped the ECO (``eco: violating pin ... is not in the block``). Commit ``7f58bc7`` looks the pin up with the brackets escaped when the plain name is not found.

Attempt 2's ECO again, with the fix
-----------------------------------

To learn whether the fix would let the top close, the top's ECO was run again on a copy of attempt 2's build (its partition, views and routed top), in a checkout of ``7f58bc7``, by the ECO's command of ``flow/top.mk`` at six threads; it ended at 13:32 UTC with exit code 0. Its first round gave the same figures as attempt 2's, to the picosecond. Its second round buffered one overloaded net at its driver, and routed to setup -0.376 ns and hold +0.062 ns; being worse than the first, it ended the ECO, which kept round 1 at setup -0.213 ns. The top's whole run would then have failed on setup, so the ECO's rounds do not close this top.

======== ================ ============== ============================================== ===================
Round    Setup, func, ns  Hold, ns       Repairs                                        Repair's own setup
======== ================ ============== ============================================== ===================
before   -0.184           +0.034                                                        
1 (kept) -0.213           +0.056         60 resized and 32 buffers by design repair;    +0.185 ns
                                         16 resized, 32 buffers by setup repair; 35
                                         hold buffers
2        -0.376           +0.062         12 resized and 6 buffers; 9 resized and 34     +0.088 ns
                                         buffers; 1 overloaded net buffered
======== ================ ============== ============================================== ===================

Each round's repair read the top 0.4 to 0.5 ns better than the routed round did, as release 1.2's rounds had read their own new nets 0.1 to 1.4 ns better on the register file's read.

Attempt 3
---------

Commit ``7f58bc7``, started at 13:06:28 UTC, before the ECO above had ended. It was stopped by hand at 13:41 UTC, in the partition's ECO, once the ECO above had shown that the top would end at -0.213 ns: up to that ECO its inputs were attempt 2's, and the runs repeat exactly at a fixed thread count.

What limits the plan
--------------------

The partition of the third plan passed every check that was run on it: its whole sign-off run and ``make check-entry-paths``. Scan shift, flat timing, the latency testbench, four-state reset and utilization were not run on it, since ``make signoff`` runs them after the top. What failed is the top's flow on a partition whose timing views changed. The top's global placement diverged in release 1.3's build and in this one (``GPL-0324``) and went back to an earlier iteration each time, and from there the two tops differ: the strip's congestion (overflow 12 or 165), the detours of its long nets, and the phase loop's CORDIC, whose 6.8 ns of cells and wire leave a few tenths of a nanosecond in the 7.518 ns period once the clock's uncertainty and the flop's setup are taken. Two builds cannot tell how much of the difference the partition's views made and how much the point where placement went back. A release with this partition needs a top whose placement does not diverge, which was not worked out. ``make check-entry-paths`` stays out of ``make signoff``, and the entry paths stay open with their three plans (README, Closed and open).
