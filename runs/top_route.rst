The top's first routed runs
===========================

Both runs used the partition's final views: ``build/corr_part/abstract`` (LEF and one Liberty view a corner, each written in an OpenROAD session of its own from the partition's ECO database) and the partition's final GDS. Eight threads, ``make top-eco``. Slack is from the flow's own reports unless marked extracted; extracted figures are from the ECO, which extracts with the kit's nominal rules and scales capacitance by 1.12 (slow) and 0.88 (fast).

Run 1: first route
------------------

Clock tree (``flow/corr_top/clock_tree.tcl``, placement parasitics). The spine reaches the four partition ``clk`` pins within 7 ps, and 20 delay buffers at the heads of the two register branches bring the top's registers to the partitions' flops, whose insertion delay the partition's timing views give:

=================== ============================== ==============================
Arrival, ns         Slow                           Fast
=================== ============================== ==============================
Spine, at clk pins  0.647 to 0.654                 0.265 to 0.272
Partition flops     2.214 to 2.221                 0.985 to 0.992
Top registers, mean 2.213 and 2.244 (two branches) 0.972 and 0.996
Top registers       2.128 to 2.353                 0.941 to 1.055
=================== ============================== ==============================

Global route: no overflow (23.5% of the resources in use), antennas repaired in four rounds to 0. Repair at the start of the route step left WNS -0.52 ns, TNS -3.80 ns and hold -0.08 ns under the global-route estimate. Detailed routing ended with 0 violations after 10 min 52 s.

The GDS merge then stopped::

    [ERROR] LEF Cell 'corr_part' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration now streams in the partition's final GDS (``PART_GDS``), and the finish step passed. The flow's final report read WNS -0.65 ns and TNS -7.46 ns, with slews up to 2.89 ns against the Liberty limit of 2.51 ns.

ECO (``flow/common/eco.tcl`` with the top's hooks). Its own first version stopped on ``RSZ-0089`` (no wire resistance: the platform's RC settings were not read); the top now runs the partition's ECO script, which reads them. Extracted, before and after:

=================== ============== ============== ============ ==================
ECO                 Setup, slow    Hold, fast     Slew misses  Capacitance misses
=================== ============== ============== ============ ==================
before              -1.279         -0.167         38           13
after               -0.006         -0.110         12           0
=================== ============== ============== ============ ==================

The worst path before the ECO::

    u_adc_frontend.sync_seen$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.238 pF  slew 1.502  +1.326
    _11978_/Y (sg13g2_nand4_1)                                 0.049 pF  slew 1.038  +1.467
    place7271/X (sg13g2_buf_1)                                 0.277 pF  slew 1.428  +1.256
    _12259_/Y (sg13g2_o21ai_1)                                 0.076 pF  slew 1.154  +1.060
    u_code_store.code_word[2]$_DFF_P_/D                        -1.279 slack (VIOLATED)

Diagnosis: weak drivers on the strip's long nets, with slews of 1.0 to 1.5 ns that the Liberty limit allows, and a capture clock 0.42 ns earlier than the launch clock on this pair. The ECO's design repair with a 50% slew and 20% capacitance margin removed most of it. It left 12 slew misses (up to 3.19 ns on ``_16151_``, ``_16155_`` and ``_16164_``, AOI cells of the readout, and 1.28 ns against 0.6 ns on the code SRAMs' ``A_DIN[25]``), which the repair had not seen, and 5 routing violations that 64 router iterations kept: shorts and a spacing on TopMetal1 beside the lower code SRAM (nets ``request_wdata[12]``, ``request_wdata[8]``, ``_07606_``, ``_07623_`` and ``clknet_4_4__leaf_host_clk``).

The sign-off run on this database (see below) also found ``STA-1652`` on 894 lines of its SPEF: the tree's root and delay nets were named like their buffers (``clock_root``, ``clock_delay_N``), so OpenSTA read their nodes as pins and dropped the nets' parasitics.

Fixes for run 2: every design repair of the top keeps a 50% slew and 20% capacitance margin (``SLEW_MARGIN``, ``CAP_MARGIN``); the tree's nets are named apart from their buffers; the ECO routes the nets of leftover routing violations again, twice at most.

Run 2: design repair margins, clock nets renamed
------------------------------------------------

Clock tree as in run 1 (spine 0.647 to 0.654 ns slow, partition flops 2.214 to 2.221 ns, top register branches at means of 2.215 and 2.243 ns). Global route: no overflow; repair at the start of the route step left WNS -0.24 ns, TNS -2.85 ns and hold -0.12 ns under the global-route estimate (run 1: -0.52 ns). Detailed routing ended with 0 violations after 11 min 40 s. The flow's final report read WNS -0.67 ns and TNS -2.40 ns.

=================== ============== ============== ============ ================== ==================
ECO                 Setup, slow    Hold, fast     Slew misses  Capacitance misses Routing violations
=================== ============== ============== ============ ================== ==================
before              -1.174         -0.116         0            2                  0
after               +0.002         +0.051         4            0                  0
=================== ============== ============== ============ ================== ==================

Whole sign-off run (``signoff run signoff/corr_top.toml -j 8 --record``), SIGNOFF FAIL, 24 checks passed. Setup +0.004 ns (func, slow), hold +0.051 ns (func, fast), IR drop 0.385%, clock latency 2.439 ns, power 191 mW (166 mW of it in the macros' views). Failed:

- crossings: ``rst_n reaches u_part0.rst_n, which is no flip-flop`` (and u_part1 to u_part3), and the shift-mode entry matched nothing. The partition synchronizes its rst_n itself and its own run checks that crossing; the top now lists those pins as a crossing of scheme other, and ``--only crossings`` passed on this database.
- clocks: ``slew/func/typ_1p20V_25C: 568.58 ps (at most 150), u_readout.fifo[14].entry[46]$_DFF_P_/CLK; 247 of 2440 pins over``. The buf_4 under a FIFO gate copy drove 8 flops spread over up to 500 um (0.35 pF of wire).
- electrical: ``u_code_store.u_bank0.u_macro/A_DIN[1] 0.7952 ns (at most 0.5952)``, both SRAMs, fed by one buf_1 400 um away.
- drc: NW.b1 (64), NBL.d (35) and NBL.c (9) beside both code SRAMs' west and east sides, where rows stopped 1 um from the SRAM, and TV1.a (56) in the channels (below).
- levels: the partition's report then said FAIL (its stale record row); its run since says OPEN.

TV1.a: at each such place pdngen wrote two TopVia1 arrays, one for the Metal5 mesh's own connection and one at the top of the rail's via stack (``via5_6_2200_1430`` and ``via5_6_2200_440``), whose cuts lay 85 nm apart where the channel's TopMetal1 stub is clipped, and merged into a cut wider than 0.42 um.

Fixes: rows stop 5 um from the code SRAMs' sides (``rows.tcl``, 128 rows trimmed); the smaller of two overlapping TopVia1 arrays is removed after pdngen (``pdn_vias.tcl``: 2192 removed on the floorplan, none overlapping left); the ECO gives each code SRAM input slower than 0.45 ns a buf_4 beside the pin.

Runs 3 and 4: the FIFO clock gates
----------------------------------

Run 3 held each gate copy's group to flops within 50 um of its seed. That took 626 copies of the 16 gates, and their enables and the tree to them overflowed global routing::

    Metal4   176689   42941   24.30%   1 /  4 / 1037
    TopMetal1 30856    9019   29.23%   1 /  3 /  741
    Total    571209  177756   31.12%  10 / 10 / 1951
    [ERROR GRT-0116] Global routing finished with congestion.

Run 4 kept groups of the 8 nearest flops (112 copies) and let the tree builder build a tree under each copy (the copies' nets added to ``-clk_nets``). The gated registers' arrivals then spread 2.171 to 2.260 ns at the slow corner, but global routing overflowed by 86 (70 on Metal5), with 12% more wire than run 2, and reported ``GRT-0273 Disabled NDR (to reduce congestion)`` on many of the new trees' root nets.

Runs 5 to 7: global routing
---------------------------

All three carried the rows trimmed to 5 um beside the code SRAMs, the TopVia1 clean-up, the ECO's buffers for slow SRAM inputs and seven threads, and all three stopped at global routing (``GRT-0116``):

======= ============================================================ =========== ==================
Run     Change                                                       Overflow    Wire, mm
======= ============================================================ =========== ==================
2       (reference: rows 1 um from the SRAMs, eight threads)         0           1,280
5       tree under each gate copy, no non-default rule on the tree   83          1,430
6       one buf_16 under each gate copy                              51 (36 M5)  1,395
7       as run 5, Metal3 and Metal5 derated 0.4 and 0.05             45          1,421
======= ============================================================ =========== ==================

The congestion report of run 6 puts every overflowing gcell at the code SRAMs' west ends (x 288 to 338 um, y 230 to 446 um), where the strip's horizontal wires cross over the SRAMs to their pins on Metal3 and Metal5. Only the runs with the trimmed rows overflowed there, so the trim is taken as the cause, though the thread count also changed placement; this was not separated. The wire grew by 9 to 12% against run 2 with the same netlist.

Outcome of runs 3 to 7
----------------------

The top stayed at run 2, and its base flow is still the one that built run 2: the trimmed rows, the TopVia1 clean-up, the gate-copy trees and the SRAM-input buffers went out again, since none of them reached a routed top. Run 2's misses (FIFO clock slew, the SRAMs' A_DIN slew, the wells beside the SRAMs and TV1.a) are open in ``signoff/pending`` with the fixes that were tried. The crossing entries of the top's configuration, which ``--only crossings`` passed on run 2, are kept.

Run 2's misses mended on the routed database
--------------------------------------------

Since every fix at the floorplan or the tree moved placement and overflowed global routing, the fixes act on run 2's routed database instead, in the top's ECO stage (``make top-eco``, ``flow/top.mk``). Its first round sources ``flow/corr_top/eco_edits.tcl``:

- ``pdn_vias.tcl``: of two overlapping TopVia1 arrays on one supply net, the smaller goes (2,208 removed; they only take cuts away).
- ``sram_sides.tcl``: rows beside the code SRAMs' west and east sides are trimmed to 4 um from the SRAM (128 rows), the 278 spacers there go, and the 56 cells there and the 267 in a 30 um band beside them are placed again. The wells' markers of run 2 reached from the SRAM's edge to the cells' NWell 1.04 to 1.2 um away; NBL.c needs 3.2 um.
- ``fifo_leaves.tcl``: the 46 FIFO leaves whose clock pins span more than 300 um are cut across their longer side until each part spans 150 um at most; each part gets a buf_4 at its flop nearest the middle, driven by the leaf's buffer (192 buffers). On run 2, leaves under 350 um had at most 133 ps at the typical corner, and a buf_16 in place of the buf_4 still left 421 ps.

Then each round repairs design rules with the 50% slew and 20% capacitance margins, setup to a margin of 0.1 ns and hold to 0.05 ns, gives each slow code SRAM input net (over 0.45 ns) a buf_4 amid its SRAM pins, legalizes, routes incrementally with antenna rounds, fills and extracts; a later round starts from that extracted layout, in the same session, until nothing is left to repair (four rounds at most).

Tries on the way, all from run 2's database:

========= =========================================================== ==============================================================
ECO       Change                                                      Outcome
========= =========================================================== ==============================================================
A         edits and one round; only the strip's cells free            routed clean; hold -0.156 ns extracted; 4 SRAM input slews; scan flops legalized up to 282 um away
B         band of 30 um freed; a second ECO run from A's result       second run: DPL-0036 on a repair buffer over a code SRAM; with cells taken off macros first, detailed routing kept 112 to 124 Metal2 shorts and was stopped
C         rounds in one session (three ran)                           setup +0.184 ns, hold +0.053 ns; sign-off: 38 of the split leaves' nets had no wires (routing, LVS, parasitics failed; flat timing failed on the same nets)
D         the edits after the global router's incremental start       final, below
========= =========================================================== ==============================================================

In C the edits ran before ``global_route -start_incremental``, so the global router never saw the new nets whose cells detailed placement left where they were; detailed routing gave them no wires and no violation. The ECO now makes the edits once the router watches the netlist, and stops with an error if a net with a driver and a load has no wires after routing. C also ran with a round counter that the antenna and rip-up loops shared; it repeated rounds until nothing was left, which the committed version does within four rounds.

ECO D (``build/corr_top_eco6``, copied to ``build/corr_top``), extracted by the ECO:

======= ============== ============== ============ ================ ==================
Round   Setup, slow    Hold, fast     Slew misses  Slow SRAM inputs Routing violations
======= ============== ============== ============ ================ ==================
before  -1.174         -0.116         0            0                n/a
1       -0.024         -0.379         4            10               0
2       +0.020         -0.009         0            2                0
3       +0.016         +0.051         0            0                0
======= ============== ============== ============ ================ ==================

Round 1 inserted 12 repair buffers, 69 hold buffers and 59 diodes; round 2 12 repair buffers and 67 hold buffers; round 3 three hold buffers. Detailed placement moved new cells up to 150 um (round 2); against run 2, 116 existing cells moved more than 5 um, the farthest 85 um (a resized gate, ``_16187_``) and the next 47 um. FIFO clock slew at the typical corner, OpenSTA with the nominal extraction: at most 116 ps, none over 150 ps (run 2: 569 ps, 247 pins).

Whole sign-off run on ECO D (``runs/signoff_verdicts.rst``): ``SIGNOFF OPEN``, 28 checks passed, open only mutants and the partition's level; setup +0.016 ns (func, slow), hold +0.051 ns (func, fast), IR drop 0.392%. The wells beside the code SRAMs, TV1.a, the FIFO clock slew and the SRAM input slew all pass.

The split leaves cost clock balance: the top's registers now arrive from 2.430 to 3.476 ns at the slow corner (flat timing's clock report), the late end at the FIFO flops behind a part buffer, against 2.423 to 3.024 ns on run 1. The FIFO's write and read paths met timing with that skew in every mode and corner. The partition clk pins lie within 0.020 ns (0.810 to 0.830 ns).

Netlist checks on ECO D, ``make scan-shift latency-final fourstate-final utilization``: every chain shifts 128 bits with none wrong (top 5,796, 5,792, 2,357 and 83 flops), latencies 8 and 15 cycles, four-state reset passes, top 49.6% of its own area, channels 22.58 um (22.16 north of P3).

Strip of 168 rows
-----------------

With ECO D's cell area, 168 rows (strip 635.04 um) would bring the top to 52.2% of its own area, against 49.6% at 180 rows. Four tries ran from the same synthesized netlist in ``build/corr_top_r168``, eight threads, with ``TOP_STRIP_ROWS=168``. None reached detailed routing, so the top stays at 180 rows and the utilization miss stays open.

======= ====================================================== ============================ ===============================================
Try     Change                                                 Cells north of the strip     Outcome
======= ====================================================== ============================ ===============================================
A       none                                                   321 (180 rows: 176)          global route overflow 161
B       placement density 0.60 in place of 0.66                761                          tree balancing did not settle, then overflow 6,190
C       soft blockage over the die north of the strip           n/a                          global placement diverged, stopped
D       soft blockages over the free areas only (channels)      n/a                          global placement as in C, stopped
======= ====================================================== ============================ ===============================================

Try A placed and built its tree as run 2 did (setup +0.008 ns and hold +0.052 ns after the tree's repair), but global routing ended with congestion::

    Metal2     66009   30017   45.47%   1 /  2 / 23
    Metal3    107601   45246   42.05%   3 /  1 / 47
    Metal4    161954   33658   20.78%   1 /  3 / 44
    Metal5    165275   33619   20.34%   2 /  0 / 43
    Total     529542  146170   27.60%   7 /  7 / 161
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 127 congested gcells, 80 lie at P0's south-west corner (x 0 to 80 um, y 626 to 705 um), on the downlink launch nets (``code_launch``, ``smp_launch``), the clock spine and two leaves of the register tree, several of them routed across P0. Most of the rest lie at the code SRAMs' west ends, where runs 5 to 7 overflowed too. Global placement had put 84 flops and 89 ties into the service channel beside P0, next to the strip's crowded north-west corner.

Try B spread the strip (densest 100 um bins 67% against 75%) but sent 761 cells north of the strip. Its tree's balancing loop then stopped after 40 delay buffers, with the two register branches and the spine within one stage of each other and overtaking each other in turn. With the loop changed to keep a delay only where it narrows the spread, global routing overflowed by 6,190 (wire 1,543 mm against 1,400 mm in try A), across P0 on the nets to its south pins.

Tries C and D kept global placement out of the area north of the strip with soft blockages, taken out again after it. In both the routability iterations ended with an estimated overflow of 110 and the placer's overflow then stalled (0.96 after 19,750 iterations in C, with a density penalty of 4e29) and was stopped.

In every try the strip is densest west of the code SRAMs and under P0's south-west pins, while its last 100 um to the east, north and south of the SRAMs, stays nearly empty. A smaller strip needs that logic spread east, for example by regions for the downlink launch and the phase loop east of P0's pin columns. This was not tried. The changes of tries B to D were taken out again, so the committed flow is the one that built run 2.

Detailed routing over the code SRAMs
------------------------------------

Release 1.1's top stopped detailed routing at its 30th iteration with 21 violations, and the top of ``b85e0d3``, built after the first attempt at release 1.2, still held 206 at its 16th iteration, the last ones taking 15 to 23 minutes each. Runs B to F below start from that top's tree (``4_cts.odb``): the flow of ``b85e0d3`` up to it was rerun at six threads from its synthesized netlist, with the partition of ``b85e0d3``, and reproduced its global route exactly. Six threads, ``make top-route``, in scratch checkouts whose only changes were those named. Counts are of ``DRT-0199`` in the route step's log; where they lie is from the router's report at its 5th iteration (``5_route_drc.rpt-5.rpt``).

Cause. On release 1.1's top, 171 of the 176 violations at the 5th iteration, and all 21 at the 30th, lay over a code SRAM: shorts and spacing on Metal4 against the SRAMs' full-height supply pins (their LEF obstructs Metal1 to Metal3 only, so the router routed between those pins), and on Metal5 and TopMetal1. On run B, 944 of the 980 at the 5th iteration lay over a code SRAM, 821 of them at x 650 to 800 um over both SRAMs, and 238 of the 324 Metal5 shorts stood on TopMetal1's track positions, 3.28 um apart: Metal5 run against its grain under a full TopMetal1. The nets are the register port's (south of the lower SRAM, by the host ports at x 643 to 1017 um), the register file's and the code store's sequencing (in the gap, above the SRAMs' address and control pins at x 670 to 703 um) and their loads north of the upper SRAM: ``request_wdata``, ``threshold``, ``config_kp_shift``, ``run``, ``write_refused`` and their gates. They line up in one column about x 700 um and cross both SRAMs there; global routing counted room for them on TopMetal1 (two tracks a 7.2 um gcell) where detailed routing, which must also come down amid the SRAMs' pins, found too little.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 34 16

   * - Run
     - Change
     - Global route overflow
     - Detailed routing, violations by iteration
     - Outcome
   * - A
     - None (the top of ``b85e0d3``)
     - 120
     - 7100, 2524, 2422, 1082, 904, 818, ... 265, 206 (16 iterations)
     - Stopped; 15 to 23 min an iteration at the end
   * - B
     - Metal4 obstructed over both code SRAMs
     - 120
     - 6792, 2617, 2283, 1127, 1048, 980, 949, 918 (8 iterations)
     - Stopped; the same nets now short against the obstruction
   * - C
     - B, and a region adjustment of 0.5 on TopMetal1 over each SRAM (x 600 to 850 um, or the whole width)
     - not judged
     - not reached
     - TopMetal1's resource wrapped to 810,863, or 4,150,878 (25,574 before); stopped
   * - D
     - B, and every other TopMetal1 track closed for global routing over both SRAMs' whole width
     - 1,004
     - not reached
     - Stopped
   * - E
     - B, and every other TopMetal1 track closed for global routing over both SRAMs at x 600 to 850 um
     - 196
     - 6127, 1974, 1684, 458, 373, 334, ... 32, 20, 18, 18 (16 iterations)
     - Stopped
   * - F
     - B, and TopMetal1 closed for global routing over both SRAMs at x 650 to 800 um, every other track closed at x 550 to 650 and 800 to 900 um
     - 417
     - 6491, 1880, 1659, 186, 110, 68, 13, 10, 10, 1, 0
     - 0 violations at the 11th iteration; route step 11 min 46 s

A placement blockage north of the upper SRAM east of x 600 um, to keep the column's loads off that band, was tried as well (from the floorplan): global routing overflowed by 3,603 and detailed routing began with 33,976 violations, and it was stopped.

The main branch keeps run F: ``flow/corr_top/sram_metal4.tcl`` (the obstructions, from global routing through the ECO's last detailed routing, taken out again by ``flow/corr_top/eco_release.tcl`` before the final report writes the layout) and ``flow/corr_top/topmetal1_columns.tcl`` (the closed TopMetal1, for global routing only, like the keep-outs along the grid's stripes). Run F's overflow, 320 of it vertical over the SRAMs, is the global router's alone: detailed routing, which sees TopMetal1 whole again, found the room. The iteration limit of 30 stays as a guard. Runs A to F have the partition of ``b85e0d3``; the release build's route is in ``runs/release_1_2.rst``.

The routing plan over the code SRAMs
------------------------------------

Release 1.2's top overflowed global routing by 417 (320 of it vertical over the code SRAMs), because global routing saw TopMetal1 closed at x 650 to 800 um above both SRAMs and halved at 550 to 650 and 800 to 900 um, while the register port's reads crossed both SRAMs twice. The runs below took one top after its clock tree, with the read-select registers (chapter Design review, R2), the band roots of the tree (R3) and the flow's transition limit, and the partition of release 1.2, and ran only the global route or the route step from it, at three threads for global routing and five for the route step. Each variant changed only the hooks named. Overflow is the total of ``GRT-0096``; detailed routing is the count of ``DRT-0199`` by iteration.

Layer adjustments written into ``fastroute.tcl`` change nothing here, because the flow sources that file only at the floorplan and the adjustments travel in the database. Set in the global route's hook instead (Metal3 0.4, Metal5 0.05), they gave 12 in place of 11.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - TopMetal1 over the code SRAMs, for global routing
     - Congestion iterations
     - Overflow
     - Detailed routing, violations by iteration
   * - Release 1.2's closure, on the top before the read-select registers
     - 30
     - 372
     - not routed
   * - Release 1.2's closure
     - 30
     - 137
     - not routed
   * - Release 1.2's closure
     - 100
     - 13
     - 7436, 2134, 2030, 169, 109, 87, 21, 17, 17, 3, 3, 1, 1, 0 (route step 775 s)
   * - No closure, the stripes' keep-outs only
     - 30
     - 8
     - not routed
   * - Every other track closed at 600 to 850 um
     - 30
     - 11
     - 7047, 1886, 1510, 123, 107, then stopped
   * - Every other track closed at 550 to 900 um
     - 30
     - 10
     - not routed
   * - Every other track closed at 550 to 900 um
     - 100
     - 0
     - 7181, 1983, 1915, 135, 95, 46, 42, 41, 39, 39, 38, then stopped (8 to 15 min an iteration from the 6th)
   * - Closure over the lower SRAM only, every other track closed elsewhere at 550 to 900 um
     - 100
     - 5
     - 6756, 2034, 1835, 349, 293, 249, 213, 203, then stopped

The read-select registers took the closure's overflow from 372 to 137, and 100 congestion iterations in place of the stock 30 took it to 13. Without the closure global routing met the plan, but detailed routing did not converge: with every other track closed at 550 to 900 um it held 38 violations after 11 iterations, Metal5 and TopMetal1 shorts over the lower SRAM at x 650 to 800 um (its 5th-iteration report), which is where the closure keeps the crossings away from the SRAM's pins. Closing only over the lower SRAM left 203 after 8. The main branch keeps the closure and runs global routing with 100 congestion iterations (``flow/corr_top/config.mk``), which routes in detail to 0 violations at the 14th iteration.

The 13 that remain are single-track overflows on the gcell rows at the code SRAMs' pin edges (y 252 to 295 um over the lower SRAM, 389 um at the upper), where the Metal4 keep-outs and the closure leave one to three tracks, and one at the gap's west mouth. Global routing without overflow and a detailed route that converges were not found together in three plans: the halving alone reaches 0 and stalls detailed routing, the closure over both SRAMs routes and leaves 13, and the closure over the lower SRAM alone leaves 5 and stalls it. The overflow stays in the README's open list.
