Release 1.3
===========

Release 1.3 mends the findings of the review of release 1.2 (chapter Design review, Review of release 1.2) at their causes: the register file's read multiplexer is off the clock-domain crossing, the strip's clock tree is built band by band, the top's nets are held to a transition limit of the flow's own, and the phase loop's proof no longer depends on where its sources lie. It is made like release 1.2: one uninterrupted ``make signoff`` from a clean checkout, with ``build/`` empty and an empty ``HOME``, then ``signoff run --release`` at both levels beside the lock. Release 1.3 is commit ``31e1c3e``, from attempt 2 below: both levels read ``SIGNOFF PASS`` in its release runs.

Development runs
----------------

The changes were judged on one top, built in a checkout of its own with the partition of release 1.2 (its views and GDS), at four to six threads. Its synthesis, floorplan, placement and clock tree ran with the read-select registers, the band roots and the transition limit. Global routing and the route step were then run in variants of their hooks from the same tree (``runs/top_route.rst``, The routing plan over the code SRAMs), and the variant that the main branch keeps was taken on through the route step, the final report and the ECO.

The tree, on placement estimates (``clock tree:`` lines of the tree's log):

=================== ================== ==================
Band root           Slow, ns           Fast, ns
=================== ================== ==================
``clock_band_w``    3.031 to 3.175     1.342 to 1.413
``clock_band_0``    3.079 to 3.251     1.423 to 1.501
``clock_band_1``    3.053 to 3.195     1.430 to 1.494
``clock_band_2``    3.080 to 3.154     1.434 to 1.462
partition flops     3.112              1.456
=================== ================== ==================

Release 1.2's tree read 2.940 to 3.273 ns at the slow corner on the same estimates, and 0.743 ns of spread once routed. Setup after the tree read -0.36 ns (-0.63 ns in release 1.2).

After global routing with the closure and 100 congestion iterations the overflow was 13. The route step's repair on global routes resized 319 cells, inserted 335 buffers on 264 nets (402 slew violations at the new limit on the first try) and 13 hold buffers, and read setup -0.00 ns and hold +0.01 ns. Detailed routing reached 0 violations at its 14th iteration (7436, 2134, 2030, 169, 109, 87, 21, 17, 17, 3, 3, 1, 1, 0; 775 s for the route step at five threads).

The routed and extracted top before its ECO read setup -0.129 ns and hold -0.016 ns in the functional mode, 0 slew and 0 capacitance violations (the ECO's own timing, both corners). Flat timing of the routed top (``scripts/flat_timing.sh --top-stage route --part-stage final``) read:

============================ ================= ================= ==================================
Route stage, before the ECO  Slow              Fast              Release 1.2's final top (release build)
============================ ================= ================= ==================================
Setup, func, inside          -0.129 ns         +4.521 ns         +0.152 ns slow
Hold, func, inside           +0.085 ns         -0.016 ns         +0.051 ns fast
Top registers' spread        0.331 ns          0.186 ns          0.743 and 0.437 ns
Partition ``clk`` pins       0.109 ns          0.042 ns          0.048 and 0.020 ns
============================ ================= ================= ==================================

The pins' spread came from the spine: the router put the down branch's three segments on Metal4 and most of the up branch's on Metal2, and a buf_8 repeater driving a Metal4 segment took 0.173 ns against 0.152 ns on Metal2. The segments' drivers are buf_16 since (``flow/corr_top/clock_tree.tcl``). The top's register spread at the slow corner stays over the specification's bound of 0.30 ns. The band roots' inputs arrived within 0.054 ns of each other, so most of it is within the bands' own trees once routed.

The ECO's first round, at a setup margin of 0.1 ns and with the extra hold uncertainty on the 115 registers that the partitions launch into, read setup +0.125 ns and hold +0.051 ns in both modes with 0 slew and capacitance violations. Its second read +0.072 ns, so the first was kept.

The request field checker of ``register_file.v`` was run under Icarus in a bench of the register file alone (eight reads, the request and the fields set together at a host_clk edge): the first version reported 7 false errors, the committed one 0, and 1 when the address was changed while the request was high.

Release build
-------------

Attempt 1
~~~~~~~~~

Commit ``d46e5d1``, in a clean clone beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to an empty folder under ``/var/cache``:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It started at 02:18:23 UTC and stopped at 04:07:17 UTC with ``make: *** [Makefile:141: signoff] Error 2``, in ``make flat-timing-kit``. Nothing was rerun by hand in the build. The steps' ends, from the build's file times:

=============================================== ===========
Step                                            UTC
=============================================== ===========
Top floorplan                                   02:53:11
Partition whole run's report                    03:03:41
Top placement                                   03:07:49
Top clock tree                                  03:09:38
Top global route                                03:14:14
Top route step (752 s)                          03:26:50
Top ECO's GDS                                   03:43:26
Top whole run's report                          03:58:43
Stop in ``make flat-timing-kit``                04:07:17
=============================================== ===========

- Partition: the same figures as release 1.2, since its RTL and flow did not change: ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, setup +0.334 ns, hold +0.065 ns, 40.13 mW, 60.1% finished, floorplan check 0 violations.
- Top global route: overflow 12 (Metal4 11, TopMetal1 1), against 417 in release 1.2. The tree's band roots and their trims as in the development runs, 21 delay buffers, no band buffer added after the tree, and both code SRAMs' clock pins on the gap's tree.
- Top route step: the repair on global routes read setup -0.07 ns and hold +0.05 ns. Detailed routing came down to 2 violations and stopped at its iteration limit (7423, 2022, 1779, 166, 113, 56, 24, 18, 18, 5, 4, 4, 2, 2, then 1 or 2 for 14 iterations). The ECO's first round routed them. Release 1.2's route had reached 0 by itself at its 11th iteration; the development top with the same plan reached 0 at its 14th, so the last two were not looked into.
- Top ECO, each round routed, extracted and timed in both sign-off modes:

  ======== ================ ============== ================ =============================
  Round    Setup, func, ns  Hold, ns       Setup, shift, ns Slew and capacitance
  ======== ================ ============== ================ =============================
  before   +0.173           -0.033         +25.253          0 and 0
  1 (kept) +0.167           +0.040         +25.253          0 and 0 (4 slews over the flow's 1.0 ns limit)
  2        +0.165           +0.052         +25.254          0 and 0
  ======== ================ ============== ================ =============================

  Release 1.2's rounds read -2.140, -1.355, -0.306, -0.107 and +0.152 ns. Round 2 was 0.002 ns worse in setup, so the ECO kept round 1 and its hold of +0.040 ns (release 1.2: +0.051 ns).
- Top whole run: ``SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. Setup +0.167 ns slow, +2.102 ns typical, +2.622 ns fast; hold +0.040 ns fast. IR drop 0.22% (2.64 mV). 184.46 mW. Clock skew 0.388 ns (0.707 ns in release 1.2); port skew of ``clk`` 0.218 ns (0.212); clock slew 102.1 ps (95.65). Mutants 90% and 95%, coverage 100% and 100%, 0 router and 0 DRC violations.
- ``make scan-shift``: ``SCAN PASS`` at both levels.
- ``make flat-timing``: ``FLAT TIMING PASS``. Func, slow: setup +0.167 ns inside, +1.102 ns at the top's ports. Func, fast: hold +0.040 ns inside, +0.068 ns at the ports. Partition ``clk`` pins within 0.071 ns slow and 0.032 ns fast, against 0.107 ns. Worst hold from P0 into the top +0.118 ns fast (``u_phase_loop.peak_word[4]``; release 1.2 +0.091 ns). The top's registers spread 0.407 ns slow and 0.214 ns fast, over the specification's 0.30 and 0.20 ns, against 0.743 and 0.437 ns in release 1.2.
- ``make flat-timing-kit``: ``FLAT TIMING FAIL: func/slow``, setup -0.022 ns on ``u_phase_loop.stage4[44]`` to ``u_phase_loop.stage5[13]``, the phase loop's CORDIC, where the platform's Liberty reads +0.167 ns. Hold at the fast corner +0.021 ns. Shift mode and func at the fast corner passed.
- The latency testbench on the netlists, the four-state reset simulation, utilization and the equivalence proof did not run, since make stopped.

``runs/corr_top_layout_1_3_attempt1.png`` is the top of this build, drawn from its ECO's GDS by ``flow/corr_top/picture.py``.

Cause. The ECO repaired setup to a margin of 0.1 ns, sized on release 1.2's worst path, a wire-dominated read across the code SRAMs that the kit's cell Liberty read 0.061 ns slower. With the read path fixed the worst path is the phase loop's CORDIC, about 4 ns of cells, which the kit's cells, 3 to 6% slower, read 0.189 ns slower.

Fix. The ECO repairs setup to 0.3 ns (``flow/top.mk``, commit ``67ff1d4``). The whole ``make signoff`` starts again from an empty ``build/`` for the next attempt.

After attempt 1, the ECO at the new margin of 0.3 ns was run by hand on a copy of attempt 1's routed top (its ``base`` results in a build of its own, the ECO's recipe of ``flow/top.mk`` at commit ``67ff1d4``, six threads). This is a probe and not part of any release. Its rounds read setup +0.191 and +0.284 ns and hold +0.040 and +0.052 ns. Round 3 found nothing to repair, and round 2 was kept. ``scripts/flat_timing.sh --stage final --liberty kit --mode func`` on it (its own extraction) read ``FLAT TIMING PASS`` with setup +0.091 ns at the slow corner and hold +0.032 ns at the fast corner. But detailed routing held 1 or 2 violations for over 100 iterations in round 1, and round 2 ended with ``eco: 2 routing violations at the end``, which sign-off's routing check would fail. Neither the other project checks nor a complete sign-off run were made on it then. In this session a whole run of ``corr_top`` (``signoff run signoff/corr_top.toml``, four cores, from a clone away from the lock) was started on the probe's top and stopped by its own time-out of 90 minutes before drc, lvs and mutants had ended. Every check that it finished passed, routing among them: 0 violations, 0 shorts and 0 open nets of 17,301 by the router's checker. So the 2 violations that the ECO's router named in its last report (Metal5 shorts of one net with the supply stripes over the lower code SRAM) are not in the database that the ECO wrote; its wire for that net holds no Metal5 piece where the report put them. Why the router's last report and the database differ was not found.

Attempt 2
~~~~~~~~~

Commit ``7c83d26`` (``67ff1d4``'s flow, with records only after it), in a clean clone beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to an empty folder under ``/var/cache`` and an empty ``HOME``, by the same command as attempt 1. A first start of it in a clone away from the lock, where sign-off's lock check would not have compared anything, was stopped after five minutes, in the partition's global routing, and the attempt was started again beside the lock.

It ran from 05:33:50 to 08:24:01 UTC and exited 0. Nothing was rerun by hand. Development runs of the third plan for the register spread (below) shared the machine, so it took longer than attempt 1. The steps' ends, from the build's file times:

=============================================== ===========
Step                                            UTC
=============================================== ===========
Partition's GDS after its ECO                   06:20:32
Partition's timing views (one session a corner) 06:21:14
Top floorplan                                   06:21:40
Top placement                                   06:37:36
Top clock tree                                  06:40:14
Top global route                                06:46:26
Top route step (1,025 s)                        07:03:36
Top ECO's GDS                                   07:49:39
Top whole run's record (``runs/signoff.csv``)   08:05:58
Flat timing, platform's and kit's Liberty       08:07:30, 08:10:13
End of ``make equiv-phase-loop``                08:24:01
=============================================== ===========

Up to the ECO every figure equals attempt 1's, as the flow's inputs did (the partition, its views, the top's global route with overflow 12, and detailed routing's counts 7423, 2022, 1779, 166 and on to 2 at its limit). The ECO then ran as the probe had:

======== ================ ============== ================ ============================================ ==========================
Round    Setup, func, ns  Hold, ns       Setup, shift, ns Repairs                                      Slew and capacitance
======== ================ ============== ================ ============================================ ==========================
before   +0.173           -0.033         +25.253                                                       0 and 0
1        +0.191           +0.041         +25.256          72 resized, 18 buffers, 35 hold buffers      0 and 0 (4 slews over the flow's 1.0 ns limit)
2 (kept) +0.284           +0.052         +25.253          9 resized, 12 buffers, 1 hold buffer         0 and 0
3                                                         nothing to repair
======== ================ ============== ================ ============================================ ==========================

Both rounds ended with ``eco: 2 routing violations at the end`` from the router's last report, which sign-off's routing check below does not find in the database (see the probe above).

- ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``: setup +0.334 ns, hold +0.065 ns, 40.13 mW, as in release 1.2.
- ``SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``, routing 0 violations, lvs and drc passed. The run wrote the figures that commit ``31e1c3e`` adds to ``runs/signoff.csv``: setup +0.284 ns, hold +0.052 ns, 184.45 mW, cell area 308,600 um2, wire 1,128,430 um.
- ``make scan-shift``: ``SCAN PASS``, 0 of 128 pattern bits wrong on every chain (partition 1,449 and 1,448 flops; top 5,796, 5,792, 2,439 and 83).
- ``make flat-timing``: ``FLAT TIMING PASS``. Func, slow: setup +0.284 ns inside, +1.089 ns at the top's ports. Func, fast: hold +0.052 ns inside, +0.067 ns at the ports. Worst hold from P0 into the top +0.119 ns fast. Partition ``clk`` pins within 0.071 ns slow and 0.032 ns fast. The top's registers spread 0.407 ns slow and 0.213 ns fast, reported and not judged.
- ``make flat-timing-kit``: ``FLAT TIMING PASS``. Setup +0.091 ns slow, hold +0.032 ns fast inside, +0.057 ns at the ports; worst hold from P0 into the top +0.082 ns fast.
- ``make latency-synth latency-final``: ``LATENCY PASS``, 8 and 15 cycles on both netlists. ``make fourstate-final``: ``FOURSTATE PASS``.
- ``make utilization``: partition 51.9% at the floorplan (60.1% finished), top 52.8% of its own area at the floorplan (59.7% finished); both floorplan checks 0 violations.
- ``make equiv-phase-loop``: ``EQUIV PASS phase_loop: 37 of 37 partitions proven against 24ae31d in 431 s``.

``make check-entry-paths``, which ``make signoff`` does not run, was run afterwards on the build: 36 violations, the routed wire from ``phase_in[4]`` to its register 401.5 um, as on release 1.2's partition.
Release runs
~~~~~~~~~~~~

The whole runs wrote ``runs/signoff.csv`` in the build's checkout, committed as ``31e1c3e``, which adds to ``7c83d26`` only that file. ``signoff run --release`` then ran at both levels from a clean clone of ``31e1c3e`` beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to attempt 2's build and an empty ``HOME``, after ``make signoff`` had ended:

- **``SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``**, lock and record compared, from 08:18:54 to 08:25:41 UTC.
- **``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults``**, lock and record compared, from 08:26:39 to 08:32:58 UTC.

The top's release run was first started together with the partition's, at 08:18:54. The partition's run empties its own sign-off folder as it starts, and the top's lvs check, which takes the partition's sign-off as the proof that the block inside is clean, found none and reported ``ERROR lvs`` (``nothing shows that this macro is clean``). That run was stopped, its three DRC processes with it, and the top's release run started again once the partition's had passed. The two release runs are to run one after the other.

Figures of the release runs:

- ``corr_part``: setup +0.334 ns slow, hold +0.065 ns fast, IR drop VDD 0.34% (4.09 mV) and VSS 0.11% (1.34 mV), 40.13 mW, ``clk`` port skew 0.116 ns and clock slew 58.1 ps, mutants 96.7% and 95%, coverage 100% and 100%, 0 router and 0 DRC violations. Release 1.2's partition gave the same figures, and its picture drawn from this build (``runs/corr_part_layout.png``) is the same file.
- ``corr_top``: setup +0.284 ns slow, +2.092 ns typical, +2.616 ns fast; hold +0.052 ns fast, +0.086 ns typical, +0.134 ns slow. IR drop VDD 0.18% (2.14 mV) and VSS 0.22% (2.63 mV). 184.45 mW, 160.76 mW of it in the partitions' and code SRAMs' views. Clock skew 0.387 ns, ``clk`` port skew 0.219 ns, ``host_clk`` 0.008 ns, clock slew 102.3 ps at the typical corner. Mutants 90% and 95% (27 of 30, 19 of 20), coverage 100% and 100%, 0 router and 0 DRC violations, outline 1080.00 x 4271.40 um. ``runs/corr_top_layout.png`` is drawn from this build's ECO GDS by ``flow/corr_top/picture.py``.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 from its release build and release runs (``runs/release_1_2.rst``, attempt 6), release 1.3 from attempt 2's.

========================================================== ================================ ================================
Figure                                                     Release 1.2 (``61516e0``)        Release 1.3 (``31e1c3e``)
========================================================== ================================ ================================
Top global route overflow                                  417                              12 (Metal4 11, TopMetal1 1)
Top detailed routing in the route step                     0 at its 11th iteration          2 at its limit of 30 iterations
Routed and extracted top before its ECO, func, setup slow  -2.140 ns                        +0.173 ns
Same, hold fast                                            -0.158 ns                        -0.033 ns
ECO rounds (kept)                                          4 (4th), setup margin 0.4 ns     2 (2nd), setup margin 0.3 ns
ECO round 1: resized, buffers, hold buffers                50, 31, 55                       72, 18, 35
ECO later rounds: resized, buffers, hold buffers           5, 3, 3 and two more rounds      9, 12, 1
Top's registers' spread, flat timing, slow and fast        0.743 and 0.437 ns               0.407 and 0.213 ns
Partition ``clk`` pins, flat timing, slow and fast         0.048 and 0.020 ns               0.071 and 0.032 ns
Partition pin-to-register wire, ``make check-entry-paths`` 401.5 um, 36 violations (later)    401.5 um, 36 violations       
Sign-off setup, partition and top                          +0.334 and +0.152 ns             +0.334 and +0.284 ns
Sign-off hold, partition and top                           +0.065 and +0.051 ns             +0.065 and +0.052 ns
Flat timing with the kit's cell Liberty, setup and hold    +0.091 and +0.019 ns             +0.091 and +0.032 ns
Top clock skew, ``clk`` port skew, clock slew              0.707 ns, 0.212 ns, 95.7 ps      0.387 ns, 0.219 ns, 102.3 ps
Power, top and partition                                   184.7 and 40.1 mW                184.5 and 40.1 mW
``make signoff``, from an empty ``build/``                 1 h 54 min                       2 h 50 min, beside development runs
========================================================== ================================ ================================

Worse than release 1.2, with the reasons: the partition ``clk`` pins (0.071 against 0.048 ns at the slow corner), since the spine's segments now lie on other layers in the routed top, within the 0.107 ns budget; the ``clk`` port skew (0.219 against 0.212 ns) and the clock slew (102.3 against 95.7 ps), which follow from the band roots' trees and stay under their limits of 0.5 ns and 150 ps; and the route step's detailed routing, which stops at its limit with 2 violations over the lower code SRAM where release 1.2's reached 0, and which the ECO's first round routes. Hold at the top is +0.052 ns against +0.051 ns.

The spread of the top's registers
---------------------------------

The top's registers spread 0.407 ns at the slow corner and 0.214 ns at the fast corner in flat timing of attempt 1's build, over the specification's 0.30 and 0.20 ns. Two plans had been tried: release 1.2's band buffers added after the tree (0.743 and 0.437 ns) and the band roots of release 1.3, trimmed at the tree's step (0.407 and 0.214 ns). The cause of what remains was read on attempt 1's top, by band, in sessions of the flow (OpenROAD, the flow's corners, each register at the middle of its early and late arrival, as the tree's step measures it). The flat timing figures are about 5% larger, since they take the late arrival with the SDC's derates.

==================== =========================== =========================== ===========================
Band, slow corner    Tree's step (placement)     Global routes (route step)  Routed and extracted
==================== =========================== =========================== ===========================
``clock_band_0``     2.881 to 3.053, mean 2.961  2.850 to 3.041, mean 2.940  2.907 to 3.105, mean 2.990
``clock_band_1``     2.947 to 3.089, mean 3.036  2.914 to 3.123, mean 3.036  3.021 to 3.209, mean 3.128
``clock_band_2``     2.974 to 3.048, mean 2.998  2.961 to 3.050, mean 2.995  3.048 to 3.121, mean 3.077
``clock_band_w``     2.925 to 3.069, mean 3.018  3.104 to 3.236, mean 3.190  3.152 to 3.295, mean 3.240
All bands            0.208 ns apart              0.386 ns apart              0.388 ns apart
==================== =========================== =========================== ===========================

At the tree's step the bands' means lay within 0.075 ns, and band w, the column west of the code SRAMs, had received two trim buffers (``clock_delay_19`` and ``clock_delay_16``), because its estimate was 0.151 and then 0.072 ns early. Once routed it was the latest band, 0.25 ns after band 0. Its tree has seven buffer levels from its root to its leaves, against five for band 0 (a traced register of each), and each routed level took 0.11 to 0.17 ns, more than its estimate. Global routes already showed this: the bands' means on them differ from the routed and extracted ones by 0.05 to 0.09 ns, so a trim made on global routes carries to the routed top, where one made on placement estimates does not.

Third plan: trims on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/corr_top/clock_retrim.tcl``, sourced at the start of the route step's repair (``global_repair.tcl``) when ``TOP_CLOCK_RETRIM`` is 1, takes out the branch trims of the tree's step (those of the four bands and of the spine; the strip's common chain stays) and places them again on global routes: each branch is delayed by buf_8 stages at its head until the middle of its registers' arrivals at the slow corner meets the latest branch's, and then the band that holds the earliest register gets a stage more as long as that narrows the spread. Each edit's nets are routed by incremental global routing under the TopMetal1 keep-outs, with detailed placement in between. The tree's procedures and its trim loop moved to ``clock_procs.tcl``, which both steps share; the tree's step, rerun with them on attempt 2's placement (``do-4_1_cts`` at six threads), wrote the same ``clock tree:`` lines, slack figures and repair counts as attempt 2's.

On attempt 1's global routes (a session on its ``5_1_grt.odb``) it took out 6 trims; without them the branches' middles lay at 2.961 to 3.007 ns, the spine's latest. It added three delay buffers (bands 0, w and 2) and one more on band 1, and read 0.238 ns at the slow corner and 0.136 ns at the fast corner on global routes, against 0.386 and 0.199 ns before. The committed version of the script, run the same way on attempt 2's global routes (equal to attempt 1's), gave the same figures. It is off by default (``TOP_CLOCK_RETRIM = 0`` in ``flow/corr_top/config.mk``), because the development top below did not route with it; the development build sourced it without the switch.

The whole top was then built with the third plan in a development build (a checkout of ``7c83d26`` with the changes, ``build/`` with attempt 1's partition, six threads, ``make top-eco``). Its synthesis, floorplan, placement, tree and global route equal attempt 1's; the tree's log and global routing's overflow of 12 are the same. In its route step the trims read as above, and the repair on global routes read setup -0.10 ns and hold +0.06 ns (attempt 1: -0.07 and +0.05 ns), with 309 cells resized, 333 buffers inserted and 1 hold buffer (attempt 1: 309, 333 and 12). Detailed routing then did not converge: 8852, 2579, 2537, 296, 233, 208, 158, 131, 121, 121, 92, 92, 63 and on to 31 violations at its limit of 30 iterations, in 1 h 50 min, against 2 violations in 17 minutes for attempt 1. From the 10th iteration on, every violation lay over the east end of the lower code SRAM (x 925 to 1000 um, y 175 to 300 um, Metal4 at the SRAM's south edge, Metal5 and TopMetal1 over it), on nets that run from north of the upper SRAM to south of the lower one (buffers of the placement's repair, the code store's write data and ``read_data``). The same nets cross there in attempt 1, so the trims' edits and the changed repair moved routing over the SRAM from a state that closed to one that does not, and one run cannot tell a cause from chance.

Flat timing of the two routed tops before their ECOs (``scripts/flat_timing.sh --top-stage route --part-stage final --mode func``, each top's own extraction, the platform's cell Liberty):

=============================== ======================== ========================
Route stage, before the ECO     Release 1.3 (attempt 2)  Trims on global routes
=============================== ======================== ========================
Top's registers' spread, slow   0.401 ns                 0.270 ns
Top's registers' spread, fast   0.211 ns                 0.145 ns
Partition ``clk`` pins          0.071 and 0.032 ns       0.071 and 0.032 ns
Setup, func, slow, inside       +0.173 ns                +0.194 ns
Hold, func, fast, inside        -0.033 ns                +0.016 ns
=============================== ======================== ========================

So the third plan meets the specification's bound at both corners on the routed top, with better setup and hold than the release's route stage, and what stops it is detailed routing over the lower code SRAM. The development top's ECO was stopped in its first round's detailed routing, at 22 violations after 30 iterations (3132, 571, 458, 116, 87, 83, 83, 29, 25 and on between 19 and 26), to free the machine for the partition's trials (``runs/part_bus_registers.rst``, Second plan); its final layout was not made.
