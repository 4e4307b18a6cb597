# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top routed, release 1.7](runs/corr_top_layout.png)

The routed top of release 1.7 (`runs/corr_top_layout.png`, drawn by `flow/corr_top/picture.py` from the GDS of its ECO database in the release build): the strip with the code SRAMs at the south and the four partitions stacked north of it. `runs/corr_part_layout.png` shows the routed partition.

## Release 1.7

Both levels are signed off as the requirements define it (Verification and sign-off). Release 1.7 is commit `d90b893` (`runs/release_1_7.rst`), which adds to the commit built, `365449f`, only the `runs/signoff.csv` that its build wrote. From a clean checkout of `365449f` beside the lock, with `build/` linked to an empty folder and an empty `HOME`,

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

ran uninterrupted from 19:38:21 to 21:54:10 UTC on 27 December 2026 and exited 0. It built both levels from synthesis to GDS, the ECOs included, read `SIGNOFF PASS corr_part: 29 passed` and `SIGNOFF PASS corr_top: 30 passed`, and passed every project check that it runs: scan shift, flat timing with both cell Liberty revisions, the latency testbench on the synthesized and final netlists, the four-state reset simulation, utilization, the phase loop's equivalence proof and the stricter antenna deck on both levels' GDS. From a second clean checkout of `d90b893` beside the lock, with `build/` linked to that build, `signoff run --release` read **`SIGNOFF PASS corr_part: 30 passed`** and **`SIGNOFF PASS corr_top: 31 passed`**, the lock and the record compared.

Release 1.7 mends the antenna faults of release 1.6's top GDS, 10 nets over the kit's cumulative limit of 200 under a stricter copy of the kit's deck, up to 552 on Metal4 at `smp_in[21]` of P1 to P3, which sign-off's antenna check does not see because it reads the partitions and SRAMs as abstracts (`runs/antennas.rst`). Every input of both levels but the clocks now has an antenna diode near its pin, and each gate that an input drives and each SRAM input has one beside it where legalization leaves it within 20 um. `make antenna-strict` runs that deck on both levels' final GDS and `make signoff` runs it last: on the release build it reads `ANTENNA PASS corr_part: 0 gates over 220, 0 over the limit of 200 and up to 220 standing` and `ANTENNA PASS corr_top: 0 gates over 220, 2 over the limit of 200 and up to 220 standing`, the two transistor gates of one input of a top-level clock gate at 201.2 on Metal3, within the 220 that may stand. Against release 1.6 the change is in the flow and the project's checks alone; the RTL, constraints, tests and sign-off configurations are those of release 1.6.

The top's route stage read setup +0.288 ns and hold +0.001 ns before its ECO, its global route overflowed by 155 at the code SRAMs' pin edges, where their input diodes stand, and its detailed routing reached 0 violations by itself at its 28th iteration. Sign-off reads setup +0.439 ns and hold +0.056 ns at the top, +0.180 and +0.062 ns at the partition. No ECO script or metal change of an earlier release is set aside: the ECO stage and its hooks are those of the main flow.

Releases 1.6 and 1.7 have the RTL of release 1.5, which mended three faults at the ports of release 1.3 (chapter Design review, R7 and P1). Each has a test that fails on the RTL of `e2db65a` and passes on the RTL of the release:

- A clk reset just after the register port's acknowledge no longer lets the clk side execute and acknowledge the request again: the request to the clk side falls once the acknowledge is seen, and `reg_ack` is held by the registered `reg_req` until the clk side's acknowledge has fallen. Test: bench run `resets`, 40 trials of `rst_n` 1 to 3 clk cycles after the acknowledge with a host that starts its next access as soon as `reg_ack` falls, and a handshake monitor on every run.
- A host reset during a write no longer reloads the request fields under the clk side's execute: they load only when the host side takes a new request, out of reset. Test: bench run `resets`, 60 trials of `host_rst_n` across the 20 ns after the write is registered, with the bus in reset showing a write of CONFIG, with and without `reg_req`.
- At LAGS 25 to 32, a dump an odd number of cycles after a writing one no longer corrupts the previous segment's last lags: each rotator stage is timed from the entry of its own lag, and at LAGS 32 the profile bank takes a read that meets the other segment's last write first and holds the write a cycle. Test: `make bench-lags` (`tb/part_lags_tb.sv`, the partition at LAGS 32), 24 of whose 37 runs fail on `e2db65a`.

## History

Release 1.6 (commit `f7480da`, `runs/release_1_6.rst`) signed off both levels from one uninterrupted `make signoff` of the release commit (04:15:04 to 06:48:36 UTC on 27 December 2026) and release runs that read `SIGNOFF PASS` at both levels (30 and 31 passed), with every figure equal to release 1.5's: setup +0.660 ns and hold +0.057 ns at the top, +0.345 and +0.067 ns at the partition. Its top GDS breaks the kit's antenna limit on 10 nets under the stricter deck, up to 552 on Metal4, which neither sign-off nor its build ran; release 1.7 mends them. Its build is not on this machine, so those figures were not taken again here.

Release 1.5 (commit `e819dd7`, `runs/release_1_5.rst`) is not signed off as the requirements define it (Verification and sign-off: one `make signoff` from a clean checkout that reads `SIGNOFF PASS` at every level, with the project's checks passing). Its `make signoff` from a clean checkout of `53bbc6c` read `SIGNOFF PASS corr_part: 29 passed` and then stopped in the top's whole run on sign-off's port buffer item (`scan_in[3]` reached a scan flop with no cell between). In the same build, at `33914d7`, whose only change to the flow makes the top's ECO buffer such inputs, `make top-eco` ran the top's ECO stage again and the top's whole run read `SIGNOFF PASS corr_top: 30 passed`; the project's checks followed on that build, utilization after the fix of its scan rule in `0a314ba`, and `signoff run --release` read `SIGNOFF PASS` at both levels (30 and 31 passed). The checkout of that build was moved to the fix while the top's first whole run was still running. Release 1.6 is the same design built and signed off by one uninterrupted run.

Release 1.4 was attempted with the third plan for the partition's entry paths and was not made (`runs/release_1_4.rst`). In attempt 2 (commit `d91ca31`) the partition met the specification's 200 um on every entry path and signed off, but the top built on it overflowed global routing by 165 and ended its ECO at setup -0.213 ns; commit `b210ac7` took the plan off the flow again. The ECO's fix from those attempts stays: a violating pin that the slew report names without the backslashes of the database's bit indices is found (`flow/common/eco.tcl`, `7f58bc7`). The third plan for the top's register spread, `TOP_CLOCK_RETRIM=1` (`flow/corr_top/config.mk`), is on the main branch and off by default.

Release 1.3 (commit `31e1c3e`, `runs/release_1_3.rst`, attempt 2) signed off both levels from one uninterrupted `make signoff` from a clean checkout of `7c83d26` (05:33:50 to 08:24:01 UTC on 26 December 2026) and release runs that read `SIGNOFF PASS` at both levels (30 and 31 passed). It mended the findings of a review of release 1.2: the register file's read multiplexer was taken off the clock-domain crossing by read-select registers, the top's nets were held to a transition limit of 1.0 ns, global routing ran 100 congestion iterations under the TopMetal1 closure (overflow 12, against 417), each band of the strip got a clock root before its tree (registers spread 0.407 and 0.213 ns, against 0.743 and 0.437), the phase loop's proof was made independent of the sources' folder, and bench run `stream` reached the readout's skid case. Its top read setup +0.284 ns and hold +0.052 ns. Attempt 1, at `d46e5d1`, stopped in flat timing with the kit's later cell Liberty (setup -0.022 ns), and the ECO's setup margin was raised from 0.1 to 0.3 ns for attempt 2.

Release 1.2 (commit `61516e0`, `runs/release_1_2.rst`, attempt 6) signed off both levels from one uninterrupted `make signoff` (1 h 54 min) and release runs that read `SIGNOFF PASS` at both levels (30 and 31 passed). It put the four partition `clk` pins within 0.048 ns at the slow corner with a clock spine of repeaters, fixed the partition's bus registers beside their pins, routed the top to 0 violations by itself, judged the ECO's rounds in both sign-off modes, registered `prof_ready` at the port, and added the phase loop's equivalence proof. Its top's route stage read setup -2.140 ns before four ECO rounds brought it to +0.152 ns; its global route overflowed by 417, and its top's registers spread 0.743 ns. It took six attempts: attempts 1 to 4 stopped on a partition hold miss, an ECO crash, an ECO detour and a top setup miss of 0.033 ns, each fixed in a commit before the next, and attempt 5's build was lost when the machine was shut down.

Release 1.1 (commit `f6c87fd`, `runs/release_1_1.rst`) read `SIGNOFF PASS` at both levels in its release runs, but not from one uninterrupted `make signoff`. Its partition was built by `make signoff` in a clean clone; its top was built in the same build from synthesis to its ECO at commit `926b12b` by `make top-eco`, and its project checks were run by hand; `signoff run --release` read `SIGNOFF PASS` at both levels (30 and 31 passed). Its top's setup was +0.159 ns, hold +0.049 ns; its partition `clk` pins were 0.312 ns apart at the slow corner, and its top's detailed routing stopped at its 30th iteration with 21 violations that the ECO routed.

Release 1.0 (commit `24ae31d`, `runs/release_1_0.rst`) signed off the partition only; its top missed setup by 0.242 ns. Release 1.1's top met it because the sequencer's two 32-bit counters count from registered events, the phase loop's paired CORDIC stages form their second iteration for both signs of the first, the flops of one register share their reset tie (which pays for the phase loop's area), detailed routing stops at its 30th iteration, and the ECO keeps its best round (`runs/top_rtl_closure.rst`).

## Targets and results

Figures name the run that gave them; run records are in `runs/`. Every figure in this table is of release 1.7 (commit `d90b893`). "Release run" means `signoff run --release` on the build of release 1.7, and "release build" that build, made by its one `make signoff` (`runs/release_1_7.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.180 ns slow, hold +0.062 ns fast | release run of `corr_part` |
| Core clock, top | 7.518 ns | setup +0.439 ns slow, +1.991 ns typical, +2.554 ns fast; hold +0.056 ns fast | release run of `corr_top` |
| Flat timing of the whole block, both modes, slow and fast corners | no violation | func setup +0.180 ns internal, +0.752 ns at the top's ports; hold +0.056 ns internal, +0.116 ns at the ports; with the kit's later cell Liberty setup +0.040 ns, hold +0.039 ns | `make flat-timing flat-timing-kit`, release build |
| Static IR drop, partition | 1.5% a rail | VDD 0.27% (3.25 mV), VSS 0.14% (1.64 mV) | release run of `corr_part` |
| Static IR drop, top | 1.5% a rail | VDD 0.18% (2.20 mV), VSS 0.20% (2.41 mV) | release run of `corr_top` |
| Clock slew, top, typical corner | 150 ps | 124.7 ps | same |
| Port skew, top | clk 0.5 ns, host_clk 0.6 ns | clk 0.194 ns, host_clk 0.007 ns | same |
| Clock arrival at the four partition clk pins | within 0.107 ns | 0.066 ns apart at the slow corner, 0.032 ns at the fast corner; every crossing between neighbours and with the top meets setup (at least +3.337 ns) and hold (at least +0.081 ns, P0 to the top at the fast corner) | `make flat-timing`, release build |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles on the synthesized and final netlists | `make latency-synth latency-final`, release build |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same netlists) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.0 in every run of the bench | bench check of the release run of `corr_top` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,341 at LAGS 24 (18,711 synthesized cells in all) | release run of `corr_part` (its synthesis figures); the count was first taken in `runs/trial_synthesis.rst` |
| Utilization, instances at the floorplan over the own area | 52% | partition 52.2% (60.8% finished, fill left out); top 52.8% (60.5% finished) | `make utilization`, release build |
| Outline, partition | at most 946,200 um2 | 1065 x 888.4 um, 946,146 um2 | release run of `corr_part` |
| Outline, top | at most 4,616,000 um2, tall rectangle near 1:4 | 1080.00 x 4271.40 um, 4,613,112 um2 (1:4.0), 0 router and 0 DRC violations | release run of `corr_top` (goals), `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 4.52 um (7.46 north of P3) | same |
| Mutants caught, all / control | 85% / 70% | partition 96.7% / 85% (29 of 30, 17 of 20) with its own bench alone; top 90% / 95% (27 of 30, 19 of 20) | release runs of both levels |
| Coverage, lines / branches | 90% / 90% | partition 98.7% / 98.7%, top 99.5% / 99.5%; the lines left are the profile bank's held write, which occurs only at LAGS 32 and which `make bench-lags` reaches | same |
| Scan shift through every chain | all bits | 0 of 128 pattern bits wrong on every chain: partition 2 chains (1,461 and 1,460 flops), top 4 chains (5,844, 5,840, 2,439 and 85 flops) of the final netlists | `make scan-shift`, release build |
| Power, workload run | | top 184.0 mW (160.1 mW in the partitions' and code SRAMs' views), partition 39.9 mW | release runs |
| Antenna ratio on the GDS, partitions' and SRAMs' metal included | 200 (up to 220 may stand) | sign-off's check 0 nets at both levels; stricter deck: partition 0 gates over 200, top 0 over 220 and 2 transistor gates at 201.2 | release runs; `make antenna-strict`, release build |

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT`). Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the benches at both levels, the partition's bench at LAGS 32, coverage, mutants, the latency testbench, the four-state reset simulation, the partition's flow through placement with its floorplan check, and the early sign-off runs of both levels. Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases` (top) and `tests/part_cases` (partition) from the reference model |
| `make bench` | The sign-off bench check at both levels: the top bench `tb/corr_tb.sv` and the partition's own bench `tb/part_tb.sv` |
| `make coverage-part`, `mutants-part` | Coverage and mutants of the partition, with its own bench |
| `make bench-lags` | The partition at LAGS 32 (`tb/part_lags_tb.sv`): second dumps 64 to 77 cycles after a writing one. Sign-off's benches hold the design at its default parameters and build its mutants at them, so this bench runs outside sign-off |
| `make part-place`, `part-grt`, `part-route`, `part-final` | The partition's flow by stage, in `build/corr_part` |
| `make part-eco`, `part-abstract` | The partition's ECO stage and its views (LEF, one Liberty view a corner, each from its own session) |
| `make top-place`, `top-grt`, `top-route`, `top-final`, `top-eco` | The top's flow by stage, in `build/corr_top`, and its ECO stage (layout edits and up to four repair rounds) |
| `make top-placement-picture`, `top-picture` | The top's picture after its clock tree, and of its final layout |
| `make power-sources` | Writes the power sources of both levels' sign-off configurations from the top's floorplan |
| `make check-floorplan`, `check-floorplan-top` | The floorplan and scan checks of each level, with the partition's bus registers held beside their pins |
| `make check-entry-paths` | The partition's entry paths (port buffer, delay cell, routed wire) and bus registers against the specification's 200 um, on its final layout. Not yet met, so neither `make ci` nor `make signoff` runs it |
| `make latency`, `fourstate` | Latency testbench and four-state reset simulation on RTL |
| `make equiv-phase-loop` | Proves `rtl/top/phase_loop.v` equivalent to the phase loop of release 1.0 (`PHASE_LOOP_REF`, default `24ae31d`) with eqy, in `EQUIV_OUT` (default `build/equiv_phase_loop`). It took four to eight minutes at two jobs in the runs of `runs/phase_loop_equivalence.rst` and is not part of `make ci` |
| `make scan-shift`, `flat-timing`, `flat-timing-kit`, `latency-synth`, `latency-final`, `fourstate-final` | Scan shift through every chain, flat timing of both levels (the kit's later cell Liberty with `-kit`), latency and four-state reset on the synthesized and final netlists |
| `make clock-spread` | Flat timing in functional mode with the top's register spread judged against the specification's bound. Not yet met, so `make signoff` does not run it |
| `make antenna-strict` | The stricter copy of the kit's antenna deck on each level's final GDS, which credits a diode or driver only where the metal up to the layer being judged already joins it to the gate. The top's GDS holds the partitions' and SRAMs' own metal, which sign-off's antenna check reads as abstracts. A ratio up to 220 against the limit of 200 passes and is listed, as the closing notes of `signoff help closing` allow. About half an hour on the top. `make antenna-strict-test` runs it on two small layouts, a gate under a Metal1 plate without and with a diode, and needs the first to fail |
| `make utilization` | Utilization of each level on the specification's basis, with the finished figure beside it |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty a corner, netlist, SPEF a corner, SDC a mode, manifest) under `build/handoff/LEVEL` |
| `make bus-plan`, `bus-plan-slack` | The bus plan tables from the final top, and their slack from flat timing's views |
| `make signoff` | Every level from a clean build to GDS, the sign-off runs and the checks above. A release build adds `SIGNOFF_RECORD=--record`, so that its whole runs write `runs/signoff.csv` |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes. The top's flow runs at six threads (`TOP_CORES`), the partition's at eight (`NUM_CORES`); a run repeats exactly only at the same count. For release 1.0 on this machine, `make signoff` took 2 h 37 min from an empty `build/` to the end of the top's whole run (partition 44 min to its whole run, top 1 h 35 min to its ECO's GDS). Release 1.2's build (attempt 6) took 1 h 54 min for the whole `make signoff`, 1 h 30 min of it to the end of the top's whole run. Release 1.3's (attempt 2) took 2 h 50 min while development runs of the top shared the machine; its attempt 1, alone, reached the top's whole run in 1 h 40 min. Release 1.5's reached the top's first whole run in 1 h 36 min, with CI runs beside it for part of the time. Release 1.6's took 2 h 33 min for the whole `make signoff`, alone on the machine, 2 h 12 min of it to the end of the top's whole run. Release 1.7's took 2 h 16 min, alone on the machine, 1 h 52 min of it to the end of the top's whole run and 9 min for `make antenna-strict` at the end.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan, port budgets and the final outline.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline, channels, service channel, power grid and their derivation.
- `doc/bus_plan.rst`: the buses and service nets between the strip and the partitions, with the tables from the build of release 1.7.
- `doc/integration.rst`: what chip integration needs, with the open items.
- `doc/design_review.rst`: the review findings and the tests that cover them, among them the review of the top's second outline, the reviews of releases 1.1 and 1.2 with what release 1.3 did about the latter, and the faults at the ports that release 1.5 mends.
- `runs/`: the record of the runs that decided something (`runs/index.rst`), among them the releases (`runs/release_1_7.rst` with its one `make signoff`, the project's checks, release runs and a table against release 1.6, `runs/release_1_6.rst` with its one `make signoff`, the project's checks and release runs, `runs/release_1_5.rst` with its build, the top's ECO run again, the project's checks, release runs, mutants and a before-and-after table against release 1.3, `runs/release_1_4.rst`, the attempts at a release 1.4 that was not made, `runs/release_1_3.rst` with its development runs, two attempts, release runs, a before-and-after table against release 1.2 and the trials at the register spread, `runs/release_1_2.rst` with its six attempts, `runs/release_1_1.rst`, `runs/release_1_0.rst`), the antenna diodes and their trial builds (`runs/antennas.rst`), the clock spine of repeaters (`runs/top_clock_spine.rst`), the partition's fixed bus registers (`runs/part_bus_registers.rst`), the top's last setup misses (`runs/top_rtl_closure.rst`), the tries at the new outline (`runs/top_outline.rst`), the sign-off runs (`runs/signoff_verdicts.rst`) and `runs/signoff.csv`, written by `signoff run --record`.

## Closed and open

Closed in release 1.7: release 1.6's antenna faults, with the stricter deck passing on both levels' GDS in `make signoff` (0 gates over 220; in the top 2 transistor gates at 201.2, within the 220 that may stand). Closed in release 1.6 and held: both levels signed off by one uninterrupted `make signoff` of the release commit, with the project's checks passing, and release runs on its build. Closed in release 1.5 and held: the three faults at the ports, each with a test that fails on the RTL before the mend; a top whose detailed routing reaches 0 violations by itself (at its 28th iteration in release 1.7); the top's register spread within the specification's 0.20 ns at the fast corner. Closed in release 1.3 and held since: the phase loop's proof gives the same verdict in every folder and under every hash seed tried; the routed and extracted top within 5% of the period before its ECO (setup +0.404 ns in release 1.5, against the bound of -0.376 ns), and its ECO in two rounds at a setup margin whose reason `flow/top.mk` gives; the register file's read off the clock-domain crossing; the readout's skid case reached by a committed test.

Open, each with its best figure and what limits it; nothing stands in `signoff/pending`, and no row's reason starts with `tool:`, since sign-off does not judge these:

- The top's own registers spread 0.400 ns at the slow corner and 0.190 ns at the fast corner in flat timing of the release build (0.363 and 0.162 ns in release 1.6), over the specification's 0.30 ns at the slow corner (`make clock-spread` fails). Three plans: release 1.2's band buffers after the tree (0.743 and 0.437 ns); band roots trimmed at the tree's step, in releases 1.3 (0.407 and 0.213 ns), 1.5, 1.6 and 1.7; and the trims placed again on global routes (`TOP_CLOCK_RETRIM`, off by default), whose development top read 0.270 and 0.145 ns in flat timing of its routed layout before its ECO, within the bound, but whose detailed routing stopped at its limit with 31 violations over the lower code SRAM. What limits it: the trims of the tree's step are made on placement estimates, which read band w's deeper tree 0.25 ns early (`runs/release_1_3.rst`, The spread of the top's registers).
- A global route without overflow: 155 in release 1.7 (Metal5 88, Metal4 35, TopMetal1 18, Metal3 14) at the code SRAMs' pin edges, where their input diodes stand; its detailed routing still reached 0 violations by itself, at its 28th iteration against the 9th in release 1.6. Releases 1.5 and 1.6 overflowed by 2, both on TopMetal1, and release 1.3 by 12 (Metal4 11, TopMetal1 1). Three plans over the code SRAMs, before the diodes: halving TopMetal1 reached 0 but detailed routing stalled at 38 violations; a closure over the lower SRAM only left 5 and 203; the closure with 100 congestion iterations is kept (`runs/top_route.rst`). No plan was tried against the diodes' share. Its overflow follows the top's global placement, which diverges (Known weaknesses).
- The partition's entry paths: `make check-entry-paths` reads 79 violations on the release partition: 74 routed wires over 200 um, the longest from `rd_in[27]` to its register at 355.0 um, four bus registers sized up to `sg13g2_sdfrbpq_2` and one left PLACED (release 1.6: 31 violations and 304.3 um; release 1.3: 36 and 401.5 um). Each entry net also reaches the diode at its pin since release 1.7, and the check counts that wire too; how much of the rise that explains was not measured. Two plans were tried in trial builds that are not on the main branch. A slot beside each entry register met the bound (108.9 um) but failed its whole run on the parasitics of one net and lost 0.148 ns of setup. Bus inputs without port buffers met it too (178.7 um at most, every bus register fixed) and leave one violation, `smp_q[0]` sized up to `sg13g2_sdfrbpq_2` by a repair; a second run that buffers the inputs outside the buses read `SIGNOFF PASS corr_part: 29 passed` with setup +0.249 ns and hold +0.023 ns, and no top was built on it (`runs/part_bus_registers.rst`, Entry paths beside their pins and Second plan). The third plan adds to the second that every repair keeps the bus registers at their masters; in release 1.4's attempt 2 it read 0 violations and signed off the partition (setup +0.108 ns), but the top built on it ended its ECO at setup -0.213 ns, so it is not in the flow (`runs/part_bus_registers.rst`, Third plan; `runs/release_1_4.rst`). What limits it: the top's flow, whose global placement diverges and goes back to an earlier iteration, and which landed on a denser state with that partition's timing views. So neither `make ci` nor `make signoff` runs the check.

## Known weaknesses and what was not run

- The top's global placement diverges (`GPL-0324`) and goes back to an earlier iteration, in release 1.3's build (overflow 0.199), in release 1.4's attempt 2 (0.224), in releases 1.5 and 1.6 (0.195) and in release 1.7 (0.194). From there release 1.4's top, with the same partition LEF and other timing views, overflowed global routing by 165 and ended its ECO at setup -0.213 ns, while release 1.5's overflowed by 2 and signed off at +0.660 ns (`runs/release_1_4.rst`, What limits the plan). A top rebuilt on another partition may not close.
- The partition at LAGS 32 is checked by `make bench-lags` alone. Sign-off's bench, gate-level simulation, coverage and mutants run at LAGS 24, at which the profile bank's held write never occurs, so sign-off's coverage of the partition leaves those 4 lines out (98.7% of lines and branches) and no netlist at LAGS 32 is simulated.

- In release 1.3's build the ECO's router ended both of its rounds with `eco: 2 routing violations at the end` (two Metal5 shorts of one net with the supply stripes over the lower code SRAM, by its last report), while sign-off's routing check, on the database that the ECO wrote, found 0 violations and 0 shorts, and the net's wire held no Metal5 piece there. Why the two differ was not found. The ECO rounds of releases 1.5, 1.6 and 1.7 ended with 0. The ECO does not count routing violations when it picks its best round (`flow/common/eco.tcl`), so a round with real ones would be left to sign-off to find.
- Setup margin is +0.180 ns at the partition and +0.439 ns at the top at the slow corner in sign-off, and +0.040 ns inside the block in flat timing with the kit's later cell Liberty, whose cells are 3 to 6% slower (`runs/release_1_3.rst`, attempt 1); release 1.6 read +0.345, +0.660 and +0.176 ns. The partition's worst path, from the bus register `u_downlink.smp_q[10]` to `u_downlink.data_d1[27]`, ends in a row of 29 buffers that repair put in (`rebuffer*`), 3.59 ns of the path after its last logic gate. Such rows were not removed or studied in this release (`runs/release_1_7.rst`, Against release 1.6).
- Hold at the fast corner is +0.056 ns in sign-off and +0.039 ns inside the block in flat timing with the kit's later cell Liberty.
- The partition's `clk` port skew is 0.174 ns at the slow corner in release 1.7, against 0.037 ns in release 1.6 and a limit of 0.5 ns; why it rose with the diodes was not traced.
- The mirrored branches of the spine match only while the router puts their segments on the same layers. In release 1.7 the partition pins arrive 0.066 ns apart at the slow corner (0.052 ns in release 1.6, 0.071 ns in release 1.3, 0.048 ns in release 1.2), within the 0.107 ns budget. The strip's registers are balanced against the partitions on the placement estimate of the spine (chapter Design review, S2 and S3).
- The partition's timing views give only the maximum clock-to-output, so the top's view-based sign-off reads hold from P0 to the top better than flat timing does (chapter Design review, S8). In release 1.7's build flat timing reads that hold at +0.081 ns at the fast corner, and +0.044 ns with the kit's cell Liberty (release 1.6: +0.111 and +0.072 ns).
- Antennas: sign-off's antenna check reads the partitions and SRAMs as abstracts, so the stricter deck of `make antenna-strict`, a project check, is what judges the metal inside them. It was not run on the builds of releases 1.3, 1.5 and 1.6; on release 1.2's build it found 0 items in the partition and 0 in the top. Clock nets carry no diode, since the tree builder does not accept one. A diode beside a gate or an SRAM input that legalization puts more than 20 um away is taken out again (131 of 332 in the release partition, 61 of 396 in the release top), so those gates rely on the diode at their input pin and on the flow's antenna repair. The top's own pin diodes are placed before global routing, not fixed at placement as the partition's are, and in the release top's final database the nearest diode lies within 20 um of the pin on 84 of its 120 signal inputs and 20 to 100 um away on the other 36 (Manhattan distance between centres). In the top's GDS two transistor gates of one input of `u_readout.fifo[0].u_gate.u_cell_copy2`, a clock gate, stand at 201.2 on Metal3, over the limit of 200 and within the 220 that may stand.
- The readout's skid case (the port word taken while the skid register is empty, a word arriving in the next cycle) is reached by bench run `stream` from release 1.3 on; release 1.2's bench does not reach it.
- PIXELS and DROPPED count a pixel one clk cycle after its event (Interface, DROPPED, PIXELS and PEAK).
- The flops of one register share a reset tie, up to 8 a tie (`flow/corr_top/ties.tcl`); the partition keeps one tie a flop.
- The top's mutants reach 27 of 30 with bench run `gates`, which holds `test_mode` high during normal operation. Survivors 9, 13 and 23 and control survivor 103 cannot show at the top's ports (reset flushes `send_d`; the reset select changes only the two cycles after release while the inputs are idle; the extra profile read in a first segment is never written back; one partition's reset released a cycle early while idle). The partition's own bench catches 29 of 30 and 17 of 20 control mutants. Survivor 27 (`magnitude_valid` without reset) only reloads the peak tracker's best word, which the next pixel replaces. Control survivor 108 advances the rotator's angle a cycle late, after each pair's direction bits are written from it, so the bits are the same. Control survivors 100 and 102 reload the peak registers every cycle, which changes no output at LAGS 24 under the bus contract, since the next write comes after every own peak has been sent; `make bench-lags` fails on them at LAGS 32 (`runs/release_1_5.rst`, Mutants).
- The partition flow reads the kit's cell Liberty (revision 0.1.4), the sign-off the platform's (0.1.3), so the partition closes against the slower one.
- The phase loop's equivalence is proved for LAGS 24 only, RTL against RTL (`runs/phase_loop_equivalence.rst`); `make ci` does not run it. In release 1.2's proof the verdict depended on the sources' folder (R1); release 1.3's does not.
- The register port's reset tests time the host's requests against the clk edges at the nominal periods (20 and 7.518 ns), and at other periods their phases would not be spread evenly. In the sweep of `rst_n` after the acknowledge, THRESHOLD has a single legal value in only 2 of 40 trials, so the read of ID and the handshake monitor carry that test (`runs/release_1_5.rst`, Tests of the faults).
- The request fields' one-period bound rests on two simulation assertions in `register_file.v`, which run in the RTL benches only, not on the netlists.
