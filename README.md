# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top routed, release 1.0](runs/corr_top_layout.png)

The routed top of release 1.0 (`runs/corr_top_layout.png`, its ECO database): the strip with the code SRAMs at the south and the four partitions stacked north of it. `runs/corr_part_layout.png` shows the routed partition.

## Release 1.0

Release 1.0 is commit `24ae31d`. It was built from a clean checkout of that commit with `build/` empty (`make signoff NUM_CORES=8 TOP_CORES=6`), and `signoff run --release` was run at both levels on that build (`runs/release_1_0.rst`).

- **`corr_part` is signed off**: `SIGNOFF PASS` in its whole run and in its release run (30 passed, the lock compared).
- **`corr_top` is not signed off**: `SIGNOFF FAIL` in its whole run (28 passed) and in its release run (29 passed, the lock compared), on slack and record. Record failed because `runs/signoff.csv` at that commit held the figures of the top in the earlier outline; a recorded run of the release build was made after the release.

Its design fails only setup at the slow corner, by 0.242 ns on 8 of 6,050 endpoints (0.726 ns in all): the sequencer's 32-bit pixel counter, whose enable synthesis folded into the carry-in of its ripple incrementer, and the phase loop's paired CORDIC stage (`runs/signoff_verdicts.rst`, `runs/phase_loop_timing.rst`). Every other check but record passes, drc, electrical and clocks among them. The open items stand in `signoff/pending` and below.

## Targets and results

Figures name the run that gave them; run records are in `runs/`. "Release run" means `signoff run --release` on the release build of commit `24ae31d` (`runs/release_1_0.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.384 ns slow, hold +0.072 ns fast | release run of `corr_part` |
| Core clock, top | 7.518 ns | setup -0.242 ns slow (pixel counter, phase loop; **missed**), hold +0.051 ns fast | release run of `corr_top`; flat timing reads the same -0.242 ns |
| Static IR drop, partition | 1.5% a rail | VDD 0.31%, VSS 0.11% | release run of `corr_part` |
| Static IR drop, top | 1.5% a rail | VDD 0.24% (2.83 mV), VSS 0.23% | release run of `corr_top` |
| Clock slew, top, typical corner | 150 ps | 112.4 ps | same |
| Clock arrival at the four partition clk pins | within 0.107 ns | 0.985 to 1.361 ns slow (0.376 ns apart), 0.510 to 0.770 ns fast (**missed**); every crossing between neighbours and with the top still meets setup (at least +1.994 ns) and hold (at least +0.175 ns) | `make flat-timing` on the release build |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles on RTL, synthesized and final netlists | `make latency latency-synth latency-final`, release build |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same views) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.000 | bench check of the release run of `corr_top` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 | `runs/trial_synthesis.rst` |
| Utilization, instances at the floorplan over the own area | 52% | partition 51.9% (60.7% finished, fill left out); top 52.1% (59.0% finished) | `make utilization`, release build |
| Outline, partition | at most 946,200 um2 | 1065 x 888.4 um, 946,146 um2 | release run of `corr_part` |
| Outline, top | at most 4,616,000 um2, tall rectangle near 1:4 | 1080.00 x 4271.40 um, 4,613,112 um2 (1:4.0), 0 router violations | release run of `corr_top` (goals), `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 4.52 um (7.46 north of P3) | same |
| Mutants caught, all / control | 85% / 70% | partition 86.7% / 95% with its own bench alone; top 90% / 95% (27 of 30, 19 of 20) | release runs of both levels |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | same |
| Scan shift through every chain | all bits | 0 of 128 pattern bits wrong on every chain: partition 2 chains, top 4 chains (14,028 flops) of the final netlists | `make scan-shift`, release build |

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
| `make check-floorplan`, `check-floorplan-top` | The floorplan and scan checks of each level |
| `make latency`, `fourstate` | Latency testbench and four-state reset simulation on RTL |
| `make scan-shift`, `flat-timing`, `flat-timing-kit`, `latency-synth`, `latency-final`, `fourstate-final` | Scan shift through every chain, flat timing of both levels (the kit's later cell Liberty with `-kit`), latency and four-state reset on the synthesized and final netlists |
| `make utilization` | Utilization of each level on the specification's basis, with the finished figure beside it |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty a corner, netlist, SPEF a corner, SDC a mode, manifest) under `build/handoff/LEVEL` |
| `make bus-plan`, `bus-plan-slack` | The bus plan tables from the final top, and their slack from flat timing's views |
| `make signoff` | Every level from a clean build to GDS, the sign-off runs and the checks above |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes. The top's flow runs at six threads (`TOP_CORES`), the partition's at eight (`NUM_CORES`); a run repeats exactly only at the same count. On this machine `make signoff` took 2 h 37 min from an empty `build/` to the end of the top's whole run (partition 44 min to its whole run, top 1 h 35 min to its ECO's GDS).

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan, port budgets and the final outline.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline, channels, service channel, power grid and their derivation.
- `doc/bus_plan.rst`: the buses and service nets between the strip and the partitions, with the tables from the release build.
- `doc/integration.rst`: what chip integration needs, with the open items.
- `doc/design_review.rst`: the review findings and the tests that cover them, among them the review of the top's second outline.
- `runs/`: the record of the runs that decided something (`runs/index.rst`), among them the release (`runs/release_1_0.rst`), the tries at the new outline (`runs/top_outline.rst`), the sign-off runs (`runs/signoff_verdicts.rst`) and `runs/signoff.csv`, written by `signoff run --record`.

## Closed and open

Closed in this state: the partition on the platform's technology LEF, signed off with its own bench, also in the release run; a PHASE write during a run clears the offset-valid flag (specification, model, directed test, one RTL line); utilization measured on one basis at both levels; both levels' power sources generated from the top's plan; the wells beside the code SRAMs, the doubled TopVia1 arrays, the FIFO clock leaves and the code SRAMs' input slew handled in the floorplan, the tree and the route stage instead of by layout edits; the top routed in the locked outline from its floorplan with no router violation; the top's clock slew (no clock net across a code SRAM); the top's electrical limits (rebuffer chains taken out after the tree, code SRAM inputs kept from repair once buffered, overloaded nets buffered in the ECO); antennas; the top's mutants at 27 of 30; the hand-off views, bus plan tables and integration notes from the release build.

Open (`signoff/pending`):

- `corr_top:slack`: setup -0.242 ns at the slow corner on 8 endpoints (pixel counter -0.242 ns, phase loop stage3 to stage4 -0.176 ns). The attempts at it, each with its best figure: try T (route-stage repairs that left chains of rebuffer cells on the phase loop, -0.553 ns after its ECO), try U, which is this release (the chains taken out after the tree, -0.242 ns), and a restructure of the phase loop's paired stages, proved equivalent and about 1.1 ns faster before layout at 16% more module area, which was not placed (`runs/phase_loop_timing.rst`). An ECO variant that estimated new nets from placement before reading the extraction stopped on EST-0104 and repaired nothing (`runs/top_outline.rst`). What limits it: the phase loop computes two dependent CORDIC iterations a stage, and the pixel counter's late enable feeds its 32-bit ripple carry chain; the ECO's repairs judge new nets without parasitics, so its rounds swing (-0.377, -0.229, -1.526 and -0.242 ns).

## Known weaknesses and what was not run

- The top misses setup by 0.242 ns (above). With the kit's later cell Liberty, flat timing reads -0.561 ns at the slow corner (`make flat-timing-kit`, release build).
- The four partitions' `clk` pins are 0.376 ns apart at the slow corner on the final top (P0 earliest, P3 latest along the spine), against the 0.107 ns that the port budgets leave for the wire and the clock difference of a crossing (Correlator specification, Port budgets). The tree balanced them within 0.006 ns at placement estimates; after routing the spine's taps are no longer balanced. Flat timing shows every crossing meeting setup and hold with margin, so the miss costs no timing in this layout, but a change to the budgets would need it mended first.
- In flat timing at the fast corner, hold on the top's ports reads -0.001 ns (judged by the top's own run, which reads +0.051 ns with its port constraints).
- The top's register skew is 0.793 ns (sign-off's figure; flat timing 0.833 ns among the top's registers), above the 0.31 ns that the tree had at placement estimates. The ECO's hold buffers cover it.
- The band buffers that `clock_bands.tcl` adds on host_clk leaves are not balanced against the rest of that tree; host_clk port skew is 0.427 ns against a limit of 0.6 ns.
- The ECO's repairs judge the nets they make or change without parasitics until the next round's extraction (EST-0027), so its rounds swing; U's third round left -1.526 ns, which the fourth took back to -0.242 ns.
- Detailed routing of the top left 3 violations after its 64 iterations (31 minutes), `rst_n` through P0's south-west corner, where global routing already put it through gcells of no capacity at the service channel's foot; the ECO's first round rerouted it clean.
- The top's mutants reach 27 of 30 with bench run `gates`, which holds `test_mode` high during normal operation. The specification does not say that the segment flags reload from the control bus under `test_mode`, and that run checks no peak. Survivors 8, 13 and 22 cannot show at the top's ports (reset flushes `send_d`; the reset select changes only the two cycles after release while the inputs are idle; the extra profile read in a first segment is never written back).
- The partition flow reads the kit's cell Liberty (revision 0.1.4), the sign-off the platform's (0.1.3), so the partition closes against the slower one.
- The partition's downlink entry registers sit 17 to 697 um from their south pins in its ECO database, where the specification says they are captured beside the pins; its port budgets are met.
- The partition bench pins some latencies at the partition's ports that the specification does not give (the peak bus edge, the read-modify-write slots and the shortest spacing of two dumps), and takes them from the RTL.
- `make signoff` stops at the first failing target; in the release it stopped after the top's whole run, and its last targets were run by hand on the same build (`runs/release_1_0.rst`).
- The release clone lay under `/var/cache`, where the sign-off finds no lock, so the release runs were made from a second clean checkout of the same commit with `build/` linked to the release build.
