Antenna diodes behind every hardened input
==========================================

Release 1.6's top GDS broke the kit's cumulative antenna limit of 200 on 10 nets under a stricter copy of the kit's deck, which credits a diode or driver only where the metal up to the layer being judged already joins it to the gate: 552 on Metal4 at ``smp_in[21]`` of P1, P2 and P3, 319 at P0's ``phase_in[0]``, and 223 to 244 at ``smp_in[33]`` and ``smp_in[35]`` of P1 to P3. Release 1.6's build is not on this machine, so those figures were not taken again here. Sign-off's antenna check reads the partitions and the SRAMs as abstracts without their metal, and the top placed no diode on the buses between partitions or on nets that span less than 50 um. The kit's own deck passes most such gates, because it counts a driver that only a higher metal joins.

Release 1.7 carries the fix, and its build, of ``365449f``, gave trial B's figures at every stage compared (``runs/release_1_7.rst``). The figures below are of the trial builds that led to it.

Fix
---

- The partition fixes a diode at each of its inputs before global placement, ahead of the bus registers, so that each lies at its pin (``flow/corr_part/bus_registers.tcl``).
- Before global routing, each level adds a diode beside each gate that an input drives and beside each SRAM input, and takes out again any that legalization puts more than 20 um from its pin (``flow/common/diodes.tcl``).
- The top also places diodes beside its own inputs and the gates behind them and beside the code SRAMs' inputs, besides those beside the partitions' inputs and the gates that the partitions drive (``flow/corr_top/antennas.tcl``).
- A buffer that repair puts in front of SRAM pins, or that the top's ECO puts behind an unbuffered input, takes the loads' diodes with it (``flow/common/macro_inputs.tcl``, ``flow/corr_top/eco_edits.tcl``).
- Clock nets get no diode. With one on the partition's ``clk`` net the tree builder stopped (signal 11 in its latency balancing).

``make antenna-strict`` runs the stricter deck on both levels' final GDS, and ``make signoff`` runs it last. It fails on any gate over 220, the ratio that ``signoff help closing`` lets stand against the limit of 200, and lists any gate between the two. Each gate is a transistor gate, so a cell input usually counts twice. ``make antenna-strict-test``, part of ``make ci``, runs it on a 0.078 um2 gate under a 400 um2 Metal1 plate, which must fail (5128 from Metal1 up), and on the same with a diode joined to the plate, which must pass.

Trial builds
------------

Each partition was built from an empty folder with ``NUM_CORES=8``, and each top with ``TOP_CORES=6`` on that partition's views.

=============================== ========= ========= ======== ======== ========= ================================
Trial                           Level     Stage     WNS, ns  Hold, ns Overflow  Stricter deck
=============================== ========= ========= ======== ======== ========= ================================
A, all diodes at global route   corr_part ECO       +0.118   +0.001   0         0 over 200
A                               corr_top  grt       n/a      n/a      468       not routed
B, pin diodes at placement      corr_part sign-off  +0.180   +0.062   0         0 over 200
B                               corr_top  route     +0.288   +0.001   155       29 over 220, 10 to 220
B                               corr_top  ECO       +0.439   +0.055   155       0 over 220, 2 to 220
=============================== ========= ========= ======== ======== ========= ================================

Partition rows: the ECO's own timing with the kit's cell Liberty, and for B the whole sign-off run. Top rows: the ECO's own extraction before and after the ECO, in the func mode. The stricter deck counts transistor gates: over 220, and over the limit of 200 up to 220.

Trial A placed every diode before global routing, the partition's pin diodes with them (the flow of ``b702c84``, build of 14:29 UTC). The partition had 215 input pins with a diode, the ``clk`` pin among them, 220 gates behind them and 118 SRAM inputs. Legalization put the bus pins' diodes 60 to 120 um from their pins and some gates' diodes up to 157 um from their gates, in the rows that the bus registers and their buffers fill. The partition passed the stricter deck (0 gates, 287 s), but eight of its bus inputs, extracted at the slow corner, read 16 to 62 fF. The top built on its views buffered bus crossings into the service channel (``ctl_1[12]`` through a buffer at x 6 um) and overflowed global routing by 468, most of it in the service channel beside the channels between partitions. It was stopped in detailed routing.

Trial B is the flow of ``0b759d8``, which release 1.7 keeps: the partition's pin diodes fixed before the bus registers, and diodes more than 20 um from their gates taken out. Its partition was built at ``c8fc60f`` and equals, database for database, the one that the release build of ``f9bcf54`` made before that build was stopped (the ECO's ``6_final.odb`` has the same MD5 in both). Its top was routed at ``f9bcf54`` and its ECO ran at ``0b759d8``; no later commit changes either stage.

- Partition: 214 input pins with a diode within 20 um, 216 gates and 116 SRAM inputs, of which 131 diodes were taken out. The bus registers lie at most 79.6 um (south entry), 80.4 um (north entry) and 86.6 um (south output) from their pins, against 75.8, 78.8 and 84.7 um without the diodes. Floorplan check 0 violations. Its ECO read setup +0.017 ns and hold -0.071 ns before and +0.018 and +0.051 ns after one round. The eight bus inputs measured in trial A read 7 to 23 fF here.
- Partition sign-off, in the release build of ``f9bcf54``: ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Setup +0.180 ns slow, +1.296 ns typical, +1.653 ns fast, hold +0.062 ns fast, IR drop 0.27%, 39.95 mW, clock skew 0.249 ns, ``clk`` port skew 0.174 ns (release 1.6: +0.345, +0.067 ns, 42.19 mW). Stricter deck on its GDS: 0 gates over the limit (268 s).
- Top: 186 diodes at partition pins, 276 at the code SRAMs' inputs and 120 at the top's inputs, 120 beside the gates behind them, of which 61 were taken out. Global routing overflowed by 155 (Metal3 14, Metal4 35, Metal5 88, TopMetal1 18), at the code SRAMs' pin edges, against 2 in release 1.6. Detailed routing reached 0 violations at its 28th iteration (7243, 2266, 1892, 208, 137, 84, 30, 22, 21, 18, 16, 13, 13, 6, 6, 6, 5, 5, 5, 5, 4, 4, 1, 1, 1, 1, 1, 0).
- Top ECO: 16 antenna violations before it by OpenROAD's check, which sees only the top's own metal, repaired in its antenna rounds, and 10 slow code SRAM inputs, buffered in round 1. Round 1 read setup +0.300 ns and hold +0.054 ns, round 2 +0.439 and +0.055 ns (kept), round 3 +0.435 ns. Its first three runs stopped in round 1 with EST-0104 (inconsistent parasitics state). The cause was the ECO's buffer on ``scan_in[3]``, whose net now carries diodes, put in on the extracted parasitics; since ``0b759d8`` it goes in on placement estimates. The changes of ``20140d4`` and ``f9bcf54`` to the SRAM inputs' buffering, made on the way, stay: the pins' diodes go through insert_buffer, which never gets a single load.
- Top sign-off, a whole run in a clean clone of ``0b759d8`` beside the lock with ``build/`` linked to trial B's partition and top (18:42 to 18:59 UTC): ``SIGNOFF FAIL corr_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults``. Only the record failed, which compares the figures with release 1.6's rows of ``runs/signoff.csv``: ``power_mw: 184, recorded as 192.93 (within 3.86)`` and ``setup_slack_ns: 0.43887, recorded as 0.6603 (within 0.15)``. Antenna, routing (0 router violations), DRC (0), LVS, IR drop and the rest passed. Setup +0.439 ns slow, +1.991 ns typical, +2.554 ns fast; hold +0.056 ns fast. IR drop 0.20% (2.41 mV). 184.0 mW, 160.1 mW of it in the partitions' and code SRAMs' views. Clock slew 124.7 ps at the typical corner. Mutants 90% and 95%, coverage 99.5%, bench 8 samples a cycle.
- Stricter deck on the top's GDS: before the ECO, 29 gates over 220 and 10 between 200 and 220, all in the strip. The ECO's antenna rounds repaired the 16 nets that OpenROAD's check found before it. After the ECO, ``ANTENNA PASS corr_top: 0 gates over 220, 2 over the limit of 200 and up to 220 standing`` (524 s): the two transistor gates of one input of ``u_readout.fifo[0].u_gate.u_cell_copy2`` at 201.2 on Metal3, a net of the top's own.
- Project checks in the same clone (19:00 to 19:09 UTC): ``make flat-timing`` reads ``FLAT TIMING PASS``, func setup +0.180 ns inside and +0.752 ns at the top's ports at the slow corner, hold +0.056 ns inside and +0.116 ns at the ports at the fast corner, the partition ``clk`` pins 0.066 ns apart at the slow corner and 0.032 ns at the fast corner, and the worst crossing P0 to the top's ``u_readout.answer_word[41]`` at hold +0.081 ns at the fast corner. The top's registers spread 0.400 ns at the slow corner and 0.190 ns at the fast corner (release 1.6: 0.363 and 0.162 ns). ``make flat-timing-kit`` reads ``FLAT TIMING PASS``, setup +0.040 ns and hold +0.039 ns inside (release 1.6: +0.176 and +0.037 ns). ``make utilization``: partition 52.2% of the core at the floorplan (60.8% finished), top 52.8% of its own area (60.5% finished), both floorplan checks 0 violations. Then, from 19:07 to 19:16 UTC: ``make scan-shift`` reads ``SCAN PASS`` at both levels, 0 of 128 pattern bits wrong on every chain (partition 1,461 and 1,460 flops, top 5,844, 5,840, 2,439 and 85); ``make latency-synth latency-final`` reads ``LATENCY PASS`` on both netlists (8 cycles to the accumulators in every partition, 15 cycles to the new phase in all four); ``make fourstate-final`` reads ``FOURSTATE PASS``; ``make equiv-phase-loop`` reads ``EQUIV PASS phase_loop: 37 of 37 partitions proven against 24ae31d in 290 s``.

Not run on the trials
---------------------

- On trial B every project check that ``make signoff`` runs passed, but each was started by hand, not by one ``make signoff``; release 1.7's build ran them all in one (``runs/release_1_7.rst``). ``make handoff``, ``make bus-plan``, ``make clock-spread`` and ``make check-entry-paths`` did not run on the trials.
- The release builds of ``b702c84``, ``c8fc60f``, ``20140d4`` and ``f9bcf54`` were each stopped once a trial had shown the fault that the next commit mends; the last of them had signed off the partition and was in the top's detailed routing.
