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

The clock spine starts at a buffer (``clock_root``, sg13g2_buf_16) beside the ``clk`` port, which also drives the heads of the top's register branches. A second buf_16 (``clock_spine_driver``) drives the spine, which runs up the service channel on TopMetal1 on the track at x 11.30 um. Beside each partition a tap buffer (``clock_tap_u_partN``, sg13g2_buf_8) sits 8.0 um west of the partition and one row below its ``clk`` pin, and drives that pin alone. The router's guides keep the spine on TopMetal1 (Top-level floorplan, Service channel). On the placed top (``runs/top_outline.rst``) the spine reached the four ``clk`` pins at 0.643 to 0.649 ns at the slow corner, placement estimates. On the routed top of release 1.1 flat timing reads 0.936, 1.119, 1.205 and 1.248 ns at the four pins at the slow corner, 0.312 ns apart against the 0.107 ns of the port budgets; every crossing still meets setup and hold (see Tables).

Timing-driven placement buffers a long net along its straight line, which took the scan nets of P0 and P3 across the partitions, since their ports are at the east end of the south edge. Those buffers are removed after global placement, and a buf_4 at the foot of the service channel turns each such net there, so that design repair buffers it along the strip and up the channel. ``rst_n``, ``scan_en`` and ``test_mode``, which also reach the strip's own cells, are buffered by design repair. The service nets run on Metal2 to Metal5 under the channel's TopMetal1 stripes. A tie cell that drives a west pin is placed beside that pin. Repeaters and wire of each service net are listed by ``make bus-plan``.

``rst_n`` reaches each partition's reset synchronizer without passing the top's, and is bounded by one clock period with ``set_max_delay -ignore_clock_latency``, so that the four partitions leave reset within a cycle of each other. ``scan_en`` and ``test_mode`` are held constant in both sign-off modes. ``part_index`` never changes while ``clk`` runs.

Tables
------

``make bus-plan`` reads the final top database, and the partition's final database for the segments inside the partition, and writes ``build/handoff/bus_plan_tables.rst``. For every bit it follows each receiving pin back through buffers and inverters to the register, partition pin, port or tie that drives it, and P0's south pins forward to the top's receive registers. The wire of each net is summed by layer from the database's routing. A net that feeds several hops, such as the spine, counts whole on every path through it.

``make bus-plan-slack`` adds the slack per hop. It runs OpenSTA once for each mode and corner (func and shift, slow and fast) on the netlists and extraction of the whole sign-off runs, reading the top's SDC of the mode as flat timing does.

The tables below were written by ``make bus-plan`` and ``make bus-plan-slack`` (``scripts/bus_plan.sh``, ``scripts/bus_plan.py``, ``scripts/bus_plan_slack.tcl`` and ``scripts/bus_plan_tables.py``) on the build of release 1.1 (commit ``f6c87fd``, ``runs/release_1_1.rst``): the top's and the partition's ECO databases, and for slack the netlists and extraction of their whole sign-off runs with the platform's cell Liberty. They are generated and copied here unchanged from ``build/handoff/bus_plan_tables.rst``; run the two targets again to regenerate them. That build predates the fixed bus registers, so its table of pipeline registers shows the downlink's entry registers at y 17 to 697 um.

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

   ======= ======== ==== ======== =========== ============ ========= ============= ================= ======
   Bus     Hop      Bits Wire, um Longest, um Distance, um Repeaters Most on a bit Cells             Diodes
   ======= ======== ==== ======== =========== ============ ========= ============= ================= ======
   sample  top > P0 36   5,943    255         206          0         0             none              32
   sample  P0 > P1  36   166      4.6         5.5          0         0             none              0
   sample  P1 > P2  36   166      4.6         5.5          0         0             none              0
   sample  P2 > P3  36   166      4.6         5.5          0         0             none              0
   code    top > P0 8    1,148    209         57           0         0             none              8
   code    P0 > P1  8    37       4.6         5.5          0         0             none              0
   code    P1 > P2  8    37       4.6         5.5          0         0             none              0
   code    P2 > P3  8    37       4.6         5.5          0         0             none              0
   control top > P0 31   3,345    239         230          0         0             none              28
   control P0 > P1  31   143      4.6         5.5          0         0             none              0
   control P1 > P2  31   143      4.6         5.5          0         0             none              0
   control P2 > P3  31   143      4.6         5.5          0         0             none              0
   phase   top > P0 17   16,857   1,315       774          12        1             11 buf_1, 1 buf_2 17
   phase   P0 > P1  17   79       4.6         5.5          0         0             none              0
   phase   P1 > P2  17   79       4.6         5.5          0         0             none              0
   phase   P2 > P3  17   79       4.6         5.5          0         0             none              0
   dump    tie > P3 33   946      35          27           0         0             none              0
   dump    P3 > P2  33   152      4.6         5.5          0         0             none              0
   dump    P2 > P1  33   152      4.6         5.5          0         0             none              0
   dump    P1 > P0  33   152      4.6         5.5          0         0             none              0
   dump    P0 > top 33   3,094    137         133          0         0             none              33
   peak    tie > P3 33   886      32          25           0         0             none              0
   peak    P3 > P2  33   152      4.6         5.5          0         0             none              0
   peak    P2 > P1  33   152      4.6         5.5          0         0             none              0
   peak    P1 > P0  33   152      4.6         5.5          0         0             none              0
   peak    P0 > top 33   3,524    192         132          32        1             32 dlygate4sd3_1  24
   readout tie > P3 49   1,283    34          27           0         0             none              0
   readout P3 > P2  49   226      4.6         5.5          0         0             none              0
   readout P2 > P1  49   226      4.6         5.5          0         0             none              0
   readout P1 > P0  49   226      4.6         5.5          0         0             none              0
   readout P0 > top 49   5,322    173         170          0         0             none              46
   ======= ======== ==== ======== =========== ============ ========= ============= ================= ======

.. table:: Partition buses by hop: wire by layer, um

   ======= ======== ====== ====== ====== ====== =========
   Bus     Hop      Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ======== ====== ====== ====== ====== =========
   sample  top > P0 726    1,023  3,463  731
   sample  P0 > P1  83            83
   sample  P1 > P2  83            83
   sample  P2 > P3  83            83
   code    top > P0 264    522    331    31
   code    P0 > P1  18            18
   code    P1 > P2  18            18
   code    P2 > P3  18            18
   control top > P0 546    1,546  568    685
   control P0 > P1  74            69
   control P1 > P2  74            69
   control P2 > P3  74            69
   phase   top > P0 675    2,235  2,044  11,799 104
   phase   P0 > P1  37            42
   phase   P1 > P2  37            42
   phase   P2 > P3  37            42
   dump    tie > P3 319    502    124
   dump    P3 > P2  79            74
   dump    P2 > P1  79            74
   dump    P1 > P0  79            74
   dump    P0 > top 723    530    1,802  39
   peak    tie > P3 322    430    134
   peak    P3 > P2  74            79
   peak    P2 > P1  74            79
   peak    P1 > P0  74            79
   peak    P0 > top 839    1,999  279    407
   readout tie > P3 465    648    171
   readout P3 > P2  116           111
   readout P2 > P1  116           111
   readout P1 > P0  116           111
   readout P0 > top 1,049  975    3,110  188
   ======= ======== ====== ====== ====== ====== =========

.. table:: Pipeline registers of the top at the buses, pin places in um

   ======= ======= ===== ============================ ==== ========================= ==========================
   Bus     Role    Level Registers                    Bits Cells                     Place
   ======= ======= ===== ============================ ==== ========================= ==========================
   sample  launch  top   u_adc_frontend.samples[*]    36   36 sdfrbpq_1              x 16 to 82, y 505 to 689
   code    launch  top   u_code_store.code_launch[*]  8    8 sdfrbpq_1               x 27 to 82, y 671 to 694
   control launch  top   u_sequencer.control[*]       18   18 sdfrbpq_1              x 135 to 233, y 621 to 686
   control launch  top   u_readout.request[*]         13   13 sdfrbpq_1              x 91 to 169, y 659 to 686
   phase   launch  top   u_phase_loop.phase_launch[*] 17   16 sdfrbpq_1, 1 sdfrbpq_2 x 236 to 751, y 535 to 637
   dump    receive top   u_phase_loop.dump_word[*]    32   32 sdfrbpq_1              x 98 to 147, y 576 to 656
   dump    receive top   u_phase_loop.dump_valid      1    1 sdfrbpq_1               x 178 to 178, y 656 to 656
   peak    receive top   u_phase_loop.peak_word[*]    32   32 sdfrbpq_1              x 182 to 280, y 648 to 686
   peak    receive top   u_phase_loop.peak_valid      1    1 sdfrbpq_1               x 193 to 193, y 659 to 659
   readout receive top   u_readout.answer_word[*]     48   48 sdfrbpq_1              x 193 to 356, y 531 to 674
   readout receive top   u_readout.answer_valid       1    1 sdfrbpq_1               x 249 to 249, y 629 to 629
   ======= ======= ===== ============================ ==== ========================= ==========================

.. table:: Service paths to the partitions' west pins (a shared net counts whole on every path)

   ============= ============== ========= =================================== ======== ===========================================================================================================================================================================
   Signal        Hop            Repeaters Cells                               Wire, um Nets
   ============= ============== ========= =================================== ======== ===========================================================================================================================================================================
   clk           clk > P0       3         2 buf_16, 1 buf_8                   4,901    clock_u_part0, clock_spine, clock_root_net, clk
   clk           clk > P1       3         2 buf_16, 1 buf_8                   4,902    clock_u_part1, clock_spine, clock_root_net, clk
   clk           clk > P2       3         2 buf_16, 1 buf_8                   4,903    clock_u_part2, clock_spine, clock_root_net, clk
   clk           clk > P3       3         2 buf_16, 1 buf_8                   4,900    clock_u_part3, clock_spine, clock_root_net, clk
   part_index[0] tie > P0       0         none                                15       net284
   part_index[0] tie > P1       0         none                                7.9      net861
   part_index[0] tie > P2       0         none                                7.0      net287
   part_index[0] tie > P3       0         none                                11       net863
   part_index[1] tie > P0       0         none                                7.9      net285
   part_index[1] tie > P1       0         none                                15       net286
   part_index[1] tie > P2       0         none                                19       net862
   part_index[1] tie > P3       0         none                                15       net864
   rst_n         rst_n > P0     1         1 buf_2                             1,226    net2437, rst_n
   rst_n         rst_n > P1     2         1 buf_2, 1 buf_4                    3,921    net8282, net2437, rst_n
   rst_n         rst_n > P2     2         1 buf_2, 1 buf_4                    3,921    net8282, net2437, rst_n
   rst_n         rst_n > P3     2         1 buf_2, 1 buf_4                    3,921    net8282, net2437, rst_n
   scan chain 0  top > P0       3         1 buf_2, 1 buf_4, 1 buf_8           3,088    net2439, net8351, net8283, scan_in[0]
   scan chain 0  P0 > P1        0         none                                879      chain_1[0]
   scan chain 0  P1 > P2        0         none                                876      chain_2[0]
   scan chain 0  P2 > P3        0         none                                876      chain_3[0]
   scan chain 0  P3 > top       7         1 buf_4, 6 buf_8                    4,891    scan_out[0], net2540, net8327, net8328, net8329, net8330, net8331, net8285
   scan chain 1  top > P0       2         1 buf_4, 1 buf_8                    2,408    net4037, net8284, scan_in[1]
   scan chain 1  P0 > P1        1         1 buf_1                             885      net8927, chain_1[1]
   scan chain 1  P1 > P2        1         1 buf_1                             890      net8926, chain_2[1]
   scan chain 1  P2 > P3        0         none                                876      chain_3[1]
   scan chain 1  P3 > top       7         1 buf_4, 6 buf_8                    4,920    scan_out[1], net2541, net8322, net8323, net8324, net8325, net8326, net8286
   scan_en       scan_en > P0   3         1 buf_1, 1 buf_16, 1 buf_2          3,018    net8277, net8281, net2438, scan_en
   scan_en       scan_en > P1   4         1 buf_16, 1 buf_2, 2 buf_8          4,758    net8279, net8280, net8281, net2438, scan_en
   scan_en       scan_en > P2   5         1 buf_16, 1 buf_2, 3 buf_8          5,684    net8278, net8279, net8280, net8281, net2438, scan_en
   scan_en       scan_en > P3   5         1 buf_16, 1 buf_2, 3 buf_8          5,684    net8278, net8279, net8280, net8281, net2438, scan_en
   test_mode     test_mode > P0 17        11 buf_1, 2 buf_2, 2 buf_4, 2 buf_8 8,375    net8644, net7883, net8406, net8405, net8925, net8407, net7884, net8408, net8409, net8410, net8411, net8413, net7885, net8417, net8423, net8424, net2441, test_mode
   test_mode     test_mode > P1 17        11 buf_1, 2 buf_2, 2 buf_4, 2 buf_8 8,375    net8644, net7883, net8406, net8405, net8925, net8407, net7884, net8408, net8409, net8410, net8411, net8413, net7885, net8417, net8423, net8424, net2441, test_mode
   test_mode     test_mode > P2 18        11 buf_1, 2 buf_2, 2 buf_4, 3 buf_8 9,714    net8643, net8644, net7883, net8406, net8405, net8925, net8407, net7884, net8408, net8409, net8410, net8411, net8413, net7885, net8417, net8423, net8424, net2441, test_mode
   test_mode     test_mode > P3 18        11 buf_1, 2 buf_2, 2 buf_4, 3 buf_8 9,714    net8643, net8644, net7883, net8406, net8405, net8925, net8407, net7884, net8408, net8409, net8410, net8411, net8413, net7885, net8417, net8423, net8424, net2441, test_mode
   ============= ============== ========= =================================== ======== ===========================================================================================================================================================================

.. table:: Service nets

   ============= ============== ============================= ===== ============== ======== ============================================================
   Signal        Net            Driver                        Loads Partition pins Wire, um By layer, um
   ============= ============== ============================= ===== ============== ======== ============================================================
   clk           clock_u_part0  clock_tap_u_part0/X           1     1              3.7      Metal2 1.3, Metal3 2.4
   clk           clock_spine    clock_spine_driver/X          10    0              3,828    Metal2 2,701, Metal3 11, Metal4 1,117
   clk           clock_root_net clock_root/X                  3     0              1,050    Metal2 60, Metal3 74, Metal4 276, Metal5 639
   clk           clk            clk                           1     0              19       Metal2 8.0, Metal3 11, Metal4 0.4
   clk           clock_u_part1  clock_tap_u_part1/X           1     1              4.6      Metal2 1.7, Metal3 2.9
   clk           clock_u_part2  clock_tap_u_part2/X           1     1              5.4      Metal2 2.5, Metal3 2.9
   clk           clock_u_part3  clock_tap_u_part3/X           1     1              2.9      Metal3 2.9
   rst_n         net2437        input2438/X                   6     1              1,160    Metal2 64, Metal3 86, Metal4 1,010
   rst_n         rst_n          rst_n                         1     0              66       Metal3 0.5, Metal4 66
   rst_n         net8282        place8283/X                   6     3              2,696    Metal2 7.6, Metal3 12, Metal4 2,677
   scan_en       net8277        place8278/X                   3     1              517      Metal2 455, Metal3 63
   scan_en       net8281        place8282/X                   5     0              943      Metal2 93, Metal3 199, Metal4 268, Metal5 383
   scan_en       net2438        input2439/X                   4     0              1,543    Metal2 119, Metal3 279, Metal4 237, Metal5 908
   scan_en       scan_en        scan_en                       1     0              15       Metal3 2.4, Metal4 13
   scan_en       net8279        place8280/X                   3     1              913      Metal2 906, Metal3 6.2
   scan_en       net8280        place8281/X                   2     0              1,344    Metal2 1,306, Metal3 9.1, Metal4 29
   scan_en       net8278        place8279/X                   4     2              926      Metal2 918, Metal3 7.7
   test_mode     net8644        wire8645/X                    5     2              1,401    Metal2 1,391, Metal3 10
   test_mode     net7883        place7884/X                   1     0              4.3      Metal2 4.3
   test_mode     net8406        wire8407/X                    2     0              699      Metal2 5.0, Metal3 1.9, Metal4 397, Metal5 295
   test_mode     net8405        fanout8406/X                  8     0              374      Metal2 61, Metal3 271, Metal4 42
   test_mode     net8925        fanout8928/X                  8     0              1,230    Metal2 105, Metal3 496, Metal4 476, Metal5 153
   test_mode     net8407        fanout8408/X                  2     0              1,003    Metal2 6.3, Metal3 84, Metal4 180, Metal5 370, TopMetal1 362
   test_mode     net7884        place7885/X                   1     0              59       Metal2 11, Metal3 1.0, Metal4 46
   test_mode     net8408        fanout8409/X                  8     0              176      Metal2 49, Metal3 60, Metal4 67
   test_mode     net8409        fanout8410/X                  6     0              361      Metal2 25, Metal3 23, Metal4 151, Metal5 162
   test_mode     net8410        fanout8411/X                  5     0              347      Metal2 18, Metal3 19, Metal4 144, Metal5 166
   test_mode     net8411        fanout8412/X                  8     0              316      Metal2 22, Metal3 123, Metal4 82, Metal5 90
   test_mode     net8413        fanout8414/X                  5     0              996      Metal2 38, Metal3 362, Metal4 93, Metal5 54, TopMetal1 449
   test_mode     net7885        place7886/X                   1     0              48       Metal2 0.4, Metal3 7.7, Metal4 40
   test_mode     net8417        fanout8418/X                  8     0              176      Metal2 34, Metal3 124, Metal4 17
   test_mode     net8423        fanout8424/X                  4     0              583      Metal2 36, Metal3 207, Metal4 5.0, Metal5 37, TopMetal1 297
   test_mode     net8424        fanout8425/X                  4     0              477      Metal2 2.5, Metal3 19, Metal4 29, Metal5 428
   test_mode     net2441        input2442/X                   1     0              99       Metal2 26, Metal3 73
   test_mode     test_mode      test_mode                     1     0              25       Metal3 20, Metal4 4.6
   test_mode     net8643        wire8644/X                    4     2              1,339    Metal2 1,331, Metal3 8.2
   part_index[0] net284         u_part0_285/L_LO              1     1              15       Metal2 6.3, Metal3 8.6
   part_index[0] net861         u_part1_862/L_HI              1     1              7.9      Metal2 2.1, Metal3 5.8
   part_index[0] net287         u_part2_288/L_LO              1     1              7.0      Metal2 4.6, Metal3 2.4
   part_index[0] net863         u_part3_864/L_HI              1     1              11       Metal2 0.4, Metal3 11
   part_index[1] net285         u_part0_286/L_LO              1     1              7.9      Metal2 2.1, Metal3 5.8
   part_index[1] net286         u_part1_287/L_LO              1     1              15       Metal2 5.6, Metal3 9.1
   part_index[1] net862         u_part2_863/L_HI              1     1              19       Metal2 6.3, Metal3 12
   part_index[1] net864         u_part3_865/L_HI              1     1              15       Metal2 1.7, Metal3 13
   scan chain 0  net2439        u_part0_scan_in_0_turn8284/X  2     1              449      Metal2 443, Metal3 5.8
   scan chain 0  net8351        wire8352/X                    1     0              1,006    Metal3 36, Metal4 365, Metal5 591, TopMetal1 14
   scan chain 0  net8283        input2440/X                   1     0              1,604    Metal3 181, Metal4 357, Metal5 1,066
   scan chain 0  scan_in[0]     scan_in[0]                    1     0              29       Metal2 5.9, Metal3 16, Metal4 6.7
   scan chain 0  chain_1[0]     u_part0/scan_out[0]           2     1              879      Metal2 875, Metal3 3.8
   scan chain 0  chain_2[0]     u_part1/scan_out[0]           2     1              876      Metal2 874, Metal3 2.4
   scan chain 0  chain_3[0]     u_part2/scan_out[0]           2     1              876      Metal2 0.4, Metal3 2.9, Metal4 873
   scan chain 0  scan_out[0]    wire3167/X                    1     0              183      Metal2 20, Metal3 162, Metal4 0.4
   scan chain 0  net2540        u_part3_scan_out_0_turn8286/X 1     0              1,560    Metal2 98, Metal3 153, Metal4 578, Metal5 731
   scan chain 0  net8327        wire8328/X                    1     0              623      Metal4 623
   scan chain 0  net8328        wire8329/X                    1     0              598      Metal2 596, Metal3 1.9
   scan chain 0  net8329        wire8330/X                    1     0              598      Metal2 598
   scan chain 0  net8330        wire8331/X                    1     0              601      Metal2 599, Metal3 2.4
   scan chain 0  net8331        wire8332/X                    1     0              602      Metal2 602
   scan chain 0  net8285        u_part3/scan_out[0]           2     0              126      Metal2 114, Metal3 12
   scan chain 1  net4037        u_part0_scan_in_1_turn8285/X  2     1              455      Metal2 16, Metal3 6.7, Metal4 433
   scan chain 1  net8284        wire4038/X                    1     0              380      Metal3 4.8, Metal4 8.0, Metal5 367
   scan chain 1  scan_in[1]     scan_in[1]                    2     0              1,573    Metal2 3.4, Metal3 893, Metal4 676, Metal5 1.0
   scan chain 1  net8927        wire8930/X                    2     1              610      Metal2 605, Metal3 5.7
   scan chain 1  chain_1[1]     u_part0/scan_out[1]           1     0              274      Metal2 268, Metal3 6.2
   scan chain 1  net8926        wire8929/X                    2     1              612      Metal2 605, Metal3 7.1
   scan chain 1  chain_2[1]     u_part1/scan_out[1]           1     0              278      Metal2 271, Metal3 6.2
   scan chain 1  chain_3[1]     u_part2/scan_out[1]           2     1              876      Metal2 1.3, Metal3 2.4, Metal4 873
   scan chain 1  scan_out[1]    wire3164/X                    1     0              142      Metal2 11, Metal3 130, Metal4 0.8
   scan chain 1  net2541        u_part3_scan_out_1_turn8287/X 2     0              1,626    Metal2 699, Metal3 927
   scan chain 1  net8322        wire8323/X                    1     0              628      Metal3 9.1, Metal4 619
   scan chain 1  net8323        wire8324/X                    1     0              598      Metal2 598
   scan chain 1  net8324        wire8325/X                    1     0              613      Metal3 1.4, Metal4 611
   scan chain 1  net8325        wire8326/X                    1     0              598      Metal2 596, Metal3 1.9
   scan chain 1  net8326        wire8327/X                    1     0              597      Metal2 597
   scan chain 1  net8286        u_part3/scan_out[1]           2     0              118      Metal2 113, Metal3 5.3
   ============= ============== ============================= ===== ============== ======== ============================================================

.. table:: Scan chains of the top's own registers

   ===== ========= ============================================ ==================
   Chain Registers Repeaters                                    Traced to scan_out
   ===== ========= ============================================ ==================
   2     2359      4 buf_1, 1 buf_2, 1 buf_8, 128 dlygate4sd3_1 yes
   3     83        1 buf_1, 3 dlygate4sd3_1                     yes
   ===== ========= ============================================ ==================

.. inside the partition, from build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.odb

.. table:: Inside the partition: routed wire of the nets on each path (centre lines, branches included), pin-to-pin distance and repeaters

   ======= ============== ==== ======== =========== ============ ========= ============= ========================== ======
   Bus     Hop            Bits Wire, um Longest, um Distance, um Repeaters Most on a bit Cells                      Diodes
   ======= ============== ==== ======== =========== ============ ========= ============= ========================== ======
   sample  pin > register 36   10,397   586         560          52        2             36 buf_1, 16 dlygate4sd3_1 0
   sample  register > pin 36   24,105   1,298       885          52        3             50 buf_1, 1 buf_2, 1 buf_8 1
   code    pin > register 8    4,260    706         707          10        2             8 buf_1, 2 dlygate4sd3_1   0
   code    register > pin 8    1,470    267         239          6         1             6 buf_1                    0
   control pin > register 31   15,009   677         678          39        2             31 buf_1, 8 dlygate4sd3_1  0
   control register > pin 31   14,548   1,046       880          33        3             32 buf_1, 1 buf_8          3
   phase   pin > register 17   9,809    690         691          19        2             17 buf_1, 2 dlygate4sd3_1  0
   phase   register > pin 17   6,466    880         841          17        1             17 buf_1                   0
   dump    pin > register 33   5,052    345         262          60        2             33 buf_1, 27 dlygate4sd3_1 0
   dump    register > pin 33   11,701   659         603          33        1             33 buf_1                   2
   peak    pin > register 33   3,185    163         143          66        2             33 buf_1, 33 dlygate4sd3_1 0
   peak    register > pin 33   2,163    110         94           33        1             33 buf_1                   0
   readout pin > register 49   5,215    232         179          98        2             49 buf_1, 49 dlygate4sd3_1 0
   readout register > pin 49   36,070   840         745          49        1             49 buf_1                   4
   ======= ============== ==== ======== =========== ============ ========= ============= ========================== ======

.. table:: Inside the partition: wire by layer, um

   ======= ============== ====== ====== ====== ====== ====== =========
   Bus     Hop            Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ============== ====== ====== ====== ====== ====== =========
   sample  pin > register 68     1,226  544    8,557  1.0
   sample  register > pin 47     5,229  1,006  17,817 6.2
   code    pin > register 11     169    50     4,030
   code    register > pin        460    89     921
   control pin > register 11     1,090  251    13,657
   control register > pin 43     2,462  1,514  10,511 19
   phase   pin > register 4.8    342    120    9,343
   phase   register > pin        658    897    4,892  19
   dump    pin > register 175    1,609  1,176  2,026  65
   dump    register > pin        665    473    10,429 98     36
   peak    pin > register 123    986    1,227  848
   peak    register > pin        981    826    355
   readout pin > register 133    1,612  1,408  2,062
   readout register > pin 118    732    1,810  33,399 12
   ======= ============== ====== ====== ====== ====== ====== =========

.. table:: Pipeline registers of the partition at its bus pins, in partition coordinates, um

   ======= ============ ========= ========================= ==== ========================= ============================
   Bus     Role         Level     Registers                 Bits Cells                     Place
   ======= ============ ========= ========================= ==== ========================= ============================
   sample  entry        partition u_downlink.smp_q[*]       36   32 sdfrbpq_1, 4 sdfrbpq_2 x 7.1 to 45, y 17 to 543
   sample  output       partition u_downlink.smp_q[*]       36   32 sdfrbpq_1, 4 sdfrbpq_2 x 21 to 59, y 17 to 543
   code    entry        partition u_downlink.code_q[*]      8    8 sdfrbpq_1               x 44 to 56, y 55 to 697
   code    output       partition u_downlink.code_q[*]      6    6 sdfrbpq_1               x 58 to 70, y 659 to 697
   control entry        partition u_downlink.ctl_q[*]       31   31 sdfrbpq_1              x 43 to 97, y 21 to 667
   control output       partition u_downlink.ctl_q[*]       31   31 sdfrbpq_1              x 57 to 111, y 21 to 667
   phase   entry        partition u_downlink.phase_q[*]     17   17 sdfrbpq_1              x 79 to 119, y 59 to 690
   phase   output       partition u_downlink.phase_q[*]     17   17 sdfrbpq_1              x 93 to 133, y 59 to 689
   dump    behind merge partition u_uplink.dump_own_valid   1    1 sdfrbpq_1               x 129 to 129, y 588 to 588
   dump    behind merge partition u_uplink.dump_own_word[*] 32   32 sdfrbpq_1              x 127 to 269, y 145 to 588
   dump    behind merge partition u_uplink.dump_q[*]        1    1 sdfrbpq_1               x 149 to 149, y 735 to 735
   dump    entry        partition u_uplink.dump_q[*]        33   33 sdfrbpq_1              x 110 to 140, y 629 to 868
   peak    entry        partition u_uplink.peak_q[*]        33   33 sdfrbpq_1              x 124 to 191, y 769 to 875
   peak    output       partition u_uplink.peak_out[*]      33   33 sdfrbpq_1              x 147 to 223, y 14 to 62
   readout behind merge partition u_uplink.rd_q[*]          49   49 sdfrbpq_1              x 199 to 259, y 717 to 871
   readout behind merge partition u_uplink.rd_own_word[*]   48   48 sdfrbpq_1              x 361 to 1,054, y 664 to 724
   readout behind merge partition u_uplink.rd_own_valid     1    1 sdfrbpq_1               x 260 to 260, y 720 to 720
   readout entry        partition u_uplink.rd_q[*]          49   49 sdfrbpq_1              x 185 to 245, y 717 to 871
   ======= ============ ========= ========================= ==== ========================= ============================

.. table:: West pins inside the partition

   ============= ====== ==================================== =============== ===== ========
   Pin           y, um  Loads                                Repeaters       Depth Wire, um
   ============= ====== ==================================== =============== ===== ========
   clk           444.36 2 clock gate, 2 macro, 1337 register 375 buf_16      13    33,728
   rst_n         441.84 1 logic, 2 register                  1 buf_1         1     46
   scan_en       436.80 2897 register                        507 buf_1       8     58,858
   test_mode     439.32 2 clock gate, 1 logic                none            0     582
   part_index[0] 446.88 1 register                           1 buf_1         1     125
   part_index[1] 449.40 1 register                           1 buf_1         1     124
   scan_in[0]    431.76 1 register                           1 dlygate4sd3_1 1     35
   scan_in[1]    434.28 1 register                           1 dlygate4sd3_1 1     40
   scan_out[0]   451.92 1 register                           1 buf_1         1     461
   scan_out[1]   454.44 1 register                           1 buf_1         1     558
   ============= ====== ==================================== =============== ===== ========

.. slack from build/h11-bus-plan/slack_top_signoff-part_signoff-platform.csv

.. table:: Worst slack through each hop's receiving pins, ns

   =========== ========== ===== ========== ========== ========= =========
   Bus         Hop        Mode  Setup slow Setup fast Hold slow Hold fast
   =========== ========== ===== ========== ========== ========= =========
   sample      top > P0   func  5.020      6.428      0.835     0.229
   sample      P0 > P1    func  4.391      6.240      1.047     0.265
   sample      P1 > P2    func  4.285      6.173      1.127     0.314
   sample      P2 > P3    func  4.237      6.138      1.163     0.341
   code        top > P0   func  5.028      6.494      1.062     0.301
   code        P0 > P1    func  5.257      6.602      0.847     0.194
   code        P1 > P2    func  5.151      6.535      0.927     0.243
   code        P2 > P3    func  5.103      6.499      0.963     0.270
   control     top > P0   func  5.025      6.492      0.994     0.270
   control     P0 > P1    func  4.516      6.277      0.987     0.239
   control     P1 > P2    func  4.410      6.210      1.067     0.288
   control     P2 > P3    func  4.362      6.175      1.102     0.314
   phase       top > P0   func  3.267      5.823      1.085     0.298
   phase       P0 > P1    func  4.604      6.307      0.965     0.228
   phase       P1 > P2    func  4.498      6.240      1.045     0.277
   phase       P2 > P3    func  4.450      6.205      1.081     0.304
   dump        P3 > P2    func  2.133      5.286      1.450     0.470
   dump        P2 > P1    func  2.097      5.259      1.498     0.506
   dump        P1 > P0    func  2.017      5.210      1.604     0.573
   dump        P0 > top   func  3.039      5.641      0.828     0.293
   peak        P3 > P2    func  5.222      6.430      1.165     0.439
   peak        P2 > P1    func  5.186      6.403      1.213     0.475
   peak        P1 > P0    func  5.106      6.354      1.320     0.541
   peak        P0 > top   func  5.318      6.471      0.510     0.189
   readout     P3 > P2    func  2.972      5.643      1.897     0.686
   readout     P2 > P1    func  2.936      5.617      1.945     0.722
   readout     P1 > P0    func  2.856      5.568      2.052     0.789
   readout     P0 > top   func  3.653      5.950      1.154     0.395
   rst_n       rst_n > P0 func  3.646      5.784      none      none
   rst_n       rst_n > P1 func  2.990      5.529      none      none
   rst_n       rst_n > P2 func  2.927      5.480      none      none
   rst_n       rst_n > P3 func  2.897      5.457      none      none
   scan chains top > P0   shift 26.760     28.502     1.583     0.639
   scan chains P0 > P1    shift 36.483     38.602     1.713     0.552
   scan chains P1 > P2    shift 36.437     38.553     1.691     0.570
   scan chains P2 > P3    shift 36.530     38.567     2.046     0.698
   scan chains P3 > top   shift 26.624     28.489     2.347     0.982
   =========== ========== ===== ========== ========== ========= =========
