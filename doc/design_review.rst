Design review
=============

The plan was reviewed against the requirements before design work. Each finding below was shown with a failing case and the plan was changed. The last column names the test or run that covers the fix; its state is kept in the README and in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At LAGS 32 and three segments a pixel, a drain that starts at the bank swap reads the single-port profile RAM in the same cycles as the last read-modify-write (14 times in P0, 16 in P1). A run stopped after 20 pixels strands pixels 16 to 19 in a bank that never fills.
     - high
     - Flags are latched with each dump. A bank passes to the drain 112 cycles after its last segment end, when full or when the run stops, and beats carry the pixel count. The case is the same at LAGS 24, with 48 of the 64 slots used.
     - Bench run ``handover`` (swap at three segments a pixel, ``prof_ready`` high, run stopped with a part-filled bank), beats compared with the model.
   * - R2
     - The loop locks to the laser phase plus the target's phase, which changes at each pixel. A 180 degree step at three segments a pixel sums to 1 instead of 3 (9.5 dB lost) and the integrator takes the step as a frequency.
     - high
     - The first tracked segment of a pixel stores its error as the pixel's offset and changes nothing else. Later segments feed error minus offset.
     - Bench run ``phase`` with a random target phase per pixel and a slow drift, each pixel's peak checked against the coherent sum.
   * - R3
     - Shifting a random pattern through a chain that holds both flops of a reset synchronizer clears the domain about half the time.
     - high
     - ``reset_sync`` passes its input straight through while ``test_mode`` is 1, and shift mode holds both resets high.
     - Scan shift simulation through every chain of both levels' final netlists, and the partition bench's run ``resets`` (with ``test_mode`` at 1 the partition's registers load on the first edge after ``rst_n`` rises).
   * - R4
     - Four vectoring iterations a stage take 6.8 to 7.7 ns at the slow corner against 7.29 ns, and feeding the first stage from P0's pins gives P0 another dump budget than P1 to P3.
     - medium
     - A receive register with no logic in front. A placed estimate put one iteration at 2.6 ns, so three a stage still missed by up to 2.2 ns: the CORDIC has nine iterations at two a stage, and segment end to the new phase is 15 cycles (limit 16).
     - Placed timing of the top at the slow corner, and the latency testbench (15 cycles on RTL, and on both netlists with ``make latency-synth latency-final``).
   * - R5
     - The code store reads word 0 of the next bank before the period start while that bank still counts as inactive, so a host write can meet the read on the single port, or be acknowledged and unused for a period.
     - medium
     - From the swap request on, the pending bank counts as active. Writes to it are refused and flagged, and the code store's reads have priority.
     - Bench run ``swap`` (writes at each cycle offset around a swap, refusal flag, code in use).
   * - R6
     - With ``adc_sync`` captured at edge 1 and chips launched at edge 3, word 0 can be launched at edge 4 at the earliest, so lag 0 sits 1.13 m off zero range.
     - medium
     - The first sync after the run bit starts the run and must repeat once a code period. Word 0 is read ahead, and a sync at another cycle sets a sticky flag.
     - Bench run ``sync`` (echo at lag 0 and at the last lag, 95, and a sync at a wrong cycle).
   * - R7
     - A clk reset 45 ns after the clk side acknowledged a read clears the read data, and the host still sees ``reg_ack`` with zero as valid data. A host reset alone can clear the held fields while the clk side samples them.
     - medium
     - The clk-side read data register has no reset, and the held fields have none and load only when the host side takes a new request, so neither a host reset nor the bus in reset reloads them under an execute. A request held across a clk reset is executed once after it. The request to the clk side falls once the acknowledge is seen, and ``reg_ack`` is held by the registered ``reg_req`` until the clk side's acknowledge has fallen, so a clk reset after the acknowledge cannot execute and acknowledge the request again. See the fourth case of the second review for the acknowledge.
     - Bench run ``resets`` (each reset alone at every cycle of a transfer, at its minimum length, next access checked; ``rst_n`` 1 to 3 clk cycles after the clk side's acknowledge with the next access raised as soon as ``reg_ack`` falls; ``host_rst_n`` across the 20 ns after a write is registered, with the bus driven in reset). The last two cases fail on the RTL of ``e2db65a``.
   * - R8
     - About 3,050 scan flops and 14,000 other cells with two SRAMs in 1010 x 820 um give 58% overall and 82% in the band between the SRAM strips.
     - high
     - Partitions are sized from the trial synthesis at 52%, and the lag array may use the feedthrough column under the wires.
     - Trial synthesis cell area and the placed utilization of each level from ``scripts/check_floorplan.py``.
   * - R9
     - A 784.48 um code SRAM does not fit the east half of the top strip, and turned it is taller than the strip.
     - medium
     - Both code SRAMs are stacked across the middle of the strip, east-aligned, leaving a west corridor for the buses.
     - Top placement run and the macro checks of ``scripts/check_floorplan.py``.
   * - R10
     - P3's north edge was the die edge, so 115 north inputs could not be tied.
     - medium
     - A 20 um top-level channel north of P3 holds the ties.
     - Four-state reset simulation of the top and the sign-off structure check.
   * - R11
     - SRAM inputs need 0.7 to 1.4 ns of hold at the slow corner against 0.37 ns of clock to output, and the area budget had no delay cells.
     - low
     - One hold-delay stage at every driven SRAM input is in the area budget.
     - Hold at the fast and slow corners in both levels' sign-off runs.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - At three segments a pixel the first correction comes from the third segment and is used in the next pixel, whose offset cancels it. All three partials of a pixel share one phase, a steady drift is never tracked out, and the integrator grows without limit.
     - high
     - The phase advances by the integrator at every segment end, untracked and offset segments included. Only the error terms are withheld there.
     - Bench runs ``workload`` and ``phase`` with a steady drift, beats and phase trace compared with the model.
   * - S2
     - A run stopped while the other bank is still delivering has no defined waiting state, and the overflow rule drops a completed pixel although the RAM is no longer needed.
     - medium
     - A full or stopped bank waits until the other has been delivered and is then delivered. Only whole pixels that begin while neither bank is free are dropped and counted.
     - Bench run ``handover`` (stop while the other bank delivers) and ``overflow``.
   * - S3
     - In the first segment of a run the far lags correlate against code chips that were never loaded, so the first pixel loses a third of its far-range signal and depends on the previous run.
     - medium
     - The code starts at the first sync, and segment 0 begins 64 cycles later, when the delay lines hold 128 valid chips.
     - Bench run ``sync`` (echo at lag 95, the farthest, in the first pixel).
   * - S4
     - Clearing ``reg_ack`` asynchronously by ``rst_n`` can make it fall inside the setup window of the host's flops.
     - medium
     - No host-side flop is reset by ``rst_n``. The clk-side read data register has no reset, and the clk-side acknowledge rises one cycle after it is loaded.
     - Bench run ``resets`` (``reg_ack`` changes only on host_clk edges), and the clock-domain crossing check of the top.

Review of the top's second outline
----------------------------------

The outline was sized again to the area of the RTL freeze (4,616,000 um2 at most), with channels sized from what they carry. Before its runs it was worked through with concrete cases against the requirements and the plan. Cases that held: the die of 4,613,112 um2 and 52.15% at the floorplan, every bus pin's twin at the same x and layer, no cell needed in a channel (worst crossing hold at the fast corner 0.339 ns between partitions and 0.338 ns from the top to P0 on the earlier outline), room for the 115 ties north of P3, the same strap crossings over every partition, and the spine's TopMetal1 track 2.88 um from the supply stripe and 1.80 um from the partitions against a spacing of 1.64 um.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - pdngen takes a stripe's offset as its centre, so the service channel's first TopMetal1 stripe, centred at x 1.0, fell off the die, and the TopMetal1 ends in the channel north of P3 had no TopMetal2 strap above them. pdngen stopped the floorplan (PDN-0178, PDN-0179).
     - high
     - The first stripe is centred 1.1 um further in (x 2.1). TopMetal1 is obstructed north of P3 while pdngen runs, and the rows there are fed through their rails from the service channel's pair.
     - ``make top-floorplan`` without PDN-0178 or PDN-0179, and the sign-off power grid check of the top.
   * - T2
     - The strip's top VSS rail lies 0.42 um under P0, where neither the Metal5 mesh nor TopMetal1 reaches it, so it is fed from the service channel alone: about 25 mV (2.1%) at its east end, against the top's share of 1.5%.
     - high
     - The strip's top row keeps only its part west of P0's pin column (to x 264.5), where the buses' registers sit.
     - Static IR drop of the top's whole sign-off run.
   * - T3
     - The specification and the floorplan chapter still gave the earlier outline, 4,780,277 um2, over the outline's area.
     - medium
     - Both give the new outline and its derivation.
     - Reading, and ``make utilization`` on the final top.
   * - T4
     - The die leaves 2,888 um2 below the outline's area, less than one row across it, and the strip is 25.44 um narrower than the one that routed, with the rows beside the code SRAMs trimmed as in the runs that overflowed before.
     - medium
     - The strip keeps the earlier strip's area (184 rows). The outline is taken as final only after a global route without overflow.
     - Global route of the top in the new outline.
   * - T5
     - FIFO leaves of at most 150 um at the clock tree give about 250 to 350 gate copies, and the late FIFO flops could pull the mean that the branches are balanced on, which would put the top's launch registers ahead of the partitions and cost hold into P0.
     - medium
     - None needed for the balance: the gate copies hang on a tree of their own, which is a branch of its own at the root, balanced on its flops against the register branch and the partitions. The copies' count and congestion are judged at global route.
     - The clock tree log (375 gate copies), global route overflow, and the crossing and clock tables of flat timing.
   * - T6
     - The code SRAMs end 1.28 um and the partitions 1.08 um from the east die edge, inside NW.b1 and NBL.c of a neighbour's wells, and the rails and the mesh's first pair reached past the south edge.
     - low
     - The mesh's first pair starts a pitch inside the die. The keep-out that integration must leave around the block is given in the integration notes.
     - The KLayout decks of the top's whole sign-off run, and the integration notes.
   * - T7
     - The service nets run up to 4.9 mm to partition pins, and the top's antenna check sees the gates inside only where the partition's view carries antenna data.
     - low
     - A diode inside the partition at each of its inputs, fixed before placement, and one beside each gate that an input drives and each SRAM input where it lands within 20 um. The top places diodes beside partition inputs, its own inputs and the gates behind them, the gates that a partition drives and the code SRAMs' inputs.
     - ``make antenna-strict`` in ``make signoff``: a stricter copy of the kit's antenna deck, which credits a diode or driver only where the metal up to the layer being judged already joins it to the gate, on each level's final GDS (the top's with the partitions' and SRAMs' metal). ``make antenna-strict-test`` in ``make ci`` shows it fail on a gate under a Metal1 plate. On the build of release 1.7 it reads 0 gates over the limit of 200 in the partition and 0 over 220 in the top, with two transistor gates of one top-level clock gate's input at 201.2 (``runs/release_1_7.rst``; trials in ``runs/antennas.rst``).
   * - T8
     - The rows north of P3 are fed only through their rails, which suits ties alone, and nothing held other cells out.
     - low
     - The floorplan check fails on any cell there but a tie.
     - ``scripts/check_floorplan_top.py`` on the placed and the final top.

Review of release 1.1
---------------------

Release 1.1 was read as chip integration would read it before accepting the hand-off, and ``make signoff`` was run once from a clean checkout of its last commit (``463e820``). It reproduced every sign-off figure of the README. Eight findings followed. The new clock spine and the fixed bus registers (F2 and F3) were then worked through with concrete cases before their release runs, on the first routed top with the new spine and the first partition with fixed bus registers; rows S1 to S8 give what that found. Cases that held: the four partition pins within 0.045 ns at the slow corner and 0.017 ns at the fast corner on the routed top, once the spine's nets were extracted (S1); partition-to-partition hold at the fast corner of 0.468 to 0.869 ns; global routing without overflow and detailed routing without violations in the partition with its 322 fixed bus registers, which take 13,145 um2 at the south edge and 7,300 um2 at the north; no cell, wire or diode of either change in a channel.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - None. ``make signoff NUM_CORES=8 TOP_CORES=6`` from a clean checkout of release 1.1 ran uninterrupted in 2 h 28 min and gave every figure of the README.
     - none
     - Release 1.2 is made the same way, and its record states the command, its start and end.
     - ``runs/release_1_2.rst``. Release 1.2 (attempt 6, commit ``61516e0``): ``make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record`` ran uninterrupted from 18:20:43 to 20:14:52 UTC and exited 0, and both release runs read ``SIGNOFF PASS``.
   * - F2
     - The four partition ``clk`` pins arrived 0.312 ns apart at the slow corner and 0.217 ns at the fast corner, against the 0.107 ns that the port budgets leave. The spine was one net meant for TopMetal1, but detailed routing put it on Metal4 and Metal2 (2.1 kohm), and the placement estimate, which assumed TopMetal1, read 0.006 ns. The ``host_clk`` port registers in the gap were 0.386 ns later than that clock's mean.
     - high
     - A spine of repeaters: a trunk to a hub at the partitions' mid-height and two mirrored branches, the inner taps behind trims placed like the outer repeaters (chapter Top-level floorplan, Clock spine). Clock wires are estimated on Metal3 and Metal4. The strip's branches share one delay chain at the root. Band buffers get a twin on the driver's side. The clock report of flat timing fails when the pins' spread exceeds 0.107 ns, and failed so on release 1.1 (0.217 ns at the fast corner).
     - Clock report of ``make flat-timing`` at both corners on the final top, with the sign-off clock check (skew and port skew). On the release build of release 1.2: the pins within 0.048 ns slow and 0.020 ns fast, every crossing met, port skew of ``host_clk`` 0.005 ns and of ``clk`` 0.212 ns; the top's registers still spread 0.743 ns slow, because the leaves that the band buffers split are not rebalanced (open; ``runs/release_1_2.rst``, Probes on the release build).
   * - F3
     - The downlink's entry registers lay 17 to 697 um from their south pins in the partition's ECO database, and the bus plan said placement was free to move them, while the receiver's 2.293 ns assume a register beside its pin.
     - high
     - The entry and output registers of every bus are placed beside their pins and fixed before global placement, within a bound that the specification derives from the receiver's budget (Correlator specification, Port budgets). The partition's floorplan check reports each bus's largest pin-to-register distance and fails over the bound.
     - ``make check-floorplan`` on the placed partition, ``make utilization`` on the final one, and the partition's whole sign-off run. In release 1.2's release build both read at most 83.6 um on an entry bus and 117.9 um on an output bus, against 200 um, and the whole run passed.
   * - F4
     - Detailed routing of the top stopped at its 30th iteration with 21 violations, register-file nets against the supply straps on Metal4 at the upper code SRAM's pin edge and on Metal5 and TopMetal1 over it (x 670 to 760 um). The register port's and register file's flops sit beside the code SRAMs, and their loads lie north of the upper one.
     - medium
     - The code SRAMs' LEF obstructs Metal1 to Metal3 but not Metal4, where its supply pins run the full height, and detailed routing routed between them; and the register port (by the host ports), the register file and the code store's sequencing (above the SRAMs' address and control pins) and their loads line up in one column about x 700 um, whose nets cross both SRAMs there, where global routing counted room on TopMetal1 that detailed routing did not find. Metal4 is now obstructed over both code SRAMs through the last detailed routing (``sram_metal4.tcl``), and global routing sees TopMetal1 closed over them at x 650 to 800 um and every other track closed at 550 to 650 and 800 to 900 um (``topmetal1_columns.tcl``). On the top of ``b85e0d3``, which held 206 violations at its 16th iteration, detailed routing then reached 0 at its 11th in 12 minutes; the obstructions alone, halving TopMetal1 at 600 to 850 um, halving it over the SRAMs' whole width and a placement blockage north of the upper SRAM did not (``runs/top_route.rst``, Detailed routing over the code SRAMs). The iteration limit of 30 stays as a guard.
     - The top's route step log and its violation count, ``runs/release_1_2.rst``. In release 1.2's release build: 0 violations at the 11th iteration, route step 9 min 34 s. The closure costs the register port's reads a detour; they carry the top's worst setup path, +0.152 ns in the release run.
   * - F5
     - The ECO's rounds read setup -0.236, -0.282 and -0.630 ns, because the repairs saw their new nets without parasitics (EST-0027). The round kept read -0.282 ns on ``rst_n`` through the reset bypass, a path that neither sign-off mode times.
     - medium
     - In the top's ECO, new and changed nets get placement estimates while the extracted ones stay on the rest; its first round on the first routed top with the new spine took setup from -0.706 to -0.080 ns and hold from -0.056 to +0.022 ns. The partition's ECO runs without them, because with them its hold buffers at the profile SRAMs' inputs came out 0.040 ns short (``runs/release_1_2.rst``). Each round of both is also timed in the functional and shift modes of sign-off, and the worst of them judges it. The flow's constraints bound both resets through the bypass as a shift-mode input (30 ns) with the reason beside it. Release 1.2's attempts added to the top's ECO: setup repair without buffer removal (which crashed OpenROAD), global routes that leave TopMetal1 above the code SRAMs open, a setup margin of 0.4 ns, and 0.1 ns more hold uncertainty on the top registers that the partitions launch into (``runs/release_1_2.rst``).
     - The top's ECO log, with each round's setup, hold, slew and capacitance figures in both modes. In release 1.2's release build its rounds read setup -1.355, -0.306, -0.107 and +0.152 ns, and hold +0.045 to +0.051 ns, and it kept round 4.
   * - F6
     - Sign-off's worst setup path, +0.159 ns, ran from ``prof_ready`` (3.8 ns of input delay) across the 64 data bits of the readout, and flat timing with the kit's later cell Liberty read +0.023 ns at the ports.
     - medium
     - ``prof_ready`` goes into one register at the port, with a skid register behind the word on the port, so the stream's rules stay as they are (interface chapter, Profile stream).
     - The top bench (run ``stream`` among them), mutants, the latency testbench, and flat timing with both Liberty revisions.
   * - F7
     - The partition bench took the peak bus edge, the read-modify-write slots and the shortest spacing of two dumps from the RTL, and the specification did not say whether the segment flags reload under ``test_mode``.
     - medium
     - The specification gives each, and the benches check them from their own constants (``runs/bench_spec_values.rst``).
     - Both benches and the mutants of both levels.
   * - F8
     - The phase loop's equivalence proof ran outside the repository.
     - low
     - ``make equiv-phase-loop`` proves the restructured phase loop against release 1.0's (``runs/phase_loop_equivalence.rst``), and ``make signoff`` runs it.
     - ``make equiv-phase-loop``.
   * - S1
     - Eight of the spine's nets were named like the buffers that drive them, so OpenSTA read their SPEF nodes as pins and dropped their parasitics (176 STA-1652 warnings). Read so, the pins seemed 0.10 to 0.14 ns earlier at the slow corner.
     - high
     - The nets take a suffix.
     - The final report of the top without STA-1652.
   * - S2
     - The mirrored branches match only while their segments lie on the same layers. One segment on another layer moves its pin by about 0.04 ns, and P1 and P2 sit on different branches.
     - medium
     - Open as a risk. A clock layer range for global routing left the spine's guides on Metal2 and was not kept. The pins' spread is checked on every final top.
     - Clock report of ``make flat-timing``.
   * - S3
     - The balance used the placement estimate of the spine, which read 1.617 ns at the pins against about 1.49 to 1.63 ns routed, so the strip's registers ended 0.14 to 0.17 ns later than P0's latest flop at the slow corner, though aligned at the fast corner.
     - medium
     - Open as a risk. The balance is checked on the final top by flat timing's crossing slacks between the top and P0.
     - Crossing table of ``make flat-timing``.
   * - S4
     - Each of the strip's two branches had a chain of about 20 delay buffers (2 ns at the slow corner), which derating counts apart on paths between them.
     - medium
     - The strip's branches share one chain at the root (17 buffers), and get one or two each.
     - The clock tree log.
   * - S5
     - The band buffers' twin on the driver's side never fired, because it skipped tree buffers.
     - low
     - It counts them (7 twins on 11 split nets).
     - The clock tree log and the sign-off port skew of ``host_clk``.
   * - S6
     - Seven of the 322 fixed bus registers were placed again rather than fixed by the end of the partition's route, and two were resized by timing repair, so the ECO may move them.
     - medium
     - Open as a risk. The floorplan check holds the finished partition to the bound, whatever moved, and ``make check-entry-paths`` fails on a bus register that is not fixed or not at the master it had at the floorplan. The third plan for the entry paths kept every register fixed and at its master, but is not in the flow (R4).
     - ``make utilization`` on the final partition; ``make check-entry-paths``.
   * - S7
     - The bound holds the register, not the path: the delay cell and input buffer ahead of an entry register lie up to 389 um from the pin at global routing (``phase_in[4]``), and the bound's derivation from measured cell delays gives 184 um rather than 207 um.
     - low
     - Open. Timing of the inputs still has 0.72 ns or more. The bound stays at 200 um, since the feedthrough's measured cost, about 1.9 ps/um with its cells, is far below the 4.3 ps/um that the budget quotient prices. ``make check-entry-paths`` holds each cell and the path's routed wire to the bound; it is not met in the flow (R4).
     - The partition's sign-off timing and the bus plan's slack table; ``make check-entry-paths``.
   * - S8
     - The partition's timing views give only the maximum clock-to-output, so the top's flow and its view-based sign-off read hold from P0 to the top about 0.3 ns better than it is (dump bus at the fast corner, 1.294 ns in the view against 0.945 to 0.987 ns).
     - medium
     - Open. Flat timing of the final netlists times these paths with their own delays, and its crossing table gives their hold.
     - Crossing table of ``make flat-timing`` at the fast corner. In release 1.2's release build the worst hold from P0 into the top reads +0.091 ns there, and +0.052 ns with the kit's cell Liberty.

Review of release 1.2
---------------------

Release 1.2 was read as chip integration would read it before accepting the hand-off, and ``make signoff`` was run once from a clean checkout of ``e1ec6f5``. Five findings followed (R1 to R5). The changes for R2 and R3 were then worked through with concrete cases on the top after its clock tree and after its global routing, before any release run. Rows S9 to S15 give what that found. Cases that held: the read's edges (3 clk edges from the synchronized request to the acknowledge in 844 bench accesses, 4 for a code RAM write that waits), ``read_data`` stable at least 47.5 ns before ``reg_rdata`` loads it against the 7.518 ns bound, the request fields settled at least two clk periods before they are taken, the partition pins within 0.001 ns of each other at both corners after the tree, P0's latest flop at 3.112 ns against band means of 3.105 to 3.160 ns at the slow corner, TopMetal1 capacity over each code SRAM for the 117 to 122 nets that cross it, and hold from the top into P0 (+0.415 ns at the fast corner with the kit's cell Liberty in release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``make equiv-phase-loop`` read ``EQUIV FAIL phase_loop: eqy exit 2, 62 of 96 partitions proven`` in the clean build, with base-case counterexamples at step 0 on 34 partitions, and passed on other clones. ``error_signed`` and ``error_scaled`` are aliases of ``error``, and which name eqy keeps followed the absolute path of the sources, which Yosys writes into the names of function variables.
     - high
     - ``opt_clean -purge`` after ``prep`` in both designs leaves one name a net, so no alias becomes a free input (37 partitions, every output and register matched). The target takes ``--out`` for runs side by side (``runs/phase_loop_equivalence.rst``, Aliased nets).
     - ``make equiv-phase-loop`` in folders where the old template failed and under several values of PYTHONHASHSEED, and the flipped-operator input, which still fails. In release 1.3's ``make signoff``: ``EQUIV PASS phase_loop: 37 of 37 partitions``.
   * - R2
     - The routed top of release 1.2 read setup -2.140 ns before its ECO, global routing overflowed by 417, and four ECO rounds with a setup margin of 0.4 ns recovered it. The worst paths ran from ``u_register_port.request_addr`` through the register file's read multiplexer into ``read_data`` under a one-period bound, across both code SRAMs twice and round the TopMetal1 closure.
     - high
     - The address is decoded into clk-domain read-select registers on execute and ``read_data`` loads a cycle later, so the multiplexer is an ordinary clk path and the acknowledge rises a cycle later (interface chapter, Register port; two simulation assertions back the request fields' bound). Design repair holds the top's signal nets to a flow limit of 1.0 ns of transition (Top-level floorplan, Long nets). The routing plan over the code SRAMs is in ``runs/top_route.rst``, The routing plan over the code SRAMs. The ECO repairs setup to 0.3 ns, with the reason in ``flow/top.mk``: at 0.1 ns release 1.3's attempt 1 missed flat timing with the kit's cell Liberty by 0.022 ns on the phase loop's CORDIC.
     - The top's global route log and the routed top's own timing before its ECO (``runs/release_1_3.rst``, attempt 2): overflow 12, setup +0.173 ns and hold -0.033 ns before the ECO, +0.284 and +0.052 ns after its two rounds. The overflow is not 0, and stays open with the three plans tried.
   * - R3
     - The top's own registers spread 0.743 ns at the slow corner and 0.437 ns at the fast corner in flat timing. The tree builder put its inner buffers in the gap and ran its last level across the SRAMs to the leaves south and north of them (0.64 ns on that hop against 0.14 ns on others).
     - high
     - Each band of the strip gets a root buffer before the tree is built, the tree is built under each root, and the roots are trimmed against each other and the partitions (Top-level floorplan, Clock spine). The specification bounds the spread at 0.30 ns slow and 0.20 ns fast, and ``make clock-spread`` fails over it, as it does on the release 1.2 build (0.743 and 0.437 ns).
     - ``make clock-spread`` at both corners and the sign-off clock check. Release 1.3 reads 0.407 ns slow and 0.213 ns fast in flat timing (clock skew 0.387 ns), so the bound is not met and stays open. The trims of the tree's step are made on placement estimates, which read band w's deeper tree 0.25 ns early; a third plan that places the trims again on global routes (``TOP_CLOCK_RETRIM``, off by default) read 0.270 and 0.145 ns in flat timing of its routed development top before the ECO, within the bound, but that top's detailed routing stopped at 31 violations (``runs/release_1_3.rst``, The spread of the top's registers).
   * - R4
     - In the partition, the input buffers and hold delay cells ahead of the entry registers lay up to 398 um of routed wire from their pins, though the registers lie within 84 um, and seven fixed registers were placed again and two resized by the end of the route step.
     - medium
     - ``scripts/check_floorplan.py --entry-paths`` follows every entry path from its pin to its register and holds each cell, the path's wire and the register's fixed status and master to the bound (``make check-entry-paths``); it reads 36 violations on the release 1.2 partition (401.5 um on ``phase_in[4]``). A trial flow that gave each entry register a slot for its buffer and delay cell met it (at most 108.9 um), but its whole run failed on the parasitics of one net and lost 0.148 ns of setup, so it is not in release 1.3 and the check is not yet part of ``make ci`` (``runs/part_bus_registers.rst``, Entry paths beside their pins).
     - ``make check-entry-paths`` on the final partition: 36 violations on release 1.3's, as on release 1.2's. A second plan, bus inputs without port buffers, brought it to 1 violation in two trial builds (every entry path at most 178.7 um, ``smp_q[0]`` sized up by a repair); the second run read ``SIGNOFF PASS`` with setup +0.249 ns and hold +0.023 ns (``runs/part_bus_registers.rst``, Second plan). A third plan kept the bus registers at their masters through every repair besides (commit ``d91ca31``): in release 1.4's attempt 2 the check read 0 violations (every entry path's routed wire at most 172.8 um, all 322 bus registers fixed at ``sg13g2_sdfrbpq_1``) and the partition read ``SIGNOFF PASS`` with setup +0.108 ns and hold +0.064 ns, but the top built on it ended its ECO at setup -0.213 ns, so the plan was taken off the flow again (commit ``b210ac7``) and the target stays open with three plans tried (``runs/part_bus_registers.rst``, Third plan; ``runs/release_1_4.rst``).
   * - R5
     - The readout's skid case (the port word taken while the skid register is empty, a word arriving in the next cycle) was reached by no committed test.
     - medium
     - Bench run ``stream`` holds the last beat of each bank until the edge that writes the next bank's first word, counts the case from the port and fails if it never occurs (``runs/bench_spec_values.rst``, Skid register found empty). A hand mutant on that branch survived the old bench and fails ``stream``.
     - The top bench and its mutants.
   * - S9
     - The plan that gave an overflow of 11 (every other TopMetal1 track closed at x 600 to 850 um) was not the one in the flow, and its detailed routing had not finished (7047, 1886, 1510, 123, 107 violations in five iterations). Its hooks also set Metal3 and Metal5 adjustments in ``fastroute.tcl``.
     - high
     - The adjustments in ``fastroute.tcl`` change nothing after the floorplan, where the flow sources that file, so the fall from 137 to 11 came from the plan. Halving alone later stalled detailed routing (38 violations after 11 iterations, over the lower SRAM at x 650 to 800 um), and the flow keeps the closure with 100 congestion iterations: overflow 13, 0 violations at the 14th iteration (``runs/top_route.rst``, The routing plan over the code SRAMs).
     - The top's route step log and its global route's congestion report.
   * - S10
     - Both code SRAMs' clock pins face the gap but hung on leaves across their SRAM (drivers at y 141.8 and 546.2 um), so two clock nets crossed 119 um of SRAM each.
     - medium
     - Each SRAM's clock pin takes the nearest leaf with room in its own band (``clock_tree.tcl``): both now hang on the gap's tree, 309 and 333 um from their drivers, and no clock net crosses an SRAM.
     - The clock tree log (``clock tree: u_code_store... in band 1``).
   * - S11
     - The band roots are trimmed at the slow corner only. After the tree, their means lay 0.055 ns apart at the slow corner and 0.079 ns at the fast corner (band w earliest there), and the top's registers spread 0.225 and 0.162 ns on placement estimates.
     - medium
     - Open. On the first routed top with band roots the spread read 0.331 ns slow and 0.186 ns fast before the ECO, the band roots' inputs lying within 0.054 ns of each other at the slow corner; most of the spread is within the bands' own trees after routing. ``make clock-spread`` judges the bound.
     - ``make clock-spread`` on the release build.
   * - S12
     - Of the 115 top registers that take P0's outputs, 111 lie in band w and 4 ``peak_word`` bits in band 2, which arrive 0.052 ns later at the fast corner. ``peak_word[11]`` became the worst hold from P0 on placement estimates (+0.15 ns).
     - medium
     - The ECO keeps 0.1 ns more hold uncertainty on those 115 registers, whose reason (S8, the views' single clock-to-output) stands.
     - Crossing table of ``make flat-timing`` and ``make flat-timing-kit`` at the fast corner.
   * - S13
     - The interface chapter gave "about 6 host_clk cycles" for an access. The bench measured 5 in every undisturbed access and the worst case is 7.
     - low
     - The chapter gives 4, 5 for a code RAM write that waits, and at most 7 when a synchronizer takes its input a cycle late.
     - The interface chapter, Register port.
   * - S14
     - The request field checker fired falsely in Icarus when the request and the fields change in the same time step, as they do at the host_clk edge that raises the request: 7 errors in 8 reads of a register-file bench.
     - low
     - A change counts only after the time step of the request's rise. The same bench then gives 0 errors, and 1 when the address changes while the request is high.
     - The register-file bench under Icarus (``runs/release_1_3.rst``).
   * - S15
     - The overflow of 11 was counted before the route step's repair, which found 402 slew violations at the new 0.5 ns target and added 300 buffers and 38 hold buffers.
     - low
     - The record gives the global route's overflow and the route step's incremental one after the repair.
     - ``runs/release_1_3.rst``.

Faults at the ports after release 1.3
-------------------------------------

Three cases that the interface and the specification allow lost or misdirected data in release 1.3. Two are in the register port, and row R7 of the first review gives their fix and test. The third is in the partition's rotator.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - At LAGS 32, a dump an odd number of cycles (65 to 75) after a writing dump corrupted up to six of the last lags' words and sent the partition's own peak an edge early, or not at all. The rotator restarted its load cycle at every dump while the previous segment's last lags were still in its stages. At LAGS 24 the last write (edge 63) comes before any legal next dump, so the delivered block was not affected.
     - medium
     - Each rotator stage is timed from the entry of the lag it holds. At LAGS 32 a dump 65 cycles after a writing one reads lag 0 in the cycle of the other's last write, and the profile bank takes the read first and the write a cycle later.
     - Bench ``tb/part_lags_tb.sv`` at LAGS 32 (``make bench-lags``, part of ``make ci``): second dumps without write, tracked, writing, and writing under a new phase, 64 to 77 cycles after the first. 24 of its 37 runs fail on the RTL of ``e2db65a``.
