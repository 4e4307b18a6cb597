# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_part routed, after its ECO](runs/corr_part_layout.png)

The routed partition (`runs/corr_part_layout.png`, its ECO database). `runs/corr_top_layout.png` shows the top routed in the outline of the RTL freeze (try S2, the route stage's final GDS before the ECO; try T differs from it in its clock nets and diodes): the strip with the code SRAMs at the south and the four partitions stacked north of it.

**The block is not signed off.** The partition is: its whole sign-off run reads `SIGNOFF PASS` with its own bench as its design bench. The top now routes in the outline of the RTL freeze (4,613,112 um2 against at most 4,616,000) with no router violation (`runs/top_outline.rst`, tries S2 and T). Try T keeps every clock net on one side of the code SRAMs and repairs antennas on global routes. After its ECO, a run of every check but drc and mutants reads `SIGNOFF FAIL` on two checks only: slack (setup -0.553 ns in the phase loop, whose stage computes two dependent CORDIC iterations in one cycle) and electrical (the code SRAMs' `A_DIN[3]` at 0.774 ns against 0.595 ns, and four nets over 300 fF at the slow corner). Antenna, clocks, routing, LVS, IR drop and the rest pass, and drc passes in a run of its own (`runs/signoff_verdicts.rst`). No whole recorded run was made in this state. Flat timing, scan shift through the top, the latencies on final netlists and the top's hand-off were not made. The open items stand in `signoff/pending`.

## Targets and results

Figures name the run that gave them; run records are in `runs/`. The partition's figures are from its whole sign-off run at commit `cdcdea3`, recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.384 ns slow, hold +0.072 ns fast | whole sign-off run of `corr_part` |
| Core clock, top | 7.518 ns | setup -0.553 ns slow (phase loop), hold +0.006 ns fast (open) | partial sign-off run of try T after its ECO, `runs/signoff_verdicts.rst` |
| Static IR drop, partition | 1.5% a rail | VDD 0.31%, VSS 0.11% | whole sign-off run of `corr_part` |
| Static IR drop, top | 1.5% a rail | 0.24% (2.89 mV) | same run |
| Clock slew, top, typical corner | 150 ps | 113.9 ps, 0 of 2,440 pins over | same run |
| Clock arrival at the four partition clk pins | within 0.107 ns | within 0.006 ns (0.643 to 0.649 ns slow), placement estimate | top try N, `runs/top_outline.rst` |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles (RTL and synthesized netlists) | `make latency latency-synth` |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same views) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.000 | `make bench-top` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 | `runs/trial_synthesis.rst` |
| Utilization, instances at the floorplan over the own area | 52% | partition 51.9% (60.7% finished, fill left out); top 52.1% | `make utilization`, `scripts/check_floorplan_top.py --floorplan` on the placed top |
| Outline, partition | at most 946,200 um2 | 1065 x 888.4 um, 946,146 um2 | whole sign-off run of `corr_part` |
| Outline, top | at most 4,616,000 um2, tall rectangle near 1:4 | 1080.00 x 4271.40 um, 4,613,112 um2 (1:4.0), routed with 0 router violations | same run (goals), `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 4.52 um (7.46 north of P3) | same |
| Mutants caught, all / control | 85% / 70% | partition 86.7% / 95% with its own bench alone; top 90% / 95% (27 of 30, 19 of 20) | whole sign-off run of `corr_part`; `signoff run signoff/corr_top.toml --only mutants` at commit `32f3990` |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100% (own bench); top 100% / 100% | same runs, `make coverage` |
| Scan shift through every chain | all bits | partition: 0 of 128 bits wrong on both chains of its final netlist; top not run | `scripts/scan_shift.sh part` |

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

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes. The top's flow runs at six threads (`TOP_CORES`), the partition's at eight (`NUM_CORES`); a run repeats exactly only at the same count.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan, port budgets and the final outline.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline, channels, service channel, power grid and their derivation.
- `doc/bus_plan.rst`: the buses and service nets between the strip and the partitions.
- `doc/integration.rst`: what chip integration needs, with the open items.
- `doc/design_review.rst`: the review findings and the tests that cover them, among them the review of the top's second outline.
- `runs/`: the record of the runs that decided something (`runs/index.rst`), among them the tries at the new outline (`runs/top_outline.rst`), the whole sign-off runs (`runs/signoff_verdicts.rst`) and `runs/signoff.csv`, written by `signoff run --record`.

## Closed and open

Closed in this state: the partition on the platform's technology LEF, signed off with its own bench; a PHASE write during a run clears the offset-valid flag (specification, model, directed test, one RTL line); utilization measured on one basis at both levels; both levels' power sources generated from the top's plan; the wells beside the code SRAMs, the doubled TopVia1 arrays, the FIFO clock leaves and the code SRAMs' input slew handled in the floorplan, the tree and the route stage instead of by layout edits; the top's register skew at the tree down from 1.04 ns to 0.31 ns (placement estimate); the top routed in the locked outline, with every other Metal5 mesh pair taken off the code SRAMs and a 90 um gap between them (detailed routing 0 violations, from 147 in the best earlier try); the top's clock slew, with no clock net across a code SRAM (try T); the top's mutants at 27 of 30.

Open (`signoff/pending`):

- `top_layout`: the top is routed in the outline of the RTL freeze (try T) and its ECO has run, but no whole run of the top exists. After the ECO the run fails slack (setup -0.553 ns, phase loop stage3 to stage4, 26 endpoints) and electrical (9 slow pins, the code SRAMs' `A_DIN[3]` at 0.774 ns against 0.595 ns; 4 nets over 300 fF); drc passes in a run of its own. A restructure of the phase loop's paired stages, proved equivalent and about 1.1 ns faster before layout at 16% more area, was tried outside the repository and not applied (`runs/phase_loop_timing.rst`).

## Known weaknesses and what was not run

- No whole sign-off run of the top, flat timing, top scan shift, top hand-off, bus plan tables or latency on final netlists was made in this state; the top's ECO ended shortly before this state was recorded, with slack and electrical misses. Try T ran from try S2's placement, whose floorplan predates the removal of the cut Metal5 stripes' floating pin shapes (`sram_mesh.tcl`), so its routed database was mended by that same step instead of being run again from its floorplan. No rebuild of try T from the committed files was made.
- The band buffers that `clock_bands.tcl` adds on host_clk leaves are not balanced against the rest of that tree; host_clk port skew rose from 0.165 ns (try S2 before its ECO) to 0.462 ns (try T after its ECO), against a limit of 0.6 ns.
- The top's mutants reach 27 of 30 with bench run `gates`, which holds `test_mode` high during normal operation. The specification does not say that the segment flags reload from the control bus under `test_mode`, and that run checks no peak. Survivors 8, 13 and 22 cannot show at the top's ports (reset flushes `send_d`; the reset select changes only the two cycles after release while the inputs are idle; the extra profile read in a first segment is never written back).
- The partition was built before a refactor of the ECO script (`flow/common/eco.tcl`, slow macro inputs moved into `flow/common/macro_inputs.tcl`) that changes nothing where no slow macro inputs are named, as for the partition; its ECO was not run again after it.
- The partition flow reads the kit's cell Liberty (revision 0.1.4), the sign-off the platform's (0.1.3), so the partition closes against the slower one.
- The partition's downlink entry registers sit 17 to 697 um from their south pins in its ECO database, where the specification says they are captured beside the pins; its port budgets are met.
- The partition bench pins some latencies at the partition's ports that the specification does not give (the peak bus edge, the read-modify-write slots and the shortest spacing of two dumps), and takes them from the RTL.
- `make signoff` from a clean checkout was not run in this state.
