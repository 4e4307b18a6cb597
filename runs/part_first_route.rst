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

The remaining hold misses are for the ECO stage (``make part-eco``), which was written but had not produced its database when this record was made, and the abstracts (``make part-abstract``) depend on it. The top's placement and trial clock tree therefore used views written from the partition's clock-tree database.
