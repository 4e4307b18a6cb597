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

Entry paths beside their pins
-----------------------------

The bound covers the wire from an input pin to its entry register (Correlator specification, Port budgets), and in the build above only the register was held to it. Between pin and register each entry path has the input buffer of ``buffer_ports`` and the delay cell that hold repair puts in front of it (``sg13g2_dlygate4sd3_1``). Placement filled the 7.2 um gaps beside the registers, so at the clock tree the legalizer moved the buffers and delay cells to where it found room, and the repairs after global routing moved them again. On ``phase_in[4]`` the delay cell ended 54 um from the pin, the buffer 150 um and the register 72 um, and the routed wire of the three nets adds up to 401.5 um (398 um by ``scripts/bus_plan.sh --only part``).

Ten bus registers also left their plan. Antenna repair marks the cell of every gate that gets a diode as PLACED, fixed or not, which turned seven registers from FIRM to PLACED without moving them (``code_q[3]``, ``peak_out[14]``, ``peak_out[23]``, ``rd_own_word[2]``, ``[20]``, ``[21]`` and ``[25]``). Design repair at placement sized ``smp_q[0]`` up to ``sg13g2_sdfrbpq_2``, and the repairs after global routing ``smp_q[1]`` and ``smp_q[10]``.

A trial build gave each entry register one slot of 7.2 um beside it, on its west side where that is free, held by fill cells from before global placement. After global placement the port buffer was fixed against the register and the rest of the slot filled again. After hold repair at the clock tree the fill was removed and the delay cell placed beside the buffer. Both cells were then fixed and held dont-touch, and the bus registers were fixed again after the antenna repairs of global routing, detailed routing and the ECO. They cannot be held dont-touch themselves, because design repair then stops with RSZ-3006, the tree builder with ODB-0370, and hold repair leaves their D pins alone, so ``sg13g2_sdfrbpq_2`` was left out of the partition. A placement blockage would hold the slot as well, but it cannot be removed within the flow (ODB-1112).

``scripts/check_floorplan.py --entry-paths`` follows every entry path from its pin through its repeaters to the register. On a placed database every cell must lie within 200 um of the pin, and the pins' spans of the path's nets, the least wire that can connect them, must add up to 200 um at most. With ``--final`` the routed wire of those nets is summed instead, and a net without wire fails. Every bus register must be fixed and have the master it had at the floorplan, read from the floorplan database of the build. On the release 1.2 build the check reads 1 violation on the placed database and 36 on the ECO database::

    FAIL  u_downlink.code_q\[3\]$_DFF_PN0_: bus register PLACED, not fixed
    FAIL  u_downlink.smp_q\[0\]$_DFF_PN0_: bus register is sg13g2_sdfrbpq_2, planned sg13g2_sdfrbpq_1
    FAIL  ctl_in[18]: routed wire to u_downlink.ctl_q\[18\]$_DFF_PN0_ 332.0 um over 3 nets and 2 cells, bound 200 um
    FAIL  phase_in[4]: routed wire to u_downlink.phase_q\[4\]$_DFF_PN0_ 401.5 um over 3 nets and 2 cells, bound 200 um
    FAIL  smp_in[33]: routed wire to u_downlink.smp_q\[33\]$_DFF_PN0_ 275.2 um over 3 nets and 2 cells, bound 200 um
    check_floorplan: 36 violations

The trial ran ``make part-abstract NUM_CORES=4`` with its hooks, which are not on the main branch. All 207 entry paths took their port buffer and one delay cell into their slots, and none was left to the legalizer. Figures are from ``scripts/check_floorplan.py --final`` on the ECO databases, the farthest cell as the Manhattan distance from the pin centre to the cell centre and the longest routed wire from the pin to the register:

======== ========== =================== =================== ==================== ====================
Bus      Entry edge Farthest cell,      Farthest cell,      Routed wire,         Routed wire,
                    release 1.2, um     trial, um           release 1.2, um      trial, um
======== ========== =================== =================== ==================== ====================
smp_in   south      107.2               69.0                275.2                91.0
code_in  south      97.0                72.7                199.4                94.1
ctl_in   south      139.5               84.2                332.0                106.4
phase_in south      149.6               89.7                401.5                108.9
dump_in  north      98.7                67.1                258.1                74.4
peak_in  north      94.8                82.2                249.5                92.2
rd_in    north      76.7                89.8                251.6                97.0
======== ========== =================== =================== ==================== ====================

On the trial's ECO database the check read 0 violations, with 322 bus registers fixed and at their planned masters, and utilization at 51.9% of the core at the floorplan and 60.3% finished (release 1.2 60.1%). Detailed routing gave five bus cells diodes, and they were fixed again there. The check on its placed partition also read 0 violations, in about 3 s.

Leaving out ``sg13g2_sdfrbpq_2`` costs setup. The repairs after global routing ended at -0.133 ns on the lag accumulators (release 1.2 -0.032 ns, with 482 buffers and 578 resized cells against 232 and 396), and the ECO started from -0.244 ns on ``u_uplink.dump_own_word[30]``, where release 1.2 started from +0.189 ns. One round of the ECO ended at setup +0.029 ns and hold +0.054 ns in both modes (release 1.2 +0.182 ns and +0.054 ns).

The trial is not part of release 1.3. Its whole sign-off run failed, and it lost 0.148 ns of setup:

- The whole sign-off run failed on parasitics alone (``SIGNOFF FAIL corr_part (not signed off): 29 passed; failed: parasitics``), with net ``acc[195]`` without full parasitics in every corner. Its cause was not looked into. The run read setup +0.186 ns and hold +0.066 ns (release 1.2 +0.334 ns and +0.065 ns), wire length 1,157,000 um and power 40.33 mW.
- The output side is held only at its registers. The output buffers and the merge between an own output register and its pin are not checked.

The main branch keeps the check, as ``make check-entry-paths`` on the finished partition. ``make ci`` and ``make signoff`` do not run it while the flow does not meet it, and the README lists it as open with the release build's figures.

Second plan: bus inputs without port buffers
--------------------------------------------

The slot trial kept the port buffer and fixed it beside the register. The second plan leaves the bus inputs unbuffered, so that each bus pin drives its entry path directly and hold repair's delay cell is the only cell between pin and register: ``BUFFER_PORTS_ARGS = -outputs`` in the partition's ``config.mk``. The bus registers carry a property from ``bus_registers.tcl``, and a hook after global routing, after detailed routing and after the ECO fixes any of them that antenna repair marked PLACED again, as in the slot trial. ``sg13g2_sdfrbpq_2`` stays usable. The trial ran ``make part-abstract NUM_CORES=8`` from an empty ``build/`` in a checkout of ``992d195`` with these changes, which are not on the main branch, then ``make check-entry-paths`` and a whole sign-off run of ``corr_part`` (in a checkout away from the lock, so its lock check was not applicable).

- ``make check-entry-paths`` on the ECO database: 1 violation, against 36 on release 1.3's partition. Every entry path met the bound, the longest routed wire from a pin to its register being 178.7 um (``smp_in[30]``) and the farthest cell 97.3 um from its pin (``smp_in[35]``). By bus, the routed wire at most: ``code_in`` 156.2, ``ctl_in`` 153.7, ``dump_in`` 168.9, ``peak_in`` 151.7, ``phase_in`` 93.3, ``rd_in`` 157.7 and ``smp_in`` 178.7 um. All 322 bus registers stayed fixed. The violation is ``u_downlink.smp_q[0]``, sized up to ``sg13g2_sdfrbpq_2`` by design repair at placement (step ``3_4_place_resized``; ``3_3_place_gp.odb`` still has ``sg13g2_sdfrbpq_1``), as in release 1.2's build.
- The ECO started from setup -0.263 ns and hold -0.078 ns (release 1.3's partition: +0.189 and -0.049 ns) and ended its first round at +0.050 and +0.053 ns.
- The whole run read ``SIGNOFF FAIL corr_part (not signed off): 27 passed; failed: electrical, record``. The electrical check's ``port_buffers`` item found three ports that meet logic with no buffer between: ``rst_n``, ``part_index[0]`` and ``part_index[1]``. The record check failed because the trial's figures are not the release's. Setup +0.211 ns, hold +0.060 ns (release 1.3: +0.334 and +0.065 ns), 42.38 mW against 40.13 mW, cell area 416,913 um2 against 412,097 um2.

A second run of the same plan mended the first run's two misses, in a checkout of ``992d195`` with its changes (not on the main branch), by the same commands. The seven inputs outside the buses (``rst_n``, ``part_index``, ``scan_en``, ``test_mode`` and ``scan_in``) get a buffer at their pins before design repair at placement (``insert_buffer`` in a hook before the resize step; placed before global placement, the placer's own ``remove_buffers`` took them out again), and ``sg13g2_sdfrbpq_2`` is kept out of that one step by the same hook:

- ``make check-entry-paths``: 1 violation. Every entry path met the bound again, the longest routed wire 178.7 um (``smp_in[29]``), the farthest cell 97.3 um, ``phase_in`` at most 93.4 um. All 322 bus registers stayed fixed. ``u_downlink.smp_q[0]`` kept ``sg13g2_sdfrbpq_1`` through the resize step (``3_4_place_resized.odb``) and was sized up by a later repair, so the one violation remains.
- The ECO started from setup +0.067 ns and hold -0.059 ns, and kept its second round at +0.022 and +0.003 ns by its own timing.
- The whole run read ``SIGNOFF PASS corr_part: 29 passed``, with the electrical check's port buffers met: setup +0.249 ns and hold +0.023 ns (release 1.3: +0.334 and +0.065 ns), 40.28 mW, cell area 411,865 um2.

So the plan meets the bound on every entry path's cells and wire, and misses it on one register's size. Holding that register at its size through the later repairs (the larger flop kept out of every repair step costs setup, as the slot trial showed, and a dont-touch register refuses hold buffers at its D pin), and the hold margin of +0.023 ns against the top's crossings, were not worked out, and no top was built on this partition. The plan is therefore not on the main branch, and the check stays out of ``make ci`` and ``make signoff``.

Third plan: bus registers kept at their masters
-----------------------------------------------

The third plan is the second with the bus registers held at their planned masters through every repair. It was on the main branch from commit ``41fe90c`` to ``d91ca31``, for release 1.4's attempts, and was taken off the flow again by ``b210ac7``, since the top built on its partition missed setup (``runs/release_1_4.rst``). Its files are in ``d91ca31``. The bus inputs stay unbuffered and the seven other inputs buffered at their pins (``flow/corr_part/port_buffers.tcl``). ``flow/common/keep.tcl`` keeps the cells that carry the property ``bus_cell`` from ``bus_registers.tcl``, and ``flow/corr_part/keep_repairs.tcl`` wraps the flow's two repair helpers with it, once a session, from the resize step on:

- Setup repair sees the bus registers as dont-touch, so it buffers a register's long output net rather than sizing the register up. This covers the setup repair of ``remove_rebuffer_chains`` as well: in a trial build of the first version, which held them only around the clock tree's first repair, that repair sized ``smp_q[0]`` up.
- Design repair cannot run with them dont-touch: it buffers the nets in front of their scan pins, and ``insert_buffer`` stops at a dont-touch load (``RSZ-3006`` on ``u_uplink.rd_own_valid``; release 1.4's attempt 1 stopped on ``scan_en`` the same way). So ``sg13g2_sdfrbpq_2``, the larger drive of their master, is dont-use while design repair runs.
- Hold repair sees them free, since its delay cells go at their D pins; it inserts cells and sizes none.
- The dont-touch flag is stored in the database, and every step clears it before it writes. Antenna repair marks a cell that gets a diode as PLACED, so the bus registers are fixed again after global routing, after detailed routing, and in the ECO before it writes its layout (``ECO_KEEP_PROPERTY``).
- ``make signoff`` ran ``make check-entry-paths`` before the partition's whole run.

A trial build ran ``make part-grt NUM_CORES=8`` and then ``make part-abstract NUM_CORES=6`` in a checkout of ``41fe90c`` with the changes that became ``d91ca31`` (the same files), then ``make check-entry-paths``. Release 1.4's attempt 2, from a clean checkout of ``d91ca31`` at eight threads, gave the same figures up to the partition's ECO and its check:

- Every repair in the logs held 322 bus registers. In the databases of the clock tree, global routing and detailed routing all 322 were ``sg13g2_sdfrbpq_1``, fixed and not dont-touch (read with OpenROAD), and the check below found them fixed and at their planned masters on the ECO's. Antenna repair had marked 1 of them PLACED at global routing and 3 at detailed routing, and they were fixed again.
- The clock tree's repairs ended at setup -0.004 ns on a lag accumulator by their own estimate. Detailed routing ended at 0 violations.
- The ECO started from setup +0.019 ns and hold -0.060 ns, and its first round ended at +0.019 and +0.053 ns in both modes; it found nothing to repair in round 2.
- ``make check-entry-paths`` read ``check_floorplan: 0 violations``. The routed wire from a pin to its register is at most 135.7 um on ``code_in``, 151.6 on ``ctl_in``, 171.9 on ``dump_in``, 172.5 on ``peak_in``, 92.4 on ``phase_in``, 160.8 on ``rd_in`` and 172.8 um on ``smp_in``; the farthest entry cell is 97.3 um from its pin (``smp_in[35]``).
- The whole run of attempt 2 read ``SIGNOFF PASS corr_part: 29 passed`` (record written, not compared): setup +0.108 ns on ``u_downlink.smp_q[10]`` to ``u_downlink.data_d1[21]``, a bus register held at ``sg13g2_sdfrbpq_1`` that design repair had sized up in release 1.2; hold +0.064 ns; 40.59 mW; ``clk`` port skew 0.139 ns; IR drop 0.25% and 0.13% (release 1.3: +0.334 and +0.065 ns, 40.13 mW, 0.116 ns, 0.34% and 0.11%).

So the plan meets the bound on every entry path and bus register, and the partition signs off with 0.226 ns less setup than release 1.3's. The top built on it with release 1.3's flow, in the same attempt, did not close: its LEF is the same file as release 1.3's partition's and only the timing views differ, yet its global placement went back to a denser iteration, global routing overflowed by 165 rather than 12, and the ECO ended at setup -0.213 ns on the phase loop's CORDIC (``runs/release_1_4.rst``, Attempt 2). No top was closed on this partition, so the plan is not in the flow, and ``make check-entry-paths`` stays out of ``make ci`` and ``make signoff``. The entry paths stay open with three plans tried.
