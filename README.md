# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top routed, release 1.2](runs/corr_top_layout.png)

The routed top of release 1.2 (`runs/corr_top_layout.png`, from the GDS of its ECO database in the release build): the strip with the code SRAMs at the south and the four partitions stacked north of it. `runs/corr_part_layout.png` shows the routed partition of the same build.

## Release 1.2

Both levels are signed off. Release 1.2 is commit `61516e0` (`runs/release_1_2.rst`, attempt 6). It was made by one uninterrupted `make signoff` from a clean checkout of that commit beside the lock, with `build/` linked to an empty folder and an empty `HOME`:

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It ran from 18:20:43 to 20:14:52 UTC on 25 December 2026 and exited 0: both levels from synthesis to GDS, their whole sign-off runs (`SIGNOFF PASS corr_part: 29 passed`, `SIGNOFF PASS corr_top: 30 passed`), scan shift, flat timing with both cell Liberty revisions, the latency testbench on the synthesized and final netlists, the four-state reset simulation, utilization and the phase loop's equivalence proof. Its whole runs wrote a `runs/signoff.csv` equal to the committed one. Then, from a clean checkout of the same commit beside the lock with `build/` linked to that build, `signoff run --release` read **`SIGNOFF PASS corr_part: 30 passed`** and **`SIGNOFF PASS corr_top: 31 passed`**, the lock and the record compared. No stage was rerun by hand.

Release 1.2 mends the findings of a review of release 1.1 (chapter Design review, Review of release 1.1):

- A clock spine of repeaters with mirrored branches (chapter Top-level floorplan, Clock spine) puts the four partition `clk` pins within 0.048 ns at the slow corner and 0.020 ns at the fast corner on the final top (`make flat-timing`), against 0.107 ns; release 1.1 had 0.312 and 0.217 ns. The port skew of `host_clk` fell from 0.386 to 0.005 ns and that of `clk` is 0.212 ns.
- The partition's bus registers are fixed beside their pins, within 200 um (Correlator specification, Port budgets), and its floorplan check holds them there (`runs/part_bus_registers.rst`).
- Detailed routing of the top reaches 0 violations by itself, at its 11th iteration: Metal4 is obstructed over the code SRAMs, and global routing sees TopMetal1 closed above their middle (`runs/top_route.rst`, Detailed routing over the code SRAMs).
- The ECO gives its new nets placement estimates at the top, times every round in both sign-off modes and keeps the best; the flow's constraints bound the resets through the reset bypass as a shift-mode input. Its rounds read setup -1.355, -0.306, -0.107 and +0.152 ns in the release build.
- `prof_ready` goes into one register at the port, with a skid register behind the word on the port (interface chapter, Profile stream).
- The specification gives the peak bus edge, the profile RAM's read-modify-write edges, the shortest spacing of two dumps and the dump bank's reload under `test_mode`, and both benches check them (`runs/bench_spec_values.rst`).
- `make equiv-phase-loop` proves the phase loop against release 1.0's (`runs/phase_loop_equivalence.rst`), and `make signoff` runs it.

## Toward release 1.3

The main branch holds the fixes for a review of release 1.2 (chapter Design review, Review of release 1.2), and release 1.3 is not made yet. Its first attempt (`runs/release_1_3.rst`, attempt 1), `make signoff` from a clean checkout of `d46e5d1` beside the lock, passed both whole runs (`SIGNOFF PASS corr_part: 29 passed`, `SIGNOFF PASS corr_top: 30 passed`), scan shift and flat timing, and stopped in flat timing with the kit's later cell Liberty, which read setup -0.022 ns on the phase loop's CORDIC. The top's ECO now repairs setup to 0.3 ns (commit `67ff1d4`), and the next attempt starts from an empty `build/`. What the main branch changes, with the figures of attempt 1's build:

- The register file decodes the address into read-select registers once the synchronized request has risen and loads `read_data` a cycle later, so its read multiplexer is an ordinary clk path; the acknowledge rises a clk cycle later (interface chapter, Register port). The routed and extracted top read setup +0.173 ns and hold -0.033 ns before its ECO, against -2.140 and -0.158 ns in release 1.2, and one ECO round gave +0.167 and +0.040 ns.
- Design repair holds the top's nets to a transition limit of the flow's own, 1.0 ns (chapter Top-level floorplan, Long nets).
- Each band of the strip gets a clock root before the tree is built, and the tree is built under each root, so no clock net crosses a code SRAM. The top's registers spread 0.407 ns at the slow corner and 0.214 ns at the fast corner in flat timing, against 0.743 and 0.437 ns. The spine's segments are driven by buf_16, and the partition pins lie within 0.071 and 0.032 ns.
- Global routing runs 100 congestion iterations under the TopMetal1 closure: overflow 12, against 417 (`runs/top_route.rst`, The routing plan over the code SRAMs).
- `make equiv-phase-loop` purges aliased nets before matching, so its verdict no longer depends on the sources' folder (`runs/phase_loop_equivalence.rst`).
- Bench run `stream` reaches the readout's skid case and fails if it does not (`runs/bench_spec_values.rst`).
- `make check-entry-paths` holds the partition's entry paths, cells and routed wire, to the specification's 200 um, and `make clock-spread` the top's register spread to the specification's bound. Neither is met yet (below).

## History

Release 1.2 took six attempts (`runs/release_1_2.rst`). Attempts 1 to 4 stopped on a partition hold miss, an ECO crash, an ECO detour and a top setup miss of 0.033 ns, each fixed in a commit before the next. Attempt 5, at `150e8e7`, passed both whole runs and every project check it reached, and the machine was shut down during its last step and its release runs, which lost its build.

Release 1.1 (commit `f6c87fd`, `runs/release_1_1.rst`) signed off both levels. Its partition was built by `make signoff` in a clean clone; its top was built in the same build from synthesis to its ECO at commit `926b12b` by `make top-eco`, and its project checks were run by hand; `signoff run --release` read `SIGNOFF PASS` at both levels (30 and 31 passed). Its top's setup was +0.159 ns, hold +0.049 ns; its partition `clk` pins were 0.312 ns apart at the slow corner, and its top's detailed routing stopped at its 30th iteration with 21 violations that the ECO routed.

Release 1.0 (commit `24ae31d`, `runs/release_1_0.rst`) signed off the partition only; its top missed setup by 0.242 ns. Release 1.1's top met it because the sequencer's two 32-bit counters count from registered events, the phase loop's paired CORDIC stages form their second iteration for both signs of the first, the flops of one register share their reset tie (which pays for the phase loop's area), detailed routing stops at its 30th iteration, and the ECO keeps its best round (`runs/top_rtl_closure.rst`).

## Targets and results

Figures name the run that gave them; run records are in `runs/`. Every figure in this table is of release 1.2 (commit `61516e0`). "Release run" means `signoff run --release` on the build of release 1.2, and "release build" that build, made by `make signoff` (`runs/release_1_2.rst`, attempt 6).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.334 ns slow, hold +0.065 ns fast | release run of `corr_part` |
| Core clock, top | 7.518 ns | setup +0.152 ns slow, +2.102 ns typical, +2.600 ns fast; hold +0.051 ns fast | release run of `corr_top` |
| Flat timing of the whole block, both modes, slow and fast corners | no violation | func setup +0.152 ns internal, +1.025 ns at the top's ports; hold +0.051 ns internal, +0.081 ns at the ports; with the kit's later cell Liberty setup +0.091 ns, hold +0.019 ns | `make flat-timing flat-timing-kit`, release build |
| Static IR drop, partition | 1.5% a rail | VDD 0.34% (4.09 mV), VSS 0.11% (1.34 mV) | release run of `corr_part` |
| Static IR drop, top | 1.5% a rail | VDD 0.22% (2.69 mV), VSS 0.27% (3.26 mV) | release run of `corr_top` |
| Clock slew, top, typical corner | 150 ps | 95.7 ps | same |
| Port skew, top | clk 0.5 ns, host_clk 0.6 ns | clk 0.212 ns, host_clk 0.005 ns | same |
| Clock arrival at the four partition clk pins | within 0.107 ns | 1.603 to 1.656 ns slow (0.048 ns apart), 0.705 to 0.729 ns fast (0.020 ns apart); every crossing between neighbours and with the top meets setup (at least +2.989 ns) and hold (at least +0.091 ns, P0 to the top at the fast corner) | `make flat-timing`, release build |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles on the synthesized and final netlists | `make latency-synth latency-final`, release build |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same netlists) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.0 in every run of the bench | bench check of the release run of `corr_top` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 (18,416 synthesized cells in all) | release run of `corr_part` (its synthesis figures); the count was first taken in `runs/trial_synthesis.rst` |
| Utilization, instances at the floorplan over the own area | 52% | partition 51.9% (60.1% finished, fill left out); top 52.6% (58.8% finished) | `make utilization`, release build |
| Outline, partition | at most 946,200 um2 | 1065 x 888.4 um, 946,146 um2 | release run of `corr_part` |
| Outline, top | at most 4,616,000 um2, tall rectangle near 1:4 | 1080.00 x 4271.40 um, 4,613,112 um2 (1:4.0), 0 router and 0 DRC violations | release run of `corr_top` (goals), `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 4.52 um (7.46 north of P3) | same |
| Mutants caught, all / control | 85% / 70% | partition 96.7% / 95% (29 of 30, 19 of 20) with its own bench alone; top 90% / 95% (27 of 30, 19 of 20) | release runs of both levels |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | same |
| Scan shift through every chain | all bits | 0 of 128 pattern bits wrong on every chain: partition 2 chains (1,449 and 1,448 flops), top 4 chains (5,796, 5,792, 2,426 and 83 flops) of the final netlists | `make scan-shift`, release build |
| Power, workload run | | top 184.7 mW (160.8 mW in the partitions' and code SRAMs' views), partition 40.1 mW | release runs |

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

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes. The top's flow runs at six threads (`TOP_CORES`), the partition's at eight (`NUM_CORES`); a run repeats exactly only at the same count. For release 1.0 on this machine, `make signoff` took 2 h 37 min from an empty `build/` to the end of the top's whole run (partition 44 min to its whole run, top 1 h 35 min to its ECO's GDS). Release 1.2's build (attempt 6) took 1 h 54 min for the whole `make signoff`, 1 h 30 min of it to the end of the top's whole run.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan, port budgets and the final outline.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline, channels, service channel, power grid and their derivation.
- `doc/bus_plan.rst`: the buses and service nets between the strip and the partitions, with the tables from the build of release 1.2.
- `doc/integration.rst`: what chip integration needs, with the open items.
- `doc/design_review.rst`: the review findings and the tests that cover them, among them the review of the top's second outline and the reviews of releases 1.1 and 1.2.
- `runs/`: the record of the runs that decided something (`runs/index.rst`), among them the releases (`runs/release_1_3.rst` with its development runs and first attempt, `runs/release_1_2.rst` with its six attempts, `runs/release_1_1.rst`, `runs/release_1_0.rst`), the clock spine of repeaters (`runs/top_clock_spine.rst`), the partition's fixed bus registers (`runs/part_bus_registers.rst`), the top's last setup misses (`runs/top_rtl_closure.rst`), the tries at the new outline (`runs/top_outline.rst`), the sign-off runs (`runs/signoff_verdicts.rst`) and `runs/signoff.csv`, written by `signoff run --record`.

## Closed and open

Closed in release 1.2: both levels signed off in release runs of a release made by one uninterrupted `make signoff`; the four partition `clk` pins within 0.107 ns of each other at both corners on the final top; the partition's bus registers within the specification's 200 um of their pins; the top's detailed routing at 0 violations by itself; the ECO's rounds judged in both sign-off modes, with the flow's constraints timing what those modes time; `prof_ready` registered at the port; the values the specification now gives checked by both benches; the phase loop's equivalence as a make target that `make signoff` runs.

Open: release 1.3 itself, whose first attempt stopped in flat timing with the kit's cell Liberty (above); the top's register spread, which the main branch brings from 0.743 to 0.407 ns at the slow corner but not under the specification's 0.30 ns; the partition's entry paths, which `make check-entry-paths` holds to 200 um and which the flow does not yet meet; a global route without overflow, which three plans over the code SRAMs did not give together with a converging detailed route (best 12, `runs/top_route.rst`). Nothing stands in `signoff/pending`, and no row's reason starts with `tool:`. The weaknesses below are not sign-off checks.

## Known weaknesses and what was not run

- The top's registers spread 0.743 ns at the slow corner and 0.437 ns at the fast corner in flat timing of release 1.2's build (the whole run's clock skew figure 0.707 ns), because the tree builder put its inner buffers between the code SRAMs and ran its last level across them (`runs/release_1_2.rst`, Probes on the release build). On the main branch each band of the strip has a tree of its own, and attempt 1 of release 1.3 read 0.407 and 0.214 ns (clock skew 0.388 ns), still over the specification's 0.30 and 0.20 ns. Most of what remains lies within the bands' own trees once they are routed, since the band roots' inputs arrive within 0.054 ns of each other (`runs/release_1_3.rst`). `make clock-spread` fails on both builds.
- Setup margin at the top of release 1.2 is +0.152 ns at the slow corner on the register port's one-period reads, +0.091 ns with the kit's later cell Liberty. On the main branch those reads go through select registers, and attempt 1's worst path was the phase loop's CORDIC, +0.167 ns with the platform's Liberty and -0.022 ns with the kit's; the ECO's setup margin is 0.3 ns since. That ECO, run by hand on a copy of attempt 1's routed top, met flat timing with the kit's Liberty (+0.091 ns) but ended with 2 routing violations (`runs/release_1_3.rst`).
- The global route of release 1.2's top overflowed by 417, of attempt 1's by 12, single tracks at the code SRAMs' pin edges. Halving TopMetal1 over the SRAMs instead of closing it reached 0 but left detailed routing at 38 violations after 11 iterations, and closing it over the lower SRAM only left 5 and 203 (`runs/top_route.rst`). Attempt 1's detailed routing stopped at its iteration limit with 2 violations, which the ECO's first round routed.
- Hold at the fast corner is +0.051 ns in sign-off and +0.019 ns inside the block in flat timing with the kit's later cell Liberty.
- The mirrored branches of the spine match only while the router puts their segments on the same layers. On the main branch's first routed top with buf_8 segment drivers, the down branch lay on Metal4 and the up branch mostly on Metal2, and the pins arrived 0.109 ns apart at the slow corner; with buf_16 drivers attempt 1 read 0.071 ns, within the 0.107 ns budget but above release 1.2's 0.048 ns. The strip's registers are balanced against the partitions on the placement estimate of the spine (chapter Design review, S2 and S3).
- The partition's timing views give only the maximum clock-to-output, so the top's view-based sign-off reads hold from P0 to the top better than flat timing does (chapter Design review, S8). In the release build flat timing reads that hold at +0.091 ns at the fast corner, and +0.052 ns with the kit's cell Liberty.
- A stricter copy of the kit's antenna deck, which credits a diode only where the metal up to the layer being judged already joins it to the gate, is not part of sign-off or of `make signoff`. Run as a probe on the release build's GDS, it found 0 items in the partition and 0 in the top. On attempt 4's top, whose ECO differed, it had found one gate at a ratio of 200.7 against 200, within the 220 that `signoff help closing` lets stand (`runs/release_1_2.rst`, Probes on the release build).
- The partition's entry paths do not meet the specification's 200 um: `make check-entry-paths` reads 36 violations on the partition of release 1.2, which attempt 1 of release 1.3 rebuilt unchanged (the routed wire from `phase_in[4]` to its register 401.5 um, 7 bus registers left PLACED by antenna repair, 3 resized). A trial flow with a slot beside each entry register met it, but its whole run failed on the parasitics of one net and it lost 0.148 ns of setup (`runs/part_bus_registers.rst`, Entry paths beside their pins).
- The readout's skid case (the port word taken while the skid register is empty, a word arriving in the next cycle) is reached by bench run `stream` on the main branch only; release 1.2's bench does not reach it.
- PIXELS and DROPPED count a pixel one clk cycle after its event (Interface, DROPPED, PIXELS and PEAK).
- The flops of one register share a reset tie, up to 8 a tie (`flow/corr_top/ties.tcl`); the partition keeps one tie a flop.
- The top's mutants reach 27 of 30 with bench run `gates`, which holds `test_mode` high during normal operation. Survivors 8, 13 and 22 and control survivor 102 cannot show at the top's ports (reset flushes `send_d`; the reset select changes only the two cycles after release while the inputs are idle; the extra profile read in a first segment is never written back; one partition's reset released a cycle early while idle). The partition's own bench catches 29 of 30; survivor 26 (`magnitude_valid` without reset) only reloads the peak tracker's best word, which the next pixel replaces, and control survivor 106 gives the rotator the same direction bits (`runs/bench_spec_values.rst`).
- The partition flow reads the kit's cell Liberty (revision 0.1.4), the sign-off the platform's (0.1.3), so the partition closes against the slower one.
- The phase loop's equivalence is proved for LAGS 24 only, RTL against RTL (`runs/phase_loop_equivalence.rst`); `make ci` does not run it. In release 1.2's proof the verdict depended on the sources' folder (R1); the main branch's does not.
- The request fields' one-period bound rests on two simulation assertions in `register_file.v`, which run in the RTL benches only, not on the netlists.
