The top in the outline of the RTL freeze
========================================

The outline now carries an area limit of 4,616,000 um2, against the earlier 1105.44 x 4324.32 um (4,780,305 um2). The earlier outline's own area outside the strip held almost no logic: channels of 22.58 um, a 20.16 um service channel and a 20.28 um east margin. The tries below sized them from what they carry and kept the strip near the area of the 180-row strip that routed. Every try ran from a clean synthesis of the top against the rebuilt partition's views, eight threads, ``make top-grt``, and was judged at global route. The global router's cell is 7.2 um.

Tries
-----

=== =============================================================================================================== ================== ===========================================================================================================================
Try Outline                                                                                                         Reached            Outcome
=== =============================================================================================================== ================== ===========================================================================================================================
A   strip 184 rows, service channel 13.92, channels 3.68                                                            floorplan          pdngen stopped (PDN-0179): see the third table of the design review
B   as A, pdngen mended                                                                                             detailed placement DPL-0036 on three scan flops that global placement had put into the service channel, whose rows are 12.92 wide
C   as B, the strip's cells in an inclusive region                                                                  global placement   routability overflow grew from 4,078 to 31,867 and HPWL to 1.78e9 (0.63e9 in B); stopped
D   as B, strays moved back into the strip after placement                                                          global route       overflow 35,233; buses between partitions routed over the partitions
E   pitch 892.92 (channels 4.52), P0 lifted 1.26, north 1 row                                                       global route       overflow 35,746; partition inputs' diodes legalized into the service channel
F   as E, no diode on buses across a channel                                                                        global route       overflow 5,530; ties left in the service channel, 115 ties north of P3
G   as F, ties follow their loads, P3's inputs share 15 ties                                                        global route       overflow 1,007 at the strip's north-west corner under P0's pin column
H   service channel 20.16, strip 178 rows, P0 lifted 2.52                                                           global route       overflow 2,454, over and between the code SRAMs and at P0's pin column
I   as G, diodes on nets over 50 um, FIFO leaves to 300 um                                                          clock tree         the branch balancing chased the latest branch round by round and ran out of its 40 delay buffers
J   as I, balanced on the first latest branch                                                                       global route       overflow 218 (186 gate copies, 204 diodes), at the foot of the service channel
K   as J, placement density 0.60                                                                                    global route       overflow 230
L   as J, Metal2 and Metal3 derated less in service channel                                                         global route       the region adjustment gave Metal3 32 million tracks (the router's capacity wrapped round); stopped
M   as J, 100 congestion iterations                                                                                 global route       overflow 310
N   as J, strays moved back only if wider than the rows, and scan_en buffers that drive strip cells moved amid them global route       overflow 188
O   as N, placement density 0.62                                                                                    global route       overflow 1,612
P   as N, congestion accepted, detailed routing to resolve it                                                       detailed route     violations 6,149, 1,551, 345, 235, 202, 173, 149, 147 after 15 iterations, falling by 2 to 20 an iteration of 4 to 15 minutes
Q   as P, the service pair joined to no rail in the strip's top 15 rows below its top rail (pdn.tcl)                detailed route     global route overflow 158, then 6,259 and 397 violations after 6 iterations, stopped
R   as Q, code SRAMs 21.6 um west of the partitions' east edge (an east corridor)                                   global route       overflow 821, of which over 600 at the service channel's foot and over P0's south-west corner
S1  as Q, every other Metal5 mesh pair ends at the code SRAMs' west sides (sram_mesh.tcl)                           global route       overflow 188 (foot 115, SRAM band 73); setup after the tree -1.1 ns behind rebuffer chains in the phase loop
S2  as S1, SRAM gap 90 um                                                                                           detailed route     overflow 155 (foot 103, SRAM band 52); detailed routing 7,956, 1,682, 408, 209 (6), 111 (9), 45 (10), 14 (21), 0 (31)
S3  as S1, SRAM gap 105 um                                                                                          global route       overflow 105 (foot 53, SRAM band 52); kept as a fallback
T   S2's placement; no clock net across a code SRAM, antennas repaired on global routes (clock_bands.tcl)            detailed route     overflow 110; detailed routing 8,179, 2,602, 2,204, 265, 171, 126, 69, 20, 14, 14, 7, 7, 0 (13)
U   T rebuilt from its floorplan; rebuffer chains out after the tree, code SRAM inputs kept from repair             ECO                overflow 125; detailed routing 3 left after 64 iterations (rst_n into P0); ECO setup -0.242 ns, electrical clean
=== =============================================================================================================== ================== ===========================================================================================================================

Try D: channels. A 3.68 um channel lies within one global-routing cell or across an edge between two, and every edge across a channel had no capacity, because the partitions block every layer on both sides. The router took each bus around, over the partitions::

    Metal2           56958         44602           78.31%             1 /  8 / 12347
    Metal3           92821         69999           75.41%            24 /  1 / 19427
    Total           456542        200606           43.94%            32 / 30 / 35233

The channels are now 4.52 um, the partition pitch 892.92 um (on the Metal3 track grid, so the west pins stay on tracks) and P0 sits 1.26 um (later 2.52 um) above the strip's top row, which puts each channel's facing pins inside one gcell row. The floorplan check holds that.

Tries E and F: diodes. ``antennas.tcl`` puts a diode beside every partition input, and with no rows in a channel the legalizer put each one into the service channel, so every bus went there and back (net ``rd_1[22]``: a diode at x 11.42 um for a pin at x 224.5 um). A bus across a channel is a 4.5 um wire and now gets no diode, nor does a net that a tie drives.

Try G: ties. Global placement puts a few of the strip's cells into the service channel beside P0. They are moved back into the strip after placement, and their reset ties (``repair_tie_fanout`` gives every flop without a reset one) stayed behind, 300 um up the service channel. The ties now follow their loads. P3's 115 north inputs had one tie each, too many for the row north of P3 with their horizontal jogs, and each run of 8 neighbouring inputs now shares one tie (15 ties).

Try G's overflow sat where the 168-row tries of the earlier outline overflowed: at the strip's top under P0's pin column and over P0 beside it (x 0 to 350 um, y 650 to 1000 um), on the downlink launch nets, the service nets and the clock spine, and a little at the code SRAMs' west ends. Against the outline that routed, the strip had lost 6 um of its corridor west of the code SRAMs and the service channel 6 um, and 76 strays from the service channel had joined the corner. Try H goes back to the earlier service channel and corridor and takes the area from the strip's height, which loses 2 rows against the 180-row strip, and from the east margin.

Tries I to P: the service channel's foot. With the diodes of short nets gone (a net under 50 um carries at most about 10 um2 of top-level metal, a ratio of 100 to the smallest input gate behind a partition pin against the limit of 200) and the FIFO leaves back to at most 300 um (186 gate copies in place of 386), the overflow fell to 218. What was left sat where the service nets enter the service channel: the vertical edges at y 684 um, in the channel's two gcell columns, had a capacity of 7 and 16 against a use of 11 and 20, and the nets that did not fit went round over P0's south-west corner. Scan_en's tree had left some of its buffers in the service channel beside P0 while they drove strip cells, and their branches climbed the channel. Moving them amid their loads brought the overflow to 188. A lower density spread the strip's cells into the service channel (121 strays) and made it worse.

The balancing of the tree's branches (``clock_tree.tcl``) aimed each round at the latest branch of that round. With three branches within one delay stage of each other they overtook each other in turn until the 40 delay buffers ran out (try I). It now aims at the latest branch before any delay.

Tries P and Q: routing with the congestion. ``congestion.tcl`` makes every global route of the flow accept congestion, and antenna repair at global route, which checks congestion again (GRT-0232), is left to the diodes of ``antennas.tcl``, the repair after detailed routing and the ECO. In P detailed routing came down from 6,149 violations to 147 in 15 iterations and was still falling, by 2 in the last iteration, which took 15 minutes; it was stopped there. In Q the service channel's pair was kept off the rails of the strip's top 15 rows, which took the global overflow to 158, but detailed routing stood at 397 after 6 iterations and was stopped for P. Neither reached a routed database, so the top's ECO and whole sign-off run were not made, and the outline of the RTL freeze is open (``signoff/pending``, ``top_layout``). The committed flow is that of try Q.

Tries R to S3: the code SRAMs. Try P's last violations lay over the lower code SRAM's east half and at the gap's west mouth. Over an SRAM only Metal5 and TopMetal1 are free: Metal4 is its supply pins and obstructions, 0.26 um apart. Global routing took 124 nets over the lower SRAM on TopMetal1 in Q, two to a gcell in its east half, and a net that had to move north there needed a TopMetal1 jog at every Metal5 mesh pair. Where TopMetal1 was full, detailed routing dropped to Metal4 and shorted the SRAM's supply pins::

    Short net:VDD net:net7554 725.6600 270.7550 725.8600 277.3450 Metal4
    Short net:u_code_store.ram_wdata[24] net:VSS 729.9800 270.7550 730.1800 277.3450 Metal4
    Short net:net9075 net:net9390 709.1200 269.1800 710.7600 270.8200 TopMetal1

An east corridor (R) took the crossings that it offered, but the corridor west of the SRAMs lost the same width and the placement then overflowed at the service channel's foot; R was not routed. Over the SRAMs the mesh only straps their supply pins, so every other pair now ends at the SRAMs' west sides (S1). The pairs left, 30.24 um apart, still cross every segment of every supply pin. Global routing could not show the gain, since it does not see the jogs, and S1's placement lost 1.1 ns in the phase loop to repair's rebuffer chains. With the gap between the SRAMs at 90 um (S2) the mouth's overflow fell from 73 to 52 and detailed routing converged: 14 violations at iteration 21 and none at 31, in 32 minutes at six threads. Its own antenna repair then stopped the route step, because its reroute of the diodes' nets left guides that detailed routing refused as congested (DRT-0352). Antenna repair now accepts the congestion as global routing does, the route step writes its database as detailed routing leaves it, and the ECO's antenna rounds follow. A gap of 105 um (S3) left less overflow at global route (105) but was not routed, since S2 had converged.

Try S2 to a routed top. Detailed routing of S2 was run again with antenna repair accepting the congestion and the route step's own antenna repair left out: 0 violations after 31 iterations, 29 minutes at six threads, the same trajectory as before. The flow's final report then stopped on the supply connectivity check (PSM-0069): pdngen gives each Metal5 stripe a pin shape at the die's east edge, and those of the 16 stripes that now end at the code SRAMs floated. ``sram_mesh.tcl`` now removes them with the stripes, and the routed database of S2 was mended by that same procedure (``remove_mesh_stubs``) instead of being run again from its floorplan; nothing else in it changed. Its final report read WNS -0.27 ns and TNS -2.12 ns at the slow corner against the flow's constraints, before the ECO.

A rebuild of the top from the committed files (``make top-route`` in a fresh work folder, synthesis to detailed routing at six threads) repeated S2: global route overflow 155, slack after the route step's repair -0.89 ns (setup) and -0.47 ns (hold) under global-route estimates, and detailed routing 7,956, 2,092, 1,682 ... 14 (21) ... 0 violations after 30 iterations in 24 minutes.

Try T: clock wires across the code SRAMs and antennas. Try S2's run before its ECO failed the clock slew limit at 92 of 2,440 clock pins, 811 ps at worst at ``u_phase_loop.peak_word[9]/CLK``, and its ECO spent over an hour routing antenna diodes. Every clock pin over 150 ps sat on a net whose driver lay across a code SRAM from it: FIFO leaves whose flops lay on both sides of the upper SRAM (up to 407 ps), register-tree branch buffers in the gap between the SRAMs that drove single flops north of the upper one (``clknet_5_26_0_clk_regs``, 1.8 mm of wire), and host_clk leaves across the lower SRAM (up to 312 ps). The tree builder's clustering does not see the SRAMs, which block Metal1 to Metal4. The strip is now parted into bands (south of the lower SRAM, the gap, north of the upper SRAM, and the column west of both), FIFO flops are grouped into leaves within one band, and after the tree is built every clock net's sinks across an SRAM from their driver get a buf_4 in their own band, before the branches are balanced (10 nets on T). The FIFO leaves now have 159 gate copies (S2 172).

Antennas are repaired on the global routes at the end of the route step's timing repair, so that detailed routing places the diodes' wires in its one pass. On S2's ECO, 175 diodes after detailed routing took the router from 3,800 violations through 64 iterations, and another 14 as many again. On T, global-route repair inserted 66 and 12 diodes and 10 jumpers and left no violation there. The setup repair of the route step stopped on congestion (GRT-0232) in its own reroutes, because the router's congestion setting is only made by a ``global_route`` call, and the session had made none; it is now set before the repair.

T ran from S2's placement (``build/corr_top`` with S2's results up to placement) at six threads: global route overflow 110 (S2 155), detailed routing 0 violations after 13 iterations in 13 minutes (S2 31 iterations in 29 minutes). Its floorplan is S2's, made before ``sram_mesh.tcl`` removed the stripes' floating pin shapes, so its routed database was mended by ``remove_mesh_stubs`` as S2's was. The final report read WNS -2.17 ns at the slow corner against the flow's constraints, on the host_clk to clk path ``u_register_port.request_addr[6]`` to ``u_register_file.read_data[1]`` (maximum delay 7.518 ns), where an inv_1 and a buf_1 drive 0.29 and 0.32 pF; the ECO's design repair buffers such nets.

The ECO of T (``make top-eco``, four rounds, six threads) took about 25 minutes. Its first round's routing converged and then needed one antenna round of 5 diodes, where S2's first round had spent over an hour on 175 and then 14 diodes. After the ECO the run of every check but drc and mutants fails only slack (setup -0.553 ns in the phase loop, ``runs/phase_loop_timing.rst``) and electrical (the code SRAMs' ``A_DIN[3]`` at 0.774 ns and four nets over 300 fF at the slow corner), ``runs/signoff_verdicts.rst``.

Try U: the phase loop's setup and the last electrical misses. T's worst path after its ECO ran through twelve chained ``rebuffer`` buf_1 cells (about 1.3 ns), and its tree step had left 342 such chained cells, as the partition's flow had before it took them out. The tree step of the top now takes them out and repairs setup again without rebuffering (``flow/common/chains.tcl``, shared with the partition). On T's tree database that took setup from -1.34 ns to -0.01 ns at placement estimates. The same removal on global routes stopped the router (signal 11 in ``GlobalRouter::removeNet``, 73 chained cells), so the route step now repairs setup without rebuffering instead. The code SRAMs' input nets are kept from design and setup repair once they are buffered (``protect_macro_inputs``), since after T's ECO a buf_1 that design repair had put into a 429 um ``A_DIN`` net against its slew margin gave 0.774 ns against 0.595 ns. The ECO gives every net still over a capacitance or slew limit after its repairs a buf_4 beside its driver (``buffer_overloaded_nets``); a dry run on T's ECO database with sign-off's parasitics named the six nets that sign-off had failed.

U ran from its floorplan (``make top-eco TOP_CORES=6``, commit ``24ae31d``; its placement matched T's: 342 chained cells at the tree). After the tree, setup read -0.067 ns (T -0.28 ns with its chains). Global route overflow was 125. The route step's repair left setup -0.588 ns and hold -0.41 ns at global-route estimates. Detailed routing came down to 3 violations and kept them to its 64th iteration (31 minutes): ``rst_n`` went into P0's south-west corner on Metal4 and Metal5, where global routing had already routed it through gcells of no capacity beside the sample bus's pins at the foot of the service channel. The ECO's first round rerouted it with no violation. The ECO's rounds read setup -0.377, -0.229, -1.526 and -0.242 ns and hold -0.011, +0.049, +0.051 and +0.051 ns, with no slew or capacitance violation after the last. Its repairs judge new and changed nets without parasitics (EST-0027, wire load models) until the next round's extraction, which is how the third round left -1.526 ns. A variant that estimated every net from placement before reading the extraction stopped on EST-0104 (inconsistent parasitics state) and was dropped. Sign-off of U after its ECO fails only slack (``signoff_verdicts.rst``).
