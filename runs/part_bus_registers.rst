Partition bus registers beside their pins
=========================================

In the partition of release 1.1, placement had moved the downlink's entry registers up the feedthrough column, towards the lag array that their copies feed, and the own dump and readout output registers towards the logic that loads them. ``scripts/check_floorplan.py --final`` on that release's ECO database measures the downlink's entry registers 17 to 707 um from their south pins, the dump's entry registers up to 262 um from their north pins, and the own readout registers up to 1,530 um from the south pins they drive. Timing still met the port budgets there, because the input buffer drove the long wire within the receiver's slack, but the budgets price the receiver as a register at its pin (Correlator specification, Port budgets).

``flow/corr_part/bus_registers.tcl`` now runs before global placement. It finds each entry register from its input pin, and each own output register from its output pin through the merge, and fixes it (FIRM) in the free row place nearest its pins, at least 7.2 um from the next bus register. Placement, the clock tree, both repairs and the ECO then work around them, and the resizer's upsizing of three ``smp_q`` flops to ``sdfrbpq_2`` fitted in that gap. ``scripts/check_floorplan.py`` holds every bus to the specification's 200 um on the placed and the finished database.

The build ran ``make part-abstract NUM_CORES=4`` from an empty ``build/`` on commit ``584788e`` (56 minutes), then ``make check-floorplan``, ``scripts/check_floorplan.py --final`` on the ECO database and the whole sign-off run. Distances are the largest of each bus, pin centre to the register's D or Q pin, both from ``scripts/check_floorplan.py --final`` on the ECO databases:

======= ================== =============== ============ ============================
Bus     Registers          Release 1.1, um This run, um Check on release 1.1
======= ================== =============== ============ ============================
sample  entry              559.5           60.4         FAIL
code    entry              707.3           64.6         FAIL
control entry              677.6           75.5         FAIL
phase   entry              690.6           83.1         FAIL
dump    entry              261.7           61.0         FAIL
peak    entry              143.0           76.1         ok
readout entry              178.5           83.6         ok
dump    own output         632.3           104.1        FAIL
peak    own output         94.1            91.4         ok
readout own output         1,529.8         117.9        FAIL
======= ================== =============== ============ ============================

On release 1.1 the check reports 7 violations, on the placed and on the ECO database alike::

    FAIL  code_in: entry registers at most 707.3 um from their pins (code_in[3]), bound 200 um: ...
    FAIL  rd_out: output registers at most 1529.8 um from their pins (rd_out[46]), bound 200 um: ...
    check_floorplan: 7 violations

On this run both checks report 0 violations, with utilization at 51.9% of the core at the floorplan and 60.1% finished (release 1.1 60.7%).

The whole sign-off run first failed only on its record, since the new layout moved two recorded figures beyond 2%. The run with ``--record`` then wrote ``runs/signoff.csv`` (``SIGNOFF PASS``, 29 passed, record not compared), and the plain whole run after it compared the record and passed (``SIGNOFF PASS corr_part: 30 passed``).

::

    fail power_mw: 40.127, recorded as 41.962 (within 0.839)
    fail wire_length_um: 1.1688e+06, recorded as 1.1064e+06 (within 2.21e+04)
    SIGNOFF FAIL corr_part (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=============================================== ================= ===============
Figure, whole sign-off run                      Release 1.1       This run
=============================================== ================= ===============
Setup, func, slow corner                        +0.384 ns         +0.334 ns
Hold, func, fast corner                         +0.072 ns         +0.065 ns
Port register skew, slow corner                 0.154 ns          0.116 ns
Power, workload run                             41.96 mW          40.13 mW
Static IR drop, VDD                             0.31%             0.34%
Wire length                                     1,106,450 um      1,168,840 um
=============================================== ================= ===============

The worst setup path is now inside the rotator (``u_rotator.feed_count[3]`` to ``u_rotator.first_x[17]``), not on a bus. OpenSTA on both ECO databases (flow's slow cell Liberty, the flow's SPEF) puts the pin-to-entry paths at +0.77 to +0.90 ns (release 1.1 +0.69 to +0.85 ns), raises the dump output from +1.29 to +2.76 ns and the readout output from +2.11 to +2.61 ns, and lowers the downlink's north outputs, which now cross the whole height, from +3.19 to +4.22 ns to +2.99 to +3.35 ns.

The figures of the bound's derivation (setup 0.39 ns, hold delay cell 0.65 ns, input buffer 0.12 ns, early clock 0.24 ns, clock-to-output 0.74 ns and output buffer 0.33 ns) are from that OpenSTA session on the release 1.1 database. On this run's database the same path reads setup 0.37 ns, delay cell 0.71 ns and early clock 0.18 ns, the feedthrough's clock-to-output 0.97 ns into 150 fF and the output buffer 0.31 ns, which gives 222 um instead of 207 um.

Not done or not met:

- The downlink's north outputs have no output register of their own. They are driven by the entry registers, which stay at the south pins, so those paths cross the partition by design. Registers beside the north pins would add a cycle a hop and change the RTL and its latencies.
- The input buffers and hold delay cells do not all find room in the 7.2 um gaps. The routed pin-to-register wire reaches 398 um on the phase bus, whose registers lie at most 83 um from their pins (``scripts/bus_plan.sh --only part`` on this ECO database).
- The top was not rebuilt with this partition, so flat timing, the bus plan tables (``doc/bus_plan.rst``) and the top's sign-off still describe release 1.1.
