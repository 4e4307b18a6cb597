Top-level floorplan
===================

The top ``corr_top`` is a tall die with its own logic and the two code SRAMs in a strip at the south end, and the four partitions ``u_part0`` to ``u_part3`` stacked north of it. Every port is on the south edge. A service channel along the west edge carries the clock, reset and scan nets to the partitions' west pins, and narrow channels between the partitions carry the buses, which cross them straight because all four partitions are placed alike. The hooks read the partition's outline from its view, so the numbers below follow it when it changes.

Outline
-------

All figures are in microns for a partition of 1065 x 888.4. A row is 3.78 and a site 0.48. Each item is sized from what it carries.

=================== ========== ==================================================================
Item                Size       Rule
=================== ========== ==================================================================
Die                 1080.00 x  Width: service channel, partition and east margin, on whole sites.
                    4271.40    Height: strip, P0's lift, three pitches, a partition, the north channel
Strip               695.52     184 rows (see Strip height)
Service channel     13.92      West of the partitions, 29 sites (see Service channel)
East margin         1.08       East of the partitions, the rest of the last site. Holds no rows
Partition pitch     892.92     Partition height and 4.52, on the Metal3 track grid (0.42)
Channel             4.52       Between partitions. Holds no rows, only the buses' straight wires
North channel       7.46       North of P3: the rest of P3's top row and one row for the ties
Partition origin    x 13.92    y = strip + 1.26 + k x pitch, with k = 0 for P0
=================== ========== ==================================================================

Partitions sit on whole sites and on the Metal3 track grid, so that their west pins fall on the top's tracks. P0 sits 1.26 above the strip's top row boundary, which leaves the top rail clear of its outline. Rows stop 1.0 short of a macro at its sides and 0.3 above and below, and 4.0 short of the code SRAMs' west and east sides (see Code SRAMs). The die is 4,613,112 um2, within the outline's 4,616,000.

Channels
--------

Every bus leaves a partition's north edge on Metal2 or Metal4 at the x of its twin on the next partition's south edge, so it crosses the channel as one straight wire 4.52 long. Each partition captures its inputs and launches its outputs in registers beside the pins, and the clock reaches neighbours within 0.02 ns of each other, so a crossing needs neither a repeater nor a hold buffer. Flat timing of the earlier outline gave every partition-to-partition crossing 0.339 ns of hold or more at the fast corner. The channels therefore hold no rows and no supply shapes, and no diode. The antenna diode of each bus input lies inside the receiving partition, beside its pin (``flow/corr_part/bus_registers.tcl``).

The global router's cells are 7.2 square from the die's origin, and an edge between two cells that crosses a channel has no capacity, since the partitions block every layer on both sides of it. Each channel's facing pins must therefore lie within one cell row: the channel's height (4.52) sets the pitch's drift against that grid to 0.12 a channel, and P0's lift (1.26) puts the first channel's pins 0.18 above a cell edge, so the last channel's pins end 0.26 below the next. The floorplan check holds it. With 3.68 channels every bus crossed an edge and was routed round over the partitions (``runs/top_outline.rst``).

Service channel
---------------

The service channel carries the clock spine to the four partitions' ``clk`` pins, and ``rst_n``, ``scan_en``, ``test_mode``, scan chains 0 and 1 and ``part_index`` to their west pins at mid-height. From the west edge it holds:

============================ ================ =========================================================
Item                         x                Rule
============================ ================ =========================================================
TopMetal1 VSS stripe         1.00 to 3.20     Feeds the service channel's rows from the TopMetal2 straps
TopMetal1 VDD stripe         5.40 to 7.60
Rows                         0 to 12.92       1.0 short of the partitions. The spine's buffers sit 8.0 west of the partitions, a tap one row below each clk pin, and the service nets' buffers share the rows
============================ ================ =========================================================

The service nets and the spine run on Metal2 to Metal5 under the stripes. The pair's via stack to every rail takes nine of the channel's vertical tracks, so in the strip's top 15 rows, where the service nets leave the strip, the pair joins no rail but the strip's top one (``pdn.tcl``). The rows are too narrow for a scan flop, and the few cells that global placement puts there are moved back into the strip before legalization (``place.tcl``), ties with their loads.

Clock spine
-----------

The spine carries ``clk`` from the root buffer beside the port up the service channel to the four partitions' ``clk`` pins, which must see the same arrival within 0.107 ns at every corner (Correlator specification, Port budgets). It is a tree of buffers rather than one net, so that no segment is long enough for its layer to matter:

=================== ====================== ==========================================================
Stage               Cell                   Place
=================== ====================== ==========================================================
Driver              sg13g2_buf_16          Foot of the service channel
Trunk repeaters     sg13g2_buf_16          One a partition pitch up to the hub, the last at the hub
Branch heads        sg13g2_buf_8           At the hub, midway between the taps of P0 and P3
Branch repeaters    sg13g2_buf_8           Beside the inner partition's tap, then midway to the outer
Trims               sg13g2_buf_8           Placed like the branch repeaters, before the inner tap
Taps                sg13g2_buf_8           One row below each partition's clk pin
=================== ====================== ==========================================================

The branch down serves P0 and P1, and the branch up P3 and P2. The outer partition's tap is driven through the branch's two repeaters, and the inner partition's tap through two trims that take the same places, so both paths have the same cells and about the same lengths of wire, 445 um from the hub to the inner level and twice 447 um on. The four pins then match at every corner as long as the segments lie on the same layers, which the router chooses. On the first routed top with this spine, seven of the eight branch segments lay on Metal2 and one on Metal4, and the pins arrived within 0.045 ns at the slow corner and 0.017 ns at the fast corner (``runs/top_clock_spine.rst``). One segment on another layer moves its pin by about 0.04 ns. A range of Metal3 to Metal4 for clock nets, given to global routing, left the spine's guides on Metal2 and was not kept. On the top of release 1.2 the pins arrived at 1.603 to 1.656 ns at the slow corner (within 0.048 ns) and at 0.705 to 0.729 ns at the fast corner (within 0.020 ns), in flat timing of the release build (``runs/release_1_2.rst``, attempt 6).

The top's own registers are balanced against the partitions' registers, that is against a partition's clk pin plus the insertion delay of its view, at the slow corner. Before the tree is built, each band of the strip (see Code SRAMs) gets a root buffer of its own, a buf_16 at the middle of the band's clock sinks, which takes them off ``clk`` (``clock_sinks.tcl``). The tree builder then builds one tree under each root and none across an SRAM, and the roots are trimmed against each other and against the partitions like branches of the tree. In release 1.2 the tree builder had placed its inner buffers in the gap and run its last level across the SRAMs to the leaves south and north of them, and those leaves arrived up to 0.5 ns after the others, so that the top's registers spread 0.743 ns at the slow corner in flat timing (``runs/release_1_2.rst``). The four roots first share one chain of delay buffers at the root, as long as the earliest band allows, and then get at most a few buffers each, so that paths between two bands keep most of the delay on their common clock path. The specification bounds the spread of the top's registers at 0.30 ns at the slow corner and 0.20 ns at the fast corner (Correlator specification, Clocks, modes and resets), and ``make clock-spread`` (the clock report of flat timing in functional mode, with the bound judged) fails over it. The routed top of release 1.3 does not meet it: 0.407 ns at the slow corner and 0.213 ns at the fast corner (``runs/release_1_3.rst``, attempt 2). The trims are made on placement estimates, and those read band w, whose tree in the tall column west of the SRAMs has two levels more than band 0's, 0.25 ns early against the routed top; on global routes the bands' means lie within 0.05 to 0.09 ns of the routed ones. With ``TOP_CLOCK_RETRIM = 1`` (off by default) the route step takes the branch trims out and places them again on global routes, by the middle of each band's arrivals, and then delays the band that holds the earliest register while that narrows the spread (``clock_retrim.tcl``, with the tree's procedures in ``clock_procs.tcl``). On the global routes of release 1.3's top it read 0.238 ns at the slow corner and 0.136 ns at the fast corner, and the development top built with it 0.270 and 0.145 ns in flat timing of its routed layout before the ECO, within the bound; but that top's detailed routing stopped at 31 violations over the lower code SRAM (``runs/release_1_3.rst``, The spread of the top's registers).

The spine of release 1.1 was one net with a buffer at its foot and a tap beside each pin, meant to run on a TopMetal1 track in the service channel. Detailed routing put it on Metal4 and Metal2 instead (2.1 kohm), and the pins arrived 0.312 ns apart at the slow corner (``runs/release_1_1.rst``). The placement estimate had assumed TopMetal1 and read the pins within 0.006 ns.

Strip height
------------

The specification sizes the top at 52% utilization of its instances at the floorplan over its own area, the die less the partitions. After scan replacement the cells take 245,700 and the code SRAMs 186,361, 432,061 in all, which gives an own area of 830,900. The channels, the service channel, the east margin and the north channel now take 77,366 of it (in the earlier outline 243,600, which held almost no logic), which leaves 697.7 for the strip, hence 184 rows and 52.15% at the floorplan. Its area, 751,162, is that of the earlier outline's 180-row strip (752,141), which routed: the strip is 25.44 narrower and 15.12 taller. A strip of 178 rows with the earlier 20.16 service channel overflowed global routing by 2,454, over and between the code SRAMs as well as at P0's pin column (``runs/top_outline.rst``). The outline is locked since. In release 1.1 the restructured phase loop added about 8,800 of cells and the shared reset ties (``ties.tcl``, up to 8 flops of one register a tie) took 12,100 away, so the cells take 243,393 at the floorplan and utilization is 51.9% (``runs/top_rtl_closure.rst``).

The earlier outline's trial of strips is kept below, because it showed that the strip itself needs this much room. The two strips were placed and globally routed with the same netlist and settings. Slacks are from placement, with ideal clocks and before timing repair:

============================== ============ ============
Placement                      141 rows     180 rows
============================== ============ ============
Strip height                   532.98       680.40
Cell rows of the strip in use  61%          46%
Cells outside the strip        1,819        172
Global route overflow          18,045       0
Worst setup slack, slow        -3.32 ns     -0.11 ns
Total negative slack, slow     -80.0 ns     -0.11 ns
============================== ============ ============

At 141 rows the phase loop spilled into the service channel and was routed over P0. A strip of 168 rows in the earlier outline overflowed global routing by 161 at P0's south-west corner and the code SRAMs' west ends (The top's first routed runs, Strip of 168 rows).

Code SRAMs
----------

Both ``RM_IHPSG13_1P_256x64_c2_bm_bist`` are east-aligned with the partitions at x 294.24, which leaves a west corridor of 280.32 for the buses into P0's west column. They are stacked about the middle of the strip with 92.9 between them for the code logic, from a planned gap of 90 snapped to rows. The lower one (y 181.44) is mirrored so that its pins face north, the upper one (y 393.12) faces south. The code logic's wires leave the gap by its west mouth for the corridor, and at a gap of 75 that mouth overflowed global routing and held detailed routing's last violations (``runs/top_outline.rst``, tries P to S3). A placement blockage 5 wide runs along each pin edge. Rows stop 4.0 from their west and east sides, because cells whose wells came within 1.2 of the SRAM's NWell and nBuLay broke NW.b1 (1.8), NBL.d (2.2) and NBL.c (3.2) on the earlier outline.

The SRAMs part the strip into bands: south of the lower SRAM, the gap, north of the upper SRAM, and the column west of both, which joins them. No clock net crosses an SRAM to reach a flop or a clock gate. Each band has a tree of its own under its root (see Clock spine), and the FIFO's leaves are grouped within one band (``clock_sinks.tcl``). Once the tree is built, any clock net whose driver still lies across an SRAM from some of its sinks gets a buf_4 among those sinks (``clock_bands.tcl``), which with the band roots finds none. A branch buffer of the register tree between the SRAMs drove a flop north of the upper one over 1.8 mm of wire, and gave it 811 ps of slew on try S2 (``runs/top_outline.rst``, try T).

Signals cross an SRAM on Metal5 and TopMetal1 only. The SRAMs' LEF leaves Metal4 unobstructed between their full-height supply pins, so Metal4 is obstructed over both outlines from global routing to the ECO's last detailed routing, and the obstructions are taken out before the final layout is written (``sram_metal4.tcl``, ``eco_release.tcl``). The register port by the host ports, the register file and the code store's sequencing above the SRAMs' address and control pins, and their loads north of the upper SRAM, line up about x 700, and their nets cross both SRAMs there. Global routing therefore sees TopMetal1 over both SRAMs closed from x 650 to 800 and every other track closed from 550 to 650 and 800 to 900, so that it spreads those crossings, and detailed routing, which sees TopMetal1 whole, has room to bring them down amid the SRAMs' pins (``topmetal1_columns.tcl``; ``runs/top_route.rst``, Detailed routing over the code SRAMs).

Long nets
---------

The strip's long nets cross a code SRAM, the gap or the west corridor, and on the routed top of release 1.2 they left the route stage with transitions of 1.0 to 1.5 ns, within the Liberty's limit of 2.51 ns and its repair margin. A slow transition costs its receiver delay. At the slow corner and a light load, ``sg13g2_buf_4`` takes 0.254 ns with an input transition of 0.33 ns, 0.341 ns at 0.64 ns and 0.462 ns at 1.26 ns (the platform's Liberty). A path of the strip has up to three such nets (the register port into the gap, the code store to its SRAMs' pins and on to P0's west column, the readout's FIFO to its port), so transitions of 1.25 ns cost it about 0.6 ns, more than the 0.376 ns (5% of the period) by which the route stage may miss setup before the ECO. The flow's constraints therefore limit every net of the top to 1.0 ns, and design repair, which keeps a margin of 50% (``SLEW_MARGIN``), buffers the long nets to 0.5 ns before routing, where the three nets cost about 0.1 ns. The limit is the flow's alone (``constraints/corr_top.flow.sdc``); sign-off judges the Liberty's.

Pins
----

The 224 ports are placed on Metal4 at a pitch of 4.8, centred on the south edge, in the order of the interface chapter with bit 0 of a bus furthest west. The first port (``clk``) is at x 4.80.

Power grid
----------

============ ========== ========= ================================================================
Layer        Width      Pitch     Use
============ ========== ========= ================================================================
Metal1       0.44       rows      Rails
Metal5       1.6        15.12     Pairs centred on rails of their own net, VSS below VDD
TopMetal1    2.2        76.32     Pairs from x 1.0, the first in the service channel, over the strip
TopMetal2    5.0        74.41     Pairs over the whole die, twelve per partition pitch, the first VSS strap 10 above the strip
============ ========== ========= ================================================================

Metal5 lies on the rails so that no rail-to-TopMetal1 via stack passes through the other net, and it straps the SRAMs' Metal4 supply pins in a macro grid. Over a code SRAM, Metal5 and TopMetal1 are the only free layers for signals, so every other pair ends 2.0 west of each code SRAM (``sram_mesh.tcl``). The pairs left, 30.24 apart, still cross every segment of every supply pin (VDD! is 38.8 tall, VDDARRAY! 73.3, VSS! the full height). TopMetal1 stops short of the partitions, so the service channel's pair runs the whole height and feeds the rows there and, through their rails, the north channel's row. TopMetal1 is kept out of the north channel while pdngen runs, since no strap lies over it. The strip's top row keeps only its part west of P0's pin column (to x 264.5), because its upper rail, just under P0, is fed from the service channel alone. The straps are the only top-level shapes over a partition, joined to its TopMetal1 supply pins in a macro grid. Where a mesh stripe, its rail and a TopMetal1 stripe cross, pdngen writes two TopVia1 arrays whose cuts can merge beyond TV1.a. The smaller of the two is taken out after pdngen (``after_pdn.tcl``).

Each TopMetal2 strap runs from the west to the east die edge and is fed at both ends, 1.0 inside the edges (x 1.00 and 1079.00) at the strap centres. ``make power-sources`` writes those points into the top's sign-off configuration, and the points where the straps cross a partition's TopMetal1 stripes into the partition's, from the top's floorplan database.

Scan
----

Every top flop becomes a scan flop after the floorplan is made, before the grid exists. After global placement, chain 2 stitches the clk flops from ``scan_in[2]`` to ``scan_out[2]`` and chain 3 the host_clk flops from ``scan_in[3]`` to ``scan_out[3]``. Both run in columns 40 wide from the east end, where their ports are, alternately north and south. A synchronizer's first stage is always followed by its second stage, so no chain ends on it. Chains 0 and 1 are wired through the partitions in the RTL and are not touched.
