Release 1.0
===========

Release 1.0 is commit ``24ae31d``. The partition is signed off; the top is not, and misses setup by 0.242 ns at the slow corner.

How it was made
---------------

1. A clean clone of commit ``24ae31d`` under ``/var/cache`` with an empty ``build/`` folder. ``make signoff NUM_CORES=8 TOP_CORES=6`` ran there from 18:21 to 20:58 with an empty ``HOME``. It built the partition from synthesis to its ECO and views, then ran the partition's whole sign-off run (``SIGNOFF PASS``, 29 passed, at 19:05), built the top from synthesis to its ECO (GDS at 20:40), and ran the top's whole sign-off run. That run failed (below), which stopped ``make signoff`` before its last targets.
2. The remaining targets of ``make signoff`` were run by hand in the same build: ``make scan-shift flat-timing`` (21:05), then ``make -k flat-timing-kit latency-synth latency-final fourstate-final utilization bus-plan bus-plan-slack``. ``make handoff-part`` and ``make handoff-top`` ran in the same build.
3. ``signoff run --release`` at both levels, from a second clean checkout of ``24ae31d`` beside the lock (``/work``), with ``build/`` linked to the release build. The release clone itself lies under ``/var/cache``, where the lock is not found, so its own runs read ``lock`` as N/A; the second checkout compared it (``signoff lock``: LOCK PASS).

Verdicts
--------

================================ ========================================================================= =======================
Run                              Verdict                                                                   Time
================================ ========================================================================= =======================
corr_part, whole run (make)      ``SIGNOFF PASS corr_part: 29 passed``; lock N/A                           about 12 minutes, -j 8
corr_part, ``--release``         ``SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt,``   about 10 minutes, -j 4
                                 ``levels, faults``
corr_top, whole run (make)       ``SIGNOFF FAIL corr_top: 28 passed; failed: slack, record``; lock N/A     about 12 minutes, -j 8
corr_top, ``--release``          ``SIGNOFF FAIL corr_top: 29 passed; failed: slack, record; not``          about 10 minutes, -j 6
                                 ``applicable: frozen, rebuilt, faults``
================================ ========================================================================= =======================

The top's failures::

    slack   setup/func/slow_1p08V_125C: -0.24194 ns (at least 0), u_sequencer.running$_DFF_PN0_/Q to
            u_sequencer.pixels[31]$_DFFE_PN0P_/D; 8 of 6050 endpoints miss, by 0.7262 ns in all
    record  core_area_um2 and die_area_um2 4.6131e+06, recorded as 4.7803e+06; excepted_endpoints 1068,
            recorded as 1070; setup_slack_ns -0.24194, recorded as 0.015612; wire_length_um 1.0615e+06,
            recorded as 9.5915e+05

``record`` compared the run with ``runs/signoff.csv`` as it stood at ``24ae31d``, which held the top of the earlier outline (run 2 after ECO D). A recorded run of the release build was made after the release (``signoff run signoff/corr_top.toml --record``), so the file now holds the release's top.

Every other check of the top passed: antenna, electrical, clocks (worst clock slew 112.4 ps at the typical corner), routing, LVS, drc (KLayout decks), IR drop, equivalence, RTL comparison, gate-level simulation, bench, coverage (100% of lines and branches), mutants (27 of 30, 90%; control 19 of 20, 95%), crossings, exceptions, levels and goals (die 4,613,112 um2 against at most 4,616,000).

Figures
-------

=============================== ============================== ==============================
Figure                          corr_part (release run)        corr_top (release run)
=============================== ============================== ==============================
Setup, slow, func               +0.384 ns                      -0.242 ns
Hold, fast, func                +0.072 ns                      +0.051 ns
IR drop (worst rail)            0.31%                          0.24% (2.83 mV)
Clock latency                   1.709 ns                       2.596 ns
Clock skew                      0.209 ns                       0.793 ns
Port skew                       0.154 ns                       0.427 ns
Clock slew, typical             62.0 ps                        112.4 ps
Power                           42.0 mW                        191.5 mW (168.1 mW in macros)
Cell area                       417,062 um2                    302,832 um2
Die                             1065 x 888.4 um, 946,146 um2   1080 x 4271.4 um, 4,613,112 um2
Wire                            1,107 mm                       1,062 mm
Mutants, all / control          86.7% / 95%                    90% / 95%
=============================== ============================== ==============================

The top's setup misses, all at the slow corner in func mode: ``u_sequencer.pixels[31]`` -0.242 ns, ``pixels[30]`` -0.153 ns, ``pixels[29]`` -0.102 ns (the counter's enable folded into the carry-in of its ripple incrementer), ``u_phase_loop.stage4[35]`` -0.176 ns and ``stage4[53]`` -0.035 ns (two dependent CORDIC iterations a stage), and three more endpoints within the 0.7262 ns in all. At the typical and fast corners setup holds (+1.435 and +2.152 ns).

The project's own checks on the release build
---------------------------------------------

================================= =================================================================================================
Check                             Result on the release build
================================= =================================================================================================
``make scan-shift``               SCAN PASS at both levels: partition chains of 1,449 and 1,448 flops, top chains of 5,796, 5,792,
                                  2,357 and 83 flops (14,028 in all), 0 of 128 pattern bits wrong on each
``make flat-timing``              FLAT TIMING FAIL on func at slow only: internal setup -0.242 ns (TNS -0.726 ns), the same path
                                  as sign-off; ports +0.041 ns; hold +0.191 ns. func at fast, shift at slow and at fast pass
                                  (fast: internal hold +0.051 ns, ports -0.001 ns, judged at the top). Every crossing between the
                                  top and P0 and between neighbours meets setup (at least +1.994 ns, P1 > P0, slow) and hold
                                  (at least +0.175 ns, P0 > P1, fast)
``make flat-timing-kit``          the kit's later cell Liberty: setup -0.561 ns at the slow corner in func; the other three pass
``make latency-synth``,           LATENCY PASS on the synthesized and the final netlists: ADC pins to the accumulators 8 cycles in
``latency-final``                 each partition, segment end to the new phase in all four 15 cycles
``make fourstate-final``          FOURSTATE PASS
``make utilization``              partition 51.9% at the floorplan (60.7% finished), top 52.1% of its own area at the floorplan
                                  (59.0% finished); the floorplan checks of both final databases find 0 violations
``make handoff``                  HANDOFF PASS at both levels, each view read back at every corner and the shift mode at the slow
                                  corner with no warning
``make bus-plan bus-plan-slack``  BUS PLAN PASS; the tables are in ``doc/bus_plan.rst``
================================= =================================================================================================

The clock pins of the four partitions arrive at 0.985, 1.185, 1.313 and 1.361 ns at the slow corner and 0.510, 0.648, 0.737 and 0.770 ns at the fast corner (flat timing), 0.376 and 0.260 ns apart, against the 0.107 ns that the port budgets leave for wire and clock difference. The crossings meet setup and hold with margin all the same. The partitions' registers lie 0.220 ns apart within a partition at the slow corner, and the top's registers 0.833 ns.

``make handoff`` wrote ``build/handoff/corr_part`` and ``build/handoff/corr_top`` in the release build (not committed). The top's views took the whole run's extraction for their SPEF, since that run read the same database.
