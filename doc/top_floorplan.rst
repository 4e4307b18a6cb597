Top-level floorplan
===================

The top ``corr_top`` is a tall die with its own logic and the two code SRAMs in a strip at the south end, and the four partitions ``u_part0`` to ``u_part3`` stacked north of it. Every port is on the south edge. A service channel along the west edge carries the clock, reset and scan nets to the partitions' west pins, and narrow channels between the partitions carry the buses, which cross them straight because all four partitions are placed alike. The hooks read the partition's outline from its view, so the numbers below follow it when it changes.

Outline
-------

All figures are in microns for a partition of 1065 x 888.4. A row is 3.78 and a site 0.48.

=================== ========== ==================================================================
Item                Size       Rule
=================== ========== ==================================================================
Die                 1105.44 x  Width: service channel, partition and a 20 margin, on whole sites.
                    4324.32    Height: strip and four partition pitches
Strip               680.40     180 rows (see Strip height)
Service channel     20.16      West of the partitions, 42 sites
East margin         20.28      East of the partitions, holds rows and the east supply pair
Partition pitch     910.98     Partition height and 20, rounded up to whole rows (241)
Channel             22.58      Between partitions, and 22.16 north of P3. At most 25
Partition origin    x 20.16    y = strip + k x pitch + 0.42, with k = 0 for P0
=================== ========== ==================================================================

Partitions sit 0.42 (one Metal3 track) above a row boundary. The rail of the row beneath each partition then stays clear of its outline, while each channel keeps five whole rows. Rows stop 1.0 short of a macro at its sides and 0.3 above and below.

Strip height
------------

The specification sizes the top at 52% utilization of cells and SRAMs over its own area, the die less the partitions. After scan replacement the cells take 245,700 um2 and the SRAMs 186,361 um2, which gives an own area of 830,900 um2. The channels, the service channel and the east margin already hold 243,600 um2 of it, so the strip would be 531.3 high (141 rows).

That area counts the channel rows as room for logic, which they are not. The two strips were placed and globally routed with the same netlist and settings. Slacks are from placement, with ideal clocks and before timing repair:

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

At 141 rows the phase loop spilled into the service channel and was routed over P0. At 180 rows only ties, buffers and a few flops near the corner of P0 leave the strip, and cells and SRAMs fill 59% of the strip and 45% of the own area. After routing and the ECO the top holds 49.6% of its own area. A strip of 168 rows would hold 52.2% with the same cells, but its global route overflowed by 161 at P0's south-west corner and the code SRAMs' west ends (The top's first routed runs, Strip of 168 rows), so the strip stays at 180 rows and the 52% target is missed.

Code SRAMs
----------

Both ``RM_IHPSG13_1P_256x64_c2_bm_bist`` are east-aligned with the partitions at x 300.48, which leaves a west corridor of 280.3 for the buses into P0's west column. They are stacked about the middle of the strip with 75 between them for the code logic. The lower one (y 181.44) is mirrored so that its pins face north, the upper one (y 378.00) faces south. A placement blockage 5 wide runs along each pin edge.

Pins
----

The 224 ports are placed on Metal4 at a pitch of 4.8, centred on the south edge, in the order of the interface chapter with bit 0 of a bus furthest west. The first port (``clk``) is at x 17.28.

Power grid
----------

============ ========== ========= ================================================================
Layer        Width      Pitch     Use
============ ========== ========= ================================================================
Metal1       0.44       rows      Rails
Metal5       1.6        15.12     Pairs centred on rails of their own net, VSS below VDD
TopMetal1    2.2        72.48     Pairs, the first in the service channel, the last in the east margin
TopMetal2    5.0        75.915    Pairs over the whole die, twelve per partition pitch
============ ========== ========= ================================================================

Metal5 lies on the rails so that no rail-to-TopMetal1 via stack passes through the other net. It straps the SRAMs' Metal4 supply pins in a macro grid, and at four rows apart every channel holds a pair clear of both partitions. TopMetal1 stops short of the partitions. One TopMetal2 pair lies over each channel and feeds the TopMetal1 stubs there, and the straps are the only top-level shapes over a partition, joined to its TopMetal1 supply pins in a macro grid.

Each TopMetal2 strap runs from the west to the east die edge and is fed at both ends. The feed points are 1.0 inside the edges (x 1.00 and 1104.44) at the strap centres, y = 67.21 + 75.915 k for VDD and y = 57.21 + 75.915 k for VSS, with k = 0 to 56. The floorplan check prints them in the form of power.sources.

Scan
----

Every top flop becomes a scan flop after the floorplan is made, before the grid exists. After global placement, chain 2 stitches the clk flops from ``scan_in[2]`` to ``scan_out[2]`` and chain 3 the host_clk flops from ``scan_in[3]`` to ``scan_out[3]``. Both run in columns 40 wide from the east end, where their ports are, alternately north and south. A synchronizer's first stage is always followed by its second stage, so no chain ends on it. Chains 0 and 1 are wired through the partitions in the RTL and are not touched.
