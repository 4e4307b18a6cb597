Bus plan
========

Seven buses link the top's strip with the four partitions ``u_part0`` to ``u_part3``. Four run north (sample, code, control and phase) and three run south (dump, peak and readout). Each partition captures every bus in an entry register and drives it on from its own registers, so every crossing between two neighbours is a register-to-register path of one clock period. The top launches the north buses into P0 and receives the south buses from P0 in registers of its own, which face P0 as a partition faces its neighbour. The service nets (the clock spine, ``rst_n``, ``scan_en``, ``test_mode``, scan chains 0 and 1 and ``part_index``) reach the partitions' west pins through the service channel.

The tables of routes, registers and slack are written by ``make bus-plan`` and ``make bus-plan-slack`` from the final databases (see Tables).

Buses
-----

Every bus has a pin on the partition's south edge and a twin at the same x on its north edge. The twins lie in the partition's west feedthrough column, bus by bus with bit 0 furthest west, and alternate between Metal2 and Metal4 from one pin to the next (Correlator specification, Partition). The pin places below are those of the partition's floorplan.

========= ===== ===== ============ ============ ================= =============
Bus       Dir   Width South edge   North edge   Pins, x in um     Bit 0 layer
========= ===== ===== ============ ============ ================= =============
sample    north 36    smp_in       smp_out      12.00 to 50.40    Metal2
code      north 8     code_in      code_out     51.36 to 58.08    Metal2
control   north 31    ctl_in       ctl_out      59.04 to 92.64    Metal2
phase     north 17    phase_in     phase_out    93.60 to 108.96   Metal4
dump      south 33    dump_out     dump_in      109.92 to 146.40  Metal2
peak      south 33    peak_out     peak_in      147.36 to 182.88  Metal4
readout   south 49    rd_out       rd_in        183.84 to 240.48  Metal2
========= ===== ===== ============ ============ ================= =============

Bus pins are 0.2 um wide and 1.0 um deep, centred 0.5 um inside the south and north edges. The pitch is 0.96 um, and a pin that would fall within 2.6 um of a TopMetal1 supply stripe's centre moves east to the next free place, because the stripe's via stack to the rails would block the straight route to its twin.

Hops
----

A hop runs from one register to the next register of the bus. Its budget is one period less the setup uncertainty, 7.293 ns, split into 5.0 ns of input delay and 2.4 ns of output delay at every partition pin (Correlator specification, Port budgets). The sender therefore has 4.893 ns from its register to its pin, and the receiver 2.293 ns from its pin to its entry register. The rest, 0.107 ns, covers the wire between the two pins and the difference of clock arrival between the two registers.

======== ============================ =======================================
Hop      Starts at                    Ends at
======== ============================ =======================================
top > P0 launch register in the strip P0's south pin, then its entry register
P0 > P1  P0's north pin (``*_out``)   P1's south pin (``*_in``)
P1 > P2  P1's north pin               P2's south pin
P2 > P3  P2's north pin               P3's south pin
P3 > P2  P3's south pin (``*_out``)   P2's north pin (``*_in``)
P2 > P1  P2's south pin               P1's north pin
P1 > P0  P1's south pin               P0's north pin
P0 > top P0's south pin               receive register in the strip
======== ============================ =======================================

Between two partitions a bus crosses the channel as one straight wire between twins, with no repeater and no hold buffer (Top-level floorplan, Channels). The wire is 4.52 um long plus the pins' depth. P3's north outputs are left open. Its north inputs (``dump_in``, ``peak_in`` and ``rd_in``) are held at 0 by tie cells in the channel north of P3, each below the pin it drives.

The hops between the strip and P0 are the only long ones. Their wires leave the strip through the corridor west of the code SRAMs and rise to P0's south pins in the feedthrough column (Top-level floorplan, Code SRAMs). Routes, repeaters and wire by layer of the routed top are in the tables (see Tables).

Pipeline registers
------------------

Each bus is registered once a hop. A north bus is captured by an entry register, which also drives the north pin, and the partition's own copy is taken from that register and equalized. A south bus is captured by an entry register from the north pin, and the south pin is driven by a merge multiplexer right after that register and the partition's own output register. The peak's merge compares magnitudes and is a register itself, so the peak bus takes two cycles a hop (Correlator specification, Partition).

Every entry register is placed beside its input pin, and every own output register beside the output pins it drives, at most 200 um away (Correlator specification, Port budgets). The flow fixes them there before global placement, so that placement, timing repair, the clock tree and the ECO build around them. ``make check-floorplan`` holds the placed partition to the bound, and ``make utilization`` the finished one. A north bus therefore crosses the partition from its entry register at the south edge to the north pin, and a south bus from its entry register at the north edge through the merge to the south pin, each within the sender's 4.893 ns.

======= ============================================== ============================= ============================================== ===========================
Bus     Launch or receive in the top                   Entry register in a partition Own output register                            Drives the next hop
======= ============================================== ============================= ============================================== ===========================
sample  ``u_adc_frontend.samples``                     ``u_downlink.smp_q``          none                                           entry register
code    ``u_code_store.code_launch``                   ``u_downlink.code_q``         none                                           entry register, slot 3 at 0
control ``u_sequencer.control``, ``u_readout.request`` ``u_downlink.ctl_q``          none                                           entry register
phase   ``u_phase_loop.phase_launch``                  ``u_downlink.phase_q``        none                                           entry register
dump    ``u_phase_loop.dump_valid``, ``dump_word``     ``u_uplink.dump_q``           ``u_uplink.dump_own_valid``, ``dump_own_word`` merge multiplexer
peak    ``u_phase_loop.peak_valid``, ``peak_word``     ``u_uplink.peak_q``           ``u_uplink.peak_out``                          ``u_uplink.peak_out``
readout ``u_readout.answer_valid``, ``answer_word``    ``u_uplink.rd_q``             ``u_uplink.rd_own_valid``, ``rd_own_word``     merge multiplexer
======= ============================================== ============================= ============================================== ===========================

Where each register is placed, in the top and in partition coordinates, is listed in the tables of ``make bus-plan``.

Timing
------

Slack per hop is taken from flat timing, with the netlists and extraction that flat timing reads, in func mode for the buses and ``rst_n`` and in shift mode for the scan chains. Each figure is the worst path through the hop's receiving pins, or through P0's south pins for P0 > top. Slack is listed by ``make bus-plan-slack``.

Service nets
------------

The service nets leave the strip at the foot of the service channel and rise in it to the west pins, which sit at mid-height of each partition. The pins are on Metal3, 2.52 um apart.

============== ====== ====================================================================================
Pin            y, um  Route from the strip
============== ====== ====================================================================================
scan_in[0]     431.76 Chain 0, from ``scan_in[0]`` of the top into P0, then from each partition's ``scan_out[0]``
scan_in[1]     434.28 Chain 1, alike
scan_en        436.80 Buffer tree from the port
test_mode      439.32 Buffer tree from the port
rst_n          441.84 From the port, not through the top's synchronizer
clk            444.36 Clock spine and a tap buffer for each partition
part_index[0]  446.88 Tie cell beside the pin, a constant for each instance
part_index[1]  449.40 Tie cell beside the pin
scan_out[0]    451.92 To the next partition's ``scan_in[0]``, from P3 to the top's ``scan_out[0]``
scan_out[1]    454.44 Alike for chain 1
============== ====== ====================================================================================

The clock spine is a tree of buffers from a root buffer beside the ``clk`` port up the service channel: a trunk of repeaters to a hub at the partitions' mid-height, and two mirrored branches from there, each with a tap buffer one row below a partition's ``clk`` pin that drives that pin alone (Top-level floorplan, Clock spine). On the routed top of release 1.3 flat timing reads 1.682, 1.742, 1.683 and 1.671 ns (pin means, P0 to P3) at the four pins at the slow corner, within 0.071 ns, and within 0.032 ns at the fast corner, against the 0.107 ns of the port budgets (``runs/release_1_3.rst``, attempt 2); P1's pin is the latest, since the up and down branches' segments lie on different layers. Release 1.2's pins lay within 0.048 and 0.020 ns. Every crossing meets setup and hold (see Tables). The spine of release 1.1 was one net, which detailed routing put on Metal4 and Metal2, and its pins arrived 0.312 ns apart at the slow corner.

Timing-driven placement buffers a long net along its straight line, which took the scan nets of P0 and P3 across the partitions, since their ports are at the east end of the south edge. Those buffers are removed after global placement, and a buf_4 at the foot of the service channel turns each such net there, so that design repair buffers it along the strip and up the channel. ``rst_n``, ``scan_en`` and ``test_mode``, which also reach the strip's own cells, are buffered by design repair. The service nets run on Metal2 to Metal5 under the channel's TopMetal1 stripes. A tie cell that drives a west pin is placed beside that pin. Repeaters and wire of each service net are listed by ``make bus-plan``.

``rst_n`` reaches each partition's reset synchronizer without passing the top's, and is bounded by one clock period with ``set_max_delay -ignore_clock_latency``, so that the four partitions leave reset within a cycle of each other. ``scan_en`` and ``test_mode`` are held constant in both sign-off modes. ``part_index`` never changes while ``clk`` runs.

Tables
------

``make bus-plan`` reads the final top database, and the partition's final database for the segments inside the partition, and writes ``build/handoff/bus_plan_tables.rst``. For every bit it follows each receiving pin back through buffers and inverters to the register, partition pin, port or tie that drives it, and P0's south pins forward to the top's receive registers. The wire of each net is summed by layer from the database's routing. A net that feeds several hops, such as the spine, counts whole on every path through it.

``make bus-plan-slack`` adds the slack per hop. It runs OpenSTA once for each mode and corner (func and shift, slow and fast) on the netlists and extraction of the whole sign-off runs, reading the top's SDC of the mode as flat timing does.

The tables below were written by ``make bus-plan`` and ``make bus-plan-slack`` (``scripts/bus_plan.sh``, ``scripts/bus_plan.py``, ``scripts/bus_plan_slack.tcl`` and ``scripts/bus_plan_tables.py``) on the build of release 1.3 (commit ``31e1c3e``, ``runs/release_1_3.rst``, attempt 2): the top's and the partition's ECO databases, and for slack the netlists and extraction of their whole sign-off runs with the platform's cell Liberty. They are generated and copied here unchanged from ``build/handoff/bus_plan_tables.rst``; run the two targets again to regenerate them.

.. bus plan of build/corr_top/results/ihp-sg13g2/corr_top/eco/6_final.odb

.. table:: Partition origins in the top, um

   ======== ===== ======= ===========
   Instance x     y       Orientation
   ======== ===== ======= ===========
   u_part0  13.92 696.78  R0
   u_part1  13.92 1589.70 R0
   u_part2  13.92 2482.62 R0
   u_part3  13.92 3375.54 R0
   ======== ===== ======= ===========

.. table:: Partition buses by hop: routed wire of the nets on each path (centre lines, branches included), pin-to-pin distance and repeaters

   ======= ======== ==== ======== =========== ============ ========= ============= ================================== ======
   Bus     Hop      Bits Wire, um Longest, um Distance, um Repeaters Most on a bit Cells                              Diodes
   ======= ======== ==== ======== =========== ============ ========= ============= ================================== ======
   sample  top > P0 36   3,986    212         107          0         0             none                               26
   sample  P0 > P1  36   166      4.6         5.5          0         0             none                               0
   sample  P1 > P2  36   166      4.6         5.5          0         0             none                               0
   sample  P2 > P3  36   166      4.6         5.5          0         0             none                               0
   code    top > P0 8    1,272    252         137          0         0             none                               8
   code    P0 > P1  8    175      143         5.5          1         1             1 buf_1                            2
   code    P1 > P2  8    191      159         5.5          1         1             1 buf_1                            2
   code    P2 > P3  8    174      142         5.5          1         1             1 buf_1                            2
   control top > P0 31   5,227    289         270          0         0             none                               31
   control P0 > P1  31   143      4.6         5.5          0         0             none                               0
   control P1 > P2  31   143      4.6         5.5          0         0             none                               0
   control P2 > P3  31   143      4.6         5.5          0         0             none                               0
   phase   top > P0 17   19,297   1,825       830          26        3             7 buf_1, 3 buf_2, 9 buf_4, 7 buf_8 17
   phase   P0 > P1  17   79       4.6         5.5          0         0             none                               0
   phase   P1 > P2  17   79       4.6         5.5          0         0             none                               0
   phase   P2 > P3  17   79       4.6         5.5          0         0             none                               0
   dump    tie > P3 33   784      31          26           0         0             none                               0
   dump    P3 > P2  33   152      4.6         5.5          0         0             none                               0
   dump    P2 > P1  33   152      4.6         5.5          0         0             none                               0
   dump    P1 > P0  33   152      4.6         5.5          0         0             none                               0
   dump    P0 > top 33   2,213    95          93           0         0             none                               24
   peak    tie > P3 33   941      31          25           0         0             none                               0
   peak    P3 > P2  33   152      4.6         5.5          0         0             none                               0
   peak    P2 > P1  33   152      4.6         5.5          0         0             none                               0
   peak    P1 > P0  33   152      4.6         5.5          0         0             none                               0
   peak    P0 > top 33   3,864    218         149          26        1             26 dlygate4sd3_1                   27
   readout tie > P3 49   1,679    47          35           0         0             none                               0
   readout P3 > P2  49   226      4.6         5.5          0         0             none                               0
   readout P2 > P1  49   226      4.6         5.5          0         0             none                               0
   readout P1 > P0  49   226      4.6         5.5          0         0             none                               0
   readout P0 > top 49   5,676    258         242          0         0             none                               38
   ======= ======== ==== ======== =========== ============ ========= ============= ================================== ======

.. table:: Partition buses by hop: wire by layer, um

   ======= ======== ====== ====== ====== ======
   Bus     Hop      Metal2 Metal3 Metal4 Metal5
   ======= ======== ====== ====== ====== ======
   sample  top > P0 550    1,045  1,866  526
   sample  P0 > P1  83            83
   sample  P1 > P2  83            83
   sample  P2 > P3  83            83
   code    top > P0 130    413    607    122
   code    P0 > P1  27     129    19
   code    P1 > P2  45     132    15
   code    P2 > P3  25     134    15
   control top > P0 552    1,595  2,874  206
   control P0 > P1  74            69
   control P1 > P2  74            69
   control P2 > P3  74            69
   phase   top > P0 1,098  3,350  3,148  11,700
   phase   P0 > P1  37            42
   phase   P1 > P2  37            42
   phase   P2 > P3  37            42
   dump    tie > P3 309    364    111
   dump    P3 > P2  79            74
   dump    P2 > P1  79            74
   dump    P1 > P0  79            74
   dump    P0 > top 604    523    1,016  70
   peak    tie > P3 322    445    174
   peak    P3 > P2  74            79
   peak    P2 > P1  74            79
   peak    P1 > P0  74            79
   peak    P0 > top 650    2,066  780    368
   readout tie > P3 485    983    211
   readout P3 > P2  116           111
   readout P2 > P1  116           111
   readout P1 > P0  116           111
   readout P0 > top 1,161  484    4,016  14
   ======= ======== ====== ====== ====== ======

.. table:: Pipeline registers of the top at the buses, pin places in um

   ======= ======= ===== ============================ ==== ========================== ==========================
   Bus     Role    Level Registers                    Bits Cells                      Place
   ======= ======= ===== ============================ ==== ========================== ==========================
   sample  launch  top   u_adc_frontend.samples[*]    36   36 sdfrbpq_1               x 25 to 86, y 603 to 694
   code    launch  top   u_code_store.code_launch[*]  8    8 sdfrbpq_1                x 33 to 65, y 591 to 679
   control launch  top   u_sequencer.control[*]       18   18 sdfrbpq_1               x 89 to 221, y 531 to 679
   control launch  top   u_readout.request[*]         13   13 sdfrbpq_1               x 132 to 162, y 482 to 528
   phase   launch  top   u_phase_loop.phase_launch[*] 17   1 sdfrbpq_1, 16 sdfrbpq_2  x 274 to 788, y 531 to 629
   dump    receive top   u_phase_loop.dump_word[*]    32   32 sdfrbpq_1               x 96 to 148, y 614 to 682
   dump    receive top   u_phase_loop.dump_valid      1    1 sdfrbpq_1                x 168 to 168, y 648 to 648
   peak    receive top   u_phase_loop.peak_word[*]    32   28 sdfrbpq_1, 4 sdfrbpq_2  x 185 to 296, y 618 to 690
   peak    receive top   u_phase_loop.peak_valid      1    1 sdfrbpq_1                x 186 to 186, y 652 to 652
   readout receive top   u_readout.answer_word[*]     48   34 sdfrbpq_1, 14 sdfrbpq_2 x 184 to 266, y 463 to 690
   readout receive top   u_readout.answer_valid       1    1 sdfrbpq_2                x 233 to 233, y 516 to 516
   ======= ======= ===== ============================ ==== ========================== ==========================

.. table:: Service paths to the partitions' west pins (a shared net counts whole on every path)

   ============= ============== ========= =================================== ======== ======================================================================================================================================================================================================
   Signal        Hop            Repeaters Cells                               Wire, um Nets
   ============= ============== ========= =================================== ======== ======================================================================================================================================================================================================
   clk           clk > P0       10        8 buf_16, 2 buf_8                   3,936    clock_u_part0, clock_spine_down_repeater_2_net, clock_spine_down_repeater_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_20_net, clock_root_net, clk
   clk           clk > P1       10        8 buf_16, 2 buf_8                   3,941    clock_u_part1, clock_trim_u_part1_2_net, clock_trim_u_part1_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_20_net, clock_root_net, clk
   clk           clk > P2       10        8 buf_16, 2 buf_8                   3,943    clock_u_part2, clock_trim_u_part2_2_net, clock_trim_u_part2_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_20_net, clock_root_net, clk
   clk           clk > P3       10        8 buf_16, 2 buf_8                   3,944    clock_u_part3, clock_spine_up_repeater_2_net, clock_spine_up_repeater_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_20_net, clock_root_net, clk
   part_index[0] tie > P0       0         none                                17       net284
   part_index[0] tie > P1       0         none                                9.3      net861
   part_index[0] tie > P2       0         none                                11       net287
   part_index[0] tie > P3       0         none                                12       net863
   part_index[1] tie > P0       0         none                                11       net285
   part_index[1] tie > P1       0         none                                6.1      net286
   part_index[1] tie > P2       0         none                                11       net862
   part_index[1] tie > P3       0         none                                8.8      net864
   rst_n         rst_n > P0     3         1 buf_2, 2 buf_4                    2,170    net8676, net8677, net2437, rst_n
   rst_n         rst_n > P1     4         1 buf_2, 3 buf_4                    3,070    net8675, net8676, net8677, net2437, rst_n
   rst_n         rst_n > P2     5         1 buf_2, 4 buf_4                    3,984    net8674, net8675, net8676, net8677, net2437, rst_n
   rst_n         rst_n > P3     5         1 buf_2, 4 buf_4                    3,984    net8674, net8675, net8676, net8677, net2437, rst_n
   scan chain 0  top > P0       3         2 buf_4, 1 buf_8                    2,171    net2439, net8792, net8679, scan_in[0]
   scan chain 0  P0 > P1        2         1 buf_2, 1 buf_4                    892      net8139, net8904, chain_1[0]
   scan chain 0  P1 > P2        1         1 buf_2                             886      net8136, chain_2[0]
   scan chain 0  P2 > P3        2         1 buf_2, 1 buf_4                    900      net8133, net8902, chain_3[0]
   scan chain 0  P3 > top       14        13 buf_4, 1 buf_8                   5,798    scan_out[0], net2540, net8755, net8756, net8757, net8758, net8759, net8760, net8761, net8762, net8763, net8764, net8765, net8766, net8681
   scan chain 1  top > P0       3         1 buf_4, 2 buf_8                    3,171    net4168, net8733, net8680, scan_in[1]
   scan chain 1  P0 > P1        2         1 buf_2, 1 buf_4                    910      net8138, net9306, chain_1[1]
   scan chain 1  P1 > P2        2         1 buf_2, 1 buf_4                    900      net8135, net8903, chain_2[1]
   scan chain 1  P2 > P3        2         1 buf_2, 1 buf_4                    886      net8132, net8901, chain_3[1]
   scan chain 1  P3 > top       14        13 buf_4, 1 buf_8                   4,894    scan_out[1], net2541, net8743, net8744, net8745, net8746, net8747, net8748, net8749, net8750, net8751, net8752, net8753, net8754, net8682
   scan_en       scan_en > P0   8         2 buf_1, 6 buf_8                    3,233    net9310, net9307, net8669, net8670, net8671, net8672, net8673, net2438, scan_en
   scan_en       scan_en > P1   7         1 buf_1, 6 buf_8                    4,337    net8668, net8669, net8670, net8671, net8672, net8673, net2438, scan_en
   scan_en       scan_en > P2   11        1 buf_1, 10 buf_8                   7,031    net8666, net8697, net8698, net8667, net8668, net8669, net8670, net8671, net8672, net8673, net2438, scan_en
   scan_en       scan_en > P3   12        1 buf_1, 11 buf_8                   7,491    net8665, net8666, net8697, net8698, net8667, net8668, net8669, net8670, net8671, net8672, net8673, net2438, scan_en
   test_mode     test_mode > P0 6         1 buf_1, 1 buf_2, 4 buf_4           3,052    net8246, net8247, net8898, net8250, net8251, net2441, test_mode
   test_mode     test_mode > P1 7         1 buf_1, 1 buf_2, 4 buf_4, 1 buf_8  4,405    net8245, net8246, net8247, net8898, net8250, net8251, net2441, test_mode
   test_mode     test_mode > P2 19        1 buf_1, 1 buf_2, 7 buf_4, 10 buf_8 11,099   net8694, net8695, net8696, net8243, net8699, net8700, net8701, net8683, net8705, net8706, net8707, net8244, net8245, net8246, net8247, net8898, net8250, net8251, net2441, test_mode
   test_mode     test_mode > P3 21        1 buf_1, 1 buf_2, 7 buf_4, 12 buf_8 11,988   net8692, net8693, net8694, net8695, net8696, net8243, net8699, net8700, net8701, net8683, net8705, net8706, net8707, net8244, net8245, net8246, net8247, net8898, net8250, net8251, net2441, test_mode
   ============= ============== ========= =================================== ======== ======================================================================================================================================================================================================

.. table:: Service nets

   ============= =============================== ============================= ===== ============== ======== ============================================================
   Signal        Net                             Driver                        Loads Partition pins Wire, um By layer, um
   ============= =============================== ============================= ===== ============== ======== ============================================================
   clk           clock_u_part0                   clock_tap_u_part0/X           1     1              3.7      Metal2 1.3, Metal3 2.4
   clk           clock_spine_down_repeater_2_net clock_spine_down_repeater_2/X 1     0              448      Metal3 2.4, Metal4 446
   clk           clock_spine_down_repeater_1_net clock_spine_down_repeater_1/X 1     0              450      Metal2 442, Metal3 7.7
   clk           clock_spine_down                clock_spine_head_down/X       2     0              460      Metal2 3.4, Metal3 7.7, Metal4 449
   clk           clock_spine_3                   clock_spine_repeater_3/X      2     0              14       Metal2 7.6, Metal3 6.7
   clk           clock_spine_2                   clock_spine_repeater_2/X      1     0              830      Metal3 7.7, Metal4 823
   clk           clock_spine_1                   clock_spine_repeater_1/X      1     0              832      Metal2 102, Metal3 11, Metal4 720
   clk           clock_spine_0                   clock_spine_driver/X          1     0              831      Metal2 241, Metal3 11, Metal4 580
   clk           clock_delay_20_net              clock_delay_20/X              1     0              20       Metal2 16, Metal3 4.3
   clk           clock_root_net                  clock_root/X                  2     0              27       Metal2 27
   clk           clk                             clk                           1     0              19       Metal2 8.0, Metal3 11, Metal4 0.4
   clk           clock_u_part1                   clock_tap_u_part1/X           1     1              4.6      Metal2 1.7, Metal3 2.9
   clk           clock_trim_u_part1_2_net        clock_trim_u_part1_2/X        1     0              452      Metal3 3.4, Metal4 449
   clk           clock_trim_u_part1_1_net        clock_trim_u_part1_1/X        1     0              450      Metal3 8.6, Metal4 441
   clk           clock_u_part2                   clock_tap_u_part2/X           1     1              9.5      Metal2 7.1, Metal3 2.4
   clk           clock_trim_u_part2_2_net        clock_trim_u_part2_2/X        1     0              448      Metal2 448
   clk           clock_trim_u_part2_1_net        clock_trim_u_part2_1/X        1     0              450      Metal3 7.7, Metal4 443
   clk           clock_spine_up                  clock_spine_head_up/X         2     0              460      Metal2 3.4, Metal3 7.7, Metal4 449
   clk           clock_u_part3                   clock_tap_u_part3/X           1     1              2.9      Metal3 2.9
   clk           clock_spine_up_repeater_2_net   clock_spine_up_repeater_2/X   1     0              458      Metal3 7.2, Metal4 451
   clk           clock_spine_up_repeater_1_net   clock_spine_up_repeater_1/X   1     0              449      Metal3 6.7, Metal4 442
   rst_n         net8676                         place8677/X                   3     1              898      Metal2 3.8, Metal3 6.7, Metal4 887
   rst_n         net8677                         place8678/X                   1     0              449      Metal2 1.7, Metal3 2.4, Metal4 445
   rst_n         net2437                         input2438/X                   4     0              815      Metal2 7.1, Metal3 129, Metal4 679
   rst_n         rst_n                           rst_n                         1     0              7.4      Metal3 6.2, Metal4 1.3
   rst_n         net8675                         place8676/X                   3     1              900      Metal2 13, Metal3 6.7, Metal4 880
   rst_n         net8674                         place8675/X                   4     2              915      Metal2 15, Metal3 9.1, Metal4 890
   scan_en       net9310                         load_slew9313/X               1     1              4.0      Metal2 2.1, Metal3 1.9
   scan_en       net9307                         fanout9310/X                  2     0              255      Metal2 251, Metal3 4.3
   scan_en       net8669                         place8670/X                   3     0              610      Metal2 601, Metal3 8.6
   scan_en       net8670                         place8671/X                   8     0              378      Metal2 22, Metal3 60, Metal4 295
   scan_en       net8671                         place8672/X                   8     0              151      Metal2 83, Metal3 68
   scan_en       net8672                         place8673/X                   5     0              737      Metal2 461, Metal3 276
   scan_en       net8673                         place8674/X                   8     0              900      Metal2 85, Metal3 630, Metal4 186
   scan_en       net2438                         input2439/X                   1     0              15       Metal2 6.7, Metal3 8.6
   scan_en       scan_en                         scan_en                       1     0              183      Metal3 163, Metal4 4.6, Metal5 15
   scan_en       net8668                         place8669/X                   3     1              1,363    Metal3 13, Metal4 1,348, Metal5 1.4
   scan_en       net8666                         place8667/X                   3     1              462      Metal2 446, Metal3 16
   scan_en       net8697                         wire8698/X                    1     0              929      Metal3 0.5, Metal4 929
   scan_en       net8698                         wire8699/X                    1     0              936      Metal2 16, Metal3 8.0, Metal4 911
   scan_en       net8667                         place8668/X                   1     0              366      Metal3 1.0, Metal4 365
   scan_en       net8665                         place8666/X                   2     1              460      Metal2 2.9, Metal3 4.3, Metal4 453
   test_mode     net8246                         place8247/X                   3     1              468      Metal2 448, Metal3 20
   test_mode     net8247                         place8248/X                   1     0              874      Metal3 112, Metal4 762
   test_mode     net8898                         fanout8901/X                  3     0              312      Metal2 58, Metal3 8.2, Metal4 245
   test_mode     net8250                         place8251/X                   2     0              468      Metal2 3.4, Metal3 44, Metal4 276, Metal5 144
   test_mode     net8251                         place8252/X                   1     0              711      Metal4 19, Metal5 692
   test_mode     net2441                         input2442/X                   2     0              184      Metal2 26, Metal3 158
   test_mode     test_mode                       test_mode                     1     0              35       Metal3 23, Metal4 12
   test_mode     net8245                         place8246/X                   3     1              1,354    Metal2 5.5, Metal3 13, Metal4 1,335
   test_mode     net8694                         wire8695/X                    3     1              317      Metal2 311, Metal3 5.8
   test_mode     net8695                         wire8696/X                    1     0              713      Metal3 1.9, Metal4 711
   test_mode     net8696                         wire8697/X                    1     0              705      Metal3 2.9, Metal4 702
   test_mode     net8243                         u_part3_test_mode_turn8684/X  1     0              518      Metal3 1.0, Metal4 517
   test_mode     net8699                         wire8700/X                    1     0              724      Metal4 724
   test_mode     net8700                         wire8701/X                    1     0              708      Metal3 1.9, Metal4 706
   test_mode     net8701                         wire8702/X                    1     0              706      Metal3 0.5, Metal4 706
   test_mode     net8683                         place8244/X                   1     0              72       Metal2 72
   test_mode     net8705                         wire8706/X                    1     0              731      Metal2 30, Metal3 6.2, Metal4 695
   test_mode     net8706                         wire8707/X                    1     0              713      Metal3 1.9, Metal4 711
   test_mode     net8707                         wire8708/X                    1     0              714      Metal2 709, Metal3 4.3
   test_mode     net8244                         place8245/X                   1     0              73       Metal2 71, Metal3 1.9
   test_mode     net8692                         wire8693/X                    2     1              324      Metal2 320, Metal3 3.8
   test_mode     net8693                         load_slew8694/X               1     0              565      Metal3 1.0, Metal4 564
   part_index[0] net284                          u_part0_285/L_LO              1     1              17       Metal2 3.4, Metal3 14
   part_index[0] net861                          u_part1_862/L_HI              1     1              9.3      Metal2 0.4, Metal3 8.9
   part_index[0] net287                          u_part2_288/L_LO              1     1              11       Metal2 2.1, Metal3 9.0
   part_index[0] net863                          u_part3_864/L_HI              1     1              12       Metal2 5.9, Metal3 6.2
   part_index[1] net285                          u_part0_286/L_LO              1     1              11       Metal2 5.2, Metal3 5.8
   part_index[1] net286                          u_part1_287/L_LO              1     1              6.1      Metal2 1.3, Metal3 4.8
   part_index[1] net862                          u_part2_863/L_HI              1     1              11       Metal2 3.8, Metal3 7.2
   part_index[1] net864                          u_part3_865/L_HI              1     1              8.8      Metal2 2.1, Metal3 6.7
   scan chain 0  net2439                         u_part0_scan_in_0_turn8680/X  2     1              456      Metal2 449, Metal3 6.7
   scan chain 0  net8792                         wire8795/X                    1     0              724      Metal3 20, Metal4 122, Metal5 582
   scan chain 0  net8679                         input2440/X                   1     0              446      Metal2 8.0, Metal3 402, Metal4 36
   scan chain 0  scan_in[0]                      scan_in[0]                    2     0              545      Metal2 3.4, Metal3 2.4, Metal4 1.7, Metal5 24, TopMetal1 513
   scan chain 0  net8139                         place8140/X                   2     1              465      Metal2 451, Metal3 14
   scan chain 0  net8904                         wire8907/X                    1     0              258      Metal3 3.8, Metal4 254
   scan chain 0  chain_1[0]                      u_part0/scan_out[0]           2     0              169      Metal2 168, Metal3 0.5
   scan chain 0  net8136                         place8137/X                   2     1              463      Metal2 1.3, Metal3 6.2, Metal4 456
   scan chain 0  chain_2[0]                      u_part1/scan_out[0]           2     0              422      Metal2 0.8, Metal3 5.3, Metal4 416
   scan chain 0  net8133                         place8134/X                   2     1              460      Metal2 450, Metal3 10
   scan chain 0  net8902                         wire8905/X                    1     0              259      Metal2 233, Metal3 6.2, Metal4 20
   scan chain 0  chain_3[0]                      u_part2/scan_out[0]           2     0              181      Metal2 179, Metal3 1.4
   scan chain 0  scan_out[0]                     wire6841/X                    1     0              1,885    Metal3 5.8, Metal4 641, Metal5 1,239
   scan chain 0  net2540                         u_part3_scan_out_0_turn8682/X 1     0              766      Metal3 10, Metal4 169, Metal5 588
   scan chain 0  net8755                         wire8757/X                    1     0              257      Metal2 7.7, Metal3 3.8, Metal4 246
   scan chain 0  net8756                         wire8758/X                    1     0              256      Metal3 4.3, Metal4 252
   scan chain 0  net8757                         wire8759/X                    1     0              260      Metal4 260
   scan chain 0  net8758                         wire8760/X                    1     0              249      Metal2 249
   scan chain 0  net8759                         wire8761/X                    1     0              258      Metal2 258
   scan chain 0  net8760                         wire8762/X                    1     0              241      Metal2 241
   scan chain 0  net8761                         wire8763/X                    1     0              258      Metal2 258
   scan chain 0  net8762                         wire8764/X                    1     0              249      Metal3 0.5, Metal4 248
   scan chain 0  net8763                         wire8765/X                    1     0              257      Metal3 1.0, Metal4 256
   scan chain 0  net8764                         wire8766/X                    1     0              265      Metal3 1.4, Metal4 263
   scan chain 0  net8765                         wire8767/X                    1     0              249      Metal2 249
   scan chain 0  net8766                         wire8768/X                    1     0              245      Metal2 245
   scan chain 0  net8681                         u_part3/scan_out[0]           2     0              104      Metal2 2.5, Metal3 2.4, Metal4 99
   scan chain 1  net4168                         u_part0_scan_in_1_turn8681/X  2     1              452      Metal2 0.4, Metal3 11, Metal4 440
   scan chain 1  net8733                         wire8734/X                    1     0              926      Metal2 5.5, Metal3 149, Metal4 375, Metal5 382, TopMetal1 14
   scan chain 1  net8680                         wire4169/X                    1     0              1,401    Metal2 46, Metal3 169, Metal4 255, Metal5 930
   scan chain 1  scan_in[1]                      scan_in[1]                    1     0              393      Metal2 27, Metal3 340, Metal4 25
   scan chain 1  net8138                         place8139/X                   2     1              472      Metal2 6.3, Metal3 13, Metal4 453
   scan chain 1  net9306                         wire9309/X                    2     0              258      Metal2 257, Metal3 1.0
   scan chain 1  chain_1[1]                      u_part0/scan_out[1]           1     0              180      Metal2 166, Metal3 14
   scan chain 1  net8135                         place8136/X                   2     1              466      Metal2 457, Metal3 9.6
   scan chain 1  net8903                         wire8906/X                    1     0              259      Metal2 253, Metal3 5.8
   scan chain 1  chain_2[1]                      u_part1/scan_out[1]           2     0              175      Metal2 175, Metal3 0.5
   scan chain 1  net8132                         place8133/X                   2     1              455      Metal2 5.9, Metal3 6.2, Metal4 443
   scan chain 1  net8901                         wire8904/X                    1     0              253      Metal3 1.0, Metal4 252
   scan chain 1  chain_3[1]                      u_part2/scan_out[1]           2     0              178      Metal2 172, Metal3 5.8
   scan chain 1  scan_out[1]                     wire3219/X                    1     0              972      Metal2 1.7, Metal3 81, Metal4 10, Metal5 878
   scan chain 1  net2541                         u_part3_scan_out_1_turn8683/X 1     0              755      Metal3 12, Metal4 664, Metal5 79
   scan chain 1  net8743                         wire8745/X                    1     0              266      Metal3 2.4, Metal4 263
   scan chain 1  net8744                         wire8746/X                    1     0              249      Metal3 1.0, Metal4 248
   scan chain 1  net8745                         wire8747/X                    1     0              257      Metal3 1.0, Metal4 256
   scan chain 1  net8746                         wire8748/X                    1     0              261      Metal3 4.8, Metal4 256
   scan chain 1  net8747                         wire8749/X                    1     0              250      Metal2 250
   scan chain 1  net8748                         wire8750/X                    1     0              261      Metal2 258, Metal3 3.4
   scan chain 1  net8749                         wire8751/X                    1     0              257      Metal2 257
   scan chain 1  net8750                         wire8752/X                    1     0              250      Metal2 249, Metal3 1.4
   scan chain 1  net8751                         wire8753/X                    1     0              256      Metal3 0.5, Metal4 256
   scan chain 1  net8752                         wire8754/X                    1     0              249      Metal3 0.5, Metal4 248
   scan chain 1  net8753                         wire8755/X                    1     0              256      Metal2 254, Metal3 1.9
   scan chain 1  net8754                         wire8756/X                    1     0              255      Metal2 255
   scan chain 1  net8682                         u_part3/scan_out[1]           2     0              100      Metal2 98, Metal3 2.4
   ============= =============================== ============================= ===== ============== ======== ============================================================

.. table:: Scan chains of the top's own registers

   ===== ========= ====================================================== ==================
   Chain Registers Repeaters                                              Traced to scan_out
   ===== ========= ====================================================== ==================
   2     2439      3 buf_1, 3 buf_2, 11 buf_4, 20 buf_8, 20 dlygate4sd3_1 yes
   3     83        3 buf_8, 1 dlygate4sd3_1                               yes
   ===== ========= ====================================================== ==================

.. inside the partition, from build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.odb

.. table:: Inside the partition: routed wire of the nets on each path (centre lines, branches included), pin-to-pin distance and repeaters

   ======= ============== ==== ======== =========== ============ ========= ============= ============================================= ======
   Bus     Hop            Bits Wire, um Longest, um Distance, um Repeaters Most on a bit Cells                                         Diodes
   ======= ============== ==== ======== =========== ============ ========= ============= ============================================= ======
   sample  pin > register 36   5,623    273         60           72        2             36 buf_1, 36 dlygate4sd3_1                    1
   sample  register > pin 36   33,561   1,335       932          70        3             50 buf_1, 2 buf_16, 4 buf_2, 5 buf_4, 9 buf_8 1
   code    pin > register 8    1,170    199         65           16        2             8 buf_1, 8 dlygate4sd3_1                      1
   code    register > pin 8    5,393    962         940          6         1             6 buf_1                                       3
   control pin > register 31   4,370    331         76           62        2             31 buf_1, 31 dlygate4sd3_1                    0
   control register > pin 31   29,806   1,195       947          36        3             35 buf_1, 1 buf_8                             52
   phase   pin > register 17   1,904    398         83           34        2             17 buf_1, 17 dlygate4sd3_1                    0
   phase   register > pin 17   16,753   1,250       949          17        1             17 buf_1                                      11
   dump    pin > register 33   4,642    256         61           66        2             33 buf_1, 33 dlygate4sd3_1                    0
   dump    register > pin 33   3,203    139         128          33        1             33 buf_1                                      0
   peak    pin > register 33   4,819    249         76           66        2             33 buf_1, 33 dlygate4sd3_1                    0
   peak    register > pin 33   3,312    171         91           33        1             33 buf_1                                      0
   readout pin > register 49   5,099    249         84           98        2             49 buf_1, 49 dlygate4sd3_1                    0
   readout register > pin 49   4,270    120         110          49        1             49 buf_1                                      0
   ======= ============== ==== ======== =========== ============ ========= ============= ============================================= ======

.. table:: Inside the partition: wire by layer, um

   ======= ============== ====== ====== ====== ====== ====== =========
   Bus     Hop            Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ============== ====== ====== ====== ====== ====== =========
   sample  pin > register 17     1,131  1,383  3,032  61
   sample  register > pin 31     5,565  1,849  26,041 74
   code    pin > register 22     256    391    501
   code    register > pin        283    238    4,871
   control pin > register 104    1,000  1,605  1,427  234
   control register > pin 164    4,254  2,656  21,719 337    677
   phase   pin > register 25     508    674    354    242    101
   phase   register > pin 21     1,455  1,751  13,042 439    44
   dump    pin > register 147    1,042  1,801  1,528  123
   dump    register > pin        775    752    1,674  1.4
   peak    pin > register 69     1,031  1,882  1,446  391
   peak    register > pin 50     910    1,505  806    41
   readout pin > register 188    1,618  1,778  1,119  396
   readout register > pin 114    1,122  1,604  1,292  138
   ======= ============== ====== ====== ====== ====== ====== =========

.. table:: Pipeline registers of the partition at its bus pins, in partition coordinates, um

   ======= ============ ========= ========================= ==== ========================= ==========================
   Bus     Role         Level     Registers                 Bits Cells                     Place
   ======= ============ ========= ========================= ==== ========================= ==========================
   sample  entry        partition u_downlink.smp_q[*]       36   33 sdfrbpq_1, 3 sdfrbpq_2 x 7.1 to 81, y 9.2 to 55
   sample  output       partition u_downlink.smp_q[*]       36   33 sdfrbpq_1, 3 sdfrbpq_2 x 21 to 95, y 9.1 to 54
   code    entry        partition u_downlink.code_q[*]      8    8 sdfrbpq_1               x 47 to 103, y 9.2 to 59
   code    output       partition u_downlink.code_q[*]      6    6 sdfrbpq_1               x 61 to 117, y 9.1 to 59
   control entry        partition u_downlink.ctl_q[*]       31   31 sdfrbpq_1              x 53 to 130, y 9.2 to 70
   control output       partition u_downlink.ctl_q[*]       31   31 sdfrbpq_1              x 67 to 145, y 9.1 to 70
   phase   entry        partition u_downlink.phase_q[*]     17   17 sdfrbpq_1              x 92 to 154, y 9.2 to 77
   phase   output       partition u_downlink.phase_q[*]     17   17 sdfrbpq_1              x 106 to 168, y 9.1 to 77
   dump    behind merge partition u_uplink.dump_own_valid   1    1 sdfrbpq_1               x 175 to 175, y 39 to 39
   dump    behind merge partition u_uplink.dump_own_word[*] 32   32 sdfrbpq_1              x 130 to 214, y 9.1 to 82
   dump    behind merge partition u_uplink.dump_q[*]        1    1 sdfrbpq_1               x 180 to 180, y 856 to 856
   dump    entry        partition u_uplink.dump_q[*]        33   33 sdfrbpq_1              x 104 to 178, y 833 to 879
   peak    entry        partition u_uplink.peak_q[*]        33   33 sdfrbpq_1              x 143 to 226, y 818 to 879
   peak    output       partition u_uplink.peak_out[*]      33   33 sdfrbpq_1              x 165 to 261, y 9.1 to 82
   readout behind merge partition u_uplink.rd_q[*]          49   49 sdfrbpq_1              x 198 to 311, y 810 to 878
   readout behind merge partition u_uplink.rd_own_word[*]   48   48 sdfrbpq_1              x 195 to 311, y 9.1 to 85
   readout behind merge partition u_uplink.rd_own_valid     1    1 sdfrbpq_1               x 286 to 286, y 17 to 17
   readout entry        partition u_uplink.rd_q[*]          49   49 sdfrbpq_1              x 184 to 297, y 811 to 879
   ======= ============ ========= ========================= ==== ========================= ==========================

.. table:: West pins inside the partition

   ============= ====== ==================================== =============== ===== ========
   Pin           y, um  Loads                                Repeaters       Depth Wire, um
   ============= ====== ==================================== =============== ===== ========
   clk           444.36 2 clock gate, 2 macro, 1337 register 360 buf_16      12    32,380
   rst_n         441.84 1 logic, 2 register                  1 buf_1         1     32
   scan_en       436.80 2897 register                        508 buf_1       8     59,052
   test_mode     439.32 2 clock gate, 1 logic                none            0     503
   part_index[0] 446.88 1 register                           1 buf_1         1     142
   part_index[1] 449.40 1 register                           1 buf_1         1     146
   scan_in[0]    431.76 1 register                           1 dlygate4sd3_1 1     13
   scan_in[1]    434.28 1 register                           1 dlygate4sd3_1 1     31
   scan_out[0]   451.92 1 register                           1 buf_1         1     493
   scan_out[1]   454.44 1 register                           1 buf_1         1     907
   ============= ====== ==================================== =============== ===== ========

.. slack from build/h11-bus-plan/slack_top_signoff-part_signoff-platform.csv

.. table:: Worst slack through each hop's receiving pins, ns

   =========== ========== ===== ========== ========== ========= =========
   Bus         Hop        Mode  Setup slow Setup fast Hold slow Hold fast
   =========== ========== ===== ========== ========== ========= =========
   sample      top > P0   func  4.750      6.349      1.226     0.389
   sample      P0 > P1    func  3.997      6.071      1.527     0.572
   sample      P1 > P2    func  3.871      6.011      1.628     0.622
   sample      P2 > P3    func  3.931      6.042      1.599     0.605
   code        top > P0   func  4.851      6.378      1.398     0.453
   code        P0 > P1    func  4.215      6.147      1.759     0.618
   code        P1 > P2    func  4.153      6.108      1.860     0.668
   code        P2 > P3    func  4.228      6.143      1.831     0.651
   control     top > P0   func  4.576      6.287      1.279     0.412
   control     P0 > P1    func  3.907      6.039      1.758     0.621
   control     P1 > P2    func  3.781      5.980      1.860     0.670
   control     P2 > P3    func  3.841      6.010      1.830     0.653
   phase       top > P0   func  4.174      6.122      1.437     0.467
   phase       P0 > P1    func  4.113      6.113      1.803     0.638
   phase       P1 > P2    func  3.987      6.053      1.904     0.688
   phase       P2 > P3    func  4.046      6.084      1.875     0.671
   dump        P3 > P2    func  3.752      5.907      1.419     0.534
   dump        P2 > P1    func  3.781      5.924      1.359     0.504
   dump        P1 > P0    func  3.680      5.874      1.485     0.564
   dump        P0 > top   func  4.730      6.245      0.406     0.163
   peak        P3 > P2    func  5.127      6.433      1.231     0.458
   peak        P2 > P1    func  5.156      6.450      1.171     0.428
   peak        P1 > P0    func  5.054      6.401      1.297     0.488
   peak        P0 > top   func  5.441      6.502      0.301     0.119
   readout     P3 > P2    func  3.614      5.813      1.354     0.515
   readout     P2 > P1    func  3.643      5.830      1.294     0.485
   readout     P1 > P0    func  3.541      5.780      1.420     0.545
   readout     P0 > top   func  4.502      6.135      0.318     0.137
   rst_n       rst_n > P0 func  2.820      5.520      none      none
   rst_n       rst_n > P1 func  2.450      5.385      none      none
   rst_n       rst_n > P2 func  1.980      5.221      none      none
   rst_n       rst_n > P3 func  1.901      5.155      none      none
   scan chains top > P0   shift 27.232     28.665     1.248     0.434
   scan chains P0 > P1    shift 36.655     38.591     1.762     0.656
   scan chains P1 > P2    shift 36.557     38.542     1.917     0.715
   scan chains P2 > P3    shift 36.296     38.465     1.897     0.708
   scan chains P3 > top   shift 25.235     27.995     3.429     1.308
   =========== ========== ===== ========== ========== ========= =========
