Release 1.3
===========

Release 1.3 mends the findings of the review of release 1.2 (chapter Design review, Review of release 1.2) at their causes: the register file's read multiplexer is off the clock-domain crossing, the strip's clock tree is built band by band, the top's nets are held to a transition limit of the flow's own, and the phase loop's proof no longer depends on where its sources lie. It is made like release 1.2: one uninterrupted ``make signoff`` from a clean checkout, with ``build/`` empty and an empty ``HOME``, then ``signoff run --release`` at both levels beside the lock.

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

After attempt 1, the ECO at the new margin of 0.3 ns was run by hand on a copy of attempt 1's routed top (its ``base`` results in a build of its own, the ECO's recipe of ``flow/top.mk`` at commit ``67ff1d4``, six threads). This is a probe and not part of any release. Its rounds read setup +0.191 and +0.284 ns and hold +0.040 and +0.052 ns. Round 3 found nothing to repair, and round 2 was kept. ``scripts/flat_timing.sh --stage final --liberty kit --mode func`` on it (its own extraction) read ``FLAT TIMING PASS`` with setup +0.091 ns at the slow corner and hold +0.032 ns at the fast corner. But detailed routing held 1 or 2 violations for over 100 iterations in round 1, and round 2 ended with ``eco: 2 routing violations at the end``, which sign-off's routing check would fail. Neither sign-off nor the other project checks were run on it. The next attempt will show whether the ECO's routing closes in the release build.
