Integration
===========

``corr_top`` is delivered as a hard block with every port on its south edge, supplied from TopMetal2 straps that run across its whole width. It holds four copies of the hardened partition ``corr_part``, which is delivered with views of its own for the top's flow and for flat timing. Both levels are handed over from their final databases, after the ECO stage, by ``make handoff`` (see Hand-off views).

Outline and pins
----------------

The top's outline and the places of its partitions are derived in the chapter Top-level floorplan. The partition's are derived in the specification (Correlator specification, Floorplan).

========================= ==================================== ===================================
Item                      corr_top                             corr_part
========================= ==================================== ===================================
Outline, um               1080.00 x 4271.40                    1065 x 888.4
Signal layers             Metal2 to TopMetal1                  Metal1 to TopMetal1
Supply pins               TopMetal2 straps                     TopMetal1 stripes
Shapes on TopMetal2       supply straps only                   none
========================= ==================================== ===================================

The top's 224 ports lie on Metal4 on the south edge at a pitch of 4.8 um, centred on the edge, in the order below with bit 0 of a bus furthest west. Each pin is 0.3 um wide and 1.0 um deep, and the x given is its centre.

========== === ===== ==================
Port       Dir Width x, um
========== === ===== ==================
clk        in  1     4.80
rst_n      in  1     9.60
adc_sync   in  1     14.40
adc_data   in  64    19.20 to 321.60
prof_valid out 1     326.40
prof_ready in  1     331.20
prof_data  out 64    336.00 to 638.40
reg_req    in  1     643.20
reg_write  in  1     648.00
reg_addr   in  12    652.80 to 705.60
reg_wdata  in  32    710.40 to 859.20
reg_ack    out 1     864.00
reg_rdata  out 32    868.80 to 1017.60
host_clk   in  1     1022.40
host_rst_n in  1     1027.20
scan_en    in  1     1032.00
test_mode  in  1     1036.80
scan_in    in  4     1041.60 to 1056.00
scan_out   out 4     1060.80 to 1075.20
========== === ===== ==================

The partition's bus pins lie in its west feedthrough column on both the south and the north edge, each north pin at the x of its south twin. They are 0.2 um wide and 1.0 um deep, at a pitch of 0.96 um from x 12.00 um, and alternate between Metal2 and Metal4. A pin that would fall under a TopMetal1 supply stripe moves east.

========= ============ ============ ==================== ===========
Bus       South edge   North edge   x, um                Bit 0 layer
========= ============ ============ ==================== ===========
sample    smp_in       smp_out      12.00 to 50.40       Metal2
code      code_in      code_out     51.36 to 58.08       Metal2
control   ctl_in       ctl_out      59.04 to 92.64       Metal2
phase     phase_in     phase_out    93.60 to 108.96      Metal4
dump      dump_out     dump_in      109.92 to 146.40     Metal2
peak      peak_out     peak_in      147.36 to 182.88     Metal4
readout   rd_out       rd_in        183.84 to 240.48     Metal2
========= ============ ============ ==================== ===========

Its other pins lie on the west edge on Metal3, 1.0 um deep and 0.2 um wide, 2.52 um apart:

============== ====== ====================================
Pin            y, um  Use
============== ====== ====================================
scan_in[0]     431.76 Chain 0 input
scan_in[1]     434.28 Chain 1 input
scan_en        436.80 Scan shift enable
test_mode      439.32 Test mode
rst_n          441.84 Reset, active low
clk            444.36 Clock
part_index[0]  446.88 Position strap, bit 0
part_index[1]  449.40 Position strap, bit 1
scan_out[0]    451.92 Chain 0 output
scan_out[1]    454.44 Chain 1 output
============== ====== ====================================

Antennas
--------

The flow gives every input of both levels an antenna diode (``sg13g2_antennanp``) near its pin, so the chip's wire to an input of ``corr_top`` needs no diode for the gates inside. The partition fixes its pins' diodes before placement, within 20 um of the pins. The top places its own before global routing, among the port buffers and registers at its south edge; in release 1.7's final top the nearest diode lies within 20 um of the pin on 84 of its 120 signal inputs and within 100 um on all of them (Manhattan distance between centres). The clock inputs (``clk``, ``host_clk`` and the partition's ``clk``) have none, because the clock tree builder does not accept a diode on a clock net. Inside each level, a gate behind an input and each SRAM input have a diode beside them where legalization puts it within 20 um of the pin. ``make antenna-strict`` runs a stricter copy of the kit's antenna deck on each level's final GDS, in which a diode or driver counts only from the metal that joins it to the gate; the top's GDS holds the partitions' and SRAMs' own metal. On the build of release 1.7 (``runs/release_1_7.rst``) it reads 0 gates over the limit of 200 in the partition's GDS, and 0 over 220 in the top's, with two transistor gates of one input of a top-level clock gate at 201.2, within the 220 that may stand. Release 1.6 predates this flow, and its top GDS breaks that deck on 10 nets (``runs/antennas.rst``).

Power
-----

The top's supply pins are its TopMetal2 straps, 5.0 um wide and 5.0 um apart, in VSS and VDD pairs, twelve pairs to a partition pitch (Top-level floorplan, Power grid). The pairs are aligned so that a VSS strap lies 10 um above the strip, and each VDD strap lies 10.0 um north of its VSS strap. Every strap runs from the west to the east die edge. The sign-off feeds each strap at both ends, 1.0 um inside the die edges, at its centre line, so the chip's grid must join every strap at both ends.

=== ========================== ====================
Net Strap centres, y in um     Feed points, x in um
=== ========================== ====================
VSS 35.83 + 74.41 k, k 0 to 56 1.00 and 1079.00
VDD 45.83 + 74.41 k, k 0 to 56 1.00 and 1079.00
=== ========================== ====================

The top has 57 pairs (k = 0 to 56). ``make power-sources`` writes the feed points into the top's sign-off configuration from the top's floorplan database.

Inside the top, the straps are the only shapes over a partition. They are joined to the partition's TopMetal1 supply stripes (2.2 um wide, 75.6 um apart for each net, VSS at x 42.6 + 75.6 n and VDD at x 80.4 + 75.6 n in partition coordinates) by the top's macro grid. The partition is fed at those crossings, which are its sign-off sources.

Each level is held to a static IR drop of 1.5% of the supply on each rail by its sign-off configuration, with the supply ideal at the feed points. The measured drops, from the release runs on the build of release 1.7 (``runs/release_1_7.rst``), are:

========= ==================== ====================
Level     VDD                  VSS
========= ==================== ====================
corr_top  0.18% (2.20 mV)      0.20% (2.41 mV)     
corr_part 0.27% (3.25 mV)      0.14% (1.64 mV)     
========= ==================== ====================

Clocks
------

============ ========= ============ ============= =======================================
Clock        Port      Func period  Shift period  Mean clock arrival at the registers
============ ========= ============ ============= =======================================
clk          clk       7.518 ns     40 ns         3.154 ns slow, 1.980 ns typical, 1.355 ns fast
host_clk     host_clk  20 ns        40 ns         0.496 ns slow, 0.312 ns typical, 0.209 ns fast
============ ========= ============ ============= =======================================

The arrivals are the sign-off's figures ``clock_arrival_clk_func_*`` and ``clock_arrival_host_clk_func_*`` of the top's release run on the build of release 1.7 (``runs/release_1_7.rst``). The two clocks are asynchronous. The register port crosses between them by a four-phase handshake, and its crossings are bounded in the constraints rather than timed (Correlator specification, Clocks, modes and resets).

Every view is written with its clocks propagated and a source latency of 0, so its arcs count from the clock pin and take in the tree inside the block. The partition's views give the insertion delay from ``clk`` to its registers as the view's clock tree path; the partition's release run on the build of release 1.7 reads the mean arrival at its registers as 1.608 ns slow, 1.025 ns typical and 0.700 ns fast. The top's tree balances the top's own registers against the partitions' registers, that is against the arrival at a partition's ``clk`` pin plus that insertion delay. The spine that feeds the four ``clk`` pins is described in the chapter Top-level floorplan (Clock spine), and flat timing reports the pins' arrivals and their spread on every final top.

The port delays of both levels count from the register nearest the mean clock arrival of the level's own registers (``at_mean_arrival``). A block that drives a port of the top, or receives one, has to be clocked at about that arrival for the budgets to hold.

Constraints
-----------

The sign-off reads one SDC for each mode. The hand-off gives each mode as one file with every file it sources written in place, and the files as they stand beside it.

================= ========================================== ==========================================
Item              func                                       shift
================= ========================================== ==========================================
Clocks            clk 7.518 ns, host_clk 20 ns               both 40 ns
Case analysis     scan_en 0, test_mode 0, scan_in 0          scan_en 1, test_mode 1, rst_n 1, host_rst_n 1
Uncertainty       setup 0.225 ns, hold 0.05 ns               alike
Derates           5% early and late on cells and nets        alike
ADC inputs        2.7 ns input delay on clk                  10 ns on every port
Profile stream    3.8 ns in and out on clk
Register port     9.0 ns in and out on host_clk
Resets            bounded by one period of their clock
Ports             driven by sg13g2_buf_4, loaded by 20 fF    alike
================= ========================================== ==========================================

The table gives the top's constraints. Minimum input and output delays are 0 at both levels. The partition's buses have 5.0 ns of input delay and 2.4 ns of output delay in func mode, and 10 ns in shift mode (Correlator specification, Port budgets). The flow reads a third file for each level (``LEVEL.flow.sdc``), which leaves ``scan_en`` free (at the top also ``test_mode`` and ``scan_in``), so that hold is repaired on the shift paths. The timing views are written with it.

Timing views
------------

Each level is handed over with one Liberty view a corner, a LEF abstract, its netlist and its parasitics.

======= ================= ================= ====================== ==================
Corner  Cells             SRAMs             Capacitance            Use
======= ================= ================= ====================== ==================
slow    1.08 V, 125 C     1.08 V, 125 C     extraction x 1.12      setup
typ     1.20 V, 25 C      1.20 V, 25 C      extraction x 1         clock slew
fast    1.32 V, -40 C     1.32 V, -55 C     extraction x 0.88      hold
======= ================= ================= ====================== ==================

A view is written by ``write_timing_model`` in an OpenROAD session that loads only its own corner's libraries, because with several corners loaded every view takes the slow corner's clock-to-output delays, which would hide hold misses at the top. The session extracts the final database with the kit's nominal rules and scales the capacitance for its corner, reads the flow SDC with ``set_driving_cell`` switched off, and propagates the clocks with a source latency of 0. The driving cell is left out because ``write_timing_model`` would count it into every arc. The LEF abstract is written in the slow session by ``write_abstract_lef -bloat_occupied_layers``.

The partition's views are built on the kit's cell Liberty, revision 0.1.4, which its flow reads so that it closes under both revisions. The top's views and the sign-off read the platform's copy, revision 0.1.3, whose cells are 3 to 6% faster.

The SPEF of each corner is taken from the whole sign-off run where that run read the same database, and from the views' own extraction otherwise. The manifest names which.

Latencies
---------

The latency testbench (``tb/latency_tb.sv``, ``make latency``, ``latency-synth`` and ``latency-final``) measures both latencies of the specification at the top's ports, on the RTL, on the synthesized netlists and on the final netlists of the build of release 1.7 (``runs/release_1_7.rst``), the RTL column from ``make latency``, which ``make ci`` runs:

============================================== ========== ====== =========== =====
Latency                                        Limit      RTL    Synthesized Final
============================================== ========== ====== =========== =====
ADC pins to the lag accumulators, P0 to P3     11 cycles  8      8           8
Segment end to the new phase in all four       16 cycles  15     15          15
============================================== ========== ====== =========== =====

Resets
------

============ =========== ========================= ============================================
Reset        Clock       Minimum length            Release
============ =========== ========================= ============================================
rst_n        clk         4 clk cycles              Two-stage synchronizer in the top and in each partition
host_rst_n   host_clk    4 host_clk cycles         Two-stage synchronizer on host_clk
============ =========== ========================= ============================================

Both resets are asserted asynchronously. ``rst_n`` reaches each partition's ``rst_n`` pin without passing the top's synchronizer, and each partition releases it through its own, which sits beside the west pins. A partition's bus outputs are 0 as soon as ``rst_n`` falls, and its registers first load on the third ``clk`` edge after ``rst_n`` rises. Releases that differ by a cycle between partitions are harmless, because a partition does nothing until the control bus starts a segment. The top's constraints bound ``rst_n`` to one clk period, so that the releases stay within a cycle of each other, and the partition's bound it to 3.0 ns from its pin. With ``test_mode`` at 1 both synchronizers pass their input straight through (Interface, Resets).

The first register access may start in the first host_clk cycle after ``host_rst_n`` is released. An access that arrives in the first clk cycle after ``rst_n`` is released is held until the clk side leaves reset, 2 clk cycles later.

Scan
----

Every flop is a scan flop. Shifting runs at 40 ns on both clocks, with ``scan_en`` and ``test_mode`` at 1 and both resets held high. With ``test_mode`` at 1 the reset synchronizers pass their input through and every clock gate is open. In func mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

====== ============== =============== ========== ================================== =======================
Chain  Input          Output          Clock      Route                              Length, flops
====== ============== =============== ========== ================================== =======================
0      scan_in[0]     scan_out[0]     clk        P0, P1, P2 and P3 in turn          5,796
1      scan_in[1]     scan_out[1]     clk        P0, P1, P2 and P3 in turn          5,792
2      scan_in[2]     scan_out[2]     clk        the top's clk flops                2,426
3      scan_in[3]     scan_out[3]     host_clk   the top's host_clk flops           83
====== ============== =============== ========== ================================== =======================

Each partition holds two chains on its own ports (``scan_in[1:0]`` to ``scan_out[1:0]``), of 1,449 and 1,448 flops. Chains stay within one clock domain, and none ends on the first stage of a synchronizer. ``make scan-shift`` shifts a pattern through every chain of both final netlists.

Hand-off views
--------------

``make handoff`` writes each level's views from its final database into ``build/handoff/LEVEL``. It then reads each corner's netlist, parasitics and func constraints, and the shift constraints at the slow corner, back into OpenSTA from inside that folder. It fails when the database, the layout or any view is missing or empty, when the read-back warns or finds a loaded net without parasitics, and when the database changes while the views are written.

=========================== ===============================================================
File                        Contents
=========================== ===============================================================
LEVEL.gds                   Copy of the final layout
LEVEL.lef                   LEF abstract
LEVEL_slow.lib and so on    Liberty view a corner (slow, typ, fast)
LEVEL.v                     Netlist, without the cells that have no signal pin
LEVEL_slow.spef and so on   Parasitics a corner
LEVEL.func.sdc, .shift.sdc  Constraints a mode, with the sourced files in place
sdc_sources                 The SDC files as the sign-off reads them
manifest.json               Path, size and SHA-256 of every file, the source of each, the
                            database's path and SHA-256, the commit and whether the
                            working tree differed from it
=========================== ===============================================================

The top's views are written with the partition's views from its flow (``build/corr_part/abstract``), which the top's flow and its sign-off read. On the build of release 1.7 (``runs/release_1_7.rst``), after its release runs, both levels passed (``HANDOFF PASS``): every view was read back at the slow, typical and fast corners in func mode and at the slow corner in shift mode with no warning and no loaded net without parasitics, and the top's SPEF came from its whole sign-off run, which read the same database.

Open items
----------

- Of the 3% of IR drop a rail, the top takes 1.5% from its feed points to the partitions' pins and its own cells, and each partition 1.5% from its pins to its cells. The chip's grid up to the feed points must come on top of that, and the specification leaves no share for it.
- The views are written from each level's flow constraints, which leave ``scan_en`` free (at the top also ``test_mode`` and ``scan_in``), so that the shift paths are held to the func period. No view is written for shift mode, which is timed by each level's sign-off and by flat timing.
- The top's views and the sign-off read the platform's copy of the cell Liberty, revision 0.1.3. The kit's later revision is 3 to 6% slower. The partition is closed against the later revision.
- Both levels are signed off in release 1.7 (commit ``d90b893``, ``runs/release_1_7.rst``), by one uninterrupted ``make signoff`` of the commit it adds its record to and release runs on its build. The top's setup margin is +0.439 ns at the slow corner (+1.991 and +2.554 ns at the typical and fast corners), the partition's +0.180 ns, and the block's +0.040 ns in flat timing with the kit's later cell Liberty; hold is +0.056 ns at the fast corner (+0.039 ns inside the block in flat timing with the kit's Liberty).
- The four partitions' ``clk`` pins arrive within 0.066 ns at the slow corner (1.552 to 1.618 ns, P3 first, P1 last) and 0.032 ns at the fast corner on the build of release 1.7, against the 0.107 ns that the port budgets leave for wire and clock difference. The top's own registers spread 0.400 ns at the slow corner and 0.190 ns at the fast corner, over the specification's 0.30 ns at the slow corner and within its 0.20 ns at the fast corner. In release 1.3 the latest of them were those of band w, the column west of the code SRAMs (``runs/release_1_3.rst``, The spread of the top's registers). Every crossing meets setup and hold in flat timing (``doc/bus_plan.rst``, Tables).
- The code SRAMs end 1.28 um and the partitions 1.08 um from the top's east die edge, so a neighbour's wells must keep NW.b1 (1.8 um) and NBL.c (3.2 um) from them: integration must leave at least 2 um between the block's outline and any other well.
