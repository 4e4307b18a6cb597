Release 1.1
===========

Release 1.1 is commit ``f6c87fd``. Both levels are signed off.

How it was made
---------------

1. A clean clone of commit ``d69a6aa`` under ``/var/cache`` with an empty ``build/`` folder and an empty ``HOME``. ``make signoff NUM_CORES=8 TOP_CORES=6`` ran there from 22:55. It built the partition from synthesis to its ECO and views (23:26) and ran the partition's whole sign-off run (``SIGNOFF PASS``, 29 passed; the lock N/A under ``/var/cache``). Its top then stopped in detailed routing as try Z did (``top_rtl_closure.rst``), and the run was stopped.
2. The clone was moved to commit ``3a51b43`` (detailed routing stops at its 30th iteration) and ``make signoff`` started again at 23:50. It ran the partition's whole run again (``SIGNOFF PASS``, 29 passed) and built the top from synthesis into its ECO, where it was stopped once try Z2 had shown the ECO's later rounds to be worse.
3. The clone was moved to commit ``926b12b`` (the ECO keeps its best round). ``make top-eco TOP_CORES=6`` ran the top's ECO again on the routed top of step 2, whose inputs that commit did not change; it kept round 2 of 3 (GDS at 01:53). No input of the partition changed between ``d69a6aa`` and ``926b12b``: ``flow/common/eco.tcl`` changed only behind ``ECO_KEEP_BEST``, which the partition's rule does not set.
4. In the same build, by hand: ``make latency-synth``, ``make -k scan-shift flat-timing flat-timing-kit latency-final fourstate-final utilization``, ``make -k flat-timing flat-timing-kit handoff-top bus-plan bus-plan-slack`` (flat timing needs the top's whole run, so its first try failed on the missing report, as it should), ``make handoff-part`` and ``make top-picture``.
5. From a clean checkout beside the lock (``/work``) with ``build/`` linked to that build: the top's whole run with ``--record`` at ``926b12b`` with ``signoff/pending`` removed (``SIGNOFF PASS``, 30 passed), which wrote ``runs/signoff.csv``; then ``signoff run --release`` of the partition at ``926b12b`` and of the top at ``f6c87fd``, which adds only that file, the layout picture, the removal of ``signoff/pending`` and run records.

Verdicts
--------

================================== =================================================================================================
Run                                Verdict
================================== =================================================================================================
``corr_part`` release run          ``SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (lock compared)
``corr_top`` whole run, recorded   ``SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
``corr_top`` release run           ``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults`` (lock and record compared)
``make scan-shift``                ``SCAN PASS`` at both levels: partition 2 chains (1,449 and 1,448 flops), top 4 chains (5,796, 5,792,
                                   2,359 and 83 flops), 0 of 128 pattern bits wrong on each
``make flat-timing``               ``FLAT TIMING PASS`` in func and shift at the slow and fast corners. Func slow: setup +0.314 ns
                                   internal, +0.117 ns at the top's ports; func fast: hold +0.049 ns internal, +0.082 ns at the ports
``make flat-timing-kit``           ``FLAT TIMING PASS`` with the kit's cell Liberty 0.1.4: func slow setup +0.134 ns (ports +0.023 ns),
                                   func fast hold +0.012 ns
``make latency-synth``,            ``LATENCY PASS``: ADC pins to the accumulators 8 cycles in every partition, segment end to the new
``latency-final``                  phase 15 cycles, on the synthesized and final netlists
``make fourstate-final``           ``FOURSTATE PASS``
``make utilization``               partition 51.9% at the floorplan (60.7% finished), top 51.9% of its own area at the floorplan
                                   (243,393 um2 of cells and 186,361 um2 of code SRAMs; 57.9% finished)
``make handoff-part``,             ``HANDOFF PASS`` at both levels
``handoff-top``
``make bus-plan bus-plan-slack``   ``BUS PLAN PASS``; the tables are in the bus plan chapter
================================== =================================================================================================

Figures of the top's whole run: setup +0.159 ns (func, slow; ``prof_ready`` to ``u_readout.prof_data[43]``), +1.385 ns typical, +2.089 ns fast; hold +0.049 ns (func, fast; ``u_readout.fifo[1].entry[30]`` to ``u_readout.fifo[7].entry[30]``, a scan path); IR drop VDD 0.236% (2.84 mV) and VSS 0.196% (2.36 mV); clock slew 97.5 ps at the typical corner; clock latency 2.562 ns, skew 0.550 ns, port skew 0.226 ns (clk) and 0.386 ns (host_clk); power 191.1 mW in the workload run (168.1 mW in the partitions' and code SRAMs' views); cell area 293,686 um2; wire 1,054 mm; 0 DRC and router violations; mutants 27 of 30 and 19 of 20 with the survivors of release 1.0; coverage 100% of lines and branches; die 4,613,112 um2 against at most 4,616,000.

The clock pins of the four partitions arrive at 0.936, 1.119, 1.205 and 1.248 ns at the slow corner and 0.478, 0.601, 0.664 and 0.695 ns at the fast corner (flat timing), 0.312 and 0.217 ns apart, against the 0.107 ns that the port budgets leave for wire and clock difference. Every crossing meets setup (at least +2.017 ns at the slow corner) and hold (at least +0.189 ns at the fast corner).
