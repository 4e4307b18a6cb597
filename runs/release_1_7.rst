Release 1.7
===========

Release 1.7 mends the antenna faults of release 1.6's top GDS: under a stricter copy of the kit's antenna deck, which credits a diode or driver only where the metal up to the layer being judged already joins it to the gate, release 1.6's top broke the kit's cumulative limit of 200 on 10 nets, up to 552 on Metal4 at ``smp_in[21]`` of P1 to P3 (``runs/antennas.rst``). Sign-off's antenna check reads the partitions and the SRAMs as abstracts without their metal and does not see them.

Release 1.7 is commit ``d90b893``, which adds to the commit built, ``365449f``, only the ``runs/signoff.csv`` that the build's whole runs wrote. Against release 1.6 (``f7480da``) it changes the flow and adds a project check; the RTL, constraints, tests and sign-off configurations are those of release 1.6.

- Antenna diodes behind every input of both levels, the clock inputs aside (``flow/common/diodes.tcl``; ``b702c84``, ``c8fc60f``). The partition fixes a diode at each of its inputs before global placement, ahead of the bus registers. Before global routing each level adds a diode beside each gate that an input drives and beside each SRAM input, and takes out again any that legalization puts more than 20 um from its pin. The top also places diodes beside its own inputs, the gates behind them and the code SRAMs' inputs.
- Buffers that repair puts in front of SRAM inputs, or that the top's ECO puts behind an unbuffered input, take the loads' diodes with them (``flow/common/macro_inputs.tcl``, ``flow/corr_top/eco_edits.tcl``; ``20140d4``, ``f9bcf54``, ``0b759d8``).
- ``make antenna-strict`` runs the stricter deck on both levels' final GDS and fails on any gate over 220, the ratio that may stand against the limit of 200; ``make signoff`` runs it last, and ``make antenna-strict-test`` in ``make ci`` shows it failing on a bad layout.

Release build
-------------

Commit ``365449f``, in a clean clone beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to an empty folder under ``/var/cache`` and an empty ``HOME``:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It ran from 19:38:21 to 21:54:10 UTC on 27 December 2026 and exited 0. Nothing was run by hand in the build or its checkout while it ran, and no other job shared the machine. The steps' ends, from the build's file times and the run's log:

=============================================== ===========
Step                                            UTC
=============================================== ===========
Partition synthesis                             19:38:32
Partition route step                            19:52:58
Partition ECO's GDS                             20:01:03
Partition views (one session a corner)          20:01:36
Top floorplan                                   20:01:56
Top placement                                   20:15:13
Top clock tree                                  20:16:25
Top global route                                20:21:34
Top route step                                  20:55:55
Top ECO's GDS                                   21:17:32
Top whole run's report                          21:30:39
End of ``make equiv-phase-loop``                21:45:15
End of ``make antenna-strict``                  21:54:04
=============================================== ===========

Synthesis gave release 1.6's cell counts. From the diodes on, the build gave the figures of the antenna trial B (``runs/antennas.rst``), whose partition and top ran the same flow at the same thread counts: the diode counts, the partition's ECO, both whole runs' figures, the top's global route overflow, its detailed routing's violations at each iteration and the ECO's rounds read alike, as do the project checks' figures below.

- Partition: 214 input pins with a diode fixed beside them before global placement; before global routing 216 gates behind them and 116 SRAM inputs, of which 131 diodes more than 20 um from their pins were taken out. 18,711 synthesized cells. Its ECO kept its first round (before: setup +0.017 ns, hold -0.071 ns; after: +0.018 and +0.051 ns; nothing to repair in round 2). Floorplan check 0 violations.
- Partition: ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Setup +0.180 ns, hold +0.062 ns, 39.95 mW.
- Top: 186 diodes at the partition pins, 276 at the code SRAMs' inputs, 120 at the top's input pins and 120 beside the gates behind them, of which 61 of the SRAM and gate diodes more than 20 um away were taken out.
- Top global placement diverged and went back to an earlier iteration (``GPL-0324`` and ``GPL-0999 Revert to iter: 1325 overflow: 0.194``), as in releases 1.5 and 1.6 (iteration 1227, 0.195).
- Top global route: overflow 155 (Metal3 14, Metal4 35, Metal5 88, TopMetal1 18; ``GRT-0230`` after 70 of the 100 congestion iterations), at the code SRAMs' pin edges, against 2 in release 1.6.
- Top detailed routing: 0 violations at its 28th iteration (7243, 2266, 1892, 208, 137, 84, 30, 22, 21, 18, 16, 13, 13, 6, 6, 6, 5, 5, 5, 5, 4, 4, 1, 1, 1, 1, 1, 0), against the 9th in release 1.6.
- Top ECO, each round routed, extracted and timed in both sign-off modes:

  ======== ================ ============== ================ ==========================================
  Round    Setup, func, ns  Hold, ns       Setup, shift, ns ECO's report
  ======== ================ ============== ================ ==========================================
  before   +0.288           +0.001         +24.931          16 antenna violations, 10 slow code SRAM inputs
  1        +0.300           +0.056         +24.899          ``scan_in[3]`` buffered at its pin, 0 routing violations
  2 (kept) +0.439           +0.056         +24.899          0 routing violations
  3        +0.435           +0.056         +24.899          worse than round 2 by the ECO's rule
  ======== ================ ============== ================ ==========================================

  The 16 antenna violations are those of OpenROAD's check, which sees only the top's own metal, and the ECO's antenna repair mends them. The ECO's own combined view reads 7 slew violations against the flow's transition limit of 1.0 ns in every round; both sign-off modes read 0.
- Top: ``SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. Setup +0.439 ns, hold +0.056 ns, 184.0 mW, cell area 314,740 um2, wire 1,158,340 um.

Against release 1.6's record, the whole runs' figures moved as ``runs/signoff.csv`` shows: the partition's setup from +0.345 to +0.180 ns and its power from 42.19 to 39.95 mW, the top's setup from +0.660 to +0.439 ns and its power from 192.93 to 184.00 mW. The partition's excepted endpoints rose from 14 to 34 and its timed endpoints from 12,870 to 12,880, the top's from 986 to 992 and from 13,230 to 13,239. The diodes' pins count as endpoints: with OpenSTA on the partition's final database in the func mode, the paths of the two ``set_max_delay`` exceptions, from ``rst_n`` and from ``part_index[*]``, end at 11 pins, 6 of them the diodes on those inputs' nets. The rest of the rise was not traced pin by pin.

Project checks
~~~~~~~~~~~~~~

``make signoff`` ran them after the top's whole run, in this order, each passing:

- ``make scan-shift``: ``SCAN PASS`` at both levels, 0 of 128 pattern bits wrong on every chain. Partition 2 chains of 1,461 and 1,460 flops, top 4 chains of 5,844, 5,840, 2,439 and 85 flops.
- ``make flat-timing`` (platform cell Liberty): ``FLAT TIMING PASS``. Func setup +0.180 ns inside and +0.752 ns at the top's ports at the slow corner, hold +0.056 ns inside and +0.116 ns at the ports at the fast corner. The four partition ``clk`` pins lie within 0.066 ns at the slow corner (1.552 to 1.618 ns, P3 first, P1 last) and 0.032 ns at the fast corner. The worst crossing is P0 to the top's ``u_readout.answer_word[41]``, hold +0.081 ns at the fast corner; the least setup of a crossing is +3.337 ns (P1 to P0, slow corner). The top's own registers spread 0.400 ns at the slow corner and 0.190 ns at the fast corner, reported and not judged here (``make clock-spread`` judges them and is not part of ``make signoff``).
- ``make flat-timing-kit`` (the kit's later cell Liberty): ``FLAT TIMING PASS``. Func setup +0.040 ns and hold +0.039 ns inside, hold +0.102 ns at the ports; P0 to the top reads hold +0.044 ns at the fast corner.
- ``make latency-synth latency-final``: ``LATENCY PASS`` on both netlists, ADC pins to the accumulators 8 cycles in every partition, segment end to the new phase in all four 15 cycles.
- ``make fourstate-final``: ``FOURSTATE PASS``.
- ``make utilization``: partition 52.2% of the core at the floorplan (60.8% finished, fill left out), top 52.8% of its own area at the floorplan (60.5% finished); both floorplan checks 0 violations.
- ``make equiv-phase-loop``: ``EQUIV PASS phase_loop: 37 of 37 partitions proven against 24ae31d in 301 s``.
- ``make antenna-strict``, the stricter copy of the kit's antenna deck on both levels' ECO GDS, two at a time: ``ANTENNA PASS corr_part: 0 gates over 220, 0 over the limit of 200 and up to 220 standing`` (235 s) and ``ANTENNA PASS corr_top: 0 gates over 220, 2 over the limit of 200 and up to 220 standing`` (534 s). The two are the transistor gates of one input of the top's ``u_readout.fifo[0].u_gate.u_cell_copy2`` at (488.74, 91.50) and (488.74, 93.06) um, at 201.2 on Metal3, on a net of the top's own. No other gate of the top's GDS, whose partitions and SRAMs carry their metal, is over the limit of 200, those on the 10 nets of release 1.6's faults among them.

Release runs
~~~~~~~~~~~~

``signoff run --release`` then ran at both levels, one after the other, from a second clean clone of ``d90b893`` beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to the release build and an empty ``HOME``, after ``make signoff`` had ended:

- **``SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``**, lock and record compared, from 21:55:06 to 22:00:26 UTC.
- **``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults``**, lock and record compared, from 22:00:26 to 22:07:06 UTC.

Figures of the release runs:

- ``corr_part``: setup +0.180 ns slow, +1.296 ns typical, +1.653 ns fast; hold +0.062 ns fast. IR drop VDD 0.27% (3.25 mV) and VSS 0.14% (1.64 mV). 39.95 mW. Clock skew 0.249 ns, ``clk`` port skew 0.174 ns, clock slew 62.3 ps. Mutants 96.7% and 85% (29 of 30, 17 of 20; survivors 27, 100, 102 and 108, as in release 1.6), coverage 98.7% of lines and branches, 0 router and 0 DRC violations, 0 nets over an antenna rule by sign-off's check.
- ``corr_top``: setup +0.439 ns slow, +1.991 ns typical, +2.554 ns fast; hold +0.056 ns fast, +0.111 ns typical, +0.202 ns slow. IR drop VDD 0.18% (2.20 mV) and VSS 0.20% (2.41 mV). 184.00 mW, 160.06 mW of it in the partitions' and code SRAMs' views. Clock skew 0.381 ns, ``clk`` port skew 0.194 ns, ``host_clk`` 0.007 ns, clock slew 124.7 ps at the typical corner. Mutants 90% and 95% (27 of 30, 19 of 20; survivors 9, 13, 23 and 103, as in release 1.6), coverage 99.5% of lines and 99.5% of branches, bench 8 samples a cycle, 0 router and 0 DRC violations, 0 nets over an antenna rule by sign-off's check.

Against release 1.6
~~~~~~~~~~~~~~~~~~~

==================================== ================= =================
Figure                               Release 1.6       Release 1.7
==================================== ================= =================
Stricter antenna deck, top GDS       10 nets over 200, 0 over 220,
                                     up to 552 (filed) 2 gates at 201.2
Stricter antenna deck, partition GDS not run           0 over 200
Partition setup / hold, ns           +0.345 / +0.067   +0.180 / +0.062
Partition power, mW                  42.19             39.95
Partition IR drop VDD / VSS          0.30% / 0.12%     0.27% / 0.14%
Partition ``clk`` port skew, ns      0.037             0.174
Top route step setup / hold, ns      +0.404 / +0.037   +0.288 / +0.001
Top global route overflow            2                 155
Top detailed routing iterations      9                 28
Top setup / hold, ns                 +0.660 / +0.057   +0.439 / +0.056
Top power, mW                        192.93            184.00
Top IR drop VDD / VSS                0.19% / 0.19%     0.18% / 0.20%
Top clock slew, ps                   132.8             124.7
Top ``clk`` port skew, ns            0.158             0.194
Partition ``clk`` pins, slow / fast  0.052 / 0.023     0.066 / 0.032
Top registers spread, slow / fast    0.363 / 0.162     0.400 / 0.190
Flat timing, kit Liberty, setup      +0.176            +0.040
P0 to top hold, fast, platform / kit +0.111 / +0.072   +0.081 / +0.044
==================================== ================= =================

The release 1.6 antenna figures are those filed against its top GDS; its build is not on this machine, so they were not taken again here. The partition's worst setup path runs from the bus register ``u_downlink.smp_q[10]`` to ``u_downlink.data_d1[27]`` and ends in a row of 29 buffers that repair put in (``rebuffer*``, ``sg13g2_buf_1`` and ``sg13g2_buf_2``), 3.59 ns of the path after its last logic gate; why the margin fell with the diodes was not traced (README, Known weaknesses). The partition's ``clk`` port skew rose from 0.037 to 0.174 ns, against a limit of 0.5 ns: its earliest port register, ``u_uplink.rd_q[45]``, is clocked at 1.434 ns against a mean of 1.608 ns at the slow corner; this was not traced either. The top's route step reads less setup and hold before its ECO, and its global route overflows by 155 at the code SRAMs' pin edges, where their input diodes stand; the ECO brings the top to +0.439 ns and +0.056 ns. Every figure stays within its limit; the top registers' spread at the slow corner stays over the specification's bound, as in release 1.6 (README, Closed and open).

After the release runs
~~~~~~~~~~~~~~~~~~~~~~

In the second clean clone on the release build:

- ``make handoff bus-plan bus-plan-slack`` from 22:07:06 to 22:11:31 UTC: ``HANDOFF PASS`` at both levels and ``BUS PLAN PASS``. The chapter Bus plan's tables are the ones it wrote, copied unchanged.
- ``make check-entry-paths``, which ``make signoff`` does not run: 79 violations (README, Closed and open). 74 entry paths' routed wire is over the specification's 200 um, the longest from ``rd_in[27]`` to its register at 355.0 um; four bus registers (``smp_q[0]``, ``smp_q[1]``, ``smp_q[2]``, ``smp_q[28]``) are sized up to ``sg13g2_sdfrbpq_2``; one, ``peak_out[12]``, is left PLACED. Release 1.6 read 31 violations and 304.3 um. Each entry net now also reaches the diode at its pin, and the check sums every net's whole routed wire.
- ``flow/corr_top/picture.py`` drew both levels' pictures from the build's ECO GDS files: ``runs/corr_top_layout.png`` (1600 px high) and ``runs/corr_part_layout.png`` (640 px high).
- OpenSTA on the partition's final database, for the endpoint count above, and an OpenROAD count of the diodes near the top's inputs: on 84 of its 120 signal inputs the nearest diode lies within 20 um of the pin, and on the other 36 within 100 um (Manhattan distance between centres).

Not run on this build: ``make clock-spread``, which judges the top's register spread that flat timing reports above and would fail at the slow corner.
