Bench checks of the specified partition edges and the profile stream
=====================================================================

The partition bench took three values from the RTL: the edge of the own peak on ``peak_out``, the profile RAM edges of the read-modify-write and the shortest spacing of two dumps. Drains that met the read-modify-write were allowed any word of the pixel. The specification now gives these edges (Correlator specification, Partition and Partition ports and buses), the reload of the segment flags under ``test_mode`` and a reset that needs no clock edge (Correlator specification, Clocks, modes and resets). The vector generator takes each value from a constant named after the specification, and every drain now has one expected word. The interface chapter states that ``prof_valid`` stays 1 within a bank (Interface, Profile stream), and the top bench checks it with the order of every beat under a new ``prof_ready`` schedule (run ``stream``).

Runs
----

Before is the branch's first commit ``463e820``, after is commit ``d69965d``. Both ran ``make bench``, ``make coverage-part coverage-top``, ``make mutants-part NUM_CORES=3`` and ``make mutants-top NUM_CORES=3`` on this machine.

=============================== ============================ ============================
Figure                          Before                       After
=============================== ============================ ============================
Partition bench                 7 runs pass                  7 runs pass
Top bench                       11 runs pass                 12 runs pass (``stream`` added)
Coverage, partition             287/287 lines, 139/139       287/287 lines, 139/139
                                branches                     branches
Coverage, top                   835/835 lines, 366/366       835/835 lines, 366/366
                                branches                     branches
Mutants, partition, all         26 of 30 (86.7%)             29 of 30 (96.7%)
Mutants, partition, control     19 of 20 (95%)               19 of 20 (95%)
Mutants, top, all               27 of 30 (90%)               27 of 30 (90%)
Mutants, top, control           19 of 20 (95%)               19 of 20 (95%)
=============================== ============================ ============================

The partition's survivors 0 (``u_uplink.send_d`` is never reset), 1 (``u_peak.ready``) and 13 (``u_profile.answer_d1``) are caught by the resets run's cuts with ``clk`` stopped through the reset and ``test_mode`` at 1. With ``clk`` running, the four cycles of reset flush those registers, so only a reset without clock edges shows their lost reset. Two survive:

- 26, ``u_peak.magnitude_valid`` is never reset. Held at 1 across a reset, it only loads the tracker's best magnitude and lag, which the next pixel's lag 0 replaces before any peak is sent.
- 106 (control), ``angle_step`` inverted as the load condition of ``u_rotator.angle``. The angle then steps in the cycle after each step cycle, with the same arctangent, so the direction bits are the same.

The top's survivors are unchanged and cannot show at its ports: 8 (``u_part1.u_uplink.send_d`` without reset, which the clock edges of the top's resets flush), 13 and 101 (a reset synchronizer of one partition that releases up to two cycles early or late while its inputs are idle), and 22 (an extra profile RAM read in a first segment, which only a drain of the filling bank could see, and the top never drains it).

Checks seen to fail
-------------------

Each new check was run once with a wrong constant or an RTL line changed, in a copy of the checkout, with the same simulator and options as the sign-off bench:

=================================== ============================================== =====================================================
Check                               Bad input                                      Result
=================================== ============================================== =====================================================
Own peak at edge 71 - 2p            ``PEAK_SEND = 72``                             workload, resets, hold and peak fail on ``peak_out``
Own peak at edge 71 - 2p            P0 takes its own peak from ``ready_d[4]``      resets, hold and drain fail on ``peak_out``
RAM read 14 + 2l, write 17 + 2l     ``RMW_READ = 16``, ``RMW_WRITE = 19``          drain fails on ``rd_out`` (edge 468)
Dumps 4 cycles apart                ``DUMP_SPACING = 3``                           hold fails on ``dump_out`` in P0 (edge 4272)
Flags reload under ``test_mode``    Flags load only at a dump                      partition hold fails on ``peak_out`` and ``rd_out``;
                                                                                   top gates reads PEAK 0x4200a68c, expected 0
Reset without clock edges           ``send_d``, ``answer_d1``, ``ready`` without   resets fails on ``dump_out``, ``rd_out``,
                                    reset, each alone                              ``peak_out``
``prof_valid`` 1 within a bank      The readout pops only into an empty output     stream and workload fail: "prof_valid is 0 within a
                                    register                                       bank at cycle 4034, after 1 beats"
Beats in order                      The read pointer holds on some pops after a    stream and workload fail: "beat 14 at cycle 4050 is
                                    stall                                          lost, repeated or out of order"
=================================== ============================================== =====================================================

The earlier bench missed the half-rate readout in every run but handover and overflow, where it showed only as dropped pixels, and passed the partition with flags that ignore ``test_mode``.

Not run
-------

Gate-level simulation of the new runs was not run, since this build holds no netlists. The top bench was run on the present readout only. The readout with a registered ``prof_ready`` has still to pass it.

Skid register found empty
-------------------------

The readout takes a beat from the FIFO into the skid register while the port word waits, so that the word after a transfer is ready when the transfer is seen one cycle late (Interface, Profile stream). The skid register is empty at a transfer only when the FIFO held nothing behind the port word. Within a bank this does not happen, because the FIFO covers the drain latency. The top bench reached it only at the end of a bank, where the next bank's first word came many cycles later. The case in which that word is written into the empty FIFO at the very edge that transfers the last beat, and is loaded straight into the port register in the cycle in which the transfer is seen, was never reached.

The ``prof_ready`` schedule of run ``stream`` now holds the last beat of every bank but the run's last and takes it at the edge that writes the next bank's first word, which is two cycles before that word would reach an idle port. The delay from the end of a bank's last pixel to its first beat is measured on the run's first bank (192 cycles) and is the same for a bank that does not wait for the other one. The bench sees the case at the port as a transfer, exactly one idle cycle and then a beat, and counts it. The stream run fails if the count is 0, and every run prints it. The beats are checked against the model as before.

========================================= ========================== =======================
Run                                       Port idle after a transfer Idle for exactly one
                                                                     cycle (the case)
========================================= ========================== =======================
stream, schedule without the hold         3                          0
stream, schedule with the hold            3                          2
every other run                           1 to 4                     0
========================================= ========================== =======================

The mutant was made by hand in a copy of the readout. In the branch that loads the port register when it is empty or its word was taken, the FIFO's head is loaded only if the word was not taken (``if (stored & !taken)`` instead of ``if (stored)``). The valid flag is still set, so the port shows the transferred beat a second time and the next bank's first word is lost. The bench was built from a copy of ``tests/run_bench.sh`` that reads the mutated file, with the same simulator and options.

=================================== ================ =================================================================
Bench                               Readout          Result
=================================== ================ =================================================================
Before (commit ``e1ec6f5``)         Mutant           12 runs BENCH PASS
After                               Mutant           stream: "beat 960 at cycle 8254 is lost, repeated or out of
                                                     order: expected i=2291 q=-247 lag=0 pixel=0 count=10 last=0,
                                                     seen i=566 q=-1068 lag=95 pixel=9 count=10 last=1",
                                                     BENCH FAIL stream: 4 failures. The other 11 runs pass.
After, schedule without the hold    Present          stream: "no transfer was followed by exactly one idle cycle, so
                                                     the skid register was never found empty with a word waiting",
                                                     BENCH FAIL stream: 1 failures
After                               Present          12 runs BENCH PASS
=================================== ================ =================================================================

The sign-off bench passes with the new schedule, and the runs take 0.76 s of simulation together::

    signoff run signoff/corr_top.toml --only lock,design,bench -j 2 --out build/signoff/bench-skid
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 38 s

The bench may not reach inside the design (the sign-off's design check), so both the hold and the count work from the port alone. The hold relies on the measured delay. A bank that waits for the other bank's drain starts later than that, so the held beat would be taken too early and the case missed, which only the count shows.

The sign-off's own mutants of the top were run again with the new bench, and the score is unchanged. None of its 50 drawn mutants lies on the skid branch, and the survivors are the same (8, 13 and 22, control 102)::

    signoff run signoff/corr_top.toml --only mutants -j 2 --out build/signoff/mutants-skid
    PASS  mutants      2 of 2 items passed, 446 s

======================== ==================== ====================
Mutants, top             Before               After
======================== ==================== ====================
All                      27 of 30 (90%)       27 of 30 (90%)
Control                  19 of 20 (95%)       19 of 20 (95%)
======================== ==================== ====================

Gate-level simulation of the new schedule was not run.
