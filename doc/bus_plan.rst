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

The hops between the strip and P0 are the only long ones. Their wires leave the strip through the corridor west of the code SRAMs and rise to P0's south pins in the feedthrough column (Top-level floorplan, Code SRAMs). Routes, repeaters and wire by layer come from the routed top, which does not exist yet (see Tables).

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

The clock spine starts at a buffer (``clock_root``, sg13g2_buf_16) beside the ``clk`` port, which also drives the heads of the top's register branches. A second buf_16 (``clock_spine_driver``) drives the spine, which runs up the service channel on TopMetal1 on the track at x 11.30 um. Beside each partition a tap buffer (``clock_tap_u_partN``, sg13g2_buf_8) sits 8.0 um west of the partition and one row below its ``clk`` pin, and drives that pin alone. The router's guides keep the spine on TopMetal1 (Top-level floorplan, Service channel). On the placed top (``runs/top_outline.rst``) the spine reached the four ``clk`` pins at 0.643 to 0.649 ns at the slow corner, placement estimates.

Timing-driven placement buffers a long net along its straight line, which took the scan nets of P0 and P3 across the partitions, since their ports are at the east end of the south edge. Those buffers are removed after global placement, and a buf_4 at the foot of the service channel turns each such net there, so that design repair buffers it along the strip and up the channel. ``rst_n``, ``scan_en`` and ``test_mode``, which also reach the strip's own cells, are buffered by design repair. The service nets run on Metal2 to Metal5 under the channel's TopMetal1 stripes. A tie cell that drives a west pin is placed beside that pin. Repeaters and wire of each service net are listed by ``make bus-plan``.

``rst_n`` reaches each partition's reset synchronizer without passing the top's, and is bounded by one clock period with ``set_max_delay -ignore_clock_latency``, so that the four partitions leave reset within a cycle of each other. ``scan_en`` and ``test_mode`` are held constant in both sign-off modes. ``part_index`` never changes while ``clk`` runs.

Tables
------

``make bus-plan`` reads the final top database, and the partition's final database for the segments inside the partition, and writes ``build/handoff/bus_plan_tables.rst``. For every bit it follows each receiving pin back through buffers and inverters to the register, partition pin, port or tie that drives it, and P0's south pins forward to the top's receive registers. The wire of each net is summed by layer from the database's routing. A net that feeds several hops, such as the spine, counts whole on every path through it.

``make bus-plan-slack`` adds the slack per hop. It runs OpenSTA once for each mode and corner (func and shift, slow and fast) on the netlists and extraction of the whole sign-off runs, reading the top's SDC of the mode as flat timing does.

The top has no routed database in the outline of the RTL freeze (``signoff/pending``, row ``top_layout``), so the tables have not been written from a final database. The script was run on the placed top and on the top after its clock tree, where it reads no routing.
