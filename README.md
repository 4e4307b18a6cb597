# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top routed, release 1.3](runs/corr_top_layout.png)

The routed top of release 1.3 (`runs/corr_top_layout.png`, from the GDS of its ECO database in the release build): the strip with the code SRAMs at the south and the four partitions stacked north of it. `runs/corr_part_layout.png` shows the routed partition of the same build, which is release 1.2's partition rebuilt unchanged.

## Release 1.3

Both levels are signed off. Release 1.3 is commit `31e1c3e` (`runs/release_1_3.rst`, attempt 2). It was made by one uninterrupted `make signoff` from a clean checkout of `7c83d26`, of which `31e1c3e` differs only by the `runs/signoff.csv` that the build wrote, beside the lock, with `build/` linked to an empty folder and an empty `HOME`:

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It ran from 05:33:50 to 08:24:01 UTC on 26 December 2026 and exited 0: both levels from synthesis to GDS, their whole sign-off runs (`SIGNOFF PASS corr_part: 29 passed`, `SIGNOFF PASS corr_top: 30 passed`), scan shift, flat timing with both cell Liberty revisions, the latency testbench on the synthesized and final netlists, the four-state reset simulation, utilization and the phase loop's equivalence proof (`EQUIV PASS phase_loop: 37 of 37 partitions`). Then, from a clean checkout of `31e1c3e` beside the lock with `build/` linked to that build, `signoff run --release` read **`SIGNOFF PASS corr_part: 30 passed`** and **`SIGNOFF PASS corr_top: 31 passed`**, the lock and the record compared. No stage was rerun by hand.

Release 1.3 mends the findings of a review of release 1.2 (chapter Design review, Review of release 1.2), with the figures of its release build and release runs:

- The register file decodes the address into read-select registers once the synchronized request has risen and loads `read_data` a cycle later, so its read multiplexer is an ordinary clk path; the acknowledge rises a clk cycle later (interface chapter, Register port). The routed and extracted top reads setup +0.173 ns and hold -0.033 ns before its ECO, within 5% of the period, against -2.140 and -0.158 ns in release 1.2. The ECO repairs setup to a margin of 0.3 ns (the reason is in `flow/top.mk`) and hold, in two rounds (+0.191 and +0.284 ns) against four, and sign-off reads setup +0.284 ns and hold +0.052 ns at the top.
- Design repair holds the top's nets to a transition limit of the flow's own, 1.0 ns (chapter Top-level floorplan, Long nets).
- Global routing runs 100 congestion iterations under the TopMetal1 closure: overflow 12, against 417 (`runs/top_route.rst`, The routing plan over the code SRAMs).
- Each band of the strip gets a clock root before the tree is built, and the tree is built under each root, so no clock net crosses a code SRAM. The top's registers spread 0.407 ns at the slow corner and 0.213 ns at the fast corner in flat timing, against 0.743 and 0.437 ns; the whole run's clock skew is 0.387 ns, against 0.707 ns.
- `make equiv-phase-loop` purges aliased nets before matching, so its verdict no longer depends on the sources' folder or the hash seed (`runs/phase_loop_equivalence.rst`).
- Bench run `stream` reaches the readout's skid case and fails if it does not (`runs/bench_spec_values.rst`).
- `make check-entry-paths` holds the partition's entry paths, cells and routed wire, to the specification's 200 um, and `make clock-spread` the top's register spread to the specification's bound. Neither is met (Closed and open).

## After release 1.3

The main branch adds to release 1.3 the third plan for the top's register spread, off by default: with `TOP_CLOCK_RETRIM=1` (`flow/corr_top/config.mk`) the route step takes out the tree's branch trims and places them again on global routes (`flow/corr_top/clock_retrim.tcl`). The tree's procedures moved into `flow/corr_top/clock_procs.tcl` for it, and the tree's step, rerun with them on the release build's placement, wrote the same log as the release's.

Release 1.4 was attempted with the third plan for the partition's entry paths and was not made (`runs/release_1_4.rst`). In attempt 2 (commit `d91ca31`) the partition met the specification's 200 um on every entry path (`make check-entry-paths`: 0 violations, at most 172.8 um) and read `SIGNOFF PASS corr_part: 29 passed` with setup +0.108 ns and hold +0.064 ns, but the top built on it with release 1.3's flow overflowed global routing by 165 and ended its ECO at setup -0.213 ns on the phase loop's CORDIC. Commit `b210ac7` takes the plan off the flow again. The ECO's fix from those attempts stays: a violating pin that the slew report names without the backslashes of the database's bit indices is now found (`flow/common/eco.tcl`, commit `7f58bc7`); in release 1.3's build no such pin came up. No whole `make signoff` has run on the main branch's flow since release 1.3.

## History

Release 1.3 took two attempts (`runs/release_1_3.rst`). Attempt 1, at `d46e5d1`, passed both whole runs and stopped in flat timing with the kit's later cell Liberty, which read setup -0.022 ns on the phase loop's CORDIC; the ECO's setup margin was raised from 0.1 to 0.3 ns for attempt 2.

Release 1.2 (commit `61516e0`, `runs/release_1_2.rst`, attempt 6) signed off both levels from one uninterrupted `make signoff` (1 h 54 min) and release runs that read `SIGNOFF PASS` at both levels (30 and 31 passed). It put the four partition `clk` pins within 0.048 ns at the slow corner with a clock spine of repeaters, fixed the partition's bus registers beside their pins, routed the top to 0 violations by itself, judged the ECO's rounds in both sign-off modes, registered `prof_ready` at the port, and added the phase loop's equivalence proof. Its top's route stage read setup -2.140 ns before four ECO rounds brought it to +0.152 ns; its global route overflowed by 417, and its top's registers spread 0.743 ns. It took six attempts: attempts 1 to 4 stopped on a partition hold miss, an ECO crash, an ECO detour and a top setup miss of 0.033 ns, each fixed in a commit before the next, and attempt 5's build was lost when the machine was shut down.

Release 1.1 (commit `f6c87fd`, `runs/release_1_1.rst`) signed off both levels. Its partition was built by `make signoff` in a clean clone; its top was built in the same build from synthesis to its ECO at commit `926b12b` by `make top-eco`, and its project checks were run by hand; `signoff run --release` read `SIGNOFF PASS` at both levels (30 and 31 passed). Its top's setup was +0.159 ns, hold +0.049 ns; its partition `clk` pins were 0.312 ns apart at the slow corner, and its top's detailed routing stopped at its 30th iteration with 21 violations that the ECO routed.

Release 1.0 (commit `24ae31d`, `runs/release_1_0.rst`) signed off the partition only; its top missed setup by 0.242 ns. Release 1.1's top met it because the sequencer's two 32-bit counters count from registered events, the phase loop's paired CORDIC stages form their second iteration for both signs of the first, the flops of one register share their reset tie (which pays for the phase loop's area), detailed routing stops at its 30th iteration, and the ECO keeps its best round (`runs/top_rtl_closure.rst`).

## Targets and results

Figures name the run that gave them; run records are in `runs/`. Every figure in this table is of release 1.3 (commit `31e1c3e`). "Release run" means `signoff run --release` on the build of release 1.3, and "release build" that build, made by `make signoff` (`runs/release_1_3.rst`, attempt 2).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.334 ns slow, hold +0.065 ns fast | release run of `corr_part` |
| Core clock, top | 7.518 ns | setup +0.284 ns slow, +2.092 ns typical, +2.616 ns fast; hold +0.052 ns fast | release run of `corr_top` |
| Flat timing of the whole block, both modes, slow and fast corners | no violation | func setup +0.284 ns internal, +1.089 ns at the top's ports; hold +0.052 ns internal, +0.067 ns at the ports; with the kit's later cell Liberty setup +0.091 ns, hold +0.032 ns | `make flat-timing flat-timing-kit`, release build |
| Static IR drop, partition | 1.5% a rail | VDD 0.34% (4.09 mV), VSS 0.11% (1.34 mV) | release run of `corr_part` |
| Static IR drop, top | 1.5% a rail | VDD 0.18% (2.14 mV), VSS 0.22% (2.63 mV) | release run of `corr_top` |
| Clock slew, top, typical corner | 150 ps | 102.3 ps | same |
| Port skew, top | clk 0.5 ns, host_clk 0.6 ns | clk 0.219 ns, host_clk 0.008 ns | same |
| Clock arrival at the four partition clk pins | within 0.107 ns | 0.071 ns apart at the slow corner, 0.032 ns at the fast corner; every crossing between neighbours and with the top meets setup (at least +3.541 ns) and hold (at least +0.119 ns, P0 to the top at the fast corner) | `make flat-timing`, release build |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles on the synthesized and final netlists | `make latency-synth latency-final`, release build |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same netlists) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.0 in every run of the bench | bench check of the release run of `corr_top` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 (18,416 synthesized cells in all) | release run of `corr_part` (its synthesis figures); the count was first taken in `runs/trial_synthesis.rst` |
| Utilization, instances at the floorplan over the own area | 52% | partition 51.9% (60.1% finished, fill left out); top 52.8% (59.7% finished) | `make utilization`, release build |
| Outline, partition | at most 946,200 um2 | 1065 x 888.4 um, 946,146 um2 | release run of `corr_part` |
| Outline, top | at most 4,616,000 um2, tall rectangle near 1:4 | 1080.00 x 4271.40 um, 4,613,112 um2 (1:4.0), 0 router and 0 DRC violations | release run of `corr_top` (goals), `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 4.52 um (7.46 north of P3) | same |
| Mutants caught, all / control | 85% / 70% | partition 96.7% / 95% (29 of 30, 19 of 20) with its own bench alone; top 90% / 95% (27 of 30, 19 of 20) | release runs of both levels |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | same |
| Scan shift through every chain | all bits | 0 of 128 pattern bits wrong on every chain: partition 2 chains (1,449 and 1,448 flops), top 4 chains (5,796, 5,792, 2,439 and 83 flops) of the final netlists | `make scan-shift`, release build |
| Power, workload run | | top 184.5 mW (160.8 mW in the partitions' and code SRAMs' views), partition 40.1 mW | release runs |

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
| `make check-entry-paths` | The partition's entry paths (port buffer, delay cell, routed wire) and bus registers against the specification's 200 um, on its final layout. Not yet met, so neither `make ci` nor `make signoff` runs it |
| `make latency`, `fourstate` | Latency testbench and four-state reset simulation on RTL |
| `make equiv-phase-loop` | Proves `rtl/top/phase_loop.v` equivalent to the phase loop of release 1.0 (`PHASE_LOOP_REF`, default `24ae31d`) with eqy, in `EQUIV_OUT` (default `build/equiv_phase_loop`). It took four to eight minutes at two jobs in the runs of `runs/phase_loop_equivalence.rst` and is not part of `make ci` |
| `make scan-shift`, `flat-timing`, `flat-timing-kit`, `latency-synth`, `latency-final`, `fourstate-final` | Scan shift through every chain, flat timing of both levels (the kit's later cell Liberty with `-kit`), latency and four-state reset on the synthesized and final netlists |
| `make clock-spread` | Flat timing in functional mode with the top's register spread judged against the specification's bound. Not yet met, so `make signoff` does not run it |
| `make utilization` | Utilization of each level on the specification's basis, with the finished figure beside it |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty a corner, netlist, SPEF a corner, SDC a mode, manifest) under `build/handoff/LEVEL` |
| `make bus-plan`, `bus-plan-slack` | The bus plan tables from the final top, and their slack from flat timing's views |
| `make signoff` | Every level from a clean build to GDS, the sign-off runs and the checks above. A release build adds `SIGNOFF_RECORD=--record`, so that its whole runs write `runs/signoff.csv` |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes. The top's flow runs at six threads (`TOP_CORES`), the partition's at eight (`NUM_CORES`); a run repeats exactly only at the same count. For release 1.0 on this machine, `make signoff` took 2 h 37 min from an empty `build/` to the end of the top's whole run (partition 44 min to its whole run, top 1 h 35 min to its ECO's GDS). Release 1.2's build (attempt 6) took 1 h 54 min for the whole `make signoff`, 1 h 30 min of it to the end of the top's whole run. Release 1.3's (attempt 2) took 2 h 50 min while development runs of the top shared the machine; its attempt 1, alone, reached the top's whole run in 1 h 40 min.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan, port budgets and the final outline.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline, channels, service channel, power grid and their derivation.
- `doc/bus_plan.rst`: the buses and service nets between the strip and the partitions, with the tables from the build of release 1.3.
- `doc/integration.rst`: what chip integration needs, with the open items.
- `doc/design_review.rst`: the review findings and the tests that cover them, among them the review of the top's second outline and the reviews of releases 1.1 and 1.2, with what release 1.3 did about the latter.
- `runs/`: the record of the runs that decided something (`runs/index.rst`), among them the releases (`runs/release_1_4.rst`, the attempts at a release 1.4 that was not made, `runs/release_1_3.rst` with its development runs, two attempts, release runs, a before-and-after table against release 1.2 and the trials at the register spread, `runs/release_1_2.rst` with its six attempts, `runs/release_1_1.rst`, `runs/release_1_0.rst`), the clock spine of repeaters (`runs/top_clock_spine.rst`), the partition's fixed bus registers (`runs/part_bus_registers.rst`), the top's last setup misses (`runs/top_rtl_closure.rst`), the tries at the new outline (`runs/top_outline.rst`), the sign-off runs (`runs/signoff_verdicts.rst`) and `runs/signoff.csv`, written by `signoff run --record`.

## Closed and open

Closed in release 1.3: both levels signed off in release runs of a release made by one uninterrupted `make signoff`; the phase loop's proof gives the same verdict in every folder and under every hash seed tried; the routed and extracted top within 5% of the period before its ECO (setup +0.173 ns against the bound of -0.376 ns), and its ECO in two rounds at a setup margin whose reason `flow/top.mk` gives; the register file's read off the clock-domain crossing; the readout's skid case reached by a committed test.

Open, each with its best figure and what limits it; nothing stands in `signoff/pending`, and no row's reason starts with `tool:`, since sign-off does not judge these:

- The top's own registers spread 0.407 ns at the slow corner and 0.213 ns at the fast corner in flat timing of the release build, over the specification's 0.30 and 0.20 ns (`make clock-spread` fails). Three plans: release 1.2's band buffers after the tree (0.743 and 0.437 ns); band roots trimmed at the tree's step, in the release (0.407 and 0.213 ns); and the trims placed again on global routes (`TOP_CLOCK_RETRIM`, off by default), whose development top read 0.270 and 0.145 ns in flat timing of its routed layout before its ECO, within the bound, but whose detailed routing stopped at its limit with 31 violations over the lower code SRAM. What limits it: the trims of the tree's step are made on placement estimates, which read band w's deeper tree 0.25 ns early (`runs/release_1_3.rst`, The spread of the top's registers).
- A global route without overflow: 12 in the release (Metal4 11, TopMetal1 1), at the code SRAMs' pin edges. Three plans over the code SRAMs: halving TopMetal1 reached 0 but detailed routing stalled at 38 violations; a closure over the lower SRAM only left 5 and 203; the closure with 100 congestion iterations leaves 12 and routes, and is kept (`runs/top_route.rst`).
- The partition's entry paths: `make check-entry-paths` reads 36 violations on the release partition, the routed wire from `phase_in[4]` to its register 401.5 um against 200 um, with 7 bus registers left PLACED by antenna repair and 3 resized. Two plans were tried in trial builds that are not on the main branch. A slot beside each entry register met the bound (108.9 um) but failed its whole run on the parasitics of one net and lost 0.148 ns of setup. Bus inputs without port buffers met it too (178.7 um at most, every bus register fixed) and leave one violation, `smp_q[0]` sized up to `sg13g2_sdfrbpq_2` by a repair; its first run failed sign-off's port buffer check on `rst_n` and `part_index`; a second run that buffers the inputs outside the buses read `SIGNOFF PASS corr_part: 29 passed` with setup +0.249 ns and hold +0.023 ns (release +0.334 and +0.065 ns), still with `smp_q[0]` sized up by a repair after the tree, and no top was built on it (`runs/part_bus_registers.rst`, Entry paths beside their pins and Second plan). The third plan adds to the second that every repair keeps the bus registers at their masters; in release 1.4's attempt 2 it read 0 violations and signed off the partition (setup +0.108 ns), but the top built on it ended its ECO at setup -0.213 ns, so it is not in the flow (`runs/part_bus_registers.rst`, Third plan; `runs/release_1_4.rst`). What limits it: the top's flow, whose global placement diverges and goes back to an earlier iteration, and which landed on a denser state with this partition's timing views. So neither `make ci` nor `make signoff` runs the check.
- The top's detailed routing stops at its limit with 2 violations over the lower code SRAM, which the ECO's first round routes; release 1.2's reached 0 by itself.

## Known weaknesses and what was not run

- The top's global placement diverges (`GPL-0324`) and goes back to an earlier iteration, in release 1.3's build (overflow 0.199) and in release 1.4's attempt 2 (0.224). From there that attempt's top, with the same partition LEF and other timing views, differed from release 1.3's: global routing overflowed by 165 rather than 12, and the ECO ended at setup -0.213 ns on the phase loop's CORDIC, which leaves a few tenths of a nanosecond in the period (`runs/release_1_4.rst`, What limits the plan). A top rebuilt on another partition may not close.

- The ECO's router ended both of its rounds with `eco: 2 routing violations at the end` (two Metal5 shorts of one net with the supply stripes over the lower code SRAM, by its last report), while sign-off's routing check, on the database that the ECO wrote, finds 0 violations and 0 shorts, and the net's wire holds no Metal5 piece there. Why the two differ was not found. The ECO does not count routing violations when it picks its best round (`flow/common/eco.tcl`), so a round with real ones would be left to sign-off to find.
- Setup margin at the top is +0.284 ns at the slow corner in sign-off, and +0.091 ns in flat timing with the kit's later cell Liberty, on the phase loop's CORDIC, about 4 ns of cells, which the kit's cells read about 0.19 ns slower (`runs/release_1_3.rst`, attempt 1).
- Hold at the fast corner is +0.052 ns in sign-off and +0.032 ns inside the block in flat timing with the kit's later cell Liberty.
- The mirrored branches of the spine match only while the router puts their segments on the same layers. In the release the partition pins arrive 0.071 ns apart at the slow corner, within the 0.107 ns budget but above release 1.2's 0.048 ns, because the branches' segments lie on different layers. The strip's registers are balanced against the partitions on the placement estimate of the spine (chapter Design review, S2 and S3).
- The partition's timing views give only the maximum clock-to-output, so the top's view-based sign-off reads hold from P0 to the top better than flat timing does (chapter Design review, S8). In the release build flat timing reads that hold at +0.119 ns at the fast corner, and +0.082 ns with the kit's cell Liberty.
- A stricter copy of the kit's antenna deck, which credits a diode only where the metal up to the layer being judged already joins it to the gate, is not part of sign-off or of `make signoff`, and was not run on release 1.3's build. On release 1.2's build it found 0 items in the partition and 0 in the top; on release 1.2's attempt 4 top it had found one gate at a ratio of 200.7 against 200, within the 220 that `signoff help closing` lets stand (`runs/release_1_2.rst`, Probes on the release build).
- The readout's skid case (the port word taken while the skid register is empty, a word arriving in the next cycle) is reached by bench run `stream` from release 1.3 on; release 1.2's bench does not reach it.
- PIXELS and DROPPED count a pixel one clk cycle after its event (Interface, DROPPED, PIXELS and PEAK).
- The flops of one register share a reset tie, up to 8 a tie (`flow/corr_top/ties.tcl`); the partition keeps one tie a flop.
- The top's mutants reach 27 of 30 with bench run `gates`, which holds `test_mode` high during normal operation. Survivors 8, 13 and 22 and control survivor 102 cannot show at the top's ports (reset flushes `send_d`; the reset select changes only the two cycles after release while the inputs are idle; the extra profile read in a first segment is never written back; one partition's reset released a cycle early while idle). The partition's own bench catches 29 of 30; survivor 26 (`magnitude_valid` without reset) only reloads the peak tracker's best word, which the next pixel replaces, and control survivor 106 gives the rotator the same direction bits (`runs/bench_spec_values.rst`).
- The partition flow reads the kit's cell Liberty (revision 0.1.4), the sign-off the platform's (0.1.3), so the partition closes against the slower one.
- The phase loop's equivalence is proved for LAGS 24 only, RTL against RTL (`runs/phase_loop_equivalence.rst`); `make ci` does not run it. In release 1.2's proof the verdict depended on the sources' folder (R1); release 1.3's does not.
- The request fields' one-period bound rests on two simulation assertions in `register_file.v`, which run in the RTL benches only, not on the netlists.
