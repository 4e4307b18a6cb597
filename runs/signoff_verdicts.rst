Whole sign-off runs
===================

``signoff run signoff/NAME.toml --record`` (signoff 1.6d), every check, both modes, on the partition's ECO database and the second routed top of the earlier outline after its ECO with edits, and a partial run of the top in the locked outline before its ECO. Excerpts of each run's report.json; the figures are also in ``signoff.csv``.

Release 1.1
-----------

The top of release 1.1 (try R, ``top_rtl_closure.rst``), ``signoff run signoff/corr_top.toml -j 8 --record`` from a checkout beside the lock with ``build/`` linked to the release build: ``SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. Excerpts of its report::

    slack       setup/func/slow_1p08V_125C   0.15918 ns, prof_ready to u_readout.prof_data[43]
                hold/func/fast_1p32V_m40C    0.049118 ns, u_readout.fifo[1].entry[30] to u_readout.fifo[7].entry[30] (SCD)
    ir          drop/VDD 0.23642 % (2.84 mV), drop/VSS 0.19642 % (2.36 mV)
    clocks      slew/func/typ 97.451 ps; port skew 0.22643 ns (clk), 0.38623 ns (host_clk) at the slow corner
    electrical  0 pins over at every corner; worst capacitance 288.2 fF (at most 300), worst code SRAM input slew 0.426 ns (at most 0.5952)
    mutants     all 90 % (27 of 30), control 95 % (19 of 20); survivors 8, 13, 22 and control 101, as in release 1.0
    goals       die_area_um2 4.6131e+06 (at most 4.616e+06), bench_samples_per_cycle 8

The release runs of both levels are in ``release_1_1.rst``. The partition's release run read ``SIGNOFF PASS corr_part: 30 passed`` with the figures of its earlier runs below.

corr_part
---------

Verdict ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, ``signoff run signoff/corr_part.toml -j 4 --record`` on the partition rebuilt on the platform's technology and cell LEF, with its own bench (``tb/part_tb.sv``, 7 runs) as its design bench and no extra bench, and the power sources of the new outline. The outline goal (die at most 946,200 um2) passed at 946,146 um2.

Figures: setup +0.384 ns (func, slow), hold +0.072 ns (func, fast), IR drop VDD 0.31% and VSS 0.11%, clock latency 1.709 ns, skew 0.209 ns, port skew 0.154 ns, clock slew 62 ps, power 42.0 mW in the workload run, cell area 417,062 um2, utilization 60.65%, coverage 100% of lines and branches, mutants 26 of 30 and 19 of 20. Survivors: four lost resets (``u_uplink.send_d``, ``u_peak.ready``, ``u_profile.answer_d1``, ``u_peak.magnitude_valid``), each fed only by reset registers and cleared within three edges of any reset of the specified length, and in the control draw ``u_rotator.angle_step`` inverted, which moves the angle's advance by one cycle while every direction bit is taken from the same value.

The earlier run, on the partition built with the kit's technology LEF, with the top bench as design bench and the partition's bench as an extra bench:

Figures: setup +0.383 ns, hold +0.072 ns, IR drop 0.335%, clock latency 1.710 ns, skew 0.209 ns, power 41.6 mW, cell area 417,062 um2, utilization 60.65%.

Mutants::

    PASS  mutants      2 of 2 items passed
        note: all: 73.3% by the design's own bench alone, which is what binds at a release
        note: survivor 0 (all): rtl/part/uplink_stage.v:55: u_uplink.send_d is never reset
        note: survivor 1 (all): rtl/part/peak_track.v:58: u_peak.ready is never reset
        note: survivor 13 (all): rtl/part/profile_bank.v:168: u_profile.answer_d1 is never reset
        note: survivor 26 (all): rtl/part/peak_track.v:24: u_peak.magnitude_valid is never reset
        note: survivor 106 (control): rtl/part/rotator.v:108: u_rotator.angle_step inverted as the condition of 'angle <= angle_next;', in the logic of u_rotator.angle

26 of 30 are caught (86.7%, bar 85%) and 19 of 20 in control logic (95%, one set aside by the tool as a RAM-only change and redrawn). The partition bench's runs catch the four survivors of the run before it, which the top bench cannot reach: ``resets`` the reset synchronizer's second stage without its reset (the bus outputs must be 0 before the next edge after ``rst_n`` falls), ``hold`` the lag array's clock-gate enable stuck at 1 and its test enable stuck at 0 (the accumulators hold between a dump and the next segment start, and keep adding while ``test_mode`` is 1), and ``drain`` a read in a pixel's first segment (at most LAGS drains of the filling bank may meet another access). Each was first shown to fail its run on a hand-made copy of the RTL with the same change. The four survivors left lose a reset that every reset of the specified length makes up for. A release run (``--release``) counts the design's own bench alone, which reads 73.3% here; no release run was made.

The run before the partition bench (same database, same figures) was ``SIGNOFF OPEN`` on mutants at 22 of 30 (73.3%).

corr_top
--------

Release 1.0's whole runs and release runs of both levels (commit ``24ae31d``, the same layout as try U below, with the same figures) are recorded in ``release_1_0.rst``: the partition ``SIGNOFF PASS``, the top ``SIGNOFF FAIL`` on slack and record.

Try U after its ECO (``runs/top_outline.rst``, commit ``24ae31d``, ``make top-eco TOP_CORES=6`` from the floorplan). ``signoff run signoff/corr_top.toml -j 6`` with every check but drc, mutants and record, about 6 minutes.

Verdict ``SIGNOFF FAIL corr_top (not signed off): 27 passed; failed: slack``. Electrical now passes (T: 9 slow pins and 4 nets over 300 fF), as do antenna, clocks (worst slew 112.4 ps at the typical corner), routing, LVS, IR drop, gate-level simulation, levels and goals. Failed::

    slack       setup/func/slow -0.242 ns, u_sequencer.running to u_sequencer.pixels[31], 8 of 6,050 endpoints
                (pixels[29] to [31] and u_phase_loop.stage4[35] -0.176 ns, stage4[53] -0.035 ns)

The pixel counter's path: synthesis folded the counter's enable (``complete``, which comes from ``running`` through about 2.0 ns of control logic and long nets behind buf_8) into the carry-in of its 32-bit ripple incrementer, so the whole carry chain (about 4.3 ns) follows the enable. The phase loop's stage3 to stage4 path, -0.553 ns on T, is at -0.176 ns with the chains gone. Figures: hold +0.051 ns (func, fast), IR drop 0.236% (2.83 mV), power 191.5 mW, cell area 302,832 um2, wire 1,062 mm, clock latency 2.596 ns, skew 0.793 ns, port skew 0.427 ns, die 4,613,112 um2.

Try T after its ECO (``make top-eco``, four rounds in about 25 minutes at six threads; S2's first round had not ended after more than an hour). ``signoff run signoff/corr_top.toml -j 8`` with every check but drc, mutants and record, about 5 minutes. A run of drc alone beside it (``--only drc``, ``-j 4``, 967 s) passed 3 of 3 items, the partitions and the SRAMs as black boxes and density not checked, as the command notes.

Verdict ``SIGNOFF FAIL corr_top (not signed off): 26 passed; failed: slack, electrical``. Passed among others: antenna, clocks (worst slew 113.9 ps at the typical corner), routing, LVS, IR drop, gate-level simulation, levels and goals. Failed::

    slack       setup/func/slow -0.553 ns, u_phase_loop.stage3[41] to u_phase_loop.stage4[43], 26 endpoints
    electrical  slew/slow 9 pins over, worst u_code_store.u_bank0/1.u_macro/A_DIN[3] 0.774 ns (at most 0.595)
                capacitance/slow 4 pins over, worst _12536_/Y 326.5 fF (at most 300)

The ECO's rounds read setup -0.654, -0.577, -0.585 and -0.553 ns and hold -0.024, +0.035, +0.049 and +0.006 ns after each round, with 24, 9, 6 and 9 slow pins; it named the code SRAMs' ``A_DIN[3]`` and bank 0's ``A_DIN[35]`` as slow inputs it could not mend. Figures: hold +0.006 ns (func, fast), IR drop 0.241% (2.89 mV), power 191.5 mW, cell area 308,042 um2, wire 1,114 mm, clock latency 2.593 ns, skew 0.834 ns, port skew 0.462 ns, die 4,613,112 um2.

Top of try T (``runs/top_outline.rst``), the same outline and placement as S2 with no clock net across a code SRAM and antennas repaired on global routes, before its ECO. The same partial run as for S2 below (every check but drc, mutants and record, ``-j 4``, on a copy of the configuration that names ``base/6_final``), about 5 minutes.

Verdict ``SIGNOFF FAIL corr_top_base (not signed off): 25 passed; failed: antenna, slack, electrical``. Clocks now pass: the worst clock slew at the typical corner is 115.66 ps at ``u_readout.fifo[13].entry[47]/CLK``, 0 of 2,440 pins over 150 ps (S2 811 ps, 92 pins over). Failed::

    antenna     15 nets (S2 79), worst ratio 446.87 (Metal5 at _15416_/A2)
    slack       setup/func/slow -2.971 ns, u_register_port.request_addr[6] to u_register_file.read_data[1]
                (host_clk to clk, maximum delay), on nets of 0.29 and 0.32 pF behind an inv_1 and a buf_1;
                phase loop -0.671 ns, u_phase_loop.stage3[42] to stage4[35]
                hold/func/fast -0.078 ns, u_part0/peak_out[9] to u_phase_loop.peak_word[9], 18 endpoints
    electrical  21 pins over 300 fF (worst place7525/X 393.7 fF), 13 slow pins (code SRAM A_BM[34] 2.187 ns),
                scan_out[2] and scan_out[3] unbuffered

Figures: IR drop 0.238% (2.86 mV), power 191.5 mW, cell area 305,496 um2, wire 1,116 mm, 0 router violations, clock latency 2.596 ns, port skew 0.310 ns (clk) and 0.472 ns (host_clk, S2 0.165 ns, since the band buffers on host_clk leaves are not balanced against the others), die 4,613,112 um2. The ECO stage was started on this database; it had not ended when this state was recorded.

Try S2, the run before:

Top of try S2, routed in the locked outline (``top_outline.rst``), before its ECO. ``signoff run`` on a copy of ``signoff/corr_top.toml`` that names the route stage's final database (``base/6_final``) instead of the ECO's, every check but drc, mutants and record, ``-j 6``, about 4.5 minutes. Not a whole run and not recorded.

Verdict ``SIGNOFF FAIL corr_top_base (not signed off): 24 passed; failed: antenna, slack, clocks, electrical``. Passed among others: routing (0 router violations), LVS, IR drop (0.25%, 3.0 mV), grid, macros, parasitics, crossings, equivalence, RTL comparison, gate-level simulation, power, levels and goals (die 4,613,112 um2 against at most 4,616,000). Failed, each of them what the ECO stage repairs::

    antenna     79 nets break an antenna rule, worst ratio 612.56 (Metal5 at _15432_/A)
    slack       setup/func/slow -0.479 ns, u_phase_loop.stage3[41] to u_phase_loop.stage4[53], 23 endpoints
                hold/func/fast -0.258 ns, u_part0/peak_out[12] to u_phase_loop.peak_word[12], 22 endpoints
    clocks      slew/func/typ 811 ps (at most 150) at u_phase_loop.peak_word[9]/CLK, 92 of 2440 pins
    electrical  scan_out[2] and scan_out[3] meet logic with no buffer

Figures: power 191.7 mW (168.1 mW in the macros' views), cell area 304,874 um2, wire 1,104 mm, clock latency 2.597 ns, port skew 0.219 ns. The ECO stage (``make top-eco``) was started on this database; its first round's routing with antenna repair had not ended when this state was recorded, so no whole run of the top was made.

The run below is of the earlier outline (1105.44 x 4324.32 um), whose die is over the outline locked at the RTL freeze.

Run 2 after its ECO with edits (``runs/top_route.rst``, ECO D), ``signoff run signoff/corr_top.toml -j 6 --record``, made again once the partition's run passed.

Verdict ``SIGNOFF OPEN corr_top (not signed off): 29 passed; open: mutants``. Passed: every check but mutants, among them slack at every mode and corner, clocks (slew at the typical corner, port skew), electrical, routing, LVS, DRC (KLayout decks), IR drop, parasitics, crossings, equivalence, RTL comparison, gate-level simulation and levels (the partition's run says PASS on the same GDS and RTL).

Figures: setup +0.016 ns (func, slow; ``u_adc_frontend.sync_seen`` to ``u_code_store.code_word[13]``), hold +0.051 ns (func, fast), IR drop 0.392% with supplies at the TopMetal2 strap ends only, clock latency 2.477 ns, skew 0.994 ns, port skew 0.229 ns, power 191 mW (166 mW in the macros' views), cell area 307,223 um2, wire 959 mm.

Open item, in ``signoff/pending``::

    mutants     all        80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The survivors are ``u_part1.u_uplink.send_d`` and ``u_part3.u_rotator.feed_busy`` without reset, ``u_part3.u_reset_sync`` with its ``test_mode`` select inverted, ``u_part2.u_lags.seg_open`` held at 1, ``u_part1.u_lags.u_acc_gate`` enable stuck at 1, and a profile RAM read in ``u_part1``'s first segments. The partition bench's runs catch the last four kinds at the partition's ports (the select inversion was shown on a hand-made copy of the RTL too), but an extra bench of the partition does not count at the top. The run before this one read ``SIGNOFF OPEN`` with mutants and levels open, the partition's run being open then; every figure was the same.

The run before it, on ECO C (same edits, edits made before the global router's incremental start), was ``SIGNOFF FAIL``: 38 of the split FIFO leaves' nets had no wires (routing, LVS and parasitics failed) and the four pending rows of the wells, TV1.a, clock slew and SRAM input slew no longer matched anything. Those rows are gone from ``signoff/pending``.

The second routed top before these edits (run 2 after its first ECO) was ``SIGNOFF OPEN`` with these items open besides mutants and levels: NW.b1 (64), NBL.d (35) and NBL.c (9) beside the code SRAMs, TV1.a (56) in the channels, FIFO flop clock slew 568.58 ps at the typical corner (247 of 2,440 pins over 150 ps), and the code SRAMs' A_DIN[1] at 0.7952 ns against 0.5952 ns; setup was +0.004 ns and hold +0.051 ns.
