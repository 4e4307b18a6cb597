# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top placed, partitions as abstracts](runs/corr_top_layout.png)

The top as placed (`runs/corr_top_layout.png`), with the four partitions stacked north of the strip. The routed partition is in `runs/corr_part_layout.png`.

**The block is not signed off.** Both levels are placed at full size on the designed floorplan, and the partition is routed, repaired by its ECO stage and streamed to GDS. The partition's whole sign-off run passes every layout, timing and logic check and is open on mutants and on its run record. The top's clock tree, routing, GDS and whole sign-off run have not been completed, and the open items stand in `signoff/pending`. The RTL is not frozen yet.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.383 ns slow, hold +0.072 ns fast, after ECO | whole sign-off run of `corr_part` |
| Static IR drop inside the partition | 1.5% a rail | VDD 0.335%, VSS 0.117% | whole sign-off run of `corr_part` |
| Core clock, slow corner, top | 7.518 ns | placed WNS -0.111 ns | `doc/top_floorplan.rst` |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles (RTL, synthesized and routed partition netlists) | `make latency`, `scripts/latency.sh` |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same views) | `make latency`, `scripts/latency.sh` |
| ADC samples delivered a cycle, workload run | 8 | 8.000 | `signoff run ... --only bench` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 | `runs/trial_synthesis.rst` |
| Utilization, partition | 52% | 51.9% at floorplan | `runs/trial_synthesis.rst` |
| Utilization, top's own area | 52% | 44.9% (open) | `doc/top_floorplan.rst` |
| Outline | tall rectangle near 1:4 | 1105.44 x 4324.32 um (1:3.9) | `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 22.58 um | `doc/top_floorplan.rst` |
| Mutants caught, all / control | 85% / 70% | top 80% / 95%, partition 73% / 90% (open) | `signoff/pending` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.7% at both levels | `make coverage` |
| Flat timing across the partition boundaries | no negative slack | not yet on final layouts; a trial top tree fails hold top to P0 by 0.614 ns | `runs/flat_timing.rst` |

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit (`$PDK_ROOT`). Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the testbench at both levels, the mutants, the latency testbench, the four-state reset simulation, the partition's flow through placement with its floorplan check, and the early sign-off runs of both levels. Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make bench` | The sign-off testbench check at both levels |
| `make part-place`, `part-route`, `part-final` | The partition's flow by stage, in `build/corr_part` |
| `make top-place`, `top-route`, `top-final` | The top's flow by stage, in `build/corr_top` |
| `make check-floorplan`, `check-floorplan-top` | The floorplan and scan checks of each level |
| `make latency`, `fourstate` | Latency testbench and four-state reset simulation on RTL |
| `make scan-shift`, `flat-timing`, `latency-final` | Scan shift through every chain, flat timing of both levels, latency on netlists |
| `make signoff` | Every level from a clean build to GDS, the sign-off runs and the checks above |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan and port budgets.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline and its derivation.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the record of the runs that decided something.
