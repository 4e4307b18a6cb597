# Gatehouse-CORR

`corr_top` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. It takes eight 8-bit ADC samples a cycle (1.064 GS/s), forms two complex baseband chips a cycle, correlates them against a 256-word code at 96 lags in four instances of one hardened partition `corr_part`, accumulates each pixel's range profile coherently under a decision-directed phase loop, and delivers profiles on a 64-bit valid/ready stream. A register port on its own 50 MHz clock configures it. The block holds ten SRAMs: two code banks at the top and two profile banks in each partition.

![corr_top routed, second run after its ECO](runs/corr_top_layout.png)

The routed top (`runs/corr_top_layout.png`, second routed run after its ECO with edits), with the four partitions stacked north of the strip. The routed partition is in `runs/corr_part_layout.png`.

**The block is not signed off.** Both levels are routed, repaired by their ECO stages, streamed to GDS and judged by whole sign-off runs. The partition is signed off: its run reads `SIGNOFF PASS`, with the partition's own bench (`tb/part_tb.sv`) among its benches. The top's run (`SIGNOFF OPEN`) passes every check but mutants: timing at every corner and mode, clocks, electrical rules, routing, LVS, the KLayout decks, IR drop, equivalence, gate-level simulation and the partition's level. The top's ECO stage mends the FIFO's clock slew, the code SRAMs' input slew, the wells beside the code SRAMs and the TopVia1 cuts on the routed database (`runs/top_route.rst`). The other open items (the top's mutants and its utilization) stand in `signoff/pending`. The RTL is frozen at commit `01eb291` (specification, RTL freeze and final outline).

## Targets and results

Figures name the run that gave them; run records are in `runs/`. "Top run 2" is the second routed top after its ECO with edits and three repair rounds (ECO D in `runs/top_route.rst`); the partition's figures are from its ECO database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), partition | 7.518 ns | setup +0.383 ns slow, hold +0.072 ns fast | whole sign-off run of `corr_part` |
| Core clock, slow corner, top | 7.518 ns | setup +0.016 ns slow, hold +0.051 ns fast, every mode and corner met | whole sign-off run of `corr_top`, top run 2 |
| Flat timing across the partition boundaries | no negative slack | met in func and shift at both corners: setup +0.016 ns, hold +0.051 ns, worst crossing hold +0.070 ns (P0 to top, fast); with the kit's later cell Liberty one top path misses setup by 0.144 ns | `make flat-timing`, `flat-timing-kit`, top run 2, `runs/flat_timing.rst` |
| Static IR drop | 1.5% a rail | partition VDD 0.335%, VSS 0.117%; top 0.392% | whole sign-off runs |
| Clock arrival at the four partition clk pins | within 0.107 ns | within 0.020 ns (0.804 to 0.824 ns slow) | clock report of `make flat-timing`, top run 2 |
| ADC pins to the lag accumulators, all partitions alike | at most 11 cycles | 8 cycles (RTL, synthesized and final netlists) | `make latency latency-synth latency-final` |
| Segment end to the new phase in all four partitions | at most 16 cycles | 15 cycles (same views) | same |
| ADC samples delivered a cycle, workload run | 8 | 8.000 | `signoff run ... --only bench` |
| Partition cells (logic, buffers and ties aside) | about 17,000 | 17,081 at LAGS 24 | `runs/trial_synthesis.rst` |
| Utilization, partition | 52% | 51.9% at floorplan, 60.7% finished (fill left out) | `runs/trial_synthesis.rst`, `make utilization` |
| Utilization, top's own area | 52% | 44.9% placed, 49.6% finished (open; a 168-row strip did not route) | `make utilization`, top run 2 |
| Outline | tall rectangle near 1:4 | 1105.44 x 4324.32 um (1:3.9), partition 1065 x 888.4 um | specification, RTL freeze and final outline |
| Channels between partitions | at most 25 um | 22.58 um (22.16 north of P3) | `make utilization`, top run 2 |
| Mutants caught, all / control | 85% / 70% | partition 86.7% / 95%; top 80% / 95% (open) | whole sign-off runs, `signoff/pending` |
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
| `make bench` | The sign-off testbench check at both levels (the top bench, `tb/corr_tb.sv`, which also tests the partition in place) |
| `make coverage-part`, `mutants-part` | Coverage and mutants of the partition, which also run the partition's own bench `tb/part_tb.sv` at its ports |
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

- `make signoff NUM_CORES=8 TOP_CORES=8` ran from a clean clone of commit `b03b975` with `build/` on an empty folder and went through to the end (exit 0, 2 h 10 min): both levels rebuilt to GDS, the partition's whole run `SIGNOFF PASS`, the top's `SIGNOFF OPEN` on mutants alone with every other check passed, both runs' record check equal to `runs/signoff.csv`, then scan shift, flat timing, both latencies on the synthesized and final netlists, four-state reset and utilization, all passing with the figures above. Later commits changed documents and `signoff/pending` only. An earlier clean rebuild (commit `8ee8a96`) stopped at the top's run on stale pending rows.
- The top's fixes for the wells beside the code SRAMs, TV1.a and the FIFO clock slew act on the routed database in the ECO stage, not in the floorplan or the tree: every run that put them there overflowed global routing (`runs/top_route.rst`). The split FIFO leaves leave the top's registers with 1.044 ns of clock skew at the slow corner (flat timing's clock report); timing is met with it.
- The flow and the sign-off command read the platform's copy of the kit's cell Liberty (revision 0.1.3). The kit ships a later revision (0.1.4) whose cells are 3 to 6% slower on the top's worst path, and flat timing with it (`make flat-timing-kit`) misses setup on that one path by 0.144 ns (`u_adc_frontend.sync_seen` to `u_code_store.code_word[13]`; next worst +0.087 ns). Two top ECO runs that repaired setup to 0.2 and 0.25 ns of margin did not finish detailed routing after their antenna repair and were stopped (`runs/flat_timing.rst`).
- The partition flow reads the kit's technology LEF, while the top and the sign-off command read the platform's. Their TopMetal1 pitches differ.
- A PHASE write during a run keeps the offset-valid flag set, and no test covers it.
- The top's mutant survivors are argued unobservable at the top's ports, and the sign-off's equivalence proofs on them stay undecided (`signoff/pending`). The partition's mutants pass with its own bench as an extra bench. A release run (`signoff run --release`) counts the design's own bench alone, which is the top bench for both levels, and reads 73.3% for the partition; no release run was made.
- The partition's own bench checks only what the top bench cannot reach: reset assertion and release, the accumulators between segments with `test_mode` at 0 and 1, and drains of the filling bank. It checks the uplink's peak bus only for its reset value, and it was written from the specification after the RTL was frozen.
