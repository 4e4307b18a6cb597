Release 1.5
===========

Release 1.5 mends three faults at the ports of release 1.3 and carries them through one layout of both levels (chapter Design review, row R7 and Faults at the ports after release 1.3):

- A clk reset after the register port's acknowledge let the clk side execute and acknowledge the request a second time, so a host that started its next access as soon as ``reg_ack`` fell took that acknowledge as its answer. The request to the clk side now falls once the acknowledge is seen, and ``reg_ack`` is held by the registered ``reg_req``.
- A host reset during a write reloaded the request fields at every host_clk edge in reset while the clk side executed the request it had taken, so the write was lost or landed on another register. The fields now load only when the host side takes a new request.
- At LAGS 25 to 32, a dump an odd number of cycles after a writing one corrupted the previous segment's last lags in the rotator. Each rotator stage is now timed from the entry of its own lag, and at LAGS 32 the profile bank holds a write that meets the next segment's first read for a cycle.

The RTL is that of commit ``53bbc6c``. Tests that fail on the RTL of ``e2db65a`` and pass on it came with ``c3acc4c``, ``d6283e7`` and ``1cbf7d0`` (top bench run ``resets``, and ``make bench-lags`` at LAGS 32). The layout was built by ``make signoff`` from a clean checkout of ``53bbc6c``, and the top's ECO stage was run again in the same build at ``33914d7``, whose only change to the flow buffers the top's unbuffered inputs in the ECO. Release 1.5 is the commit that adds this build's ``runs/signoff.csv`` to ``1cbf7d0``.

Tests of the faults
-------------------

Each test was run on the RTL of ``e2db65a`` and on that of ``53bbc6c``, with the simulator and options of the sign-off bench:

- Bench run ``resets`` with the bench of ``1cbf7d0``: ``BENCH PASS`` on ``53bbc6c``. On ``e2db65a`` the sweep of ``rst_n`` after the acknowledge fails from its trial 5 (``read of ID after the cut acknowledge gave 0x00000000``, ``reg_ack rose with no request``, ``reg_ack fell while reg_req was held``) until the bench's limit of 12 failures. With that sweep left out, the host reset sweep fails on ``e2db65a`` at ``request_fields_settled_at_execute``, the RTL's own checker, and, with the checker compiled out, on the ports (``trial 16: CONFIG is 0x00000000 after host_rst_n in a write of THRESHOLD``, ``trial 20: THRESHOLD is 0x005a9bf5, the write taken by the clk side 1.3 ns before host_rst_n was lost``).
- ``make bench-lags``: ``BENCH PASS`` on ``53bbc6c``, and on ``e2db65a`` 24 of its 37 runs fail (``BENCH FAIL spacing: 24 mismatches``, exit status 2). The failing runs are the odd spacings 65 to 75 in each of the four groups. Every even spacing and 77 pass there.

In the sweep of ``rst_n`` after the acknowledge, THRESHOLD has a single legal value in only 2 of the 40 trials, because a second execution of a write whose acknowledge was given is allowed. The read of ID and the handshake monitor are what catch the fault. The sweeps time the host's requests against the clk edges at the nominal periods of 20 and 7.518 ns, and at other periods their phases would not be spread evenly.

Release build
-------------

Commit ``53bbc6c``, in a clean clone beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to an empty folder under ``/var/cache`` and an empty ``HOME``:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It started at 00:01:40 UTC on 27 December 2026 and stopped at 01:54:00 with ``make: *** [Makefile:158: signoff-top] Error 1``. The steps' ends, from the build's file times:

=============================================== ===========
Step                                            UTC
=============================================== ===========
Partition synthesis                             00:01:55
Partition route step                            00:21:40
Partition ECO                                   00:35:16
Partition views                                 00:37:01
Partition whole run's report                    00:47:51
Top placement                                   00:49:15
Top clock tree                                  00:52:06
Top global route                                00:57:09
Top route step (645 s)                          01:07:55
Top ECO                                         01:36:17
Top whole run's verdict                         01:54:00
=============================================== ===========

The partition's whole run read ``SIGNOFF PASS corr_part: 29 passed``. Its synthesis gave 18,711 cells (17,341 logic cells), against 18,416 and 17,081 in release 1.3, and its ECO kept its first round:

::

    eco before: setup 0.161 ns, hold -0.044 ns, 0 slew and 0 capacitance violations
    eco after round 1: setup 0.176 ns, hold 0.052 ns, 0 slew and 0 capacitance violations
    eco: nothing to repair in round 2

The top's global placement diverged again and went back to an earlier iteration, as in release 1.4's attempts (``GPL-0324`` and ``GPL-0999 Revert to iter: 1227 overflow: 0.195``). Global routing with the TopMetal1 closure and 100 congestion iterations ended with an overflow of 2, both on TopMetal1, against 12 in release 1.3 (``GRT-0230`` at the end of the congestion iterations). Detailed routing reached 0 violations at its 9th iteration (6793, 2080, 1745, 114, 34, 13, 5, 5, 0). Before its ECO the routed and extracted top read setup +0.404 ns and hold +0.037 ns, with 13 antenna violations and 18 slow code SRAM inputs. The ECO's first and second rounds read +0.660 and +0.660 ns setup and +0.034 ns hold, and the third was worse, so the second round's layout was the result.

The top's whole run then read ``SIGNOFF FAIL corr_top: 29 passed; failed: electrical``:

::

    FAIL  electrical   18 of 19 items passed, 61 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

Scan chains 2 and 3 are stitched to their first flops at placement, after the flow has put buffers on the ports, so ``scan_in[2]`` and ``scan_in[3]`` reach a scan flop's ``SCD`` pin directly. Only a hold repair had put a cell between before: in release 1.3 both got a delay cell, in this build ``scan_in[2]`` alone, and ``scan_in[3]`` drove ``u_register_port.reg_rdata[25]`` and an antenna diode. Commit ``33914d7`` makes the ECO's first round buffer every signal input whose loads are not all buffers, delay cells or antenna diodes (``flow/corr_top/eco_edits.tcl``). Read on this build's final top, that rule names ``scan_in[3]`` alone.

Top ECO again
~~~~~~~~~~~~~

The build's checkout was moved to ``33914d7`` (the tests and documents of ``c3acc4c`` and ``d6283e7`` and the ECO's fix) at 01:41, while the top's first whole run, which had started at 01:37, was still running. Its verdict is the one above and is used for nothing else. From 01:54:20 the same ``env -i`` ran ``make top-eco``, the top's whole run with ``--record``, and the project's checks of ``make signoff`` (``scan-shift flat-timing flat-timing-kit latency-synth latency-final fourstate-final utilization equiv-phase-loop``). ``make top-eco`` remade only the top's merged GDS of the final stage, from the same DEF, and the ECO stage. No other stage and nothing of the partition was run again.

::

    eco edits: scan_in[3] buffered at its pin, 1 loads
    eco after round 1: setup 0.659 ns, hold 0.054 ns, 7 slew and 0 capacitance violations
    eco after round 2: setup 0.660 ns, hold 0.054 ns, 7 slew and 0 capacitance violations
    eco: round 3 is worse than round 2, whose layout is the result

The 7 slew violations are against the flow's own transition limit of 1.0 ns, which the ECO's report applies to the flow's SDC. Both sign-off modes read 0. The whole run read **``SIGNOFF PASS corr_top: 30 passed``** at 02:33:38.

Project checks
~~~~~~~~~~~~~~

On the same build, in the same script, after the top's whole run:

- ``make scan-shift``: 0 of 128 pattern bits wrong on every chain. Partition 2 chains of 1,461 and 1,460 flops, top 4 chains of 5,844, 5,840, 2,439 and 85 flops.
- ``make flat-timing`` (platform cell Liberty): func setup +0.345 ns inside and +0.979 ns at the top's ports at the slow corner, hold +0.057 ns inside and +0.101 ns at the ports at the fast corner. The four partition ``clk`` pins lie within 0.052 ns at the slow corner and 0.023 ns at the fast corner. The worst crossing is P0 to the top's ``u_phase_loop.dump_word[8]``, hold +0.111 ns at the fast corner.
- ``make flat-timing-kit`` (the kit's later cell Liberty): func setup +0.176 ns, hold +0.037 ns, P0 to the top hold +0.072 ns at the fast corner.
- The top's own registers spread 0.363 ns at the slow corner and 0.162 ns at the fast corner, against the specification's 0.30 and 0.20 ns. The fast corner is within its bound, and the slow corner is not (Closed and open in the README).
- ``make latency-synth latency-final``: ADC pins to the accumulators 8 cycles in every partition, segment end to the new phase in all four 15 cycles.
- ``make fourstate-final``: no control output unknown after reset on the final netlists.
- ``make utilization`` first failed the scan rule of ``scripts/check_floorplan_top.py`` on ``u_register_port.host_ready`` (``FAIL  first stage u_register_port.host_ready$_DFF_PN0_ shifts straight into its second stage and ends no chain``). The check took every flop whose data comes from a tie for a reset synchronizer's first stage, and ``host_ready`` is such a flop that feeds only the register port's logic. Commit ``0a314ba`` counts a tie-fed flop as a first stage only when a flop of its domain takes its output on ``D``. The build's checkout was moved to it and ``make utilization equiv-phase-loop`` ran from 02:48:53: 0 violations in both checks, the four real first stages still listed and checked (on a copy of the final top whose chain 2 was rewired to skip ``u_reset_sync``'s second stage, the fixed check fails that first stage's rule, the chain's and the every-flop rule, 3 violations), partition 52.2% of the core at the floorplan (61.1% finished, fill left out), top 52.8% of its own area (60.0% finished).
- ``make equiv-phase-loop``: ``EQUIV PASS phase_loop: 37 of 37 partitions proven against 24ae31d in 458 s``.
- Beside these, ``make check-entry-paths`` on the final partition: 31 violations, the longest routed wire 304.3 um (``ctl_in[18]``), against 36 and 401.5 um in release 1.3. It stays open.

Release runs
~~~~~~~~~~~~

The whole runs wrote ``runs/signoff.csv`` in the build's checkout, committed as ``e819dd7``, which adds to ``0a314ba`` only that file. ``signoff run --release`` then ran at both levels, one after the other, from a clean clone of ``e819dd7`` beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to the release build and an empty ``HOME``:

- **``SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``**, lock and record compared, from 02:49:59 to 02:56:59 UTC.
- **``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults``**, lock and record compared, from 02:56:59 to 03:05:41 UTC.

Figures of the release runs:

- ``corr_part``: setup +0.345 ns slow, hold +0.067 ns fast, IR drop VDD 0.30% (3.64 mV) and VSS 0.12% (1.48 mV), 42.19 mW, ``clk`` port skew 0.037 ns and clock slew 61.4 ps, mutants 96.7% and 85% (29 of 30, 17 of 20), coverage 98.7% of lines and branches (the held write of the profile bank, which LAGS 24 never reaches, is the 4 lines left), 0 router and 0 DRC violations.
- ``corr_top``: setup +0.660 ns slow, +2.035 ns typical, +2.567 ns fast; hold +0.057 ns fast, +0.119 ns typical, +0.209 ns slow. IR drop VDD 0.19% (2.26 mV) and VSS 0.19% (2.27 mV). 192.93 mW, 169.04 mW of it in the partitions' and code SRAMs' views. Clock skew 0.346 ns, ``clk`` port skew 0.158 ns, ``host_clk`` 0.006 ns, clock slew 132.8 ps at the typical corner. Mutants 90% and 95% (27 of 30, 19 of 20), coverage 99.5% of lines and branches (the same 4 lines), bench 8.0 samples a cycle, 0 router and 0 DRC violations.

After the release runs, in the clean clone of ``e819dd7`` on the release build: ``make handoff bus-plan bus-plan-slack`` (``HANDOFF PASS`` at both levels, ``BUS PLAN PASS``, 03:06:03 to 03:12:09). It wrote the hand-off views and the tables of the chapter Bus plan. The layout pictures ``runs/corr_top_layout.png`` and ``runs/corr_part_layout.png`` were drawn from the ECO GDS of each level (``klayout -zz -r flow/corr_top/picture.py``).

Before and after
----------------

==================================== ======================== ========================
Figure                               Release 1.3              Release 1.5
==================================== ======================== ========================
Partition setup, sign-off            +0.334 ns                +0.345 ns
Partition hold, sign-off             +0.065 ns                +0.067 ns
Partition power, workload            40.13 mW                 42.19 mW
Partition synthesized cells          18,416                   18,711
Top route stage before the ECO       +0.173 / -0.033 ns       +0.404 / +0.037 ns
Top global route overflow            12                       2
Top detailed routing                 2 at its limit of 30     0 at the 9th iteration
Top setup, sign-off                  +0.284 ns                +0.660 ns
Top hold, sign-off                   +0.052 ns                +0.057 ns
Top power, workload                  184.5 mW                 192.9 mW
Top registers' spread, slow / fast   0.407 / 0.213 ns         0.363 / 0.162 ns
Partition ``clk`` pins, slow / fast  0.071 / 0.032 ns         0.052 / 0.023 ns
Flat timing, kit Liberty, setup      +0.091 ns                +0.176 ns
==================================== ======================== ========================

Mutants
-------

At the partition's whole run and its release run, which drew the same mutants, 29 of 30 and 17 of 20 control mutants were caught (release 1.3: 19 of 20). Survivors 100 and 102 hold ``closing`` of ``peak_track.v`` at 1, so the peak registers reload every cycle. The profile bank's write data register now loads only with a valid word, so after a pixel's last write the reload repeats the same peak until the next segment's first write, which at LAGS 24 comes at least 9 cycles after the own peak of every partition has been sent. Under the bus contract these mutants change no output at LAGS 24, the only size that the sign-off bench can build. At LAGS 32 the next segment's first write comes before the own peak of partitions 0 to 2, and ``make bench-lags`` fails on a copy of the RTL with that mutant (the peak of partition 1 names lag 0 in the writing group's run at spacing 64). Survivor 108 inverts ``angle_step`` as the condition of the rotator's angle register, which then advances a cycle later, after the direction bits of each pair have been written from it, so it changes no direction bit. Survivor 27 leaves ``magnitude_valid`` of ``peak_track.v`` without its reset. These stay as survivors, which the bars allow. The top's release run left survivors 9, 13, 23 and 103, of the same kinds as release 1.3's 8, 13, 22 and 102 (README, Known weaknesses).

At the top, the first whole run left survivor 95, which holds ``host_ready & ~request`` at 1 in the register port's ``take``. The bench of ``c3acc4c`` catches it with its handshake monitor. A copy of the RTL without ``host_ready`` alone passed that bench, and the bench of ``1cbf7d0`` holds ``reg_req`` high in half of its host reset trials and fails on it.
