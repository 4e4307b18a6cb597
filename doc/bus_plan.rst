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

The clock spine is a tree of buffers from a root buffer beside the ``clk`` port up the service channel: a trunk of repeaters to a hub at the partitions' mid-height, and two mirrored branches from there, each with a tap buffer one row below a partition's ``clk`` pin that drives that pin alone (Top-level floorplan, Clock spine). On the routed top of release 1.2 flat timing reads 1.605, 1.633, 1.628 and 1.654 ns (pin means) at the four pins at the slow corner, within 0.048 ns, and within 0.020 ns at the fast corner, against the 0.107 ns of the port budgets (``runs/release_1_2.rst``, attempt 6); every crossing meets setup and hold (see Tables). The spine of release 1.1 was one net, which detailed routing put on Metal4 and Metal2, and its pins arrived 0.312 ns apart at the slow corner.

Timing-driven placement buffers a long net along its straight line, which took the scan nets of P0 and P3 across the partitions, since their ports are at the east end of the south edge. Those buffers are removed after global placement, and a buf_4 at the foot of the service channel turns each such net there, so that design repair buffers it along the strip and up the channel. ``rst_n``, ``scan_en`` and ``test_mode``, which also reach the strip's own cells, are buffered by design repair. The service nets run on Metal2 to Metal5 under the channel's TopMetal1 stripes. A tie cell that drives a west pin is placed beside that pin. Repeaters and wire of each service net are listed by ``make bus-plan``.

``rst_n`` reaches each partition's reset synchronizer without passing the top's, and is bounded by one clock period with ``set_max_delay -ignore_clock_latency``, so that the four partitions leave reset within a cycle of each other. ``scan_en`` and ``test_mode`` are held constant in both sign-off modes. ``part_index`` never changes while ``clk`` runs.

Tables
------

``make bus-plan`` reads the final top database, and the partition's final database for the segments inside the partition, and writes ``build/handoff/bus_plan_tables.rst``. For every bit it follows each receiving pin back through buffers and inverters to the register, partition pin, port or tie that drives it, and P0's south pins forward to the top's receive registers. The wire of each net is summed by layer from the database's routing. A net that feeds several hops, such as the spine, counts whole on every path through it.

``make bus-plan-slack`` adds the slack per hop. It runs OpenSTA once for each mode and corner (func and shift, slow and fast) on the netlists and extraction of the whole sign-off runs, reading the top's SDC of the mode as flat timing does.

The tables below were written by ``make bus-plan`` and ``make bus-plan-slack`` (``scripts/bus_plan.sh``, ``scripts/bus_plan.py``, ``scripts/bus_plan_slack.tcl`` and ``scripts/bus_plan_tables.py``) on the build of release 1.2 (commit ``61516e0``, ``runs/release_1_2.rst``, attempt 6): the top's and the partition's ECO databases, and for slack the netlists and extraction of their whole sign-off runs with the platform's cell Liberty. They are generated and copied here unchanged from ``build/handoff/bus_plan_tables.rst``; run the two targets again to regenerate them.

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

   ======= ======== ==== ======== =========== ============ ========= ============= ================ ======
   Bus     Hop      Bits Wire, um Longest, um Distance, um Repeaters Most on a bit Cells            Diodes
   ======= ======== ==== ======== =========== ============ ========= ============= ================ ======
   sample  top > P0 36   3,810    211         120          0         0             none             26
   sample  P0 > P1  36   166      4.6         5.5          0         0             none             0
   sample  P1 > P2  36   166      4.6         5.5          0         0             none             0
   sample  P2 > P3  36   166      4.6         5.5          0         0             none             0
   code    top > P0 8    1,174    225         131          0         0             none             8
   code    P0 > P1  8    37       4.6         5.5          0         0             none             0
   code    P1 > P2  8    37       4.6         5.5          0         0             none             0
   code    P2 > P3  8    37       4.6         5.5          0         0             none             0
   control top > P0 31   3,033    258         258          0         0             none             25
   control P0 > P1  31   143      4.6         5.5          0         0             none             0
   control P1 > P2  31   143      4.6         5.5          0         0             none             0
   control P2 > P3  31   143      4.6         5.5          0         0             none             0
   phase   top > P0 17   18,081   1,655       764          13        1             13 buf_1         17
   phase   P0 > P1  17   79       4.6         5.5          0         0             none             0
   phase   P1 > P2  17   79       4.6         5.5          0         0             none             0
   phase   P2 > P3  17   79       4.6         5.5          0         0             none             0
   dump    tie > P3 33   808      33          22           0         0             none             0
   dump    P3 > P2  33   152      4.6         5.5          0         0             none             0
   dump    P2 > P1  33   152      4.6         5.5          0         0             none             0
   dump    P1 > P0  33   152      4.6         5.5          0         0             none             0
   dump    P0 > top 33   2,594    124         121          0         0             none             27
   peak    tie > P3 33   944      39          31           0         0             none             0
   peak    P3 > P2  33   152      4.6         5.5          0         0             none             0
   peak    P2 > P1  33   152      4.6         5.5          0         0             none             0
   peak    P1 > P0  33   152      4.6         5.5          0         0             none             0
   peak    P0 > top 33   13,218   784         504          33        1             33 dlygate4sd3_1 24
   readout tie > P3 49   1,529    39          26           0         0             none             0
   readout P3 > P2  49   226      4.6         5.5          0         0             none             0
   readout P2 > P1  49   226      4.6         5.5          0         0             none             0
   readout P1 > P0  49   226      4.6         5.5          0         0             none             0
   readout P0 > top 49   5,927    216         212          0         0             none             42
   ======= ======== ==== ======== =========== ============ ========= ============= ================ ======

.. table:: Partition buses by hop: wire by layer, um

   ======= ======== ====== ====== ====== ======
   Bus     Hop      Metal2 Metal3 Metal4 Metal5
   ======= ======== ====== ====== ====== ======
   sample  top > P0 803    1,139  1,653  214
   sample  P0 > P1  83            83
   sample  P1 > P2  83            83
   sample  P2 > P3  83            83
   code    top > P0 224    345    576    30
   code    P0 > P1  18            18
   code    P1 > P2  18            18
   code    P2 > P3  18            18
   control top > P0 861    1,356  495    321
   control P0 > P1  74            69
   control P1 > P2  74            69
   control P2 > P3  74            69
   phase   top > P0 901    3,183  2,544  11,453
   phase   P0 > P1  37            42
   phase   P1 > P2  37            42
   phase   P2 > P3  37            42
   dump    tie > P3 267    382    160
   dump    P3 > P2  79            74
   dump    P2 > P1  79            74
   dump    P1 > P0  79            74
   dump    P0 > top 560    661    1,362  12
   peak    tie > P3 326    489    129
   peak    P3 > P2  74            79
   peak    P2 > P1  74            79
   peak    P1 > P0  74            79
   peak    P0 > top 1,042  5,873  1,162  5,142
   readout tie > P3 490    818    221
   readout P3 > P2  116           111
   readout P2 > P1  116           111
   readout P1 > P0  116           111
   readout P0 > top 811    1,430  3,442  245
   ======= ======== ====== ====== ====== ======

.. table:: Pipeline registers of the top at the buses, pin places in um

   ======= ======= ===== ============================ ==== ========================= ==========================
   Bus     Role    Level Registers                    Bits Cells                     Place
   ======= ======= ===== ============================ ==== ========================= ==========================
   sample  launch  top   u_adc_frontend.samples[*]    36   36 sdfrbpq_1              x 31 to 92, y 599 to 694
   code    launch  top   u_code_store.code_launch[*]  8    8 sdfrbpq_1               x 27 to 74, y 588 to 686
   control launch  top   u_sequencer.control[*]       18   18 sdfrbpq_1              x 87 to 263, y 629 to 682
   control launch  top   u_readout.request[*]         13   13 sdfrbpq_1              x 104 to 187, y 626 to 679
   phase   launch  top   u_phase_loop.phase_launch[*] 17   15 sdfrbpq_1, 2 sdfrbpq_2 x 264 to 756, y 531 to 637
   dump    receive top   u_phase_loop.dump_word[*]    32   32 sdfrbpq_1              x 83 to 148, y 588 to 682
   dump    receive top   u_phase_loop.dump_valid      1    1 sdfrbpq_1               x 197 to 197, y 648 to 648
   peak    receive top   u_phase_loop.peak_word[*]    32   32 sdfrbpq_1              x 188 to 609, y 611 to 686
   peak    receive top   u_phase_loop.peak_valid      1    1 sdfrbpq_1               x 197 to 197, y 656 to 656
   readout receive top   u_readout.answer_word[*]     48   48 sdfrbpq_1              x 191 to 338, y 490 to 690
   readout receive top   u_readout.answer_valid       1    1 sdfrbpq_1               x 236 to 236, y 591 to 591
   ======= ======= ===== ============================ ==== ========================= ==========================

.. table:: Service paths to the partitions' west pins (a shared net counts whole on every path)

   ============= ============== ========= ========================= ======== ======================================================================================================================================================================================================
   Signal        Hop            Repeaters Cells                     Wire, um Nets
   ============= ============== ========= ========================= ======== ======================================================================================================================================================================================================
   clk           clk > P0       10        5 buf_16, 5 buf_8         3,931    clock_u_part0, clock_spine_down_repeater_2_net, clock_spine_down_repeater_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   clk           clk > P1       10        5 buf_16, 5 buf_8         3,937    clock_u_part1, clock_trim_u_part1_2_net, clock_trim_u_part1_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   clk           clk > P2       10        5 buf_16, 5 buf_8         3,932    clock_u_part2, clock_trim_u_part2_2_net, clock_trim_u_part2_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   clk           clk > P3       10        5 buf_16, 5 buf_8         3,949    clock_u_part3, clock_spine_up_repeater_2_net, clock_spine_up_repeater_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   part_index[0] tie > P0       0         none                      3.2      net284
   part_index[0] tie > P1       0         none                      2.3      net861
   part_index[0] tie > P2       0         none                      9.4      net287
   part_index[0] tie > P3       0         none                      15       net863
   part_index[1] tie > P0       0         none                      7.1      net285
   part_index[1] tie > P1       0         none                      14       net286
   part_index[1] tie > P2       0         none                      14       net862
   part_index[1] tie > P3       0         none                      12       net864
   rst_n         rst_n > P0     3         2 buf_2, 1 buf_8          3,969    net8232, net8213, net2437, rst_n
   rst_n         rst_n > P1     3         2 buf_2, 1 buf_8          3,969    net8232, net8213, net2437, rst_n
   rst_n         rst_n > P2     3         2 buf_2, 1 buf_8          3,969    net8232, net8213, net2437, rst_n
   rst_n         rst_n > P3     3         2 buf_2, 1 buf_8          3,969    net8232, net8213, net2437, rst_n
   scan chain 0  top > P0       2         1 buf_2, 1 buf_4          2,167    net2439, net8214, scan_in[0]
   scan chain 0  P0 > P1        0         none                      877      chain_1[0]
   scan chain 0  P1 > P2        0         none                      877      chain_2[0]
   scan chain 0  P2 > P3        0         none                      877      chain_3[0]
   scan chain 0  P3 > top       7         1 buf_4, 6 buf_8          4,885    scan_out[0], net2540, net8262, net8263, net8264, net8265, net8266, net8216
   scan chain 1  top > P0       2         1 buf_4, 1 buf_8          2,167    net4103, net8215, scan_in[1]
   scan chain 1  P0 > P1        0         none                      890      chain_1[1]
   scan chain 1  P1 > P2        0         none                      897      chain_2[1]
   scan chain 1  P2 > P3        0         none                      876      chain_3[1]
   scan chain 1  P3 > top       7         1 buf_4, 6 buf_8          4,952    scan_out[1], net2541, net8257, net8258, net8259, net8260, net8261, net8217
   scan_en       scan_en > P0   4         1 buf_1, 1 buf_4, 2 buf_8 3,418    net8210, net8211, net8212, net2438, scan_en
   scan_en       scan_en > P1   5         1 buf_1, 1 buf_4, 3 buf_8 4,328    net8209, net8210, net8211, net8212, net2438, scan_en
   scan_en       scan_en > P2   6         1 buf_1, 1 buf_4, 4 buf_8 5,247    net8208, net8209, net8210, net8211, net8212, net2438, scan_en
   scan_en       scan_en > P3   6         1 buf_1, 1 buf_4, 4 buf_8 5,247    net8208, net8209, net8210, net8211, net8212, net2438, scan_en
   test_mode     test_mode > P0 4         3 buf_2, 1 buf_8          3,711    net7798, net8350, net7801, net2441, test_mode
   test_mode     test_mode > P1 5         3 buf_2, 2 buf_8          5,866    net8631, net7798, net8350, net7801, net2441, test_mode
   test_mode     test_mode > P2 5         3 buf_2, 2 buf_8          5,866    net8631, net7798, net8350, net7801, net2441, test_mode
   test_mode     test_mode > P3 5         3 buf_2, 2 buf_8          5,866    net8631, net7798, net8350, net7801, net2441, test_mode
   ============= ============== ========= ========================= ======== ======================================================================================================================================================================================================

.. table:: Service nets

   ============= =============================== ============================= ===== ============== ======== =============================================================
   Signal        Net                             Driver                        Loads Partition pins Wire, um By layer, um
   ============= =============================== ============================= ===== ============== ======== =============================================================
   clk           clock_u_part0                   clock_tap_u_part0/X           1     1              3.7      Metal2 1.3, Metal3 2.4
   clk           clock_spine_down_repeater_2_net clock_spine_down_repeater_2/X 1     0              446      Metal2 446
   clk           clock_spine_down_repeater_1_net clock_spine_down_repeater_1/X 1     0              447      Metal2 443, Metal3 4.3
   clk           clock_spine_down                clock_spine_head_down/X       2     0              450      Metal2 450
   clk           clock_spine_3                   clock_spine_repeater_3/X      2     0              12       Metal2 12
   clk           clock_spine_2                   clock_spine_repeater_2/X      1     0              827      Metal2 8.4, Metal3 7.7, Metal4 811
   clk           clock_spine_1                   clock_spine_repeater_1/X      1     0              827      Metal3 6.7, Metal4 820
   clk           clock_spine_0                   clock_spine_driver/X          1     0              828      Metal2 1.7, Metal3 8.2, Metal4 818
   clk           clock_delay_18_net              clock_delay_18/X              1     0              24       Metal2 19, Metal3 4.8
   clk           clock_root_net                  clock_root/X                  2     0              47       Metal2 29, Metal3 18
   clk           clk                             clk                           1     0              19       Metal2 6.7, Metal3 11, Metal4 1.7
   clk           clock_u_part1                   clock_tap_u_part1/X           1     1              4.5      Metal2 2.1, Metal3 2.4
   clk           clock_trim_u_part1_2_net        clock_trim_u_part1_2/X        1     0              454      Metal2 448, Metal3 5.3
   clk           clock_trim_u_part1_1_net        clock_trim_u_part1_1/X        1     0              444      Metal2 443, Metal3 1.4
   clk           clock_u_part2                   clock_tap_u_part2/X           1     1              5.3      Metal2 2.9, Metal3 2.4
   clk           clock_trim_u_part2_2_net        clock_trim_u_part2_2/X        1     0              447      Metal2 261, Metal3 6.2, Metal4 180
   clk           clock_trim_u_part2_1_net        clock_trim_u_part2_1/X        1     0              437      Metal2 437
   clk           clock_spine_up                  clock_spine_head_up/X         2     0              458      Metal2 455, Metal3 3.4
   clk           clock_u_part3                   clock_tap_u_part3/X           1     1              2.9      Metal3 2.9
   clk           clock_spine_up_repeater_2_net   clock_spine_up_repeater_2/X   1     0              456      Metal2 41, Metal3 3.4, Metal4 411
   clk           clock_spine_up_repeater_1_net   clock_spine_up_repeater_1/X   1     0              449      Metal2 443, Metal3 5.3
   rst_n         net8232                         wire8233/X                    8     4              2,727    Metal2 14, Metal3 29, Metal4 2,683
   rst_n         net8213                         place8214/X                   1     0              16       Metal2 16
   rst_n         net2437                         input2438/X                   7     0              1,213    Metal2 814, Metal3 100, Metal4 299
   rst_n         rst_n                           rst_n                         1     0              14       Metal3 5.3, Metal4 8.4
   scan_en       net8210                         place8211/X                   4     1              1,367    Metal2 873, Metal3 17, Metal4 478
   scan_en       net8211                         place8212/X                   3     0              1,026    Metal2 3.8, Metal3 51, Metal4 677, Metal5 249, TopMetal1 45
   scan_en       net8212                         place8213/X                   2     0              917      Metal2 19, Metal3 183, Metal4 199, Metal5 516
   scan_en       net2438                         input2439/X                   1     0              78       Metal2 18, Metal3 60
   scan_en       scan_en                         scan_en                       1     0              30       Metal3 25, Metal4 4.6
   scan_en       net8209                         place8210/X                   3     1              910      Metal2 895, Metal3 14
   scan_en       net8208                         place8209/X                   4     2              919      Metal2 914, Metal3 5.8
   test_mode     net7798                         place7799/X                   3     1              584      Metal2 578, Metal3 6.2
   test_mode     net8350                         fanout8351/X                  4     0              1,472    Metal2 6.3, Metal3 44, Metal4 841, Metal5 580
   test_mode     net7801                         place7802/X                   1     0              36       Metal2 33, Metal3 3.4
   test_mode     net2441                         input2442/X                   2     0              1,458    Metal2 24, Metal3 69, Metal4 276, Metal5 1,090
   test_mode     test_mode                       test_mode                     1     0              161      Metal2 12, Metal3 148, Metal4 0.8
   test_mode     net8631                         wire8632/X                    6     3              2,155    Metal2 2,137, Metal3 18
   part_index[0] net284                          u_part0_285/L_LO              1     1              3.2      Metal2 1.3, Metal3 1.9
   part_index[0] net861                          u_part1_862/L_HI              1     1              2.3      Metal2 0.4, Metal3 1.9
   part_index[0] net287                          u_part2_288/L_LO              1     1              9.4      Metal2 4.6, Metal3 4.8
   part_index[0] net863                          u_part3_864/L_HI              1     1              15       Metal2 2.1, Metal3 12
   part_index[1] net285                          u_part0_286/L_LO              1     1              7.1      Metal2 3.8, Metal3 3.4
   part_index[1] net286                          u_part1_287/L_LO              1     1              14       Metal2 2.9, Metal3 11
   part_index[1] net862                          u_part2_863/L_HI              1     1              14       Metal2 1.3, Metal3 12
   part_index[1] net864                          u_part3_865/L_HI              1     1              12       Metal2 2.9, Metal3 8.6
   scan chain 0  net2439                         u_part0_scan_in_0_turn8215/X  2     1              444      Metal2 438, Metal3 6.7
   scan chain 0  net8214                         input2440/X                   1     0              1,009    Metal4 3.8, Metal5 1,005
   scan chain 0  scan_in[0]                      scan_in[0]                    2     0              714      Metal2 5.0, Metal3 1.0, Metal4 3.4, Metal5 28, TopMetal1 677
   scan chain 0  chain_1[0]                      u_part0/scan_out[0]           2     1              877      Metal2 0.4, Metal3 3.8, Metal4 873
   scan chain 0  chain_2[0]                      u_part1/scan_out[0]           2     1              877      Metal2 874, Metal3 2.9
   scan chain 0  chain_3[0]                      u_part2/scan_out[0]           2     1              877      Metal2 0.4, Metal3 3.4, Metal4 873
   scan chain 0  scan_out[0]                     wire3221/X                    1     0              582      Metal4 2.1, Metal5 64, TopMetal1 517
   scan chain 0  net2540                         u_part3_scan_out_0_turn8217/X 1     0              1,155    Metal3 11, Metal4 173, Metal5 972
   scan chain 0  net8262                         wire8263/X                    1     0              627      Metal4 627
   scan chain 0  net8263                         wire8264/X                    1     0              596      Metal3 0.5, Metal4 596
   scan chain 0  net8264                         wire8265/X                    1     0              597      Metal3 1.4, Metal4 596
   scan chain 0  net8265                         wire8266/X                    1     0              600      Metal3 0.5, Metal4 600
   scan chain 0  net8266                         wire8267/X                    1     0              600      Metal2 599, Metal3 1.4
   scan chain 0  net8216                         u_part3/scan_out[0]           2     0              126      Metal2 114, Metal3 12
   scan chain 1  net4103                         u_part0_scan_in_1_turn8216/X  2     1              450      Metal2 448, Metal3 1.9
   scan chain 1  net8215                         wire4104/X                    1     0              739      Metal3 22, Metal4 150, Metal5 567
   scan chain 1  scan_in[1]                      scan_in[1]                    2     0              979      Metal2 0.4, Metal3 1.9, Metal4 2.1, Metal5 446, TopMetal1 528
   scan chain 1  chain_1[1]                      u_part0/scan_out[1]           2     1              890      Metal2 872, Metal3 18
   scan chain 1  chain_2[1]                      u_part1/scan_out[1]           2     1              897      Metal2 878, Metal3 19
   scan chain 1  chain_3[1]                      u_part2/scan_out[1]           2     1              876      Metal2 1.3, Metal3 2.4, Metal4 873
   scan chain 1  scan_out[1]                     wire3219/X                    1     0              362      Metal4 1.3, Metal5 18, TopMetal1 343
   scan chain 1  net2541                         u_part3_scan_out_1_turn8218/X 1     0              1,441    Metal3 19, Metal4 392, Metal5 1,029
   scan chain 1  net8257                         wire8258/X                    1     0              627      Metal3 0.5, Metal4 626
   scan chain 1  net8258                         wire8259/X                    1     0              597      Metal3 1.0, Metal4 596
   scan chain 1  net8259                         wire8260/X                    1     0              613      Metal3 1.9, Metal4 611
   scan chain 1  net8260                         wire8261/X                    1     0              597      Metal3 1.0, Metal4 596
   scan chain 1  net8261                         wire8262/X                    1     0              597      Metal3 1.0, Metal4 596
   scan chain 1  net8217                         u_part3/scan_out[1]           2     0              118      Metal2 113, Metal3 5.8
   ============= =============================== ============================= ===== ============== ======== =============================================================

.. table:: Scan chains of the top's own registers

   ===== ========= ==================================================== ==================
   Chain Registers Repeaters                                            Traced to scan_out
   ===== ========= ==================================================== ==================
   2     2426      6 buf_1, 1 buf_2, 1 buf_4, 2 buf_8, 94 dlygate4sd3_1 yes
   3     83        2 buf_1, 1 dlygate4sd3_1                             yes
   ===== ========= ==================================================== ==================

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
   sample      top > P0   func  4.863      6.316      1.166     0.454
   sample      P0 > P1    func  3.964      6.055      1.555     0.593
   sample      P1 > P2    func  3.919      6.039      1.571     0.597
   sample      P2 > P3    func  3.960      6.056      1.556     0.590
   code        top > P0   func  4.958      6.334      1.250     0.484
   code        P0 > P1    func  4.340      6.184      1.788     0.639
   code        P1 > P2    func  4.296      6.169      1.804     0.643
   code        P2 > P3    func  4.337      6.185      1.788     0.636
   control     top > P0   func  4.935      6.342      1.173     0.461
   control     P0 > P1    func  3.873      6.023      1.787     0.641
   control     P1 > P2    func  3.829      6.007      1.803     0.645
   control     P2 > P3    func  3.870      6.024      1.788     0.638
   phase       top > P0   func  2.989      5.500      1.326     0.505
   phase       P0 > P1    func  4.079      6.097      1.832     0.658
   phase       P1 > P2    func  4.034      6.081      1.848     0.663
   phase       P2 > P3    func  4.075      6.098      1.832     0.655
   dump        P3 > P2    func  3.710      5.892      1.448     0.548
   dump        P2 > P1    func  3.725      5.899      1.407     0.532
   dump        P1 > P0    func  3.709      5.895      1.451     0.547
   dump        P0 > top   func  4.643      6.289      0.536     0.131
   peak        P3 > P2    func  5.085      6.418      1.260     0.472
   peak        P2 > P1    func  5.099      6.425      1.219     0.456
   peak        P1 > P0    func  5.083      6.421      1.263     0.471
   peak        P0 > top   func  4.708      6.506      0.801     0.155
   readout     P3 > P2    func  3.571      5.797      1.383     0.529
   readout     P2 > P1    func  3.586      5.804      1.342     0.513
   readout     P1 > P0    func  3.570      5.800      1.386     0.528
   readout     P0 > top   func  4.423      6.187      0.400     0.091
   rst_n       rst_n > P0 func  2.726      5.537      none      none
   rst_n       rst_n > P1 func  2.497      5.367      none      none
   rst_n       rst_n > P2 func  2.345      5.268      none      none
   rst_n       rst_n > P3 func  2.260      5.210      none      none
   scan chains top > P0   shift 27.300     28.801     1.196     0.451
   scan chains P0 > P1    shift 36.449     38.541     1.718     0.634
   scan chains P1 > P2    shift 36.404     38.525     2.152     0.773
   scan chains P2 > P3    shift 36.295     38.493     2.117     0.759
   scan chains P3 > top   shift 26.431     28.486     2.306     0.904
   =========== ========== ===== ========== ========== ========= =========
