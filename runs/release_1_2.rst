Release 1.2
===========

Release 1.2 is made by one uninterrupted ``make signoff`` from a clean checkout of its commit, with ``build/`` empty and an empty ``HOME``, followed by ``signoff run --release`` of both levels from a checkout beside the lock. A failed step is fixed in a commit, and the whole ``make signoff`` starts again from an empty ``build/``. Attempt 6 made it: release 1.2 is commit ``61516e0``, and both levels read ``SIGNOFF PASS`` in their release runs.

Attempt 1
---------

Commit ``b85e0d3``, in a clean clone beside the lock with ``build/`` linked to an empty folder under ``/var/cache``:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It started at 08:07:05 UTC and stopped at 08:54:23 UTC with ``make: *** [Makefile:140: signoff-part] Error 1``. The partition was built from synthesis to its ECO and views in 34 minutes, and its whole sign-off run read:

::

    FAIL  slack        34 of 36 items passed, 52 s
        fail hold/func/fast_1p32V_m40C: -0.022874 ns (at least 0), u_profile.wdata_q[31]$_DFF_P_/Q to
            u_profile.g_ram[1].u_ram.u_macro/A_DIN[31]; 3 of 5909 endpoints miss, by 0.03897 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.022878 ns (at least 0), the same path
    SIGNOFF FAIL corr_part (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt,
        levels, faults, record

Setup was +0.328 ns. Every other check passed.

Cause. The partition's ECO ran one round. Before it, its own timing read setup +0.189 ns and hold -0.049 ns on 19 endpoints. Its hold repair inserted 11 buffers and, once they were routed and extracted, hold read -0.040 ns. In the partition's first build with fixed bus registers (``part_bus_registers.rst``, at four threads), whose ECO started from the same figures but still ran without estimates for its new nets, it inserted 17 buffers and met hold. The repairs now give the nets they make placement estimates instead of no parasitics, which is closer for setup but, at the SRAMs' data inputs, credited the new hold buffers' wires with more delay than the routed wires have.

Fix. The partition's ECO runs again without estimates for its new nets (``ECO_ESTIMATES`` is set for the top's ECO alone), takes up to three rounds, each repaired from the extraction of the one before, and keeps the best round, judged in both sign-off modes (``flow/flow.mk``). Every round's global route accepts congestion and leaves the judgment to detailed routing and the round's violation count (``flow/common/eco.tcl``).

Three ECO runs on the partition's routed database of this attempt (its ``6_final.odb`` copied into a build of their own, eight threads) led to it:

======================================== ===================================================================
ECO                                      Outcome, the ECO's own timing of the routed and extracted layout
======================================== ===================================================================
Estimates, three rounds                  Round 2 stopped at its incremental global route with 5 nets to
                                         route (GRT-0116), since only the top's hooks accepted congestion
Estimates, three rounds, congestion      Round 1 hold -0.040 ns. Round 2 added 1 hold buffer for
accepted                                 ``A_DIN[31]``, which the repair read as met (+0.054 ns), and hold
                                         stayed at -0.040 ns; round 1 was kept
No estimates, three rounds, congestion   Round 1 inserted 17 hold buffers: setup +0.182 ns, hold +0.054 ns
accepted                                 in both modes; nothing left for round 2
======================================== ===================================================================

Why the repair reads a routed hold buffer at an SRAM's data input as enough when the extraction does not was not found. The next attempt starts again from an empty ``build/``.

After the attempt stopped, the top was built by hand in the same build as a development run (``make top-eco TOP_CORES=6``), for what it could show before the session ended. Its tree put the four partition pins within 0.003 ns at the slow corner at placement, against the new partition's views. Detailed routing came down slowly over the code SRAMs, to 265 violations after 15 iterations of about ten minutes each, and the run ended there, before its ECO; no sign-off figure of it exists.

Attempt 2
---------

Commit ``af9c208``, which adds the routing over the code SRAMs (``runs/top_route.rst``, Detailed routing over the code SRAMs, run F), made the same way. It started at 12:17:28 UTC and was stopped by hand during the partition's detailed routing, about 20 minutes in, before any sign-off run.

Cause. Run F's top, taken on to its ECO in a build of its own while the attempt ran, read setup -2.140 ns before the ECO (extracted, slow corner), on the register file's reads from ``u_register_port.request_addr`` into ``u_register_file.read_data`` and their weak drivers on long nets, and hold -0.158 ns. The ECO's rounds took setup to -1.306 and -0.393 ns, with hold +0.056 ns and no slew or capacitance miss. In its third round, setup repair crashed OpenROAD in the buffer-removal move (``Signal 11``, ``Resizer::estimateSlewsAfterBufferRemoval``, after ``RSZ-0075 makeBufferedNet failed for driver _11811_/Y``). The same ECO would have stopped the attempt's top.

Fix. The top's setup repair leaves buffer removal out (``TOP_ECO_SETUP_SEQUENCE`` in ``flow/top.mk``, ``ECO_SETUP_SEQUENCE`` in ``flow/common/eco.tcl``); the partition's ECO is unchanged.

Attempt 3
---------

Commit ``5f97314`` started at 12:37:08 UTC and was stopped by hand during the partition's detailed routing, about 25 minutes in, before any sign-off run.

Cause. Run F's top, its ECO run again with the new setup moves, read setup -1.306, -0.382, -0.138 and -0.150 ns after its four rounds (hold +0.051 ns), and kept round 3. Each round's repair read its worst path met (+0.140 and +0.103 ns on estimates in rounds 1 and 2), and the routed round did not: the worst path, from ``u_register_port.request_addr[6]`` to ``u_register_file.read_data[7]`` under the register port's one-period bound, ran from the register port south of the lower SRAM through the gap to the upper SRAM's north side and back, and the incremental global route took its rebuffered nets round the closed TopMetal1 through the west corridor, out to x 205 um and back, with seven buffers on those wires.

Fix. The ECO's global routes keep the keep-outs along the grid's stripes but leave TopMetal1 above the SRAMs' middle open (``flow/corr_top/eco_before_grt.tcl``); the route stage keeps the closure.

Attempt 4
---------

Commit ``d6188eb``, made the same way:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It started at 13:00:49 UTC and stopped at 14:43:47 UTC (the log's last write) with ``make: *** [Makefile:147: signoff-top] Error 1``.

The partition's whole run read ``SIGNOFF PASS corr_part: 29 passed`` (setup +0.334 ns, hold +0.065 ns), the same figures as a build of ``968cab3`` at eight threads that morning, and ``signoff run signoff/corr_part.toml --release`` on this build, from a clean checkout of ``b41b95a`` beside the lock, read ``SIGNOFF PASS corr_part: 30 passed``. The partition's inputs are the same at both commits.

The top's detailed routing reached 0 violations by itself at its 11th iteration (6491, 1880, 1659, 186, 110, 68, 13, 10, 10, 1, 0), and the route step took 10 min 19 s: the count of ``runs/top_route.rst``, run F, iteration for iteration, since the top's flow up to its ECO did not depend on which partition build gave the views. The ECO's four rounds read setup -1.249, -0.397, -0.206 and -0.033 ns and hold +0.047 to +0.053 ns, with 0 slew, capacitance and routing violations, and kept round 4. The top's whole run read:

::

    FAIL  slack        35 of 36 items passed, 61 s
        fail setup/func/slow_1p08V_125C: -0.032602 ns (at least 0), u_register_port.request_addr[6]$_DFFE_PN_/Q
            to u_register_file.read_data[7]$_SDFFCE_PP0P_/D; 1 of 6188 endpoints miss, by 0.0326 ns in all
    SIGNOFF FAIL corr_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Every other check passed, among them drc, lvs, routing (0 violations), ir (VDD 0.224%, VSS 0.272%), clocks (port skew of ``clk`` 0.208 ns and of ``host_clk`` 0.005 ns at the slow corner, clock slew 96.1 ps), power (184.7 mW) and goals. Hold was +0.052 ns at the fast corner. The run wrote the top's figures into the build's ``runs/signoff.csv``, which is not committed.

Cause. The route stage's TopMetal1 closure above the code SRAMs' middle sends the nets that cross the SRAMs there round them. The register port's one-period reads from ``request_addr`` into ``read_data`` run from the register port south of the lower SRAM to the status registers north of the upper one and back, so they cross both SRAMs twice, and their nets went out through the west corridor; the ECO's repairs read their own new nets met (+0.114 to +0.204 ns after each round) where the routed rounds did not.

Fix. The top's ECO repairs setup to a margin of 0.3 ns (``TOP_ECO_SETUP_MARGIN``, ``flow/top.mk``). The ECO of run F's top, which reaches the same routed database, then read -1.321, -0.414 and +0.038 ns after its first three rounds and stopped with nothing left to repair, and ``signoff run signoff/corr_top.toml --only slack`` on it read ``PASS slack 36 of 36`` (setup +0.0387 ns, hold +0.0502 ns). With six rounds at the margin of 0.1 the same ECO had read -0.019 ns at best (round 5).

Project checks on this build, run by hand after the stop (records only, not the release's):

- ``make scan-shift``: ``SCAN PASS`` at both levels.
- ``make flat-timing``: FAIL, on the same path (func, slow: setup -0.033 ns); func fast, shift slow and shift fast pass. The four partition ``clk`` pins lie within 0.048 ns at the slow corner (1.603 to 1.656 ns) and 0.020 ns at the fast corner (0.705 to 0.729 ns), against 0.107 ns. Every crossing meets setup (at least +2.977 ns slow) and hold (at least +0.240 ns slow and +0.024 ns fast, on P0 to the top's ``u_phase_loop.peak_word``). The top's registers spread 0.752 ns at the slow corner and 0.435 ns at the fast corner, and ``host_clk``'s 83 registers 0.010 ns; the whole run's clock skew figure is 0.716 ns, against 0.550 ns in release 1.1.
- ``make flat-timing-kit`` (the kit's later cell Liberty): FAIL. Func at the slow corner: setup -0.097 ns on the same read path. Func and shift at the fast corner: hold -0.013 ns on P0 into the top, ``u_part0/u_uplink.peak_out[30]`` to ``u_phase_loop.peak_word[30]``, which sign-off's view-based run reads at +0.06 ns and flat timing with the platform's Liberty at +0.024 ns. Shift at the slow corner passes. A release build must pass this target too, so the next attempt needs the top's setup margin to cover the kit's Liberty on that path (0.064 ns worse here) and more hold on the 16 top endpoints that the partitions launch into, of the 196 under 0.12 ns at the fast corner in sign-off's timing.
- ``make latency-synth latency-final``: ``LATENCY PASS``, 8 cycles from the ADC pins to the lag accumulators and 15 from a segment's end to the new phase in all four partitions.
- ``make fourstate-final``: ``FOURSTATE PASS``.
- ``make utilization``: partition 51.9% of the core at the floorplan (60.1% finished), top 52.6% of its own area at the floorplan (58.8% finished), both floorplan checks with 0 violations.
- ``make equiv-phase-loop`` was not run on this build.

After attempt 4, an ECO of run F's top with a setup margin of 0.4 ns and a hold margin of 0.12 ns for the whole top (in place of 0.05 ns), to cover the kit's Liberty, inserted 211 hold buffers in its first round (1,114 nets to route, against 38 buffers at 0.05 ns) and its detailed routing then held 1 to 3 violations for more than 64 iterations; it was stopped after about 30 minutes, within its first round. Then the ECO gave only the top registers that the partitions launch into (115 of them) 0.1 ns more hold uncertainty, during its repairs, and repaired setup to a margin of 0.4 ns (``flow/corr_top/eco_edits.tcl``, ``flow/top.mk``). On run F's top, at eight threads, its rounds read setup -1.355, -0.306, -0.107 and +0.152 ns and hold +0.045 to +0.051 ns, with 55 hold buffers in the first round, and 0 routing violations. ``scripts/flat_timing.sh --stage final --liberty kit`` on it (its own extraction) read setup +0.091 ns at the slow corner and hold +0.052 ns from P0 into the top at the fast corner; it still failed, on hold -0.040 ns inside that build's partition, ``u_profile.wdata_q[31]`` to a profile SRAM's ``A_DIN``, which is the partition of ``b85e0d3`` whose miss stopped attempt 1 and which the main branch's partition meets (+0.065 ns in attempt 4). Sign-off was not run on this ECO. Both changes are on the main branch for the next attempt.

Attempt 5
---------

Commit ``150e8e7``, which holds both changes, made the same way in a clean clone beside the lock (``git status`` clean after the lock was copied in):

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It started at 16:16:30 UTC. The stages' ends, from the build's file times and the log:

=============================================== ===========
Step                                            UTC
=============================================== ===========
Partition to its views, whole run's report      17:03:58
Top floorplan                                   16:53
Top placement                                   17:05
Top clock tree                                  17:07
Top global route                                17:10
Top detailed route (559 s)                      17:19
Top ECO's GDS                                   17:36
Top whole run's report                          17:51:30
=============================================== ===========

- The partition's whole run read ``SIGNOFF PASS corr_part: 29 passed``: setup +0.334 ns, hold +0.065 ns, IR drop 0.341%, 40.13 mW, mutants 96.7% and 95%, clock skew 0.201 ns, port skew 0.116 ns, clock slew 58.1 ps, 60.1% finished. Its ECO database was the same file, by checksum, as attempt 4's.
- The top's detailed routing reached 0 violations by itself at its 11th iteration (6491 at the first, then 10, 10, 1, 0 at the last four), the count of run F. The ECO's four rounds read setup -1.355, -0.306, -0.107 and +0.152 ns and hold +0.045 to +0.051 ns, and kept round 4.
- The top's whole run read ``SIGNOFF PASS corr_top: 30 passed``: setup +0.152 ns at the slow corner and +2.600 ns at the fast corner, hold +0.051 ns at the fast corner (+0.166 ns at the slow corner), IR drop 0.271% (3.26 mV), 184.75 mW (160.76 mW in the macros' views), clock skew 0.707 ns, port skew of ``clk`` 0.212 ns, clock slew 95.65 ps, mutants 90% and 95%, coverage 100% and 100%, bench 16 of 16 runs at 8 samples a cycle, 0 DRC and 0 router violations.
- ``make scan-shift``: ``SCAN PASS`` at both levels, 0 of 128 pattern bits wrong on every chain (partition chains of 1,449 and 1,448 flops; top chains of 5,796, 5,792, 2,426 and 83).
- ``make flat-timing``: PASS. Func, slow: setup +0.152 ns inside, +1.025 ns at the top's ports. Fast: hold +0.051 ns inside, +0.081 ns at the ports. The four partition ``clk`` pins within 0.048 ns at the slow corner and 0.020 ns at the fast corner, against 0.107 ns. The top's registers spread 0.743 ns at the slow corner and 0.437 ns at the fast corner, ``host_clk``'s 0.010 ns. Every crossing met: setup at least +2.989 ns (top to P0), hold at least +0.091 ns at the fast corner (P0 to the top, ``u_part0/u_uplink.rd_own_word[20]`` to ``u_readout.answer_word[20]``).
- ``make flat-timing-kit``: PASS. Setup +0.091 ns at the slow corner; hold at the fast corner +0.019 ns inside, +0.037 ns at the ports, +0.052 ns from P0 into the top.
- ``make latency-synth latency-final``: ``LATENCY PASS``, 8 and 15 cycles. ``make fourstate-final``: ``FOURSTATE PASS``.
- ``make utilization``: partition 51.9% at the floorplan (60.1% finished), top 52.6% (58.8% finished), 0 floorplan violations at both levels.

The whole runs wrote ``runs/signoff.csv`` in the build's checkout, committed as ``61516e0``. ``signoff run --release`` at both levels started at 18:01:47 UTC from a clean checkout of ``61516e0`` beside the lock with ``build/`` linked to the attempt's build, while ``make equiv-phase-loop``, the last step of ``make signoff``, was running. The machine was shut down before any of the three ended, and the build was lost with it, so attempt 5 gave no release verdict and no equivalence result.

Beside attempt 5, the same ECO at six threads on a scratch build (attempt 4's partition and run F's top) wrote the same ECO database, by checksum, as attempt 5's top, and ``signoff run --only slack`` on it read setup +0.152 ns and hold +0.051 ns.

Attempt 6: the release
----------------------

Commit ``61516e0``, which adds to ``150e8e7`` only attempt 5's ``runs/signoff.csv``, in a clean clone beside the lock on a new machine, with ``build/`` linked to an empty folder under ``/var/cache`` and an empty ``HOME`` (``git status`` clean after the lock was copied in):

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It started at 18:20:43 UTC and ended at 20:14:52 UTC with exit status 0, after 1 h 54 min. No step was rerun, and nothing was done by hand in the build while it ran. The steps' ends, from the build's file times and the log:

=============================================== ===========
Step                                            UTC
=============================================== ===========
Top floorplan                                   18:50:21
Partition whole run's report                    19:00:44
Top placement                                   19:02:18
Top clock tree                                  19:03:29
Top global route                                19:06:13
Top detailed route (9 min 34 s)                 19:15:48
Top ECO's GDS                                   19:33:24
Top whole run's report                          19:50:33
Project checks, equivalence last                20:14:52
=============================================== ===========

Its whole runs wrote a ``runs/signoff.csv`` equal to the committed one, so the clone's ``git status`` stayed clean. Every figure below equals attempt 5's.

- Partition: the placement script fixed its bus registers, the farthest 75.8 um (south entry), 78.8 um (north entry) and 84.7 um (south output) from its pins by its own measure, and the floorplan check, on the placed partition and again on the finished one (``make utilization``), read the same largest pin-to-register distances: 83.6 um on an entry bus (``rd_in``) and 117.9 um on an output bus (``rd_out``), against the specification's 200 um, with 0 violations. Its whole run read ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``: setup +0.334 ns slow, hold +0.065 ns fast, IR drop VDD 0.341% and VSS 0.112%, 40.13 mW, mutants 96.7% and 95%, clock skew 0.201 ns, port skew 0.116 ns, clock slew 58.1 ps, 60.1% finished.
- Top detailed routing: 0 violations at its 11th iteration by itself (6491, 1880, 1659, 186, 110, 68, 13, 10, 10, 1, 0).
- Top ECO: 55 hold buffers in round 1, 3 in round 2. Its rounds, each routed and extracted and timed in both sign-off modes:

  ======== ================ ============== ================ ==========================
  Round    Setup, func, ns  Hold, ns       Setup, shift, ns Slew and capacitance
  ======== ================ ============== ================ ==========================
  before   -2.140           -0.158         +26.557          4 and 3 violations
  1        -1.355           +0.045         +26.566          0 and 0
  2        -0.306           +0.051         +26.564          0 and 0
  3        -0.107           +0.051         +26.569          0 and 0
  4 (kept) +0.152           +0.051         +26.558          0 and 0
  ======== ================ ============== ================ ==========================

  Rounds 1 to 4 routed with 0 violations at their ends.
- Top whole run: ``SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. Setup +0.152 ns slow, +2.102 ns typical, +2.600 ns fast; hold +0.051 ns fast. IR drop VDD 0.224% (2.69 mV), VSS 0.271% (3.26 mV). 184.75 mW (160.76 mW in the partitions' and code SRAMs' views). Clock skew 0.707 ns; port skew of ``clk`` 0.212 ns and of ``host_clk`` 0.005 ns at the slow corner; clock slew 95.65 ps. Mutants 90% and 95%, coverage 100% and 100%, bench 16 of 16 runs at 8 samples a cycle. 0 router and 0 DRC violations.
- ``make scan-shift``: ``SCAN PASS`` at both levels; 0 of 128 pattern bits wrong on every chain (partition 1,449 and 1,448 flops; top 5,796, 5,792, 2,426 and 83).
- ``make flat-timing``: ``FLAT TIMING PASS`` in func and shift at the slow and fast corners. Func, slow: setup +0.152 ns inside, +1.025 ns at the top's ports. Func, fast: hold +0.051 ns inside, +0.081 ns at the ports. The partition ``clk`` pins at 1.603 to 1.656 ns slow (spread 0.048 ns) and 0.705 to 0.729 ns fast (spread 0.020 ns), against 0.107 ns. The top's registers 3.074 to 3.817 ns slow (0.743 ns) and 1.372 to 1.809 ns fast (0.437 ns); the partitions' registers 0.211 and 0.096 ns; ``host_clk``'s 83 registers 0.010 and 0.009 ns. Crossings: setup at least +2.989 ns (top to P0, slow); hold at least +0.091 ns (P0 to the top at the fast corner, ``u_part0/u_uplink.rd_own_word[20]`` to ``u_readout.answer_word[20]``), and at least +0.454 ns on every other crossing at the fast corner.
- ``make flat-timing-kit`` (the kit's cell Liberty 0.1.4): ``FLAT TIMING PASS``. Func, slow: setup +0.091 ns inside, +0.976 ns at the ports. Func, fast: hold +0.019 ns inside, +0.037 ns at the ports, +0.052 ns from P0 into the top. The top's registers spread 0.748 ns slow and 0.446 ns fast.
- ``make latency-synth latency-final``: ``LATENCY PASS``, 8 cycles from the ADC pins to the lag accumulators and 15 from a segment's end to the new phase in all four partitions, on both netlists. ``make fourstate-final``: ``FOURSTATE PASS``.
- ``make utilization``: partition 51.9% of the core at the floorplan (60.1% finished), top 52.6% of its own area at the floorplan (58.8% finished), both within 1% of the 52% target, 0 floorplan violations.
- ``make equiv-phase-loop``: ``EQUIV PASS phase_loop: 96 of 96 partitions proven against 24ae31d in 615 s``.

Release runs, from a second clean clone at ``61516e0`` beside the lock (``git status`` clean) with ``build/`` linked to the attempt's build, both started at 20:15:40 UTC, six jobs each:

::

    signoff run signoff/corr_part.toml --release -j 6 --out build/signoff/release-corr_part
    signoff run signoff/corr_top.toml --release -j 6 --out build/signoff/release-corr_top

================================== ================================================================================
Run                                Verdict
================================== ================================================================================
``corr_part`` release run          ``SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``, lock and record compared, ended 20:23:10
``corr_top`` release run           ``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults``, lock and record compared, ended 20:25:47
================================== ================================================================================

Beside the release runs, in the release build: ``make handoff bus-plan bus-plan-slack`` (``HANDOFF PASS`` at both levels, ``BUS PLAN PASS``, ended 20:22:49). It reads the databases and the whole runs' extraction and writes only under ``build/handoff`` and its own work folders. It wrote the hand-off views and the tables of the chapter Bus plan, and the layout pictures ``runs/corr_top_layout.png`` and ``runs/corr_part_layout.png`` from the ECO GDS of each level (``klayout -zz -r flow/corr_top/picture.py``).

Probes on the release build
---------------------------

These are measurements for the record, not sign-off checks and not part of ``make signoff``.

Stricter antenna deck. The kit's antenna deck counts a gate as protected by a diode that only a higher metal joins to it. A copy of the deck made by the sed script of ``signoff help closing`` (ihp-sg13g2), which credits a diode only where the metal up to the layer being judged already joins it to the gate, was run with KLayout in batch at one thread on each level's ECO GDS (``6_final.gds``): 0 items in the partition (4 min) and 0 items in the top (18 min), every rule of the deck evaluated. On attempt 4's top, whose ECO differed, the same deck found one gate, two gate polygons at x 645.6 um, y 398 to 401 um in the strip, at a cumulative ratio of 200.72 from Metal3 to TopMetal2 (Ant.b) against 200, within the 220 that the help lets stand.

Register skew of the top. Flat timing of the same top ECO database (the scratch build that wrote the same database as attempt 5's, and so as this attempt's), at the slow corner with the platform's cell Liberty, with every top register's clock arrival grouped by how it is clocked: 1,401 ungated registers outside the band leaves arrive at 3.074 to 3.698 ns (mean 3.321 ns), 998 registers behind clock gates at a mean of 3.366 ns, and the 29 registers behind the band buffers that ``flow/corr_top/clock_bands.tcl`` splits off a leaf are the latest, at a mean of 3.68 to 3.74 ns and at most 3.817 ns. One of them, ``u_readout.fifo[4].entry[*]``, hangs behind ``clkbuf_leaf_26_clk`` (0.416 ns) and its band buffer ``clkbuf_leaf_26_clk_band1`` (0.309 ns) in series and then a gate copy. The late groups are the readout FIFO, the register file (27 registers at 3.6 ns), the code store (51 at 3.6 ns), the sequencer and the phase loop. The tree does not rebalance a leaf after the band split, and the band buffer's delay adds to the leaf buffer's. That, not the spine, gives the 0.743 ns spread; it is open.
