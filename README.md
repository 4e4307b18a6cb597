# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top routed, release 1.1](runs/corr_top_layout.png)

The routed top of release 1.1 (`runs/corr_top_layout.png`, its ECO database): the strip with the code SRAMs at the south and the four partitions stacked north of it. `runs/corr_part_layout.png` shows the routed partition.

## Toward release 1.2

Release 1.1 is the signed-off release. The main branch holds its successor's changes, which mend the findings of a review of release 1.1 (chapter Design review, Review of release 1.1), but release 1.2 is not made yet. Its fourth attempt (`runs/release_1_2.rst`), `make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record` from a clean checkout of commit `d6188eb` with `build/` empty and an empty `HOME`, ran from 13:00 to 14:44 UTC:

- The partition signed off: `SIGNOFF PASS corr_part` (29 passed; setup +0.334 ns, hold +0.065 ns), and `signoff run --release` on that build read `SIGNOFF PASS corr_part: 30 passed`.
- The top's detailed routing reached 0 violations by itself at its 11th iteration, in 10 min 19 s (chapter Design review, F4).
- The top's whole run read `SIGNOFF FAIL corr_top`: 29 checks passed, and slack failed on one endpoint, setup -0.033 ns at the slow corner on the register port's one-period read from `u_register_port.request_addr[6]` to `u_register_file.read_data[7]`. Its ECO's four rounds had ended there.
- A first fix: the top's ECO repairs setup to a margin of 0.3 ns. On the same routed top, its ECO then read +0.038 ns after its third round, and sign-off's slack check passed (setup +0.0387 ns, hold +0.0502 ns).
- It is not enough yet. Run by hand on attempt 4's build after the stop, `make flat-timing-kit` (the kit's later cell Liberty, which `make signoff` runs too) failed: setup -0.097 ns on the same read path, and hold -0.013 ns at the fast corner from P0's `u_uplink.peak_out[30]` into the top's `u_phase_loop.peak_word[30]`, which sign-off's run, timing the partition by its views, reads at +0.06 ns. Scan shift, latencies, four-state reset and utilization passed on that build.
- The main branch now also gives the ECO's repairs 0.1 ns more hold uncertainty on the 115 top registers that the partitions launch into, and repairs setup to 0.4 ns. On the same routed top (eight threads), flat timing with the kit's Liberty then read setup +0.091 ns and hold from P0 into the top +0.052 ns. Its one remaining miss lay inside that scratch build's older partition, the miss that attempt 1 stopped on and that the main branch's partition meets. Sign-off was not run on that ECO. Release 1.2 is to be made again from an empty build with these changes.

What the attempts showed of the main branch's changes, on attempt 4's build (records, not a release; `runs/release_1_2.rst`):

- The clock spine of repeaters with mirrored branches (chapter Top-level floorplan, Clock spine) put the four partition `clk` pins within 0.048 ns at the slow corner and 0.020 ns at the fast corner (`make flat-timing`), against 0.107 ns; release 1.1 had 0.312 and 0.217 ns. Every crossing met setup and hold in flat timing, the thinnest being hold from P0 into the top's `u_phase_loop.peak_word` at the fast corner, +0.024 ns. The port skew of `host_clk` fell from 0.386 to 0.005 ns and that of `clk` to 0.208 ns.
- The partition's bus registers are fixed beside their pins, within 200 um (Correlator specification, Port budgets), and its floorplan check holds them there (`runs/part_bus_registers.rst`).
- Detailed routing of the top reaches 0 violations by itself: Metal4 is obstructed over the code SRAMs, and global routing sees TopMetal1 closed above their middle (`runs/top_route.rst`, Detailed routing over the code SRAMs).
- `prof_ready` goes into one register at the port, with a skid register behind the word on the port (interface chapter, Profile stream); the top bench passes 16 of 16 and the top's mutants read 90% and 95% in attempt 4's whole run.
- The specification gives the peak bus edge, the profile RAM's read-modify-write edges, the shortest spacing of two dumps and the dump bank's reload under `test_mode`, and both benches check them (`runs/bench_spec_values.rst`).
- The ECO times every round in both sign-off modes and keeps the best; the flow's constraints bound the resets through the reset bypass as a shift-mode input. `make equiv-phase-loop` proves the phase loop against release 1.0's (`runs/phase_loop_equivalence.rst`).

## Release 1.1

Both levels are signed off. Release 1.1 is commit `f6c87fd` (`runs/release_1_1.rst`). It was built in a clean clone with `build/` empty and an empty `HOME`:

- `make signoff NUM_CORES=8 TOP_CORES=6` built the partition from synthesis to its ECO and views and ran its whole sign-off run (`SIGNOFF PASS`). The partition's inputs did not change after that build.
- The top was built in the same build, from synthesis to its ECO, at commit `926b12b` (`make top-eco TOP_CORES=6`; `runs/top_rtl_closure.rst`, try R). Commit `f6c87fd` adds only records to it.
- `signoff run --release` passed at both levels, from a clean checkout beside the lock with `build/` linked to that build: **`corr_part` `SIGNOFF PASS` (30 passed)** at `926b12b`, and **`corr_top` `SIGNOFF PASS` (31 passed, the record compared)** at `f6c87fd`. The top's whole run with `--record` (`SIGNOFF PASS`, 30 passed) wrote `runs/signoff.csv`.

Release 1.0 (commit `24ae31d`, `runs/release_1_0.rst`) signed off the partition only; its top missed setup by 0.242 ns. The top now meets it because the sequencer's two 32-bit counters count from registered events, the phase loop's paired CORDIC stages form their second iteration for both signs of the first, the flops of one register share their reset tie (which pays for the phase loop's area), detailed routing stops at its 30th iteration, and the ECO keeps its best round (`runs/top_rtl_closure.rst`).

## Targets and results

Figures name the run that gave them; run records are in `runs/`. Every figure in this table is of release 1.1 (commit `f6c87fd`), not of the main branch's changes since. "Release run" means `signoff run --release` on the build of release 1.1 (`runs/release_1_1.rst`); "release build" is that build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.384 ns slow, hold +0.072 ns fast | release run of `corr_part` |
| Core clock, top | 7.518 ns | setup +0.159 ns slow, +1.385 ns typical, +2.089 ns fast; hold +0.049 ns fast | release run of `corr_top` |
| Flat timing of the whole block, both modes, slow and fast corners | no violation | func setup +0.314 ns internal, hold +0.049 ns; top ports +0.117 ns setup, +0.082 ns hold; with the kit's later cell Liberty setup +0.134 ns, hold +0.012 ns | `make flat-timing flat-timing-kit`, release build |
| Static IR drop, partition | 1.5% a rail | VDD 0.31%, VSS 0.11% | release run of `corr_part` |
| Static IR drop, top | 1.5% a rail | VDD 0.24% (2.84 mV), VSS 0.20% (2.36 mV) | release run of `corr_top` |
| Clock slew, top, typical corner | 150 ps | 97.5 ps | same |
| Port skew, top | clk 0.5 ns, host_clk 0.6 ns | clk 0.226 ns, host_clk 0.386 ns | same |
| Clock arrival at the four partition clk pins | within 0.107 ns | 0.936 to 1.248 ns slow (0.312 ns apart), 0.478 to 0.695 ns fast (**missed**); every crossing between neighbours and with the top meets setup (at least +2.017 ns) and hold (at least +0.189 ns) | `make flat-timing`, release build |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles on RTL, synthesized and final netlists | `make latency latency-synth latency-final`, release build |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same views) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.000 | bench check of the release run of `corr_top` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 | `runs/trial_synthesis.rst` |
| Utilization, instances at the floorplan over the own area | 52% | partition 51.9% (60.7% finished, fill left out); top 51.9% (57.9% finished) | `make utilization`, release build |
| Outline, partition | at most 946,200 um2 | 1065 x 888.4 um, 946,146 um2 | release run of `corr_part` |
| Outline, top | at most 4,616,000 um2, tall rectangle near 1:4 | 1080.00 x 4271.40 um, 4,613,112 um2 (1:4.0), 0 router and 0 DRC violations | release run of `corr_top` (goals), `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 4.52 um (7.46 north of P3) | same |
| Mutants caught, all / control | 85% / 70% | partition 86.7% / 95% with its own bench alone; top 90% / 95% (27 of 30, 19 of 20) | release runs of both levels |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | same |
| Scan shift through every chain | all bits | 0 of 128 pattern bits wrong on every chain: partition 2 chains, top 4 chains (14,030 flops) of the final netlists | `make scan-shift`, release build |
| Power, workload run | | top 191.1 mW (168.1 mW in the partitions' and code SRAMs' views), partition 42.0 mW | release runs |

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT`). Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the benches at both levels, coverage, mutants, the latency testbench, the four-state reset simulation, the partition's flow through placement with its floorplan check, and the early sign-off runs of both levels. Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases` (top) and `tests/part_cases` (partition) from the reference model |
| `make bench` | The sign-off bench check at both levels: the top bench `tb/corr_tb.sv` and the partition's own bench `tb/part_tb.sv` |
| `make coverage-part`, `mutants-part` | Coverage and mutants of the partition, with its own bench |
| `make part-place`, `part-grt`, `part-route`, `part-final` | The partition's flow by stage, in `build/corr_part` |
| `make part-eco`, `part-abstract` | The partition's ECO stage and its views (LEF, one Liberty view a corner, each from its own session) |
| `make top-place`, `top-grt`, `top-route`, `top-final`, `top-eco` | The top's flow by stage, in `build/corr_top`, and its ECO stage (layout edits and up to four repair rounds) |
| `make top-placement-picture`, `top-picture` | The top's picture after its clock tree, and of its final layout |
| `make power-sources` | Writes the power sources of both levels' sign-off configurations from the top's floorplan |
| `make check-floorplan`, `check-floorplan-top` | The floorplan and scan checks of each level, with the partition's bus registers held beside their pins |
| `make latency`, `fourstate` | Latency testbench and four-state reset simulation on RTL |
| `make equiv-phase-loop` | Proves `rtl/top/phase_loop.v` equivalent to the phase loop of release 1.0 (`PHASE_LOOP_REF`, default `24ae31d`) with eqy. It takes about six minutes at two jobs and is not part of `make ci` |
| `make scan-shift`, `flat-timing`, `flat-timing-kit`, `latency-synth`, `latency-final`, `fourstate-final` | Scan shift through every chain, flat timing of both levels (the kit's later cell Liberty with `-kit`), latency and four-state reset on the synthesized and final netlists |
| `make utilization` | Utilization of each level on the specification's basis, with the finished figure beside it |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty a corner, netlist, SPEF a corner, SDC a mode, manifest) under `build/handoff/LEVEL` |
| `make bus-plan`, `bus-plan-slack` | The bus plan tables from the final top, and their slack from flat timing's views |
| `make signoff` | Every level from a clean build to GDS, the sign-off runs and the checks above. A release build adds `SIGNOFF_RECORD=--record`, so that its whole runs write `runs/signoff.csv` |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes. The top's flow runs at six threads (`TOP_CORES`), the partition's at eight (`NUM_CORES`); a run repeats exactly only at the same count. For release 1.0 on this machine, `make signoff` took 2 h 37 min from an empty `build/` to the end of the top's whole run (partition 44 min to its whole run, top 1 h 35 min to its ECO's GDS). Release 1.2's fourth attempt reached the end of the top's whole run in 1 h 43 min.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan, port budgets and the final outline.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline, channels, service channel, power grid and their derivation.
- `doc/bus_plan.rst`: the buses and service nets between the strip and the partitions, with the tables from the build of release 1.1.
- `doc/integration.rst`: what chip integration needs, with the open items.
- `doc/design_review.rst`: the review findings and the tests that cover them, among them the review of the top's second outline and the review of release 1.1.
- `runs/`: the record of the runs that decided something (`runs/index.rst`), among them the releases (`runs/release_1_2.rst` with its four attempts, `runs/release_1_1.rst`, `runs/release_1_0.rst`), the clock spine of repeaters (`runs/top_clock_spine.rst`), the partition's fixed bus registers (`runs/part_bus_registers.rst`), the top's last setup misses (`runs/top_rtl_closure.rst`), the tries at the new outline (`runs/top_outline.rst`), the sign-off runs (`runs/signoff_verdicts.rst`) and `runs/signoff.csv`, written by `signoff run --record`.

## Closed and open

Closed in release 1.1: both levels signed off in their release runs with the locked outline; the top's setup (the sequencer's counters, the phase loop's paired stages, shared reset ties, detailed routing's iteration limit and the ECO's best round, `runs/top_rtl_closure.rst`); flat timing at both corners in both modes with both cell Liberty revisions; the partition on the platform's technology LEF, signed off with its own bench; utilization measured on one basis at both levels; both levels' power sources generated from the top's plan; the top's clock slew and electrical limits; antennas; the hand-off views, bus plan tables and integration notes.

Open: release 1.2, whose changes are on the main branch (see Toward release 1.2); its fourth attempt missed setup at the top by 0.033 ns, flat timing with the kit's cell Liberty missed setup and hold on that build, and the fixes (ECO setup margin 0.4 ns, more hold on the captures from the partitions) have not yet run from an empty build. Nothing stands in `signoff/pending`, and no row's reason starts with `tool:`. The weaknesses below are not sign-off checks.

## Known weaknesses and what was not run

The first six describe release 1.1; the main branch addresses them, but no release has signed the changes off yet.

- Release 1.1's four partition `clk` pins are 0.312 ns apart at the slow corner on the final top, against the 0.107 ns that the port budgets leave (Correlator specification, Port budgets). Flat timing shows every crossing meeting setup and hold with margin.
- Release 1.1's setup margin at the top is +0.159 ns in the release run, +0.134 ns in flat timing with the kit's later cell Liberty, on `prof_ready` to `u_readout.prof_data`. Hold at the fast corner is +0.049 ns (+0.012 ns flat with the kit's Liberty).
- Release 1.1's ECO judged the nets its repairs made without parasitics (EST-0027); its rounds read setup -0.236, -0.282 and -0.630 ns against the flow's constraints, which also timed `rst_n` through the reset bypass (-0.28 ns), a path that sign-off's modes do not time.
- Release 1.1's partition downlink entry registers sit 17 to 707 um from their south pins.
- Release 1.1 was not made by one uninterrupted `make signoff` (`runs/release_1_1.rst`).
- Release 1.1's detailed routing of the top stops at its 30th iteration with 21 violations over the code SRAMs, and its ECO's first round routes them (chapter Design review, F4).
- On the main branch, global routing sees TopMetal1 closed above the code SRAMs' middle, so nets that would cross the SRAMs there go round them. The register port's one-period reads cross both SRAMs twice and went out through the west corridor: attempt 4's ECO started from setup -2.140 ns (extracted, slow corner) and ended at -0.033 ns; with the 0.3 ns margin the same top reads +0.039 ns in sign-off's slack check, a thin margin on a path that the floorplan, not the logic, makes long (`runs/release_1_2.rst`). Placing the register port, the register file and their read multiplexer in one band was not tried.
- The ECO's repairs read their own new nets 0.17 to 1.42 ns better than the routed rounds did on those reads (attempt 4's rounds), so the ECO needs several rounds and a margin.
- The top's registers spread 0.752 ns at the slow corner in attempt 4's flat timing (whole run's skew figure 0.716 ns, against 0.550 ns in release 1.1); the spine work matched the partition pins and `host_clk`, not the strip's register tree.
- The mirrored branches of the new spine match only while the router puts their segments on the same layers; one segment on another layer moves its pin by about 0.04 ns. The strip's registers are balanced against the partitions on the placement estimate of the spine (chapter Design review, S2 and S3).
- The partition's timing views give only the maximum clock-to-output, so the top's view-based sign-off reads hold from P0 to the top better than flat timing does (chapter Design review, S8). On attempt 4's build the worst such endpoint, `u_phase_loop.peak_word[30]`, read +0.06 ns in sign-off's timing, +0.024 ns in flat timing and -0.013 ns in flat timing with the kit's cell Liberty.
- In the partition's first build with fixed bus registers, 7 of the 322 lost their fixed status by the end of the route step and 2 were resized; the input buffer and hold delay cell ahead of an entry register lie up to 398 um from the pin, though the register is within 84 um (chapter Design review, S6 and S7).
- A second ECO round of a top of the main branch held 45 routing violations at its 42nd iteration while rerouting the nets of its first round's leftovers, and was stopped; its first round took setup from -0.706 to -0.080 ns and hold from -0.056 to +0.022 ns (`runs/top_clock_spine.rst`).
- The readout's skid path where the word on the port is taken while the skid register is empty and an answer arrives in the next cycle is not reached by the top bench; a testbench of the readout alone, outside the repository, reached it.
- PIXELS and DROPPED count a pixel one clk cycle after its event (Interface, DROPPED, PIXELS and PEAK).
- The flops of one register share a reset tie, up to 8 a tie (`flow/corr_top/ties.tcl`); the partition keeps one tie a flop.
- The top's mutants reach 27 of 30 with bench run `gates`, which holds `test_mode` high during normal operation. Survivors 8, 13 and 22 and control survivor 102 cannot show at the top's ports (reset flushes `send_d`; the reset select changes only the two cycles after release while the inputs are idle; the extra profile read in a first segment is never written back; one partition's reset released a cycle early while idle). The partition's own bench catches 29 of 30; survivor 26 (`magnitude_valid` without reset) only reloads the peak tracker's best word, which the next pixel replaces, and control survivor 106 gives the rotator the same direction bits (`runs/bench_spec_values.rst`).
- The partition flow reads the kit's cell Liberty (revision 0.1.4), the sign-off the platform's (0.1.3), so the partition closes against the slower one.
- The phase loop's equivalence is proved for LAGS 24 only, RTL against RTL (`runs/phase_loop_equivalence.rst`); `make ci` does not run it.
