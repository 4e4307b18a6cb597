Flat timing across the partition boundaries
===========================================

``scripts/flat_timing.sh`` (``make flat-timing``) times ``corr_top`` flat with its four partitions in OpenSTA, in one session for each mode and corner. On the final layouts (stage ``signoff``) it reads each level's netlist and extraction from that level's whole sign-off run (``layout/final.v`` and ``parasitics/CORNER.spef`` under ``build/signoff/LEVEL``), after checking that the run read the database that stands in the level's configuration now. At earlier stages it writes each level's netlist and SPEF from its database. It links the partition's netlist once under ``u_part0`` to ``u_part3``, reads the partition's SPEF once for each instance with ``-path``, and reads ``constraints/corr_top.func.sdc`` or ``corr_top.shift.sdc`` from the project's root as sign-off does. The cell Liberty is the platform's copy (revision 0.1.3), which the flow and sign-off read; ``--liberty kit`` (``make flat-timing-kit``) reads the kit's own, a later revision (0.1.4). Its func sessions end with the clock report (``scripts/clock_report.tcl``). A session fails on a negative slack, a crossing without a path or with a path from the wrong level, a loaded net without parasitics, and any warning or error of the timer, which covers unlinked cells and SDC names that match nothing.

Final layouts
-------------

``make flat-timing`` on the sign-off runs of the partition's ECO database and of the top's second routed run after its ECO with edits (ECO D in ``top_route.rst``):

============ ============ ============ ============ ============ =========================================
Mode         Setup slow   Hold slow    Setup fast   Hold fast    Result
============ ============ ============ ============ ============ =========================================
func         +0.016       +0.131       +4.499       +0.051       pass
shift        +32.498      +0.131       +36.981      +0.051       pass
============ ============ ============ ============ ============ =========================================

Internal paths only. The worst setup path is the one that sign-off reports at +0.016 ns, ``u_adc_frontend.sync_seen`` to ``u_code_store.code_word[13]``, with the same arrival (9.109 ns). Worst hold of each crossing, func:

===================== ============ ============ ==============================================================================
Crossing              Hold slow    Hold fast    Path (fast)
===================== ============ ============ ==============================================================================
top > P0              0.843        0.338        u_adc_frontend.samples[21]$_DFF_P_/Q -> u_part0/u_downlink.smp_q[21]$_DFF_PN0_/D
P0 > P1               1.073        0.339        u_part0/u_downlink.code_q[4]$_DFF_PN0_/Q -> u_part1/u_downlink.code_q[2]$_DFF_PN0_/D
P1 > P2               1.075        0.340        same registers in P1 and P2
P2 > P3               1.073        0.339        same registers in P2 and P3
P3 > P2               1.200        0.454        u_part3/u_uplink.peak_out[2]$_DFF_PN0_/Q -> u_part2/u_uplink.peak_q[2]$_DFF_PN0_/D
P2 > P1               1.200        0.454        same registers in P2 and P1
P1 > P0               1.202        0.456        same registers in P1 and P0
P0 > top              0.440        0.070        u_part0/u_uplink.peak_out[4]$_DFF_PN0_/Q -> u_phase_loop.peak_word[4]$_DFF_P_/D
===================== ============ ============ ==============================================================================

Every crossing meets setup with 2.2 ns or more at the slow corner. Clock report of the same session, late arrival at the slow corner: partition clk pins 0.804 to 0.824 ns, partition registers 2.253 to 2.484 ns, top registers 2.410 to 3.453 ns (skew 1.044 ns, the late end at the FIFO flops behind the ECO's part buffers), all clk registers 1.201 ns of skew.

The kit's Liberty
~~~~~~~~~~~~~~~~~

``make flat-timing-kit``, the same netlists and extraction with the kit's cell Liberty, fails setup on one path, the same one, at -0.144 ns (func, slow). The next is +0.087 ns (``u_phase_loop.stage3[35]``) and the partitions' worst +0.133 ns. Each stage of the failing path is 3 to 6% slower with the later revision (arrival 9.270 ns against 9.109 ns). Hold stays met: +0.021 ns inside the top at the fast corner, and +0.040 ns at P0 > top.

Until this run the flat timing extracted each level itself (the kit's nominal rules, capacitance scaled by 1.12 and 0.88) and read the kit's Liberty, and it gave the same -0.144 ns. That miss was put down to extraction. With sign-off's extraction and the kit's Liberty it stays at -0.144 ns, and with sign-off's extraction and the platform's Liberty it is +0.016 ns, so the Liberty revision is the cause.

Two ECO runs repaired setup to margins of 0.25 and 0.2 ns to cover the later revision. Their timing repair took 13 resized cells, and their first detailed routes ended clean, but the routes after antenna repair (44 diodes) stalled at 15 to 57 violations (Metal4 and Metal5 shorts) after 49 iterations and at 104 after 20. Both were stopped, and the top stays at ECO D.

The same script on ECO C stopped on 38 loaded nets without parasitics, the nets that sign-off found open there.

Before the ECO's edits (run 2 after its first ECO), func read setup -0.062 ns slow and hold +0.021 ns fast with the project's own extraction and the kit's Liberty, with the worst crossing hold P0 > top +0.026 ns.

The clock report of the first routed top (same tree, run 1), late arrival in ns:

=============================== ============================ ============================
Clock pins                      Slow                         Fast
=============================== ============================ ============================
Partition clk pins              0.795 to 0.815               0.312 to 0.329
Partition registers             2.256 to 2.498               0.963 to 1.083
Top registers                   2.423 to 3.024 (skew 0.602)  1.057 to 1.382 (skew 0.325)
All clk registers, skew         0.768                        0.419
=============================== ============================ ============================

The four pins now lie within 0.020 ns of each other, against 1.3 ns with the trial tree below, and the top's registers sit at the partitions' registers on average. The top's own skew is widest at the FIFO, whose gated leaves were slow until the ECO split them.

Trial clock tree (before the final layouts)
-------------------------------------------

Neither final database existed when these runs were made, so they read the stages below. A session took 25 to 50 s, and four took 2 to 3.5 minutes.

============ ========================================================== =============================================
Level        Database                                                   Parasitics
============ ========================================================== =============================================
corr_part    routed, flow variant base (5_route.odb)                    extracted with the kit's nominal rules
corr_top     placed, in build/corr_top (3_place.odb), clocks ideal      placement estimate
corr_top     clock tree of a trial run outside build/corr_top (4_cts)   placement estimate, clocks propagated
============ ========================================================== =============================================

The slow and fast corners take the parasitics with 12% more and 12% less capacitance, as the partition's ECO does.

Results
-------

Internal paths are those between registers, SRAMs and the partitions. Port paths are listed apart and not judged (see below).

=================== ============ ============ ============ ============ ===========================
Top database        Setup slow   Hold slow    Setup fast   Hold fast    Worst crossing, hold fast
=================== ============ ============ ============ ============ ===========================
placed              -0.451       -0.340       4.077        -0.149       0.216 (P0 > top)
trial clock tree    -0.842       -0.375       4.077        -0.614       -0.614 (top > P0)
=================== ============ ============ ============ ============ ===========================

On the placed top every failure is inside the top: setup in the sequencer (``u_sequencer.slot[5]`` to ``pixels[31]``) and the phase loop, and hold at the code SRAMs' data inputs, which the top's flow repairs after its tree. Every crossing met setup and hold with ideal clocks. Shift mode had 24 ns of setup slack or more. In the trial run the worst setup path is inside the readout (``u_readout.read_pointer[0]`` to ``prof_data[29]``).

With the trial clock tree the downlink crossings fail hold at the fast corner, P0 > P1 worst:

::

    crossing top > P0   hold  -0.614 ns  u_adc_frontend.samples[21]$_DFF_P_/Q -> u_part0/u_downlink.smp_q[21]$_DFF_PN0_/D
    crossing P0 > P1    hold  -0.406 ns  u_part0/u_downlink.code_q[4]$_DFF_PN0_/Q -> u_part1/u_downlink.code_q[2]$_DFF_PN0_/D
    crossing P1 > P2    hold  -0.231 ns  u_part1/u_downlink.code_q[4]$_DFF_PN0_/Q -> u_part2/u_downlink.code_q[2]$_DFF_PN0_/D
    crossing P2 > P3    hold  -0.033 ns  u_part2/u_downlink.code_q[4]$_DFF_PN0_/Q -> u_part3/u_downlink.code_q[2]$_DFF_PN0_/D
    crossing P3 > P2    hold   0.318 ns  u_part3/u_uplink.peak_out[2]$_DFF_PN0_/Q -> u_part2/u_uplink.peak_q[2]$_DFF_PN0_/D

The cause is the clock arrival across the levels. The trial tree reaches each partition's ``clk`` pin later than the one below it, and the partitions' registers later than the top's, as the clock report shows (late arrival, ns):

=============================== ========== ==========
Clock pins                      Slow       Fast
=============================== ========== ==========
Top registers, mean             2.869      1.352
u_part0 clk pin                 2.158      1.370
u_part1 clk pin                 2.987      1.971
u_part2 clk pin                 3.486      2.335
u_part3 clk pin                 3.657      2.462
Partition, pin to registers     1.65       0.74
Partition registers, skew       0.229      0.111
=============================== ========== ==========

A downlink bus runs north from a register to the next partition's entry register, so every later capture clock is taken from its hold margin. The neighbours here are 0.60, 0.36 and 0.13 ns apart at the fast corner, and the top's launch registers 0.75 ns ahead of P0's, against the 0.107 ns that the specification leaves for the channel and the difference of clock arrival (Specification, Port budgets). The uplink runs the other way and gains the same amount, which is why it passes. The top's tree has to bring the four ``clk`` pins within that margin of each other, and clock the top's launch and receive registers as late as the partitions' registers, which follow their pin by 1.65 ns at the slow corner.

Reading the design flat
-----------------------

Both SDC files read flat without a warning. The func SDC holds ``u_partN/code_out[7:6]`` by case analysis. Flat, these are hierarchical pins and the case analysis has no effect, but tie cells inside the partition hold the pins at 0, and the entry registers behind them see the constant.

Port delays count from the register nearest the mean clock arrival (``at_mean_arrival``). Flat, that mean takes in the partitions' 11,588 registers, which sign-off at the top leaves inside the partitions' views, so in the trial run the reference moved from 2.87 to 4.42 ns at the slow corner. Input paths lost about 1.5 ns of setup and output paths as much of hold. Port paths (from inputs and to outputs) are therefore reported as ``ports`` and judged by sign-off at the top. The bound on ``rst_n`` falls among them.

Parasitics
----------

Each partition has 401 clock-tree dummy loads (``clkload*``) whose outputs have no net. They are listed as drivers without parasitics and are not counted. In the trial top, the tree's delay buffers (``clock_delay_N``) drive nets of the same names, and OpenSTA then reads the SPEF node ``clock_delay_19:0`` as a pin of the instance and drops 20 nets (42 drivers). The export renames such nets in its own copy of the netlist, after which every loaded net was annotated. Extracted SPEF names nets and instances through a name map and is not affected.

Failing inputs
--------------

Each check was seen to fail once on a bad input, in a func session at the slow corner.

============================================== ====================================================================================
Input                                          Result
============================================== ====================================================================================
a missing partition SPEF                       ``Error: cannot read file``, exit 1
the top's SPEF without the net ``smp_1[2]``    ``2 loaded nets have no parasitics``, exit 1
a partition netlist with an unknown cell       ``Warning 199 ... module sg13g2_nand2_9 not found``, exit 1
the placed top                                 negative slack, exit 1
a sign-off run of another database             ``the sign-off run in build/signoff/corr_top did not read the current ...``, exit 1
============================================== ====================================================================================

Not checked
-----------

- In the trial runs above, the final databases, which did not exist then; the final layouts were read in the section Final layouts.
- In the trial runs, the partition was extracted with the kit's nominal rules scaled by 12%, not with sign-off's extraction.
- The typical corner.
