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
