The clock spine of repeaters
============================

In release 1.1 the spine was one net from a buffer at the foot of the service channel to a tap beside each partition's ``clk`` pin, guided onto a TopMetal1 track. Its extraction in the release's sign-off run reads 2.1 kohm and 0.41 pF: the routed spine of the base layout lies on Metal4 (3,726 um) with 84 um of TopMetal1, and the ECO, which added six diodes to it, routed it again on Metal2 (2,701 um) and Metal4 (1,117 um) without guides. Its taps' inputs saw slews of 0.48 to 0.90 ns, and the pins arrived at 0.936, 1.119, 1.205 and 1.248 ns at the slow corner. The tree had been balanced with clock wires estimated as Metal5 across and TopMetal1 upright, where the routed clock nets lie on Metal3 and Metal5 across and Metal2 and Metal4 upright. The runs below were made on the partition of release 1.1, in builds of their own.

=========== ================================================ =========== ==============================================================
Run         Change                                           Reached     Outcome
=========== ================================================ =========== ==============================================================
A           Trunk of buf_8 a half pitch, hub, branches,      tree        Trims chosen from pairs of buf_16 to buf_2 left each inner pin
            trims chosen by search                                       0.100 ns from its outer pin, since the outer path has 894 um
                                                                         more wire. The strip then needed 2.2 ns of delay and the tree
                                                                         stopped at its 40 delay buffers. Stopped.
B           Trunk of buf_16 a pitch, trims placed like the   ECO         Pins within 0.003 ns slow and 0.001 ns fast at placement.
            outer repeaters, clock wires as Metal3 and                   Detailed routing reached 0 violations at its 21st iteration.
            Metal4, flow constraints and ECO of this release             Routed and extracted, 0.045 ns slow and 0.017 ns fast.
B, tree     The strip's branches share a chain at the root;  tree        21 delay buffers instead of 39. The band buffers' twin placed
            band twins count tree buffers                                7 times on 11 split nets.
B, GRT      Clock nets given Metal3 to Metal4 in global      global      Overflow 46 (62 before), but the spine's guides stayed on
            routing                                          route       Metal2. Not kept.
=========== ================================================ =========== ==============================================================

Run B. In the first routed top with the new spine, eight of its nets were named like their buffers, and OpenSTA read their SPEF nodes as pins and dropped their parasitics (176 STA-1652 warnings in the final report). The nets now take a suffix. With them renamed in a copy of the base layout, extracted by the kit's rules with the sign-off scaling of capacitance (1.12 slow, 0.88 fast) and timed in the functional constraints, one corner a session, the pins read:

======== ======== ======== ======== ======== ========
Corner   P0       P1       P2       P3       Spread
======== ======== ======== ======== ======== ========
slow     1.626    1.623    1.601    1.580    0.045
fast     0.709    0.708    0.698    0.692    0.017
======== ======== ======== ======== ======== ========

Seven of the eight branch segments lay on Metal2 and one, on P3's path, on Metal4, which is why P3 comes first. A segment on the other layer moves its pin by about 0.04 ns.

The ECO of run B stopped at its first repair (EST-0104, inconsistent parasitics state), after the FIFO leaves' split had edited nets on the database while the estimator watched. With the parasitics set up again after each hook, the same ECO ran through: before it setup -0.706 ns and hold -0.056 ns in the functional mode, after its first round -0.080 ns and +0.022 ns, and no slew or capacitance violation.

The strip's registers were balanced against the partitions' flops with the placement estimate of the spine, 1.617 ns at the pins at the slow corner, which the routed spine did not reach, so they ended later than P0's latest flop there and about aligned at the fast corner. Flat timing's crossing table holds that balance on every final top.
