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

The clock spine is a tree of buffers from a root buffer beside the ``clk`` port up the service channel: a trunk of repeaters to a hub at the partitions' mid-height, and two mirrored branches from there, each with a tap buffer one row below a partition's ``clk`` pin that drives that pin alone (Top-level floorplan, Clock spine). On the routed top of release 1.6 flat timing reads 1.625, 1.664, 1.612 and 1.612 ns (pin means, P0 to P3) at the four pins at the slow corner, within 0.052 ns, and within 0.023 ns at the fast corner, against the 0.107 ns of the port budgets (``runs/release_1_6.rst``). P1's pin is the latest. Release 1.3's pins lay within 0.071 and 0.032 ns, release 1.2's within 0.048 and 0.020 ns. Every crossing meets setup and hold (see Tables). The spine of release 1.1 was one net, which detailed routing put on Metal4 and Metal2, and its pins arrived 0.312 ns apart at the slow corner.

Timing-driven placement buffers a long net along its straight line, which took the scan nets of P0 and P3 across the partitions, since their ports are at the east end of the south edge. Those buffers are removed after global placement, and a buf_4 at the foot of the service channel turns each such net there, so that design repair buffers it along the strip and up the channel. ``rst_n``, ``scan_en`` and ``test_mode``, which also reach the strip's own cells, are buffered by design repair. The service nets run on Metal2 to Metal5 under the channel's TopMetal1 stripes. A tie cell that drives a west pin is placed beside that pin. Repeaters and wire of each service net are listed by ``make bus-plan``.

``rst_n`` reaches each partition's reset synchronizer without passing the top's, and is bounded by one clock period with ``set_max_delay -ignore_clock_latency``, so that the four partitions leave reset within a cycle of each other. ``scan_en`` and ``test_mode`` are held constant in both sign-off modes. ``part_index`` never changes while ``clk`` runs.

Tables
------

``make bus-plan`` reads the final top database, and the partition's final database for the segments inside the partition, and writes ``build/handoff/bus_plan_tables.rst``. For every bit it follows each receiving pin back through buffers and inverters to the register, partition pin, port or tie that drives it, and P0's south pins forward to the top's receive registers. The wire of each net is summed by layer from the database's routing. A net that feeds several hops, such as the spine, counts whole on every path through it.

``make bus-plan-slack`` adds the slack per hop. It runs OpenSTA once for each mode and corner (func and shift, slow and fast) on the netlists and extraction of the whole sign-off runs, reading the top's SDC of the mode as flat timing does.

The tables below were written by ``make bus-plan`` and ``make bus-plan-slack`` (``scripts/bus_plan.sh``, ``scripts/bus_plan.py``, ``scripts/bus_plan_slack.tcl`` and ``scripts/bus_plan_tables.py``) on the build of release 1.6 (commit ``f7480da``, ``runs/release_1_6.rst``): the top's and the partition's ECO databases, and for slack the netlists and extraction of their whole sign-off runs with the platform's cell Liberty. They are generated and copied here unchanged from ``build/handoff/bus_plan_tables.rst``; run the two targets again to regenerate them.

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
   sample  top > P0 36   2,085    148         82           0         0             none                               15
   sample  P0 > P1  36   166      4.6         5.5          0         0             none                               0
   sample  P1 > P2  36   166      4.6         5.5          0         0             none                               0
   sample  P2 > P3  36   166      4.6         5.5          0         0             none                               0
   code    top > P0 8    1,199    179         128          0         0             none                               8
   code    P0 > P1  8    37       4.6         5.5          0         0             none                               0
   code    P1 > P2  8    37       4.6         5.5          0         0             none                               0
   code    P2 > P3  8    37       4.6         5.5          0         0             none                               0
   control top > P0 31   2,992    219         205          0         0             none                               24
   control P0 > P1  31   143      4.6         5.5          0         0             none                               0
   control P1 > P2  31   143      4.6         5.5          0         0             none                               0
   control P2 > P3  31   143      4.6         5.5          0         0             none                               0
   phase   top > P0 17   17,810   1,446       782          18        2             3 buf_1, 4 buf_2, 9 buf_4, 2 buf_8 18
   phase   P0 > P1  17   79       4.6         5.5          0         0             none                               0
   phase   P1 > P2  17   79       4.6         5.5          0         0             none                               0
   phase   P2 > P3  17   79       4.6         5.5          0         0             none                               0
   dump    tie > P3 33   1,178    45          31           0         0             none                               0
   dump    P3 > P2  33   152      4.6         5.5          0         0             none                               0
   dump    P2 > P1  33   152      4.6         5.5          0         0             none                               0
   dump    P1 > P0  33   152      4.6         5.5          0         0             none                               0
   dump    P0 > top 33   2,079    97          92           0         0             none                               24
   peak    tie > P3 33   1,148    42          31           0         0             none                               0
   peak    P3 > P2  33   152      4.6         5.5          0         0             none                               0
   peak    P2 > P1  33   152      4.6         5.5          0         0             none                               0
   peak    P1 > P0  33   152      4.6         5.5          0         0             none                               0
   peak    P0 > top 33   3,963    194         131          33        1             33 dlygate4sd3_1                   26
   readout tie > P3 49   1,637    44          36           0         0             none                               0
   readout P3 > P2  49   226      4.6         5.5          0         0             none                               0
   readout P2 > P1  49   226      4.6         5.5          0         0             none                               0
   readout P1 > P0  49   226      4.6         5.5          0         0             none                               0
   readout P0 > top 49   4,443    149         145          0         0             none                               42
   ======= ======== ==== ======== =========== ============ ========= ============= ================================== ======

.. table:: Partition buses by hop: wire by layer, um

   ======= ======== ====== ====== ====== ====== =========
   Bus     Hop      Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ======== ====== ====== ====== ====== =========
   sample  top > P0 544    936    573    32
   sample  P0 > P1  83            83
   sample  P1 > P2  83            83
   sample  P2 > P3  83            83
   code    top > P0 271    384    499    44
   code    P0 > P1  18            18
   code    P1 > P2  18            18
   code    P2 > P3  18            18
   control top > P0 543    1,083  524    842
   control P0 > P1  74            69
   control P1 > P2  74            69
   control P2 > P3  74            69
   phase   top > P0 784    3,282  2,199  11,475 70
   phase   P0 > P1  37            42
   phase   P1 > P2  37            42
   phase   P2 > P3  37            42
   dump    tie > P3 345    668    165
   dump    P3 > P2  79            74
   dump    P2 > P1  79            74
   dump    P1 > P0  79            74
   dump    P0 > top 302    279    1,445  54
   peak    tie > P3 293    635    220
   peak    P3 > P2  74            79
   peak    P2 > P1  74            79
   peak    P1 > P0  74            79
   peak    P0 > top 660    1,902  766    636
   readout tie > P3 486    946    204
   readout P3 > P2  116           111
   readout P2 > P1  116           111
   readout P1 > P0  116           111
   readout P0 > top 1,120  984    2,083  256
   ======= ======== ====== ====== ====== ====== =========

.. table:: Pipeline registers of the top at the buses, pin places in um

   ======= ======= ===== ============================ ==== ========================= ==========================
   Bus     Role    Level Registers                    Bits Cells                     Place
   ======= ======= ===== ============================ ==== ========================= ==========================
   sample  launch  top   u_adc_frontend.samples[*]    36   36 sdfrbpq_1              x 16 to 96, y 634 to 694
   code    launch  top   u_code_store.code_launch[*]  8    8 sdfrbpq_1               x 39 to 74, y 599 to 634
   control launch  top   u_sequencer.control[*]       18   18 sdfrbpq_1              x 100 to 234, y 641 to 682
   control launch  top   u_readout.request[*]         13   13 sdfrbpq_1              x 105 to 140, y 652 to 694
   phase   launch  top   u_phase_loop.phase_launch[*] 17   1 sdfrbpq_1, 16 sdfrbpq_2 x 234 to 757, y 523 to 664
   dump    receive top   u_phase_loop.dump_word[*]    32   32 sdfrbpq_1              x 95 to 156, y 611 to 694
   dump    receive top   u_phase_loop.dump_valid      1    1 sdfrbpq_1               x 174 to 174, y 659 to 659
   peak    receive top   u_phase_loop.peak_word[*]    32   32 sdfrbpq_1              x 179 to 272, y 633 to 690
   peak    receive top   u_phase_loop.peak_valid      1    1 sdfrbpq_1               x 197 to 197, y 659 to 659
   readout receive top   u_readout.answer_word[*]     48   42 sdfrbpq_1, 6 sdfrbpq_2 x 195 to 322, y 554 to 686
   readout receive top   u_readout.answer_valid       1    1 sdfrbpq_1               x 256 to 256, y 644 to 644
   ======= ======= ===== ============================ ==== ========================= ==========================

.. table:: Service paths to the partitions' west pins (a shared net counts whole on every path)

   ============= ============== ========= ==================================== ======== ===================================================================================================================================================================================================================================================
   Signal        Hop            Repeaters Cells                                Wire, um Nets
   ============= ============== ========= ==================================== ======== ===================================================================================================================================================================================================================================================
   clk           clk > P0       10        8 buf_16, 2 buf_8                    3,957    clock_u_part0, clock_spine_down_repeater_2_net, clock_spine_down_repeater_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   clk           clk > P1       10        8 buf_16, 2 buf_8                    3,963    clock_u_part1, clock_trim_u_part1_2_net, clock_trim_u_part1_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   clk           clk > P2       10        8 buf_16, 2 buf_8                    3,950    clock_u_part2, clock_trim_u_part2_2_net, clock_trim_u_part2_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   clk           clk > P3       10        8 buf_16, 2 buf_8                    3,964    clock_u_part3, clock_spine_up_repeater_2_net, clock_spine_up_repeater_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_18_net, clock_root_net, clk
   part_index[0] tie > P0       0         none                                 21       net284
   part_index[0] tie > P1       0         none                                 9.1      net861
   part_index[0] tie > P2       0         none                                 8.5      net287
   part_index[0] tie > P3       0         none                                 9.1      net863
   part_index[1] tie > P0       0         none                                 9.5      net285
   part_index[1] tie > P1       0         none                                 15       net286
   part_index[1] tie > P2       0         none                                 9.5      net862
   part_index[1] tie > P3       0         none                                 14       net864
   rst_n         rst_n > P0     3         1 buf_2, 2 buf_4                     2,332    net8963, net8964, net2438, rst_n
   rst_n         rst_n > P1     4         1 buf_2, 3 buf_4                     3,241    net8962, net8963, net8964, net2438, rst_n
   rst_n         rst_n > P2     5         1 buf_2, 4 buf_4                     4,151    net8961, net8962, net8963, net8964, net2438, rst_n
   rst_n         rst_n > P3     5         1 buf_2, 4 buf_4                     4,151    net8961, net8962, net8963, net8964, net2438, rst_n
   scan chain 0  top > P0       3         2 buf_4, 1 buf_8                     2,182    net2440, net9111, net8966, scan_in[0]
   scan chain 0  P0 > P1        2         1 buf_2, 1 buf_4                     905      net8450, net9081, chain_1[0]
   scan chain 0  P1 > P2        2         1 buf_2, 1 buf_4                     899      net8448, net9079, chain_2[0]
   scan chain 0  P2 > P3        2         1 buf_2, 1 buf_4                     890      net8446, net9077, chain_3[0]
   scan chain 0  P3 > top       14        13 buf_4, 1 buf_8                    5,720    scan_out[0], net2541, net9064, net9065, net9066, net9067, net9068, net9069, net9070, net9071, net9072, net9073, net9074, net9075, net8969
   scan chain 1  top > P0       3         2 buf_4, 1 buf_8                     2,195    net2441, net9110, net8967, scan_in[1]
   scan chain 1  P0 > P1        2         1 buf_2, 1 buf_4                     881      net8449, net9080, chain_1[1]
   scan chain 1  P1 > P2        2         1 buf_2, 1 buf_4                     889      net8447, net9078, chain_2[1]
   scan chain 1  P2 > P3        2         1 buf_2, 1 buf_4                     885      net8445, net9076, chain_3[1]
   scan chain 1  P3 > top       15        13 buf_4, 2 buf_8                    5,116    scan_out[1], net9038, net2542, net9052, net9053, net9054, net9055, net9056, net9057, net9058, net9059, net9060, net9061, net9062, net9063, net8970
   scan_en       scan_en > P0   5         1 buf_1, 2 buf_16, 1 buf_2, 1 buf_8  2,633    net9224, net8958, net8959, net8960, net2439, scan_en
   scan_en       scan_en > P1   6         1 buf_1, 2 buf_16, 1 buf_4, 2 buf_8  3,520    net9705, net9226, net8958, net8959, net8960, net2439, scan_en
   scan_en       scan_en > P2   14        1 buf_1, 3 buf_16, 1 buf_4, 9 buf_8  8,176    net8990, net8991, net8992, net9005, net9006, net9007, net8968, net9016, net9017, net8956, net8958, net8959, net8960, net2439, scan_en
   scan_en       scan_en > P3   16        1 buf_1, 3 buf_16, 1 buf_4, 11 buf_8 9,083    net8988, net8989, net8990, net8991, net8992, net9005, net9006, net9007, net8968, net9016, net9017, net8956, net8958, net8959, net8960, net2439, scan_en
   test_mode     test_mode > P0 11        1 buf_1, 4 buf_2, 4 buf_4, 2 buf_8   4,894    net8533, net8534, net9207, net8535, net9209, net9208, net9212, net9211, net9222, net8536, net2442, test_mode
   test_mode     test_mode > P1 12        1 buf_1, 4 buf_2, 4 buf_4, 3 buf_8   6,236    net8532, net8533, net8534, net9207, net8535, net9209, net9208, net9212, net9211, net9222, net8536, net2442, test_mode
   test_mode     test_mode > P2 24        1 buf_1, 4 buf_2, 7 buf_4, 12 buf_8  12,982   net8981, net8982, net8983, net8530, net8993, net8994, net8995, net8971, net9008, net9009, net9010, net8531, net8532, net8533, net8534, net9207, net8535, net9209, net9208, net9212, net9211, net9222, net8536, net2442, test_mode
   test_mode     test_mode > P3 26        1 buf_1, 4 buf_2, 7 buf_4, 14 buf_8  13,883   net8979, net8980, net8981, net8982, net8983, net8530, net8993, net8994, net8995, net8971, net9008, net9009, net9010, net8531, net8532, net8533, net8534, net9207, net8535, net9209, net9208, net9212, net9211, net9222, net8536, net2442, test_mode
   ============= ============== ========= ==================================== ======== ===================================================================================================================================================================================================================================================

.. table:: Service nets

   ============= =============================== ============================= ===== ============== ======== ============================================================
   Signal        Net                             Driver                        Loads Partition pins Wire, um By layer, um
   ============= =============================== ============================= ===== ============== ======== ============================================================
   clk           clock_u_part0                   clock_tap_u_part0/X           1     1              3.7      Metal2 1.3, Metal3 2.4
   clk           clock_spine_down_repeater_2_net clock_spine_down_repeater_2/X 1     0              448      Metal2 448
   clk           clock_spine_down_repeater_1_net clock_spine_down_repeater_1/X 1     0              449      Metal2 442, Metal3 7.2
   clk           clock_spine_down                clock_spine_head_down/X       2     0              460      Metal2 3.4, Metal3 7.7, Metal4 449
   clk           clock_spine_3                   clock_spine_repeater_3/X      2     0              14       Metal2 7.6, Metal3 6.7
   clk           clock_spine_2                   clock_spine_repeater_2/X      1     0              837      Metal3 13, Metal4 824
   clk           clock_spine_1                   clock_spine_repeater_1/X      1     0              827      Metal2 0.8, Metal3 6.7, Metal4 819
   clk           clock_spine_0                   clock_spine_driver/X          1     0              828      Metal2 1.7, Metal3 8.2, Metal4 818
   clk           clock_delay_18_net              clock_delay_18/X              1     0              25       Metal2 19, Metal3 5.8
   clk           clock_root_net                  clock_root/X                  2     0              47       Metal2 29, Metal3 18
   clk           clk                             clk                           1     0              19       Metal2 8.0, Metal3 11, Metal4 0.4
   clk           clock_u_part1                   clock_tap_u_part1/X           1     1              4.6      Metal2 1.7, Metal3 2.9
   clk           clock_trim_u_part1_2_net        clock_trim_u_part1_2/X        1     0              452      Metal3 3.4, Metal4 449
   clk           clock_trim_u_part1_1_net        clock_trim_u_part1_1/X        1     0              450      Metal3 8.6, Metal4 441
   clk           clock_u_part2                   clock_tap_u_part2/X           1     1              7.2      Metal2 3.4, Metal3 3.8
   clk           clock_trim_u_part2_2_net        clock_trim_u_part2_2/X        1     0              437      Metal2 437
   clk           clock_trim_u_part2_1_net        clock_trim_u_part2_1/X        1     0              450      Metal3 7.7, Metal4 443
   clk           clock_spine_up                  clock_spine_head_up/X         2     0              460      Metal2 3.4, Metal3 7.7, Metal4 449
   clk           clock_u_part3                   clock_tap_u_part3/X           1     1              2.9      Metal3 2.9
   clk           clock_spine_up_repeater_2_net   clock_spine_up_repeater_2/X   1     0              456      Metal2 450, Metal3 6.2
   clk           clock_spine_up_repeater_1_net   clock_spine_up_repeater_1/X   1     0              449      Metal2 441, Metal3 7.7
   rst_n         net8963                         place8964/X                   4     1              925      Metal2 905, Metal3 20
   rst_n         net8964                         place8965/X                   1     0              470      Metal2 2.1, Metal3 1.4, Metal4 467
   rst_n         net2438                         input2439/X                   4     0              873      Metal2 27, Metal3 171, Metal4 675
   rst_n         rst_n                           rst_n                         1     0              65       Metal3 3.4, Metal4 61
   rst_n         net8962                         place8963/X                   3     1              909      Metal2 2.9, Metal3 10, Metal4 896
   rst_n         net8961                         place8962/X                   4     2              909      Metal2 19, Metal3 12, Metal4 877
   scan_en       net9224                         rebuffer9227/X                1     1              4.1      Metal2 1.3, Metal3 2.9
   scan_en       net8958                         place8959/X                   3     0              460      Metal2 451, Metal3 8.6
   scan_en       net8959                         place8960/X                   3     0              1,072    Metal2 6.3, Metal3 83, Metal4 837, Metal5 146
   scan_en       net8960                         place8961/X                   3     0              856      Metal2 56, Metal3 548, Metal4 246, Metal5 6.7
   scan_en       net2439                         input2440/X                   1     0              2.5      Metal2 2.5
   scan_en       scan_en                         scan_en                       1     0              238      Metal2 2.9, Metal3 219, Metal4 1.7, Metal5 14
   scan_en       net9705                         wire9708/X                    2     1              387      Metal2 381, Metal3 5.3
   scan_en       net9226                         rebuffer9229/X                1     0              505      Metal2 504, Metal3 1.4
   scan_en       net8990                         wire8991/X                    3     1              247      Metal2 235, Metal3 12
   scan_en       net8991                         wire8992/X                    1     0              703      Metal3 1.0, Metal4 702
   scan_en       net8992                         wire8993/X                    1     0              707      Metal3 3.8, Metal4 703
   scan_en       net9005                         wire9006/X                    1     0              144      Metal2 139, Metal3 4.8
   scan_en       net9006                         wire9007/X                    1     0              712      Metal3 2.9, Metal4 709
   scan_en       net9007                         wire9008/X                    1     0              710      Metal3 1.0, Metal4 709
   scan_en       net8968                         place8956/X                   1     0              72       Metal2 72
   scan_en       net9016                         wire9017/X                    1     0              954      Metal2 19, Metal3 9.1, Metal4 925
   scan_en       net9017                         wire9018/X                    1     0              953      Metal2 510, Metal3 17, Metal4 425
   scan_en       net8956                         place8957/X                   1     0              346      Metal3 2.4, Metal4 344
   scan_en       net8988                         wire8989/X                    2     1              270      Metal2 266, Metal3 4.3
   scan_en       net8989                         load_slew8990/X               1     0              637      Metal3 1.0, Metal4 636
   test_mode     net8533                         place8534/X                   3     1              452      Metal2 441, Metal3 10
   test_mode     net8534                         place8535/X                   1     0              475      Metal3 1.9, Metal4 473
   test_mode     net9207                         fanout9210/X                  5     0              1,129    Metal2 42, Metal3 409, Metal4 414, Metal5 264
   test_mode     net8535                         place8536/X                   2     0              293      Metal2 5.9, Metal3 42, Metal4 246
   test_mode     net9209                         wire9212/X                    6     0              214      Metal2 11, Metal3 69, Metal4 134
   test_mode     net9208                         fanout9211/X                  3     0              75       Metal2 27, Metal3 28, Metal4 0.8, Metal5 19
   test_mode     net9212                         wire9215/X                    7     0              700      Metal2 21, Metal3 144, Metal4 196, Metal5 339
   test_mode     net9211                         fanout9214/X                  2     0              44       Metal2 7.6, Metal3 22, Metal4 15
   test_mode     net9222                         wire9225/X                    3     0              1,010    Metal2 21, Metal3 313, Metal4 216, Metal5 421, TopMetal1 40
   test_mode     net8536                         place8537/X                   1     0              32       Metal2 15, Metal3 17
   test_mode     net2442                         input2443/X                   2     0              461      Metal2 0.8, Metal3 53, Metal4 90, Metal5 317
   test_mode     test_mode                       test_mode                     1     0              8.9      Metal3 3.8, Metal4 5.0
   test_mode     net8532                         place8533/X                   3     1              1,342    Metal2 2.1, Metal3 9.6, Metal4 1,330
   test_mode     net8981                         wire8982/X                    3     1              301      Metal2 294, Metal3 6.7
   test_mode     net8982                         wire8983/X                    1     0              713      Metal3 1.9, Metal4 711
   test_mode     net8983                         wire8984/X                    1     0              710      Metal3 7.2, Metal4 703
   test_mode     net8530                         u_part3_test_mode_turn8972/X  1     0              553      Metal3 17, Metal4 536
   test_mode     net8993                         wire8994/X                    1     0              737      Metal3 0.5, Metal4 736
   test_mode     net8994                         wire8995/X                    1     0              699      Metal3 3.8, Metal4 695
   test_mode     net8995                         wire8996/X                    1     0              706      Metal2 1.3, Metal3 0.5, Metal4 704
   test_mode     net8971                         place8531/X                   1     0              95       Metal2 95
   test_mode     net9008                         wire9009/X                    1     0              732      Metal3 7.2, Metal4 724
   test_mode     net9009                         wire9010/X                    1     0              713      Metal3 1.9, Metal4 711
   test_mode     net9010                         wire9011/X                    1     0              710      Metal3 1.0, Metal4 709
   test_mode     net8531                         place8532/X                   1     0              77       Metal2 77
   test_mode     net8979                         wire8980/X                    2     1              318      Metal3 6.2, Metal4 312
   test_mode     net8980                         load_slew8981/X               1     0              583      Metal3 1.9, Metal4 581
   part_index[0] net284                          u_part0_285/L_LO              1     1              21       Metal2 7.3, Metal3 13
   part_index[0] net861                          u_part1_862/L_HI              1     1              9.1      Metal2 7.1, Metal3 1.9
   part_index[0] net287                          u_part2_288/L_LO              1     1              8.5      Metal2 5.1, Metal3 3.4
   part_index[0] net863                          u_part3_864/L_HI              1     1              9.1      Metal2 7.1, Metal3 1.9
   part_index[1] net285                          u_part0_286/L_LO              1     1              9.5      Metal2 3.8, Metal3 5.8
   part_index[1] net286                          u_part1_287/L_LO              1     1              15       Metal2 2.9, Metal3 12
   part_index[1] net862                          u_part2_863/L_HI              1     1              9.5      Metal2 3.8, Metal3 5.8
   part_index[1] net864                          u_part3_865/L_HI              1     1              14       Metal2 4.6, Metal3 9.1
   scan chain 0  net2440                         u_part0_scan_in_0_turn8967/X  2     1              464      Metal2 2.9, Metal3 23, Metal4 439
   scan chain 0  net9111                         wire9114/X                    1     0              721      Metal2 9.2, Metal3 4.8, Metal4 107, Metal5 600
   scan chain 0  net8966                         input2441/X                   1     0              458      Metal4 59, Metal5 398
   scan chain 0  scan_in[0]                      scan_in[0]                    2     0              539      Metal2 3.4, Metal3 2.4, Metal4 0.8, Metal5 18, TopMetal1 514
   scan chain 0  net8450                         place8451/X                   2     1              461      Metal2 451, Metal3 10
   scan chain 0  net9081                         wire9083/X                    1     0              263      Metal2 0.8, Metal3 14, Metal4 248
   scan chain 0  chain_1[0]                      u_part0/scan_out[0]           2     0              181      Metal2 176, Metal3 5.8
   scan chain 0  net8448                         place8449/X                   2     1              458      Metal2 6.3, Metal3 11, Metal4 440
   scan chain 0  net9079                         wire9081/X                    1     0              256      Metal2 256
   scan chain 0  chain_2[0]                      u_part1/scan_out[0]           2     0              185      Metal2 175, Metal3 10
   scan chain 0  net8446                         place8447/X                   2     1              459      Metal2 0.4, Metal3 6.2, Metal4 452
   scan chain 0  net9077                         wire9079/X                    1     0              250      Metal2 250
   scan chain 0  chain_3[0]                      u_part2/scan_out[0]           2     0              181      Metal2 178, Metal3 2.9
   scan chain 0  scan_out[0]                     wire7007/X                    1     0              1,500    Metal2 8.4, Metal3 185, Metal4 295, Metal5 952, TopMetal1 61
   scan chain 0  net2541                         u_part3_scan_out_0_turn8970/X 1     0              1,069    Metal2 0.8, Metal3 212, Metal4 492, Metal5 364
   scan chain 0  net9064                         wire9066/X                    1     0              259      Metal3 3.4, Metal4 256
   scan chain 0  net9065                         wire9067/X                    1     0              249      Metal3 1.0, Metal4 248
   scan chain 0  net9066                         wire9068/X                    1     0              258      Metal3 2.4, Metal4 256
   scan chain 0  net9067                         wire9069/X                    1     0              249      Metal2 249
   scan chain 0  net9068                         wire9070/X                    1     0              260      Metal2 257, Metal3 2.4
   scan chain 0  net9069                         wire9071/X                    1     0              253      Metal2 249, Metal3 3.4
   scan chain 0  net9070                         wire9072/X                    1     0              249      Metal2 249
   scan chain 0  net9071                         wire9073/X                    1     0              252      Metal3 3.4, Metal4 248
   scan chain 0  net9072                         wire9074/X                    1     0              256      Metal3 0.5, Metal4 256
   scan chain 0  net9073                         wire9075/X                    1     0              267      Metal3 3.4, Metal4 263
   scan chain 0  net9074                         wire9076/X                    1     0              242      Metal2 242
   scan chain 0  net9075                         wire9077/X                    1     0              256      Metal2 254, Metal3 1.9
   scan chain 0  net8969                         u_part3/scan_out[0]           2     0              104      Metal2 102, Metal3 1.4
   scan chain 1  net2441                         u_part0_scan_in_1_turn8968/X  2     1              459      Metal3 17, Metal4 442
   scan chain 1  net9110                         wire9113/X                    1     0              726      Metal4 120, Metal5 606
   scan chain 1  net8967                         input2442/X                   1     0              472      Metal2 56, Metal3 208, Metal4 2.5, Metal5 204
   scan chain 1  scan_in[1]                      scan_in[1]                    2     0              539      Metal2 3.4, Metal3 2.4, Metal4 0.8, Metal5 18, TopMetal1 514
   scan chain 1  net8449                         place8450/X                   2     1              461      Metal2 5.5, Metal3 7.7, Metal4 448
   scan chain 1  net9080                         wire9082/X                    1     0              246      Metal4 246
   scan chain 1  chain_1[1]                      u_part0/scan_out[1]           2     0              174      Metal2 173, Metal3 0.5
   scan chain 1  net8447                         place8448/X                   2     1              460      Metal2 449, Metal3 10
   scan chain 1  net9078                         wire9080/X                    1     0              252      Metal2 252
   scan chain 1  chain_2[1]                      u_part1/scan_out[1]           2     0              178      Metal2 173, Metal3 4.3
   scan chain 1  net8445                         place8446/X                   2     1              456      Metal2 1.3, Metal3 2.9, Metal4 452
   scan chain 1  net9076                         wire9078/X                    1     0              252      Metal2 2.9, Metal3 3.4, Metal4 245
   scan chain 1  chain_3[1]                      u_part2/scan_out[1]           2     0              178      Metal2 173, Metal3 4.3
   scan chain 1  scan_out[1]                     wire3239/X                    1     0              556      Metal4 5.0, Metal5 551
   scan chain 1  net9038                         wire9039/X                    1     0              919      Metal4 409, Metal5 510
   scan chain 1  net2542                         u_part3_scan_out_1_turn8971/X 1     0              498      Metal2 48, Metal3 119, Metal4 231, Metal5 100
   scan chain 1  net9052                         wire9054/X                    1     0              249      Metal3 0.5, Metal4 248
   scan chain 1  net9053                         wire9055/X                    1     0              250      Metal3 1.9, Metal4 248
   scan chain 1  net9054                         wire9056/X                    1     0              259      Metal3 2.9, Metal4 256
   scan chain 1  net9055                         wire9057/X                    1     0              249      Metal2 249
   scan chain 1  net9056                         wire9058/X                    1     0              258      Metal2 254, Metal3 3.6
   scan chain 1  net9057                         wire9059/X                    1     0              265      Metal2 264, Metal3 1.4
   scan chain 1  net9058                         wire9060/X                    1     0              249      Metal2 249
   scan chain 1  net9059                         wire9061/X                    1     0              249      Metal2 249
   scan chain 1  net9060                         wire9062/X                    1     0              259      Metal3 3.4, Metal4 256
   scan chain 1  net9061                         wire9063/X                    1     0              249      Metal2 249
   scan chain 1  net9062                         wire9064/X                    1     0              257      Metal2 257
   scan chain 1  net9063                         wire9065/X                    1     0              249      Metal2 249
   scan chain 1  net8970                         u_part3/scan_out[1]           2     0              101      Metal2 98, Metal3 3.4
   ============= =============================== ============================= ===== ============== ======== ============================================================

.. table:: Scan chains of the top's own registers

   ===== ========= ===================================================== ==================
   Chain Registers Repeaters                                             Traced to scan_out
   ===== ========= ===================================================== ==================
   2     2439      2 buf_1, 3 buf_2, 9 buf_4, 24 buf_8, 29 dlygate4sd3_1 yes
   3     85        1 buf_1, 2 buf_8                                      yes
   ===== ========= ===================================================== ==================

.. inside the partition, from build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.odb

.. table:: Inside the partition: routed wire of the nets on each path (centre lines, branches included), pin-to-pin distance and repeaters

   ======= ============== ==== ======== =========== ============ ========= ============= ============================================== ======
   Bus     Hop            Bits Wire, um Longest, um Distance, um Repeaters Most on a bit Cells                                          Diodes
   ======= ============== ==== ======== =========== ============ ========= ============= ============================================== ======
   sample  pin > register 36   5,657    242         60           72        2             36 buf_1, 36 dlygate4sd3_1                     3
   sample  register > pin 36   33,695   1,336       932          61        3             40 buf_1, 2 buf_16, 6 buf_2, 3 buf_4, 10 buf_8 0
   code    pin > register 8    1,298    253         65           16        2             8 buf_1, 8 dlygate4sd3_1                       0
   code    register > pin 8    5,388    949         940          6         1             6 buf_1                                        1
   control pin > register 31   4,315    303         76           62        2             31 buf_1, 31 dlygate4sd3_1                     1
   control register > pin 31   30,405   1,170       947          36        3             35 buf_1, 1 buf_8                              15
   phase   pin > register 17   1,939    189         83           34        2             17 buf_1, 17 dlygate4sd3_1                     0
   phase   register > pin 17   16,750   1,191       949          17        1             17 buf_1                                       10
   dump    pin > register 33   4,864    256         61           66        2             33 buf_1, 33 dlygate4sd3_1                     0
   dump    register > pin 33   3,411    235         128          33        1             33 buf_1                                       0
   peak    pin > register 33   4,930    295         76           66        2             33 buf_1, 33 dlygate4sd3_1                     0
   peak    register > pin 33   3,294    140         91           33        1             33 buf_1                                       0
   readout pin > register 49   5,212    259         84           98        2             49 buf_1, 49 dlygate4sd3_1                     0
   readout register > pin 49   4,230    115         111          49        1             49 buf_1                                       0
   ======= ============== ==== ======== =========== ============ ========= ============= ============================================== ======

.. table:: Inside the partition: wire by layer, um

   ======= ============== ====== ====== ====== ====== ====== =========
   Bus     Hop            Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ============== ====== ====== ====== ====== ====== =========
   sample  pin > register 22     928    1,310  3,349  48
   sample  register > pin 34     3,411  1,844  27,756 122    528
   code    pin > register 17     318    397    514    52
   code    register > pin        162    192    4,977  43     14
   control pin > register 48     1,059  1,666  1,165  377
   control register > pin 141    2,837  2,682  23,673 915    156
   phase   pin > register 21     590    830    393    104
   phase   register > pin 57     1,284  1,451  13,154 702    103
   dump    pin > register 178    1,144  1,977  1,474  90
   dump    register > pin        678    971    1,759  2.4
   peak    pin > register 81     966    2,098  1,549  236
   peak    register > pin 18     841    1,551  788    96
   readout pin > register 173    1,614  1,995  1,206  224
   readout register > pin 137    1,030  1,544  1,368  152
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
   clk           444.36 2 clock gate, 2 macro, 1361 register 374 buf_16      12    32,819
   rst_n         441.84 1 logic, 2 register                  1 buf_1         1     42
   scan_en       436.80 2921 register                        519 buf_1       8     60,124
   test_mode     439.32 2 clock gate, 1 logic                none            0     492
   part_index[0] 446.88 1 register                           1 buf_1         1     242
   part_index[1] 449.40 1 register                           1 buf_1         1     221
   scan_in[0]    431.76 1 register                           1 dlygate4sd3_1 1     24
   scan_in[1]    434.28 1 register                           1 dlygate4sd3_1 1     16
   scan_out[0]   451.92 1 register                           1 buf_1         1     473
   scan_out[1]   454.44 1 register                           1 buf_1         1     928
   ============= ====== ==================================== =============== ===== ========

.. slack from build/h11-bus-plan/slack_top_signoff-part_signoff-platform.csv

.. table:: Worst slack through each hop's receiving pins, ns

   =========== ========== ===== ========== ========== ========= =========
   Bus         Hop        Mode  Setup slow Setup fast Hold slow Hold fast
   =========== ========== ===== ========== ========== ========= =========
   sample      top > P0   func  4.896      6.397      1.288     0.421
   sample      P0 > P1    func  3.988      6.067      1.671     0.616
   sample      P1 > P2    func  3.890      6.021      1.746     0.653
   sample      P2 > P3    func  3.954      6.048      1.711     0.638
   code        top > P0   func  4.740      6.344      1.392     0.449
   code        P0 > P1    func  4.168      6.136      1.785     0.624
   code        P1 > P2    func  4.069      6.090      1.861     0.660
   code        P2 > P3    func  4.133      6.117      1.826     0.646
   control     top > P0   func  4.821      6.368      1.263     0.417
   control     P0 > P1    func  3.899      6.043      1.670     0.616
   control     P1 > P2    func  3.800      5.997      1.746     0.653
   control     P2 > P3    func  3.864      6.024      1.711     0.638
   phase       top > P0   func  4.266      6.148      1.432     0.477
   phase       P0 > P1    func  4.207      6.134      1.786     0.628
   phase       P1 > P2    func  4.108      6.088      1.862     0.664
   phase       P2 > P3    func  4.173      6.115      1.827     0.649
   dump        P3 > P2    func  3.493      5.886      1.421     0.533
   dump        P2 > P1    func  3.527      5.901      1.358     0.506
   dump        P1 > P0    func  3.451      5.864      1.456     0.552
   dump        P0 > top   func  4.594      6.238      0.242     0.111
   peak        P3 > P2    func  5.036      6.405      1.267     0.469
   peak        P2 > P1    func  5.070      6.420      1.203     0.442
   peak        P1 > P0    func  4.994      6.383      1.302     0.488
   peak        P0 > top   func  5.461      6.520      0.657     0.285
   readout     P3 > P2    func  3.486      5.775      1.356     0.520
   readout     P2 > P1    func  3.520      5.790      1.292     0.493
   readout     P1 > P0    func  3.444      5.754      1.391     0.539
   readout     P0 > top   func  4.517      6.130      0.313     0.114
   rst_n       rst_n > P0 func  2.846      5.540      none      none
   rst_n       rst_n > P1 func  2.348      5.367      none      none
   rst_n       rst_n > P2 func  1.860      5.173      none      none
   rst_n       rst_n > P3 func  1.798      5.122      none      none
   scan chains top > P0   shift 27.381     28.823     1.365     0.483
   scan chains P0 > P1    shift 36.243     38.474     2.048     0.748
   scan chains P1 > P2    shift 36.323     38.487     1.979     0.738
   scan chains P2 > P3    shift 36.092     38.416     1.948     0.722
   scan chains P3 > top   shift 24.704     27.883     3.452     1.366
   =========== ========== ===== ========== ========== ========= =========
