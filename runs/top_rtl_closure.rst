The top's last setup misses, at their cause
===========================================

Release 1.0 (``release_1_0.rst``) missed setup at the slow corner by 0.242 ns on 8 endpoints. An endpoint report of its sign-off layout (OpenSTA on the sign-off database and parasitics, every endpoint within 0.6 ns) named two causes: ``u_sequencer.pixels`` (-0.24 ns, 8 endpoints), whose late enable synthesis had folded into the carry-in of the 32-bit ripple incrementer, and ``u_phase_loop.stage4`` (-0.18 ns, 21 endpoints within 0.6 ns), whose stage chains two full CORDIC iterations. The next worst were ``u_readout.prof_data`` (+0.13 ns), ``u_phase_loop.stage2`` and ``u_register_file.read_data`` (+0.22 ns) and ``u_phase_loop.stage3`` (+0.43 ns). Each try below ran ``make top-eco TOP_CORES=6`` from synthesis on the partition of release 1.0 (its content unchanged). Slack is the flow's own, at the slow corner.

==== =========== ============================================ ============== ======================================================================
Try  Commit      Change                                       Reached        Outcome
==== =========== ============================================ ============== ======================================================================
W    ``b6327fc`` PIXELS counts from a registered completion;  tree           After the tree's repair -0.252 ns on ``u_phase_loop.stage3`` (not
                 only the phase loop's stage 4 forms its                     restructured). Cells +1,700 um2 at synthesis. Stopped.
                 second iteration for both signs of the first
X    ``f39e3f4`` All three paired stages restructured         route step     No setup violation after the tree; +0.016 ns after the route step's
                                                                             repair. Utilization at the floorplan 53.2% of the own area, over the
                                                                             52% +- 1% band. Stopped.
Y    ``e93bcc9`` The flops of one register share their reset  detailed route 51.7% at the floorplan. +0.170 ns after the tree. Global-route
                 tie                                                         overflow 13. The route step's repair began at -2.655 ns and left
                                                                             -1.561 ns on ``u_sequencer.dropped`` (15 endpoints). Stopped.
Z    ``d69a6aa`` DROPPED counts from a registered drop        detailed route No setup violation after the tree; +0.051 ns after the route step's
                                                                             repair. Detailed routing held 20 to 40 violations, then stalled.
                                                                             Stopped.
Z2   ``3a51b43`` Detailed routing stops at its 30th iteration ECO            21 router violations left, 0 after the ECO's first round. ECO rounds
                                                                             read setup -0.236 to -1.441 ns; round 2 +0.159 ns against sign-off's
                                                                             constraints.
R    ``926b12b`` The ECO keeps its best round                 sign-off       See below.
==== =========== ============================================ ============== ======================================================================

Try W. The pixel counter's enable is now a register (``counted``), so the 32-bit incrementer starts from a flop; ``pixels`` left the violators. Only stage 4 of the phase loop took the restructure of ``phase_loop_timing.rst``, to save area. Synthesis then mapped the whole module anew, and stage 2 to stage 3, which had had +0.43 ns in the release, became the worst path after the tree: -0.290 ns at placement estimates on ``u_phase_loop.stage2[39]`` to ``stage3[30]``, 47 cells of two chained adders (6.7 ns of data path), with the launching flop's clock 0.37 ns later than the capturing flop's. The module's stages have the same form, so the restructure belongs in all three.

Try X. With all three paired stages restructured (proved equivalent to the release's RTL with eqy: 56 partitions, basecase and induction, PASS in 5 minutes at 3 jobs), the tree step found no setup violation, and the route step's repair at global route took 18 violating endpoints to +0.016 ns. The top's cells at the floorplan grew by 8,814 um2 (the design area 4,180,888 to 4,189,702 um2), and ``scripts/check_floorplan_top.py`` read 53.2% of the own area against the specification's 52% (band 1%).

Try Y. 1,911 of the top's cells at the floorplan were tie cells on the RESET_B pins of flops without a reset, one per pin, as the flow's ``repair_tie_fanout`` gives them; its ``-max_fanout`` option was tried on the synthesized netlist and still gave 1,921 ties. ``flow/corr_top/ties.tcl`` now lets the flops of one register share a tie in runs of up to 8 at the end of the floorplan step: 1,907 flops on 243 ties, 1,664 ties removed, 12,076 um2 less. Utilization at the floorplan read 51.7%. After the tree, setup was +0.170 ns. At global route (overflow 13), the route step's repair started at -2.655 ns on ``u_sequencer.dropped[23]`` and left -1.561 ns on ``dropped[25]``; at placement estimates on the same database that path had +0.53 ns. The path runs from ``running`` through the run and bank logic into the carry-in of DROPPED's 32-bit incrementer, the form that PIXELS had had.

Try Z. The drop is now registered too (``dropping``), and a drop still waiting at a write of DROPPED is counted after the clear (interface chapter). The top's bench passes (15 of 15), and the top's mutants read 90% and 95% with the release's survivors (``make mutants-top``). The tree step found no setup violation. Global-route overflow was 57. The route step's repair took 21 violating endpoints to +0.051 ns and left hold at -0.046 ns on 2 endpoints. Detailed routing came down to 20 to 40 violations by its 13th iteration and then stayed there: shorts and spacing of register-file nets (``threshold``, ``config_pixel_segments``, ``request_wdata``) against the supply straps on Metal4 at the upper code SRAM's pin edge and with each other on TopMetal1 over that SRAM (x 670 to 760 um, y 390 to 490 um), the only layer free above it. Its 34th iteration then ran for over 25 minutes on two threads with no progress line, and the run was stopped.

Try Z2, the same RTL with detailed routing stopped at its 30th iteration (commit ``3a51b43``), repeated Z exactly to global route and left 21 violations. The flow's final report of the routed top read setup +0.16 ns with no slew or capacitance violation. The ECO's first round routed its changes and the 21 violations to 0 in 14 iterations. Its rounds read, against the flow's constraints:

===== ============ =========== ============================
Round Setup, ns    Hold, ns    Slew / capacitance violations
===== ============ =========== ============================
0     -0.133       -0.063      0 / 2
1     -0.236       -0.035      0 / 0
2     -0.282       +0.049      0 / 0
3     -0.630       +0.052      0 / 0
4     -1.441       +0.052      0 / 1
===== ============ =========== ============================

OpenSTA on round 2's and round 4's databases with their slow-corner extraction and sign-off's functional constraints read +0.159 ns (``u_readout.prof_data[43]``, from ``prof_ready``) and -1.441 ns (``u_readout.read_pointer[1]`` to ``u_readout.prof_data[24]``). In round 4 the path ran through ``fanout8942``, a buf_1 on 0.305 pF with 1.9 ns of slew (1.41 ns of delay), and an a221oi_1 with 1.2 ns of slew: design repair judges the nets that it makes without parasitics (EST-0027). Round 2's -0.282 ns against the flow's constraints lies on ``rst_n`` through the reset bypass to the counters' RESET_B pins, which only the flow's constraints time, since they leave ``test_mode`` free; the shift mode's constraints read no violation on that database. The ECO now keeps its best round (commit ``926b12b``): a round that leaves the layout worse than the best before it, with fewer slew and capacitance violations first, then hold met, then setup, ends the rounds, and the best round's database is the result. On Z2 that is round 2.

Try R, commit ``926b12b``, is the release build (``release_1_1.rst``): the routed top of Z2's inputs, built in a clean clone, with the ECO run again. Its rounds read, against the flow's constraints, setup -0.236, -0.282 and -0.630 ns and hold -0.035, +0.049 and +0.052 ns; round 3 was worse than round 2, so the rounds ended and round 2's layout is the result. Its whole sign-off run reads ``SIGNOFF PASS`` (30 passed): setup +0.159 ns at the slow corner on ``prof_ready`` to ``u_readout.prof_data[43]``, hold +0.049 ns at the fast corner, no slew, capacitance, DRC or router violation. Utilization at the floorplan is 51.9% of the own area (243,393 um2 of cells: two more flops than Y and DROPPED's new logic). Flat timing passes at both corners in both modes, also with the kit's later cell Liberty (+0.134 ns).
