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

The clock spine is a tree of buffers from a root buffer beside the ``clk`` port up the service channel: a trunk of repeaters to a hub at the partitions' mid-height, and two mirrored branches from there, each with a tap buffer one row below a partition's ``clk`` pin that drives that pin alone (Top-level floorplan, Clock spine). On the routed top of release 1.7 flat timing reads 1.569, 1.618, 1.560 and 1.552 ns (pin means, P0 to P3) at the four pins at the slow corner, within 0.066 ns, and within 0.032 ns at the fast corner, against the 0.107 ns of the port budgets (``runs/release_1_7.rst``). P1's pin is the latest. Release 1.6's pins lay within 0.052 and 0.023 ns, release 1.3's pins lay within 0.071 and 0.032 ns, release 1.2's within 0.048 and 0.020 ns. Every crossing meets setup and hold (see Tables). The spine of release 1.1 was one net, which detailed routing put on Metal4 and Metal2, and its pins arrived 0.312 ns apart at the slow corner.

Timing-driven placement buffers a long net along its straight line, which took the scan nets of P0 and P3 across the partitions, since their ports are at the east end of the south edge. Those buffers are removed after global placement, and a buf_4 at the foot of the service channel turns each such net there, so that design repair buffers it along the strip and up the channel. ``rst_n``, ``scan_en`` and ``test_mode``, which also reach the strip's own cells, are buffered by design repair. The service nets run on Metal2 to Metal5 under the channel's TopMetal1 stripes. A tie cell that drives a west pin is placed beside that pin. Repeaters and wire of each service net are listed by ``make bus-plan``.

``rst_n`` reaches each partition's reset synchronizer without passing the top's, and is bounded by one clock period with ``set_max_delay -ignore_clock_latency``, so that the four partitions leave reset within a cycle of each other. ``scan_en`` and ``test_mode`` are held constant in both sign-off modes. ``part_index`` never changes while ``clk`` runs.

Tables
------

``make bus-plan`` reads the final top database, and the partition's final database for the segments inside the partition, and writes ``build/handoff/bus_plan_tables.rst``. For every bit it follows each receiving pin back through buffers and inverters to the register, partition pin, port or tie that drives it, and P0's south pins forward to the top's receive registers. The wire of each net is summed by layer from the database's routing. A net that feeds several hops, such as the spine, counts whole on every path through it.

``make bus-plan-slack`` adds the slack per hop. It runs OpenSTA once for each mode and corner (func and shift, slow and fast) on the netlists and extraction of the whole sign-off runs, reading the top's SDC of the mode as flat timing does.

The tables below were written by ``make bus-plan`` and ``make bus-plan-slack`` (``scripts/bus_plan.sh``, ``scripts/bus_plan.py``, ``scripts/bus_plan_slack.tcl`` and ``scripts/bus_plan_tables.py``) on the build of release 1.7 (commit ``d90b893``, ``runs/release_1_7.rst``): the top's and the partition's ECO databases, and for slack the netlists and extraction of their whole sign-off runs with the platform's cell Liberty. They are generated and copied here unchanged from ``build/handoff/bus_plan_tables.rst``; run the two targets again to regenerate them.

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
   sample  top > P0 36   2,078    153         105          0         0             none                               14
   sample  P0 > P1  36   166      4.6         5.5          0         0             none                               0
   sample  P1 > P2  36   166      4.6         5.5          0         0             none                               0
   sample  P2 > P3  36   166      4.6         5.5          0         0             none                               0
   code    top > P0 8    1,062    167         107          0         0             none                               8
   code    P0 > P1  8    37       4.6         5.5          0         0             none                               0
   code    P1 > P2  8    37       4.6         5.5          0         0             none                               0
   code    P2 > P3  8    37       4.6         5.5          0         0             none                               0
   control top > P0 31   3,311    229         215          0         0             none                               23
   control P0 > P1  31   143      4.6         5.5          0         0             none                               0
   control P1 > P2  31   143      4.6         5.5          0         0             none                               0
   control P2 > P3  31   143      4.6         5.5          0         0             none                               0
   phase   top > P0 17   16,532   1,238       783          18        2             6 buf_1, 3 buf_2, 7 buf_4, 2 buf_8 17
   phase   P0 > P1  17   79       4.6         5.5          0         0             none                               0
   phase   P1 > P2  17   79       4.6         5.5          0         0             none                               0
   phase   P2 > P3  17   79       4.6         5.5          0         0             none                               0
   dump    tie > P3 33   909      37          29           0         0             none                               0
   dump    P3 > P2  33   152      4.6         5.5          0         0             none                               0
   dump    P2 > P1  33   152      4.6         5.5          0         0             none                               0
   dump    P1 > P0  33   152      4.6         5.5          0         0             none                               0
   dump    P0 > top 33   2,155    101         95           0         0             none                               24
   peak    tie > P3 33   963      37          30           0         0             none                               0
   peak    P3 > P2  33   152      4.6         5.5          0         0             none                               0
   peak    P2 > P1  33   152      4.6         5.5          0         0             none                               0
   peak    P1 > P0  33   152      4.6         5.5          0         0             none                               0
   peak    P0 > top 33   3,797    207         135          33        1             33 dlygate4sd3_1                   26
   readout tie > P3 49   1,361    42          34           0         0             none                               0
   readout P3 > P2  49   226      4.6         5.5          0         0             none                               0
   readout P2 > P1  49   226      4.6         5.5          0         0             none                               0
   readout P1 > P0  49   226      4.6         5.5          0         0             none                               0
   readout P0 > top 49   4,855    140         137          0         0             none                               46
   ======= ======== ==== ======== =========== ============ ========= ============= ================================== ======

.. table:: Partition buses by hop: wire by layer, um

   ======= ======== ====== ====== ====== ====== =========
   Bus     Hop      Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ======== ====== ====== ====== ====== =========
   sample  top > P0 534    959    554    31
   sample  P0 > P1  83            83
   sample  P1 > P2  83            83
   sample  P2 > P3  83            83
   code    top > P0 338    379    301    45
   code    P0 > P1  18            18
   code    P1 > P2  18            18
   code    P2 > P3  18            18
   control top > P0 439    1,215  585    1,073
   control P0 > P1  74            69
   control P1 > P2  74            69
   control P2 > P3  74            69
   phase   top > P0 651    1,564  2,182  11,982 151
   phase   P0 > P1  37            42
   phase   P1 > P2  37            42
   phase   P2 > P3  37            42
   dump    tie > P3 314    482    113
   dump    P3 > P2  79            74
   dump    P2 > P1  79            74
   dump    P1 > P0  79            74
   dump    P0 > top 413    353    1,358  32
   peak    tie > P3 322    518    123
   peak    P3 > P2  74            79
   peak    P2 > P1  74            79
   peak    P1 > P0  74            79
   peak    P0 > top 994    1,790  683    330
   readout tie > P3 435    693    233
   readout P3 > P2  116           111
   readout P2 > P1  116           111
   readout P1 > P0  116           111
   readout P0 > top 960    996    2,600  298
   ======= ======== ====== ====== ====== ====== =========

.. table:: Pipeline registers of the top at the buses, pin places in um

   ======= ======= ===== ============================ ==== ========================= ==========================
   Bus     Role    Level Registers                    Bits Cells                     Place
   ======= ======= ===== ============================ ==== ========================= ==========================
   sample  launch  top   u_adc_frontend.samples[*]    36   36 sdfrbpq_1              x 28 to 95, y 611 to 694
   code    launch  top   u_code_store.code_launch[*]  8    8 sdfrbpq_1               x 48 to 98, y 606 to 652
   control launch  top   u_sequencer.control[*]       18   18 sdfrbpq_1              x 95 to 252, y 649 to 682
   control launch  top   u_readout.request[*]         13   13 sdfrbpq_1              x 105 to 152, y 656 to 689
   phase   launch  top   u_phase_loop.phase_launch[*] 17   1 sdfrbpq_1, 16 sdfrbpq_2 x 238 to 759, y 523 to 664
   dump    receive top   u_phase_loop.dump_word[*]    32   32 sdfrbpq_1              x 94 to 156, y 606 to 690
   dump    receive top   u_phase_loop.dump_valid      1    1 sdfrbpq_1               x 178 to 178, y 659 to 659
   peak    receive top   u_phase_loop.peak_word[*]    32   32 sdfrbpq_1              x 182 to 268, y 611 to 690
   peak    receive top   u_phase_loop.peak_valid      1    1 sdfrbpq_1               x 193 to 193, y 664 to 664
   readout receive top   u_readout.answer_word[*]     48   40 sdfrbpq_1, 8 sdfrbpq_2 x 186 to 327, y 565 to 679
   readout receive top   u_readout.answer_valid       1    1 sdfrbpq_1               x 260 to 260, y 656 to 656
   ======= ======= ===== ============================ ==== ========================= ==========================

.. table:: Service paths to the partitions' west pins (a shared net counts whole on every path)

   ============= ============== ========= =================================== ======== =====================================================================================================================================================================================================================================================================
   Signal        Hop            Repeaters Cells                               Wire, um Nets
   ============= ============== ========= =================================== ======== =====================================================================================================================================================================================================================================================================
   clk           clk > P0       10        8 buf_16, 2 buf_8                   3,957    clock_u_part0, clock_spine_down_repeater_2_net, clock_spine_down_repeater_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_19_net, clock_root_net, clk
   clk           clk > P1       10        8 buf_16, 2 buf_8                   3,957    clock_u_part1, clock_trim_u_part1_2_net, clock_trim_u_part1_1_net, clock_spine_down, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_19_net, clock_root_net, clk
   clk           clk > P2       10        8 buf_16, 2 buf_8                   3,958    clock_u_part2, clock_trim_u_part2_2_net, clock_trim_u_part2_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_19_net, clock_root_net, clk
   clk           clk > P3       10        8 buf_16, 2 buf_8                   3,957    clock_u_part3, clock_spine_up_repeater_2_net, clock_spine_up_repeater_1_net, clock_spine_up, clock_spine_3, clock_spine_2, clock_spine_1, clock_spine_0, clock_delay_19_net, clock_root_net, clk
   part_index[0] tie > P0       0         none                                9.9      net284
   part_index[0] tie > P1       0         none                                11       net861
   part_index[0] tie > P2       0         none                                13       net287
   part_index[0] tie > P3       0         none                                13       net863
   part_index[1] tie > P0       0         none                                5.7      net285
   part_index[1] tie > P1       0         none                                8.5      net286
   part_index[1] tie > P2       0         none                                5.7      net862
   part_index[1] tie > P3       0         none                                14       net864
   rst_n         rst_n > P0     2         1 buf_2, 1 buf_4                    1,390    net8934, net2438, rst_n
   rst_n         rst_n > P1     3         1 buf_2, 2 buf_4                    2,295    net8933, net8934, net2438, rst_n
   rst_n         rst_n > P2     9         1 buf_2, 4 buf_4, 4 buf_8           6,062    net8974, net8975, net8976, net8932, net8982, net8938, net8933, net8934, net2438, rst_n
   rst_n         rst_n > P3     10        1 buf_2, 4 buf_4, 5 buf_8           6,789    net8973, net8974, net8975, net8976, net8932, net8982, net8938, net8933, net8934, net2438, rst_n
   scan chain 0  top > P0       3         2 buf_4, 1 buf_8                    2,192    net2440, net9068, net8936, scan_in[0]
   scan chain 0  P0 > P1        2         1 buf_2, 1 buf_4                    898      net8421, net9907, chain_1[0]
   scan chain 0  P1 > P2        2         1 buf_2, 1 buf_4                    897      net8419, net9906, chain_2[0]
   scan chain 0  P2 > P3        2         1 buf_2, 1 buf_4                    899      net8417, net9184, chain_3[0]
   scan chain 0  P3 > top       14        13 buf_4, 1 buf_8                   4,912    scan_out[0], net2541, net9025, net9026, net9027, net9028, net9029, net9030, net9031, net9032, net9033, net9034, net9035, net9036, net8939
   scan chain 1  top > P0       3         2 buf_4, 1 buf_8                    2,174    net2441, net9067, net8937, scan_in[1]
   scan chain 1  P0 > P1        2         1 buf_2, 1 buf_4                    879      net8420, net9039, chain_1[1]
   scan chain 1  P1 > P2        2         1 buf_2, 1 buf_4                    887      net8418, net9038, chain_2[1]
   scan chain 1  P2 > P3        2         1 buf_2, 1 buf_4                    886      net8416, net9037, chain_3[1]
   scan chain 1  P3 > top       15        13 buf_4, 2 buf_8                   4,883    scan_out[1], net8996, net2542, net9013, net9014, net9015, net9016, net9017, net9018, net9019, net9020, net9021, net9022, net9023, net9024, net8940
   scan_en       scan_en > P0   4         1 buf_1, 1 buf_4, 2 buf_8           3,099    net8928, net8929, net8930, net2439, scan_en
   scan_en       scan_en > P1   5         1 buf_1, 1 buf_4, 3 buf_8           4,005    net8927, net8928, net8929, net8930, net2439, scan_en
   scan_en       scan_en > P2   6         1 buf_1, 1 buf_4, 4 buf_8           4,911    net8926, net8927, net8928, net8929, net8930, net2439, scan_en
   scan_en       scan_en > P3   6         1 buf_1, 1 buf_4, 4 buf_8           4,911    net8926, net8927, net8928, net8929, net8930, net2439, scan_en
   test_mode     test_mode > P0 13        3 buf_1, 4 buf_2, 5 buf_4, 1 buf_8  4,837    net8504, net8505, net9162, net9166, net8506, net9169, net9168, net9170, net9171, net9176, net9183, net8508, net2442, test_mode
   test_mode     test_mode > P1 14        3 buf_1, 4 buf_2, 5 buf_4, 2 buf_8  6,197    net8503, net8504, net8505, net9162, net9166, net8506, net9169, net9168, net9170, net9171, net9176, net9183, net8508, net2442, test_mode
   test_mode     test_mode > P2 26        3 buf_1, 4 buf_2, 8 buf_4, 11 buf_8 12,895   net8949, net8950, net8951, net8501, net8955, net8956, net8957, net8941, net8963, net8964, net8965, net8502, net8503, net8504, net8505, net9162, net9166, net8506, net9169, net9168, net9170, net9171, net9176, net9183, net8508, net2442, test_mode
   test_mode     test_mode > P3 28        3 buf_1, 4 buf_2, 8 buf_4, 13 buf_8 13,784   net8947, net8948, net8949, net8950, net8951, net8501, net8955, net8956, net8957, net8941, net8963, net8964, net8965, net8502, net8503, net8504, net8505, net9162, net9166, net8506, net9169, net9168, net9170, net9171, net9176, net9183, net8508, net2442, test_mode
   ============= ============== ========= =================================== ======== =====================================================================================================================================================================================================================================================================

.. table:: Service nets

   ============= =============================== ============================= ===== ============== ======== ============================================================
   Signal        Net                             Driver                        Loads Partition pins Wire, um By layer, um
   ============= =============================== ============================= ===== ============== ======== ============================================================
   clk           clock_u_part0                   clock_tap_u_part0/X           1     1              3.2      Metal2 1.3, Metal3 1.9
   clk           clock_spine_down_repeater_2_net clock_spine_down_repeater_2/X 1     0              455      Metal2 451, Metal3 3.8
   clk           clock_spine_down_repeater_1_net clock_spine_down_repeater_1/X 1     0              449      Metal2 441, Metal3 7.2
   clk           clock_spine_down                clock_spine_head_down/X       2     0              462      Metal2 453, Metal3 9.1
   clk           clock_spine_3                   clock_spine_repeater_3/X      2     0              14       Metal2 7.6, Metal3 6.7
   clk           clock_spine_2                   clock_spine_repeater_2/X      1     0              830      Metal3 7.7, Metal4 823
   clk           clock_spine_1                   clock_spine_repeater_1/X      1     0              827      Metal2 300, Metal3 7.7, Metal4 519
   clk           clock_spine_0                   clock_spine_driver/X          1     0              827      Metal3 7.2, Metal4 820
   clk           clock_delay_19_net              clock_delay_19/X              1     0              24       Metal2 19, Metal3 4.8
   clk           clock_root_net                  clock_root/X                  2     0              47       Metal2 29, Metal3 18
   clk           clk                             clk                           1     0              19       Metal2 8.0, Metal3 11, Metal4 0.4
   clk           clock_u_part1                   clock_tap_u_part1/X           1     1              4.6      Metal2 1.7, Metal3 2.9
   clk           clock_trim_u_part1_2_net        clock_trim_u_part1_2/X        1     0              452      Metal3 3.4, Metal4 449
   clk           clock_trim_u_part1_1_net        clock_trim_u_part1_1/X        1     0              449      Metal2 443, Metal3 6.2
   clk           clock_u_part2                   clock_tap_u_part2/X           1     1              9.5      Metal2 7.1, Metal3 2.4
   clk           clock_trim_u_part2_2_net        clock_trim_u_part2_2/X        1     0              448      Metal2 448
   clk           clock_trim_u_part2_1_net        clock_trim_u_part2_1/X        1     0              450      Metal3 7.7, Metal4 443
   clk           clock_spine_up                  clock_spine_head_up/X         2     0              461      Metal2 454, Metal3 7.2
   clk           clock_u_part3                   clock_tap_u_part3/X           1     1              2.9      Metal3 2.9
   clk           clock_spine_up_repeater_2_net   clock_spine_up_repeater_2/X   1     0              456      Metal2 450, Metal3 6.2
   clk           clock_spine_up_repeater_1_net   clock_spine_up_repeater_1/X   1     0              449      Metal2 3.4, Metal3 6.7, Metal4 439
   rst_n         net8934                         place8935/X                   3     1              468      Metal2 458, Metal3 10
   rst_n         net2438                         input2439/X                   4     0              843      Metal2 65, Metal3 164, Metal4 614
   rst_n         rst_n                           rst_n                         3     0              79       Metal3 10, Metal4 69
   rst_n         net8933                         place8934/X                   3     1              905      Metal2 3.4, Metal3 11, Metal4 891
   rst_n         net8974                         wire8975/X                    3     1              693      Metal2 177, Metal3 13, Metal4 502
   rst_n         net8975                         wire8976/X                    1     0              712      Metal3 2.9, Metal4 709
   rst_n         net8976                         wire8977/X                    1     0              712      Metal3 1.9, Metal4 710
   rst_n         net8932                         u_part3_rst_n_turn8939/X      1     0              304      Metal3 1.9, Metal4 302
   rst_n         net8982                         wire8983/X                    1     0              722      Metal3 0.5, Metal4 721
   rst_n         net8938                         place8933/X                   1     0              624      Metal2 29, Metal3 12, Metal4 582
   rst_n         net8973                         wire8974/X                    2     1              728      Metal2 5.5, Metal3 8.0, Metal4 714
   scan_en       net8928                         place8929/X                   3     1              897      Metal2 2.5, Metal3 7.7, Metal4 887
   scan_en       net8929                         place8930/X                   5     0              951      Metal2 37, Metal3 194, Metal4 701, Metal5 20
   scan_en       net8930                         place8931/X                   4     0              902      Metal2 11, Metal3 36, Metal4 111, Metal5 564, TopMetal1 180
   scan_en       net2439                         input2440/X                   2     0              317      Metal2 37, Metal3 201, Metal4 79
   scan_en       scan_en                         scan_en                       3     0              31       Metal2 11, Metal3 19, Metal4 0.8
   scan_en       net8927                         place8928/X                   3     1              907      Metal2 3.4, Metal3 8.2, Metal4 895
   scan_en       net8926                         place8927/X                   4     2              906      Metal2 3.4, Metal3 7.2, Metal4 895
   test_mode     net8504                         place8505/X                   3     1              450      Metal2 442, Metal3 7.2
   test_mode     net8505                         place8506/X                   3     0              927      Metal2 711, Metal3 152, Metal4 64
   test_mode     net9162                         fanout9164/X                  4     0              199      Metal2 65, Metal3 135
   test_mode     net9166                         fanout9168/X                  4     0              709      Metal2 10, Metal3 2.9, Metal4 192, Metal5 283, TopMetal1 221
   test_mode     net8506                         place8507/X                   1     0              27       Metal2 23, Metal3 3.4
   test_mode     net9169                         wire9171/X                    5     0              234      Metal2 81, Metal3 98, Metal4 55
   test_mode     net9168                         fanout9170/X                  4     0              61       Metal2 19, Metal3 43
   test_mode     net9170                         fanout9172/X                  8     0              379      Metal2 25, Metal3 117, Metal4 181, Metal5 56
   test_mode     net9171                         fanout9173/X                  8     0              456      Metal2 93, Metal3 204, Metal4 158
   test_mode     net9176                         fanout9178/X                  4     0              349      Metal2 42, Metal3 70, Metal4 123, Metal5 114
   test_mode     net9183                         wire9185/X                    3     0              804      Metal2 14, Metal3 303, Metal4 38, Metal5 200, TopMetal1 249
   test_mode     net8508                         place8509/X                   1     0              40       Metal2 19, Metal3 21
   test_mode     net2442                         input2443/X                   2     0              176      Metal2 53, Metal3 124
   test_mode     test_mode                       test_mode                     3     0              26       Metal2 4.2, Metal3 22, Metal4 0.4
   test_mode     net8503                         place8504/X                   3     1              1,360    Metal3 15, Metal4 1,345
   test_mode     net8949                         wire8950/X                    3     1              248      Metal2 242, Metal3 5.8
   test_mode     net8950                         wire8951/X                    1     0              705      Metal3 2.9, Metal4 702
   test_mode     net8951                         wire8952/X                    1     0              712      Metal3 2.9, Metal4 709
   test_mode     net8501                         u_part3_test_mode_turn8942/X  1     0              581      Metal3 2.9, Metal4 578
   test_mode     net8955                         wire8956/X                    1     0              725      Metal3 1.0, Metal4 724
   test_mode     net8956                         wire8957/X                    1     0              702      Metal3 0.5, Metal4 702
   test_mode     net8957                         wire8958/X                    1     0              705      Metal2 703, Metal3 1.4
   test_mode     net8941                         place8502/X                   1     0              87       Metal2 86, Metal3 1.0
   test_mode     net8963                         wire8964/X                    1     0              729      Metal3 4.8, Metal4 724
   test_mode     net8964                         wire8965/X                    1     0              715      Metal2 100, Metal3 5.3, Metal4 610
   test_mode     net8965                         wire8966/X                    1     0              711      Metal3 1.4, Metal4 709
   test_mode     net8502                         place8503/X                   1     0              79       Metal2 79
   test_mode     net8947                         wire8948/X                    2     1              263      Metal2 260, Metal3 3.4
   test_mode     net8948                         load_slew8949/X               1     0              626      Metal3 1.0, Metal4 625
   part_index[0] net284                          u_part0_285/L_LO              1     1              9.9      Metal2 4.6, Metal3 5.3
   part_index[0] net861                          u_part1_862/L_HI              1     1              11       Metal2 2.1, Metal3 9.1
   part_index[0] net287                          u_part2_288/L_LO              1     1              13       Metal2 3.8, Metal3 9.0
   part_index[0] net863                          u_part3_864/L_HI              1     1              13       Metal2 5.5, Metal3 7.2
   part_index[1] net285                          u_part0_286/L_LO              1     1              5.7      Metal2 3.8, Metal3 1.9
   part_index[1] net286                          u_part1_287/L_LO              1     1              8.5      Metal2 4.6, Metal3 3.8
   part_index[1] net862                          u_part2_863/L_HI              1     1              5.7      Metal2 3.8, Metal3 1.9
   part_index[1] net864                          u_part3_865/L_HI              1     1              14       Metal2 9.7, Metal3 4.8
   scan chain 0  net2440                         u_part0_scan_in_0_turn8937/X  2     1              448      Metal2 443, Metal3 5.3
   scan chain 0  net9068                         wire9070/X                    1     0              719      Metal4 97, Metal5 622
   scan chain 0  net8936                         input2441/X                   1     0              480      Metal2 0.8, Metal3 20, Metal4 74, Metal5 386
   scan chain 0  scan_in[0]                      scan_in[0]                    3     0              545      Metal2 0.8, Metal3 2.4, Metal4 5.0, Metal5 27, TopMetal1 509
   scan chain 0  net8421                         place8422/X                   2     1              460      Metal2 448, Metal3 12
   scan chain 0  net9907                         wire9910/X                    2     0              256      Metal2 247, Metal3 8.6
   scan chain 0  chain_1[0]                      u_part0/scan_out[0]           1     0              182      Metal2 177, Metal3 4.8
   scan chain 0  net8419                         place8420/X                   2     1              451      Metal2 1.3, Metal3 4.8, Metal4 445
   scan chain 0  net9906                         wire9909/X                    2     0              258      Metal2 250, Metal3 8.2
   scan chain 0  chain_2[0]                      u_part1/scan_out[0]           1     0              188      Metal2 175, Metal3 12
   scan chain 0  net8417                         place8418/X                   2     1              459      Metal2 445, Metal3 13
   scan chain 0  net9184                         wire9186/X                    1     0              257      Metal3 7.7, Metal4 249
   scan chain 0  chain_3[0]                      u_part2/scan_out[0]           2     0              183      Metal2 183, Metal3 0.5
   scan chain 0  scan_out[0]                     wire3242/X                    1     0              1,412    Metal3 1.9, Metal4 465, Metal5 945
   scan chain 0  net2541                         u_part3_scan_out_0_turn8940/X 1     0              336      Metal3 21, Metal4 226, Metal5 90
   scan chain 0  net9025                         wire9026/X                    1     0              261      Metal2 4.2, Metal3 13, Metal4 244
   scan chain 0  net9026                         wire9027/X                    1     0              261      Metal2 258, Metal3 2.4
   scan chain 0  net9027                         wire9028/X                    1     0              257      Metal2 250, Metal3 7.2
   scan chain 0  net9028                         wire9029/X                    1     0              261      Metal2 256, Metal3 5.0
   scan chain 0  net9029                         wire9030/X                    1     0              256      Metal2 256
   scan chain 0  net9030                         wire9031/X                    1     0              256      Metal2 256
   scan chain 0  net9031                         wire9032/X                    1     0              241      Metal2 241
   scan chain 0  net9032                         wire9033/X                    1     0              250      Metal2 250
   scan chain 0  net9033                         wire9034/X                    1     0              258      Metal3 1.9, Metal4 256
   scan chain 0  net9034                         wire9035/X                    1     0              264      Metal3 1.0, Metal4 263
   scan chain 0  net9035                         wire9036/X                    1     0              250      Metal2 250
   scan chain 0  net9036                         wire9037/X                    1     0              245      Metal2 245
   scan chain 0  net8939                         u_part3/scan_out[0]           2     0              104      Metal2 102, Metal3 1.4
   scan chain 1  net2441                         u_part0_scan_in_1_turn8938/X  2     1              458      Metal2 0.4, Metal3 5.3, Metal4 452
   scan chain 1  net9067                         wire9069/X                    1     0              724      Metal4 96, Metal5 628
   scan chain 1  net8937                         input2442/X                   1     0              459      Metal4 66, Metal5 393
   scan chain 1  scan_in[1]                      scan_in[1]                    3     0              534      Metal2 0.8, Metal3 2.4, Metal4 5.0, Metal5 16, TopMetal1 509
   scan chain 1  net8420                         place8421/X                   2     1              455      Metal2 7.2, Metal3 4.8, Metal4 443
   scan chain 1  net9039                         wire9040/X                    1     0              250      Metal2 250
   scan chain 1  chain_1[1]                      u_part0/scan_out[1]           2     0              174      Metal2 173, Metal3 0.5
   scan chain 1  net8418                         place8419/X                   2     1              457      Metal2 3.8, Metal3 6.7, Metal4 447
   scan chain 1  net9038                         wire9039/X                    1     0              251      Metal2 251
   scan chain 1  chain_2[1]                      u_part1/scan_out[1]           2     0              178      Metal2 175, Metal3 3.8
   scan chain 1  net8416                         place8417/X                   2     1              459      Metal2 1.3, Metal3 6.2, Metal4 452
   scan chain 1  net9037                         wire9038/X                    1     0              253      Metal2 253
   scan chain 1  chain_3[1]                      u_part2/scan_out[1]           2     0              173      Metal2 172, Metal3 1.0
   scan chain 1  scan_out[1]                     wire3239/X                    1     0              583      Metal4 5.0, Metal5 578
   scan chain 1  net8996                         wire8997/X                    1     0              698      Metal2 9.7, Metal3 7.7, Metal4 413, Metal5 268
   scan chain 1  net2542                         u_part3_scan_out_1_turn8941/X 1     0              441      Metal4 244, Metal5 196
   scan chain 1  net9013                         wire9014/X                    1     0              268      Metal2 268
   scan chain 1  net9014                         wire9015/X                    1     0              250      Metal2 250
   scan chain 1  net9015                         wire9016/X                    1     0              257      Metal2 257
   scan chain 1  net9016                         wire9017/X                    1     0              257      Metal2 257
   scan chain 1  net9017                         wire9018/X                    1     0              249      Metal2 249
   scan chain 1  net9018                         wire9019/X                    1     0              258      Metal2 258
   scan chain 1  net9019                         wire9020/X                    1     0              256      Metal2 256
   scan chain 1  net9020                         wire9021/X                    1     0              250      Metal2 250
   scan chain 1  net9021                         wire9022/X                    1     0              257      Metal2 257
   scan chain 1  net9022                         wire9023/X                    1     0              249      Metal2 249
   scan chain 1  net9023                         wire9024/X                    1     0              252      Metal2 252
   scan chain 1  net9024                         wire9025/X                    1     0              257      Metal2 257
   scan chain 1  net8940                         u_part3/scan_out[1]           2     0              100      Metal2 98, Metal3 2.4
   ============= =============================== ============================= ===== ============== ======== ============================================================

.. table:: Scan chains of the top's own registers

   ===== ========= ====================================================== ==================
   Chain Registers Repeaters                                              Traced to scan_out
   ===== ========= ====================================================== ==================
   2     2439      2 buf_1, 5 buf_2, 13 buf_4, 22 buf_8, 35 dlygate4sd3_1 yes
   3     85        2 buf_1                                                yes
   ===== ========= ====================================================== ==================

.. inside the partition, from build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.odb

.. table:: Inside the partition: routed wire of the nets on each path (centre lines, branches included), pin-to-pin distance and repeaters

   ======= ============== ==== ======== =========== ============ ========= ============= ============================================= ======
   Bus     Hop            Bits Wire, um Longest, um Distance, um Repeaters Most on a bit Cells                                         Diodes
   ======= ============== ==== ======== =========== ============ ========= ============= ============================================= ======
   sample  pin > register 36   6,292    283         68           72        2             36 buf_1, 36 dlygate4sd3_1                    50
   sample  register > pin 36   33,339   1,317       925          55        3             44 buf_1, 1 buf_16, 2 buf_2, 4 buf_4, 4 buf_8 3
   code    pin > register 8    1,484    287         72           16        2             8 buf_1, 8 dlygate4sd3_1                      9
   code    register > pin 8    5,395    959         932          6         1             6 buf_1                                       0
   control pin > register 31   5,724    341         80           62        2             31 buf_1, 31 dlygate4sd3_1                    37
   control register > pin 31   29,698   1,118       951          40        3             39 buf_1, 1 buf_8                             10
   phase   pin > register 17   2,447    308         87           34        2             17 buf_1, 17 dlygate4sd3_1                    24
   phase   register > pin 17   16,161   1,122       957          17        1             17 buf_1                                      0
   dump    pin > register 33   5,545    284         69           66        2             33 buf_1, 33 dlygate4sd3_1                    62
   dump    register > pin 33   2,833    120         122          33        1             33 buf_1                                      0
   peak    pin > register 33   6,687    339         79           66        2             33 buf_1, 33 dlygate4sd3_1                    43
   peak    register > pin 33   3,381    137         93           33        1             33 buf_1                                      0
   readout pin > register 49   8,687    352         87           95        2             49 buf_1, 46 dlygate4sd3_1                    67
   readout register > pin 49   4,368    121         115          49        1             49 buf_1                                      0
   ======= ============== ==== ======== =========== ============ ========= ============= ============================================= ======

.. table:: Inside the partition: wire by layer, um

   ======= ============== ====== ====== ====== ====== ====== =========
   Bus     Hop            Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   ======= ============== ====== ====== ====== ====== ====== =========
   sample  pin > register 11     1,440  1,481  3,024  337
   sample  register > pin 108    4,809  1,670  26,267 161    325
   code    pin > register        351    647    481    4.6
   code    register > pin 4.8    259    199    4,816  66     51
   control pin > register 27     1,236  2,212  1,639  610
   control register > pin 21     1,605  2,802  24,780 274    216
   phase   pin > register 6.2    633    1,193  485    130
   phase   register > pin 68     1,180  1,018  13,272 588    36
   dump    pin > register 89     1,312  2,298  1,104  741
   dump    register > pin 8.6    658    504    1,659  3.4
   peak    pin > register 180    1,324  2,452  1,712  1,018
   peak    register > pin 87     917    1,490  821    66
   readout pin > register 19     1,848  3,557  1,785  1,478
   readout register > pin 92     1,187  1,598  1,242  249
   ======= ============== ====== ====== ====== ====== ====== =========

.. table:: Pipeline registers of the partition at its bus pins, in partition coordinates, um

   ======= ============ ========= ========================= ==== ========================= ==========================
   Bus     Role         Level     Registers                 Bits Cells                     Place
   ======= ============ ========= ========================= ==== ========================= ==========================
   sample  entry        partition u_downlink.smp_q[*]       36   32 sdfrbpq_1, 4 sdfrbpq_2 x 7.1 to 81, y 17 to 62
   sample  output       partition u_downlink.smp_q[*]       36   32 sdfrbpq_1, 4 sdfrbpq_2 x 21 to 95, y 17 to 62
   code    entry        partition u_downlink.code_q[*]      8    8 sdfrbpq_1               x 47 to 103, y 17 to 66
   code    output       partition u_downlink.code_q[*]      6    6 sdfrbpq_1               x 61 to 117, y 17 to 67
   control entry        partition u_downlink.ctl_q[*]       31   31 sdfrbpq_1              x 53 to 146, y 9.2 to 74
   control output       partition u_downlink.ctl_q[*]       31   31 sdfrbpq_1              x 67 to 160, y 9.1 to 74
   phase   entry        partition u_downlink.phase_q[*]     17   17 sdfrbpq_1              x 89 to 170, y 9.2 to 82
   phase   output       partition u_downlink.phase_q[*]     17   17 sdfrbpq_1              x 103 to 184, y 9.1 to 82
   dump    behind merge partition u_uplink.dump_own_valid   1    1 sdfrbpq_1               x 173 to 173, y 44 to 44
   dump    behind merge partition u_uplink.dump_own_word[*] 32   32 sdfrbpq_1              x 127 to 213, y 9.1 to 82
   dump    behind merge partition u_uplink.dump_q[*]        1    1 sdfrbpq_1               x 193 to 193, y 863 to 863
   dump    entry        partition u_uplink.dump_q[*]        33   33 sdfrbpq_1              x 87 to 178, y 826 to 879
   peak    entry        partition u_uplink.peak_q[*]        33   33 sdfrbpq_1              x 145 to 238, y 815 to 875
   peak    output       partition u_uplink.peak_out[*]      33   33 sdfrbpq_1              x 165 to 256, y 9.1 to 85
   readout behind merge partition u_uplink.rd_q[*]          49   49 sdfrbpq_1              x 192 to 315, y 807 to 878
   readout behind merge partition u_uplink.rd_own_word[*]   48   48 sdfrbpq_1              x 205 to 309, y 9.1 to 85
   readout behind merge partition u_uplink.rd_own_valid     1    1 sdfrbpq_1               x 220 to 220, y 85 to 85
   readout entry        partition u_uplink.rd_q[*]          49   49 sdfrbpq_1              x 178 to 301, y 807 to 879
   ======= ============ ========= ========================= ==== ========================= ==========================

.. table:: West pins inside the partition

   ============= ====== ==================================== ======================== ===== ========
   Pin           y, um  Loads                                Repeaters                Depth Wire, um
   ============= ====== ==================================== ======================== ===== ========
   clk           444.36 2 clock gate, 2 macro, 1361 register 371 buf_16               12    33,904
   rst_n         441.84 1 logic, 2 register                  1 buf_1                  1     34
   scan_en       436.80 2921 register                        528 buf_1                9     59,361
   test_mode     439.32 2 clock gate, 1 logic                none                     0     541
   part_index[0] 446.88 1 register                           1 buf_1                  1     74
   part_index[1] 449.40 1 register                           1 buf_1                  1     75
   scan_in[0]    431.76 1 register                           1 buf_1, 1 dlygate4sd3_1 2     37
   scan_in[1]    434.28 1 register                           1 buf_1, 1 dlygate4sd3_1 2     56
   scan_out[0]   451.92 1 register                           1 buf_1                  1     477
   scan_out[1]   454.44 1 register                           1 buf_1                  1     919
   ============= ====== ==================================== ======================== ===== ========

.. slack from build/h11-bus-plan/slack_top_signoff-part_signoff-platform.csv

.. table:: Worst slack through each hop's receiving pins, ns

   =========== ========== ===== ========== ========== ========= =========
   Bus         Hop        Mode  Setup slow Setup fast Hold slow Hold fast
   =========== ========== ===== ========== ========== ========= =========
   sample      top > P0   func  4.886      6.389      1.274     0.427
   sample      P0 > P1    func  4.025      6.079      1.744     0.626
   sample      P1 > P2    func  3.911      6.024      1.834     0.672
   sample      P2 > P3    func  3.973      6.055      1.803     0.653
   code        top > P0   func  4.758      6.352      1.432     0.475
   code        P0 > P1    func  3.935      6.068      1.766     0.619
   code        P1 > P2    func  3.821      6.013      1.856     0.665
   code        P2 > P3    func  3.883      6.044      1.824     0.647
   control     top > P0   func  4.637      6.312      1.260     0.420
   control     P0 > P1    func  3.838      6.014      1.882     0.683
   control     P1 > P2    func  3.725      5.959      1.972     0.729
   control     P2 > P3    func  3.786      5.991      1.941     0.711
   phase       top > P0   func  4.035      6.028      1.469     0.485
   phase       P0 > P1    func  3.983      6.074      1.731     0.614
   phase       P1 > P2    func  3.869      6.019      1.821     0.660
   phase       P2 > P3    func  3.931      6.050      1.789     0.642
   dump        P3 > P2    func  3.792      5.924      1.534     0.575
   dump        P2 > P1    func  3.823      5.942      1.473     0.543
   dump        P1 > P0    func  3.733      5.897      1.586     0.598
   dump        P0 > top   func  4.897      6.316      0.314     0.127
   peak        P3 > P2    func  5.022      6.401      1.290     0.477
   peak        P2 > P1    func  5.053      6.419      1.229     0.446
   peak        P1 > P0    func  4.963      6.373      1.342     0.501
   peak        P0 > top   func  5.491      6.525      0.672     0.289
   readout     P3 > P2    func  3.396      5.750      0.984     0.357
   readout     P2 > P1    func  3.427      5.768      0.923     0.326
   readout     P1 > P0    func  3.337      5.722      1.036     0.381
   readout     P0 > top   func  4.520      6.142      0.280     0.081
   rst_n       rst_n > P0 func  3.183      5.672      none      none
   rst_n       rst_n > P1 func  2.573      5.437      none      none
   rst_n       rst_n > P2 func  0.961      4.786      none      none
   rst_n       rst_n > P3 func  0.752      4.698      none      none
   scan chains top > P0   shift 27.247     28.755     1.519     0.553
   scan chains P0 > P1    shift 35.904     38.353     2.085     0.768
   scan chains P1 > P2    shift 35.991     38.365     2.134     0.801
   scan chains P2 > P3    shift 35.996     38.376     1.958     0.734
   scan chains P3 > top   shift 24.793     27.936     3.005     1.157
   =========== ========== ===== ========== ========== ========= =========
