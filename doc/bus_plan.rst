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

Each bus is registered once a hop. A north bus is captured by an entry register, which also drives the north pin, and the partition's own copy is taken from that register and equalized. A south bus is captured by an entry register from the north pin, and the south pin is driven by a merge multiplexer right after that register and the partition's own output register. Placement is free to move an entry register along the feedthrough column, because its input has 2.293 ns and its output 4.893 ns, so the register is not necessarily beside its pin. The peak's merge compares magnitudes and is a register itself, so the peak bus takes two cycles a hop (Correlator specification, Partition).

======= ============================================== ============================= ===========================
Bus     Launch or receive in the top                   Entry register in a partition Drives the next hop
======= ============================================== ============================= ===========================
sample  ``u_adc_frontend.samples``                     ``u_downlink.smp_q``          entry register
code    ``u_code_store.code_launch``                   ``u_downlink.code_q``         entry register, slot 3 at 0
control ``u_sequencer.control``, ``u_readout.request`` ``u_downlink.ctl_q``          entry register
phase   ``u_phase_loop.phase_launch``                  ``u_downlink.phase_q``        entry register
dump    ``u_phase_loop.dump_valid``, ``dump_word``     ``u_uplink.dump_q``           merge multiplexer
peak    ``u_phase_loop.peak_valid``, ``peak_word``     ``u_uplink.peak_q``           ``u_uplink.peak_out``
readout ``u_readout.answer_valid``, ``answer_word``    ``u_uplink.rd_q``             merge multiplexer
======= ============================================== ============================= ===========================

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

The clock spine starts at a buffer (``clock_root``, sg13g2_buf_16) beside the ``clk`` port, which also drives the heads of the top's register branches. A second buf_16 (``clock_spine_driver``) drives the spine, which runs up the service channel on TopMetal1 on the track at x 11.30 um. Beside each partition a tap buffer (``clock_tap_u_partN``, sg13g2_buf_8) sits 8.0 um west of the partition and one row below its ``clk`` pin, and drives that pin alone. The router's guides keep the spine on TopMetal1 (Top-level floorplan, Service channel). On the placed top (``runs/top_outline.rst``) the spine reached the four ``clk`` pins at 0.643 to 0.649 ns at the slow corner, placement estimates. On the routed top of release 1.0 flat timing reads 0.985, 1.185, 1.313 and 1.361 ns at the four pins at the slow corner, 0.376 ns apart against the 0.107 ns of the port budgets; every crossing still meets setup and hold (see Tables).

Timing-driven placement buffers a long net along its straight line, which took the scan nets of P0 and P3 across the partitions, since their ports are at the east end of the south edge. Those buffers are removed after global placement, and a buf_4 at the foot of the service channel turns each such net there, so that design repair buffers it along the strip and up the channel. ``rst_n``, ``scan_en`` and ``test_mode``, which also reach the strip's own cells, are buffered by design repair. The service nets run on Metal2 to Metal5 under the channel's TopMetal1 stripes. A tie cell that drives a west pin is placed beside that pin. Repeaters and wire of each service net are listed by ``make bus-plan``.

``rst_n`` reaches each partition's reset synchronizer without passing the top's, and is bounded by one clock period with ``set_max_delay -ignore_clock_latency``, so that the four partitions leave reset within a cycle of each other. ``scan_en`` and ``test_mode`` are held constant in both sign-off modes. ``part_index`` never changes while ``clk`` runs.

Tables
------

``make bus-plan`` reads the final top database, and the partition's final database for the segments inside the partition, and writes ``build/handoff/bus_plan_tables.rst``. For every bit it follows each receiving pin back through buffers and inverters to the register, partition pin, port or tie that drives it, and P0's south pins forward to the top's receive registers. The wire of each net is summed by layer from the database's routing. A net that feeds several hops, such as the spine, counts whole on every path through it.

``make bus-plan-slack`` adds the slack per hop. It runs OpenSTA once for each mode and corner (func and shift, slow and fast) on the netlists and extraction of the whole sign-off runs, reading the top's SDC of the mode as flat timing does.

The tables below were written by ``make bus-plan`` and ``make bus-plan-slack`` (``scripts/bus_plan.sh``, ``scripts/bus_plan.py``, ``scripts/bus_plan_slack.tcl`` and ``scripts/bus_plan_tables.py``) on the release build of release 1.0 (commit ``24ae31d``, ``runs/release_1_0.rst``): the top's and the partition's ECO databases, and for slack the netlists and extraction of their whole sign-off runs with the platform's cell Liberty. They are generated and copied here unchanged from ``build/handoff/bus_plan_tables.rst``; run the two targets again to regenerate them.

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
   sample  top > P0 36   9,713    654         569          0         0             none             36
   sample  P0 > P1  36   166      4.6         5.5          0         0             none             0
   sample  P1 > P2  36   166      4.6         5.5          0         0             none             0
   sample  P2 > P3  36   166      4.6         5.5          0         0             none             0
   code    top > P0 8    1,125    391         205          0         0             none             6
   code    P0 > P1  8    37       4.6         5.5          0         0             none             0
   code    P1 > P2  8    37       4.6         5.5          0         0             none             0
   code    P2 > P3  8    37       4.6         5.5          0         0             none             0
   control top > P0 31   4,628    241         242          0         0             none             31
   control P0 > P1  31   143      4.6         5.5          0         0             none             0
   control P1 > P2  31   143      4.6         5.5          0         0             none             0
   control P2 > P3  31   143      4.6         5.5          0         0             none             0
   phase   top > P0 17   15,318   1,234       764          9         1             8 buf_1, 1 buf_2 17
   phase   P0 > P1  17   79       4.6         5.5          0         0             none             0
   phase   P1 > P2  17   79       4.6         5.5          0         0             none             0
   phase   P2 > P3  17   79       4.6         5.5          0         0             none             0
   dump    tie > P3 33   819      35          29           0         0             none             0
   dump    P3 > P2  33   152      4.6         5.5          0         0             none             0
   dump    P2 > P1  33   152      4.6         5.5          0         0             none             0
   dump    P1 > P0  33   152      4.6         5.5          0         0             none             0
   dump    P0 > top 33   2,023    110         105          0         0             none             19
   peak    tie > P3 33   1,028    38          30           0         0             none             0
   peak    P3 > P2  33   152      4.6         5.5          0         0             none             0
   peak    P2 > P1  33   152      4.6         5.5          0         0             none             0
   peak    P1 > P0  33   152      4.6         5.5          0         0             none             0
   peak    P0 > top 33   14,130   734         477          28        2             28 dlygate4sd3_1 43
   readout tie > P3 49   1,728    51          37           0         0             none             0
   readout P3 > P2  49   226      4.6         5.5          0         0             none             0
   readout P2 > P1  49   226      4.6         5.5          0         0             none             0
   readout P1 > P0  49   226      4.6         5.5          0         0             none             0
   readout P0 > top 49   5,062    286         286          0         0             none             40
   ======= ======== ==== ======== =========== ============ ========= ============= ================ ======

.. table:: Partition buses by hop: wire by layer, um

   ======= ======== ====== ====== ====== ====== =========
   Bus     Hop      Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ======== ====== ====== ====== ====== =========
   sample  top > P0 888    1,248  6,852  700    24
   sample  P0 > P1  83            83
   sample  P1 > P2  83            83
   sample  P2 > P3  83            83
   code    top > P0 136    555    236    198
   code    P0 > P1  18            18
   code    P1 > P2  18            18
   code    P2 > P3  18            18
   control top > P0 558    1,852  737    1,481
   control P0 > P1  74            69
   control P1 > P2  74            69
   control P2 > P3  74            69
   phase   top > P0 766    3,407  2,390  8,756
   phase   P0 > P1  37            42
   phase   P1 > P2  37            42
   phase   P2 > P3  37            42
   dump    tie > P3 313    395    111
   dump    P3 > P2  79            74
   dump    P2 > P1  79            74
   dump    P1 > P0  79            74
   dump    P0 > top 503    673    848
   peak    tie > P3 246    578    204
   peak    P3 > P2  74            79
   peak    P2 > P1  74            79
   peak    P1 > P0  74            79
   peak    P0 > top 1,009  8,673  780    3,668
   readout tie > P3 503    976    248
   readout P3 > P2  116           111
   readout P2 > P1  116           111
   readout P1 > P0  116           111
   readout P0 > top 935    1,628  1,859  640
   ======= ======== ====== ====== ====== ====== =========

.. table:: Pipeline registers of the top at the buses, pin places in um

   ======= ======= ===== ============================ ==== ========================= ==========================
   Bus     Role    Level Registers                    Bits Cells                     Place
   ======= ======= ===== ============================ ==== ========================= ==========================
   sample  launch  top   u_adc_frontend.samples[*]    36   36 sdfrbpq_1              x 20 to 130, y 135 to 649
   code    launch  top   u_code_store.code_launch[*]  8    8 sdfrbpq_1               x 16 to 177, y 603 to 694
   control launch  top   u_sequencer.control[*]       18   18 sdfrbpq_1              x 157 to 291, y 659 to 686
   control launch  top   u_readout.request[*]         13   13 sdfrbpq_1              x 163 to 210, y 606 to 664
   phase   launch  top   u_phase_loop.phase_launch[*] 17   16 sdfrbpq_1, 1 sdfrbpq_2 x 373 to 721, y 535 to 674
   dump    receive top   u_phase_loop.dump_word[*]    32   32 sdfrbpq_1              x 90 to 147, y 611 to 690
   dump    receive top   u_phase_loop.dump_valid      1    1 sdfrbpq_1               x 178 to 178, y 686 to 686
   peak    receive top   u_phase_loop.peak_word[*]    32   32 sdfrbpq_1              x 191 to 596, y 626 to 690
   peak    receive top   u_phase_loop.peak_valid      1    1 sdfrbpq_1               x 197 to 197, y 686 to 686
   readout receive top   u_readout.answer_word[*]     48   48 sdfrbpq_1              x 180 to 420, y 493 to 690
   readout receive top   u_readout.answer_valid       1    1 sdfrbpq_2               x 274 to 274, y 674 to 674
   ======= ======= ===== ============================ ==== ========================= ==========================

.. table:: Service paths to the partitions' west pins (a shared net counts whole on every path)

   ============= ============== ========= ================================== ======== =================================================================================================================================
   Signal        Hop            Repeaters Cells                              Wire, um Nets
   ============= ============== ========= ================================== ======== =================================================================================================================================
   clk           clk > P0       3         2 buf_16, 1 buf_8                  4,736    clock_u_part0, clock_spine, clock_root_net, clk
   clk           clk > P1       3         2 buf_16, 1 buf_8                  4,737    clock_u_part1, clock_spine, clock_root_net, clk
   clk           clk > P2       3         2 buf_16, 1 buf_8                  4,737    clock_u_part2, clock_spine, clock_root_net, clk
   clk           clk > P3       3         2 buf_16, 1 buf_8                  4,735    clock_u_part3, clock_spine, clock_root_net, clk
   part_index[0] tie > P0       0         none                               11       net284
   part_index[0] tie > P1       0         none                               13       net861
   part_index[0] tie > P2       0         none                               4.9      net287
   part_index[0] tie > P3       0         none                               7.1      net863
   part_index[1] tie > P0       0         none                               15       net285
   part_index[1] tie > P1       0         none                               5.6      net286
   part_index[1] tie > P2       0         none                               11       net862
   part_index[1] tie > P3       0         none                               14       net864
   rst_n         rst_n > P0     1         1 buf_2                            1,309    net2437, rst_n
   rst_n         rst_n > P1     3         1 buf_2, 1 buf_4, 1 buf_8          4,011    net10225, net8958, net2437, rst_n
   rst_n         rst_n > P2     3         1 buf_2, 1 buf_4, 1 buf_8          4,011    net10225, net8958, net2437, rst_n
   rst_n         rst_n > P3     3         1 buf_2, 1 buf_4, 1 buf_8          4,011    net10225, net8958, net2437, rst_n
   scan chain 0  top > P0       2         1 buf_2, 1 buf_4                   2,210    net2439, net8959, scan_in[0]
   scan chain 0  P0 > P1        0         none                               881      chain_1[0]
   scan chain 0  P1 > P2        0         none                               877      chain_2[0]
   scan chain 0  P2 > P3        0         none                               876      chain_3[0]
   scan chain 0  P3 > top       7         1 buf_4, 6 buf_8                   4,941    scan_out[0], net2540, net8991, net8992, net8993, net8994, net8995, net8961
   scan chain 1  top > P0       2         1 buf_2, 1 buf_4                   2,236    net2440, net8960, scan_in[1]
   scan chain 1  P0 > P1        0         none                               877      chain_1[1]
   scan chain 1  P1 > P2        1         1 buf_1                            886      net10395, chain_2[1]
   scan chain 1  P2 > P3        0         none                               876      chain_3[1]
   scan chain 1  P3 > top       7         1 buf_4, 6 buf_8                   4,906    scan_out[1], net2541, net8986, net8987, net8988, net8989, net8990, net8962
   scan_en       scan_en > P0   3         1 buf_16, 1 buf_4, 1 buf_8         4,189    net8956, net8957, net2438, scan_en
   scan_en       scan_en > P1   4         1 buf_16, 1 buf_4, 2 buf_8         5,084    net8955, net8956, net8957, net2438, scan_en
   scan_en       scan_en > P2   5         1 buf_16, 1 buf_4, 3 buf_8         5,993    net8954, net8955, net8956, net8957, net2438, scan_en
   scan_en       scan_en > P3   5         1 buf_16, 1 buf_4, 3 buf_8         5,993    net8954, net8955, net8956, net8957, net2438, scan_en
   test_mode     test_mode > P0 12        8 buf_1, 2 buf_2, 1 buf_4, 1 buf_8 5,435    net8553, net10486, net10467, net9073, net8554, net9078, net9084, net8555, net9087, net9091, net9093, net2441, test_mode
   test_mode     test_mode > P1 13        8 buf_1, 2 buf_2, 1 buf_4, 2 buf_8 7,563    net10199, net8553, net10486, net10467, net9073, net8554, net9078, net9084, net8555, net9087, net9091, net9093, net2441, test_mode
   test_mode     test_mode > P2 13        8 buf_1, 2 buf_2, 1 buf_4, 2 buf_8 7,563    net10199, net8553, net10486, net10467, net9073, net8554, net9078, net9084, net8555, net9087, net9091, net9093, net2441, test_mode
   test_mode     test_mode > P3 13        8 buf_1, 2 buf_2, 1 buf_4, 2 buf_8 7,563    net10199, net8553, net10486, net10467, net9073, net8554, net9078, net9084, net8555, net9087, net9091, net9093, net2441, test_mode
   ============= ============== ========= ================================== ======== =================================================================================================================================

.. table:: Service nets

   ============= ============== ============================= ===== ============== ======== ============================================================
   Signal        Net            Driver                        Loads Partition pins Wire, um By layer, um
   ============= ============== ============================= ===== ============== ======== ============================================================
   clk           clock_u_part0  clock_tap_u_part0/X           1     1              3.7      Metal2 1.3, Metal3 2.4
   clk           clock_spine    clock_spine_driver/X          10    0              3,833    Metal2 1,820, Metal3 17, Metal4 1,996
   clk           clock_root_net clock_root/X                  3     0              880      Metal2 57, Metal3 135, Metal4 310, Metal5 378
   clk           clk            clk                           1     0              19       Metal2 8.0, Metal3 11, Metal4 0.4
   clk           clock_u_part1  clock_tap_u_part1/X           1     1              4.6      Metal2 1.7, Metal3 2.9
   clk           clock_u_part2  clock_tap_u_part2/X           1     1              5.3      Metal2 2.9, Metal3 2.4
   clk           clock_u_part3  clock_tap_u_part3/X           1     1              2.9      Metal3 2.9
   rst_n         net2437        input2438/X                   6     1              1,304    Metal2 159, Metal3 92, Metal4 981, Metal5 72
   rst_n         rst_n          rst_n                         1     0              5.0      Metal4 5.0
   rst_n         net10225       wire10226/X                   6     3              2,084    Metal2 2,069, Metal3 14
   rst_n         net8958        place8959/X                   1     0              618      Metal2 618
   scan_en       net8956        place8957/X                   3     1              899      Metal2 2.2, Metal3 5.8, Metal4 891
   scan_en       net8957        place8958/X                   7     0              1,005    Metal2 392, Metal3 243, Metal4 177, Metal5 193
   scan_en       net2438        input2439/X                   3     0              2,004    Metal2 18, Metal3 99, Metal4 616, Metal5 1,270
   scan_en       scan_en        scan_en                       1     0              283      Metal2 19, Metal3 254, Metal4 1.7, Metal5 7.2
   scan_en       net8955        place8956/X                   3     1              895      Metal2 892, Metal3 2.4
   scan_en       net8954        place8955/X                   4     2              909      Metal2 899, Metal3 9.6
   test_mode     net8553        place8554/X                   3     1              567      Metal2 562, Metal3 5.8
   test_mode     net10486       wire10489/X                   6     0              1,188    Metal2 478, Metal3 78, Metal4 122, Metal5 510
   test_mode     net10467       fanout10470/X                 5     0              930      Metal2 34, Metal3 210, Metal4 437, Metal5 250
   test_mode     net9073        fanout9074/X                  2     0              788      Metal2 24, Metal3 352, Metal4 398, Metal5 14
   test_mode     net8554        place8555/X                   1     0              15       Metal2 15
   test_mode     net9078        fanout9079/X                  8     0              264      Metal2 37, Metal3 187, Metal4 29, Metal5 12
   test_mode     net9084        fanout9085/X                  5     0              799      Metal2 35, Metal3 236, Metal4 246, Metal5 281
   test_mode     net8555        place8556/X                   1     0              28       Metal2 28
   test_mode     net9087        fanout9088/X                  8     0              193      Metal2 51, Metal3 123, Metal4 19
   test_mode     net9091        fanout9092/X                  3     0              60       Metal2 21, Metal3 38
   test_mode     net9093        fanout9094/X                  6     0              457      Metal2 30, Metal3 285, Metal4 57, Metal5 85
   test_mode     net2441        input2442/X                   1     0              106      Metal2 8.4, Metal3 98
   test_mode     test_mode      test_mode                     1     0              39       Metal3 27, Metal4 12
   test_mode     net10199       wire10200/X                   6     3              2,128    Metal2 2,116, Metal3 12
   part_index[0] net284         u_part0_285/L_LO              1     1              11       Metal2 1.3, Metal3 10
   part_index[0] net861         u_part1_862/L_HI              1     1              13       Metal2 7.1, Metal3 5.8
   part_index[0] net287         u_part2_288/L_LO              1     1              4.9      Metal2 2.9, Metal3 1.9
   part_index[0] net863         u_part3_864/L_HI              1     1              7.1      Metal2 0.4, Metal3 6.7
   part_index[1] net285         u_part0_286/L_LO              1     1              15       Metal2 2.1, Metal3 12
   part_index[1] net286         u_part1_287/L_LO              1     1              5.6      Metal2 1.3, Metal3 4.3
   part_index[1] net862         u_part2_863/L_HI              1     1              11       Metal2 1.3, Metal3 9.6
   part_index[1] net864         u_part3_865/L_HI              1     1              14       Metal2 2.1, Metal3 12
   scan chain 0  net2439        u_part0_scan_in_0_turn8960/X  2     1              449      Metal3 2.4, Metal4 436, Metal5 11
   scan chain 0  net8959        input2440/X                   1     0              1,050    Metal4 36, Metal5 1,014
   scan chain 0  scan_in[0]     scan_in[0]                    2     0              711      Metal2 5.0, Metal3 1.0, Metal4 5.0, Metal5 25, TopMetal1 675
   scan chain 0  chain_1[0]     u_part0/scan_out[0]           2     1              881      Metal2 875, Metal3 5.8
   scan chain 0  chain_2[0]     u_part1/scan_out[0]           2     1              877      Metal2 873, Metal3 3.4
   scan chain 0  chain_3[0]     u_part2/scan_out[0]           2     1              876      Metal2 873, Metal3 2.4
   scan chain 0  scan_out[0]    wire3160/X                    1     0              135      Metal2 20, Metal3 113, Metal4 2.2
   scan chain 0  net2540        u_part3_scan_out_0_turn8962/X 1     0              1,636    Metal2 128, Metal3 235, Metal4 575, Metal5 698
   scan chain 0  net8991        wire8992/X                    1     0              646      Metal2 4.2, Metal3 11, Metal4 631
   scan chain 0  net8992        wire8993/X                    1     0              596      Metal3 0.5, Metal4 596
   scan chain 0  net8993        wire8994/X                    1     0              601      Metal2 581, Metal3 3.8, Metal4 16
   scan chain 0  net8994        wire8995/X                    1     0              598      Metal3 1.9, Metal4 596
   scan chain 0  net8995        wire8996/X                    1     0              603      Metal2 602, Metal3 1.0
   scan chain 0  net8961        u_part3/scan_out[0]           2     0              126      Metal2 114, Metal3 12
   scan chain 1  net2440        u_part0_scan_in_1_turn8961/X  2     1              528      Metal2 13, Metal3 32, Metal4 446, Metal5 38
   scan chain 1  net8960        input2441/X                   1     0              997      Metal5 997
   scan chain 1  scan_in[1]     scan_in[1]                    2     0              710      Metal2 5.0, Metal3 1.0, Metal4 5.9, Metal5 24, TopMetal1 675
   scan chain 1  chain_1[1]     u_part0/scan_out[1]           2     1              877      Metal2 873, Metal3 3.8
   scan chain 1  net10395       wire10398/X                   2     1              609      Metal2 603, Metal3 5.7
   scan chain 1  chain_2[1]     u_part1/scan_out[1]           1     0              278      Metal2 271, Metal3 6.7
   scan chain 1  chain_3[1]     u_part2/scan_out[1]           2     1              876      Metal2 1.3, Metal3 2.4, Metal4 873
   scan chain 1  scan_out[1]    wire3157/X                    1     0              651      Metal4 1.3, Metal5 132, TopMetal1 518
   scan chain 1  net2541        u_part3_scan_out_1_turn8963/X 2     0              1,100    Metal2 180, Metal3 920
   scan chain 1  net8986        wire8987/X                    1     0              625      Metal2 10.0, Metal3 9.1, Metal4 606
   scan chain 1  net8987        wire8988/X                    1     0              598      Metal2 597, Metal3 1.0
   scan chain 1  net8988        wire8989/X                    1     0              613      Metal3 1.9, Metal4 611
   scan chain 1  net8989        wire8990/X                    1     0              603      Metal2 603
   scan chain 1  net8990        wire8991/X                    1     0              593      Metal2 593
   scan chain 1  net8962        u_part3/scan_out[1]           2     0              124      Metal2 113, Metal3 11
   ============= ============== ============================= ===== ============== ======== ============================================================

.. table:: Scan chains of the top's own registers

   ===== ========= =========================================== ==================
   Chain Registers Repeaters                                   Traced to scan_out
   ===== ========= =========================================== ==================
   2     2357      3 buf_1, 2 buf_2, 2 buf_4, 97 dlygate4sd3_1 yes
   3     83        1 buf_1, 2 dlygate4sd3_1                    yes
   ===== ========= =========================================== ==================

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
   sample      top > P0   func  4.788      6.367      0.927     0.247
   sample      P0 > P1    func  4.402      6.252      1.024     0.246
   sample      P1 > P2    func  4.317      6.192      1.077     0.284
   sample      P2 > P3    func  4.230      6.133      1.147     0.331
   code        top > P0   func  5.084      6.465      1.064     0.288
   code        P0 > P1    func  5.268      6.613      0.824     0.175
   code        P1 > P2    func  5.183      6.553      0.877     0.213
   code        P2 > P3    func  5.096      6.494      0.947     0.260
   control     top > P0   func  5.020      6.489      0.961     0.248
   control     P0 > P1    func  4.526      6.288      0.964     0.220
   control     P1 > P2    func  4.441      6.229      1.017     0.257
   control     P2 > P3    func  4.355      6.170      1.087     0.305
   phase       top > P0   func  3.304      5.822      1.182     0.328
   phase       P0 > P1    func  4.614      6.318      0.942     0.209
   phase       P1 > P2    func  4.529      6.259      0.995     0.247
   phase       P2 > P3    func  4.442      6.200      1.065     0.294
   dump        P3 > P2    func  2.117      5.276      1.442     0.465
   dump        P2 > P1    func  2.047      5.229      1.529     0.525
   dump        P1 > P0    func  1.994      5.191      1.615     0.584
   dump        P0 > top   func  3.068      5.636      0.783     0.269
   peak        P3 > P2    func  5.206      6.420      1.157     0.434
   peak        P2 > P1    func  5.136      6.372      1.245     0.493
   peak        P1 > P0    func  5.083      6.335      1.330     0.553
   peak        P0 > top   func  4.421      6.293      0.508     0.181
   readout     P3 > P2    func  2.956      5.634      1.890     0.681
   readout     P2 > P1    func  2.886      5.586      1.977     0.740
   readout     P1 > P0    func  2.833      5.548      2.062     0.800
   readout     P0 > top   func  3.765      5.964      1.157     0.389
   rst_n       rst_n > P0 func  3.484      5.692      none      none
   rst_n       rst_n > P1 func  2.747      5.412      none      none
   rst_n       rst_n > P2 func  2.577      5.291      none      none
   rst_n       rst_n > P3 func  2.477      5.226      none      none
   scan chains top > P0   shift 26.892     28.596     1.865     0.702
   scan chains P0 > P1    shift 36.676     38.675     1.968     0.624
   scan chains P1 > P2    shift 36.481     38.576     1.822     0.595
   scan chains P2 > P3    shift 37.006     38.717     1.721     0.590
   scan chains P3 > top   shift 26.636     28.505     2.502     1.042
   =========== ========== ===== ========== ========== ========= =========
