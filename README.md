# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top routed, second run after its ECO](runs/corr_top_layout.png)

The routed top (`runs/corr_top_layout.png`, second routed run after its ECO with edits), with the four partitions stacked north of the strip. The routed partition is in `runs/corr_part_layout.png`.

**The block is not signed off.** Both levels are routed, repaired by their ECO stages, streamed to GDS and judged by whole sign-off runs. The partition's run (`SIGNOFF OPEN`) passes every check but mutants. The top's run (`SIGNOFF OPEN`) passes every check but mutants and the partition's level, which is open on the partition's mutants: timing at every corner and mode, clocks, electrical rules, routing, LVS, the KLayout decks, IR drop, equivalence and gate-level simulation. The top's ECO stage mends the FIFO's clock slew, the code SRAMs' input slew, the wells beside the code SRAMs and the TopVia1 cuts on the routed database (`runs/top_route.rst`). The other open items (mutants at both levels, the top's utilization, one top path in the project's flat timing) stand in `signoff/pending`. The RTL is frozen at commit `01eb291` (specification, RTL freeze and final outline).

## Targets and results

Figures name the run that gave them; run records are in `runs/`. "Top run 2" is the second routed top after its ECO with edits and three repair rounds (ECO D in `runs/top_route.rst`); the partition's figures are from its ECO database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.383 ns slow, hold +0.072 ns fast | whole sign-off run of `corr_part` |
| Core clock, slow corner, top | 7.518 ns | setup +0.016 ns slow, hold +0.051 ns fast, every mode and corner met | whole sign-off run of `corr_top`, top run 2 |
| Flat timing across the partition boundaries | no negative slack | every crossing met, worst hold +0.040 ns (P0 to top, fast); one path inside the top misses setup by 0.144 ns, +0.016 ns in sign-off (open) | `make flat-timing`, top run 2, `runs/flat_timing.rst` |
| Static IR drop | 1.5% a rail | partition VDD 0.335%, VSS 0.117%; top 0.392% | whole sign-off runs |
| Clock arrival at the four partition clk pins | within 0.107 ns | within 0.020 ns (0.810 to 0.830 ns slow) | clock report of `make flat-timing`, top run 2 |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles (RTL, synthesized and final netlists) | `make latency latency-synth latency-final` |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same views) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.000 | `signoff run ... --only bench` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 | `runs/trial_synthesis.rst` |
| Utilization, partition | 52% | 51.9% at floorplan, 60.7% finished (fill left out) | `runs/trial_synthesis.rst`, `make utilization` |
| Utilization, top's own area | 52% | 44.9% placed, 49.6% finished (open) | `make utilization`, top run 2 |
| Outline | tall rectangle near 1:4 | 1105.44 x 4324.32 um (1:3.9), partition 1065 x 888.4 um | specification, RTL freeze and final outline |
| Channels between partitions | at most 25 um | 22.58 um (22.16 north of P3) | `make utilization`, top run 2 |
| Mutants caught, all / control | 85% / 70% | top 80% / 95%, partition 73% / 90% (open) | `signoff/pending` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.7% at both levels | `make coverage` |
| Scan shift through every chain of both final netlists | all bits | 0 of 128 bits wrong on every chain | `make scan-shift` |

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
| `make part-eco`, `part-abstract` | The partition's ECO stage and its views (LEF, one Liberty view a corner, each from its own session) |
| `make top-place`, `top-route`, `top-final`, `top-eco` | The top's flow by stage, in `build/corr_top`, and its ECO stage (layout edits and up to four repair rounds) |
| `make check-floorplan`, `check-floorplan-top` | The floorplan and scan checks of each level |
| `make latency`, `fourstate` | Latency testbench and four-state reset simulation on RTL |
| `make scan-shift`, `flat-timing`, `latency-final`, `fourstate-final` | Scan shift through every chain, flat timing of both levels, latency and four-state reset on the final netlists |
| `make utilization` | Utilization of each level's finished database and the top's floorplan rules on it |
| `make signoff` | Every level from a clean build to GDS, the sign-off runs and the checks above |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`, because the flows write several gigabytes.

## Documents

- `doc/spec.rst`: the specification, with function, architecture, latencies, partition buses, clocks, floorplan and port budgets.
- `doc/interface.rst`: ports, registers, resets and the order of colliding requests.
- `doc/top_floorplan.rst`: the top's outline and its derivation.
- `doc/spec.rst`, RTL freeze and final outline: the frozen commit and the outline's derivation from 52%.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the record of the runs that decided something (`runs/index.rst`), among them the whole sign-off runs (`runs/signoff_verdicts.rst`), the top's routed runs (`runs/top_route.rst`) and flat timing (`runs/flat_timing.rst`), and `runs/signoff.csv`, written by `signoff run --record`.

## Known weaknesses and what was not run

- `make signoff` ran from a clean clone of commit `8ee8a96` with `build/` on an empty folder, eight threads: both levels rebuilt to GDS, and every sign-off figure of both levels equals that of the stage-by-stage builds above (the run time of the RTL simulation aside). The partition's run read `SIGNOFF OPEN` (mutants); the top's read `SIGNOFF FAIL` only because that commit still held the pending rows of the misses that its ECO mends ("nothing fails under the pending row", eight rows), which the next commit removed, and `make` stopped there. The project's own checks (`make scan-shift flat-timing latency-synth latency-final fourstate-final utilization`) were then run in the same folder by hand (`runs/index.rst`).
- The top's fixes for the wells beside the code SRAMs, TV1.a and the FIFO clock slew act on the routed database in the ECO stage, not in the floorplan or the tree: every run that put them there overflowed global routing (`runs/top_route.rst`). The split FIFO leaves leave the top's registers with 1.045 ns of clock skew at the slow corner (flat timing's clock report); timing is met with it.
- Flat timing reads one top path 0.144 ns short of setup where sign-off reads +0.016 ns on the same path; the two extract differently (the kit's nominal rules scaled by 12% against sign-off's corners).
- The partition flow reads the kit's technology LEF, while the top and the sign-off command read the platform's. Their TopMetal1 pitches differ.
- A PHASE write during a run keeps the offset-valid flag set, and no test covers it.
- Mutant survivors are argued unobservable at the ports, and the sign-off's equivalence proofs on them stay undecided (`signoff/pending`).
