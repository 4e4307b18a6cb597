# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top layout](runs/corr_top_layout.png)

**The block is not signed off.** Both levels are placed at full size on the designed floorplan; routing, GDS and the whole sign-off run are in progress, and the open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.518 ns | placed WNS, see `runs/index.rst` | placement runs in `runs/` |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles (RTL) | `make latency` |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (RTL) | `make latency` |
| ADC samples delivered a cycle, workload run | 8 | 8.000 | `signoff run ... --only bench` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 | `runs/trial_synthesis.rst` |
| Utilization, partition | 52% | 51.9% at floorplan | `runs/trial_synthesis.rst` |
| Utilization, top's own area | 52% | 44.9% (open) | `doc/top_floorplan.rst` |
| Outline | tall rectangle near 1:4 | 1105.44 x 4324.32 um (1:3.9) | `doc/top_floorplan.rst` |
| Channels between partitions | at most 25 um | 22.58 um | `doc/top_floorplan.rst` |
| Mutants caught, all / control | 85% / 70% | top 80% / 95%, partition 73% / 90% (open) | `signoff/pending` |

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

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan and port budgets.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline and its derivation.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the record of the runs that decided something.
