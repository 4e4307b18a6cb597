Partition: first route at LAGS 24
=================================

``corr_part`` at LAGS 24 (1065 x 888.4 um, 8 threads) was taken through the flow's clock tree, global route, detailed route and finishing to ``6_final.odb`` and ``6_final.gds``, with the SRAM clock pins on the register tree and decap cells placed before detailed routing. Figures are from the flow's own reports (``6_finish.rpt``, ``5_global_route.rpt``, ``5_route_drc.rpt``), with the flow's extracted parasitics. The sign-off command's whole run was not made on this database.

=========================== =====================================
Figure                      Value
=========================== =====================================
Global route overflow       0 (24.8% of the routing resources)
Detailed route violations   0
Setup, slow                 WNS 0.00 ns, TNS 0.00 ns (worst +0.45)
Hold, fast                  -0.03 ns, 5 endpoints
Slew, capacitance, fanout   0 violations
Design area                 558,018 um2, 61% of the core
=========================== =====================================

Utilization rose from 51.9% at the floorplan to 61% with the clock tree, hold and repair buffers, as the flow's notes for this kit lead one to expect (15 to 20 points). The clock tree's report gives a setup skew of 1.64 ns between a bus entry register and the dump bank's clock gate, which is a gated branch against a free one rather than skew among registers.

::

    finish report_worst_slack
    worst slack max 0.45
    finish hold_violation_count
    hold violation count 5

ECO and sign-off
----------------

The ECO stage (``make part-eco``) added 42 hold buffers, 4 antenna diodes and 2 output buffers on the scan outputs, and rerouted 89 nets. Its first six attempts failed and each gave a fix now in the scripts: the platform's RC settings for the resizer (RSZ-0089), room for hold cells beside the SRAM keep-out (DPL-0036), extraction in a session of its own because extracting in the ECO's session dropped the router's patch wires (DRT-1010), and fillers placed from a session that reads the ECO's DEF, because filler placement did not end in the ECO's own session. One antenna net (Metal2 ratio 292 against 200) stayed after five repair rounds, because decap cells had filled every gap near its gate. ``decap.tcl`` now places only ``sg13g2_decap_8``, which left room for the diodes.

The whole sign-off run (``signoff run signoff/corr_part.toml -j 8``) on the ECO's database:

=========================== =====================================
Figure                      Value
=========================== =====================================
Setup, slow                 +0.383 ns
Hold, fast                  +0.072 ns
DRC, router, antenna        0, 0, 0
Slew, capacitance, fanout   0 violations
IR drop                     VDD 0.335%, VSS 0.117% (limit 1.5%)
Clock                       latency 1.709 ns, skew 0.209 ns, port skew 0.154 ns, slew 62 ps
Power                       41.6 mW (workload run)
Utilization                 60.65%
=========================== =====================================

Verdict SIGNOFF FAIL, on ``crossings`` (a shift-mode entry for ``rst_n`` matched nothing, because shift mode holds it by case analysis; the entry was removed after the run), ``record`` (no row in ``runs/signoff.csv``) and the open mutants. The first run also failed ``structure`` on ``code_out[7:6]``, which are 0 by specification and now have an ``[[allow]]`` entry, and ``electrical`` on the scan outputs, which the ECO now buffers. The stricter antenna deck and metal density were not checked, and the SRAMs are black boxes to DRC and LVS.
