Runs
====

Slack is at the slow corner in the func mode, from the flow's own reports (placement parasitics before routing), with 5% derating and 225 ps of setup uncertainty. Hold is at the fast corner. Area is the standard cells' area.

======================= ========= ========= ======== ======== ======== ========= ========== ========== ============================
Run                     Level     Stage     WNS, ns  TNS, ns  Hold, ns Overflow  DRC        Util       Record
======================= ========= ========= ======== ======== ======== ========= ========== ========== ============================
LAGS 32 first           corr_part placement -0.163   -1.06    n/a      n/a       n/a        55.9%      part_placement_lag_sums.rst
LAGS 32 sums moved      corr_part placement -0.06    -0.23    n/a      n/a       n/a        55.0%      part_placement_lag_sums.rst
141-row strip           corr_top  placement -3.32    -80.0    n/a      18,045    n/a        61% strip  ../doc/top_floorplan.rst
180-row strip           corr_top  placement -0.111   -0.111   -0.378   0         n/a        45% own    ../doc/top_floorplan.rst
LAGS 24 first route     corr_part finish    0.00     0.00     -0.03    0         0          61%        part_first_route.rst
LAGS 24 after ECO       corr_part sign-off  +0.383   0.00     +0.072   0         0          60.65%     part_first_route.rst
top run 1 route         corr_top  finish    -0.65    -7.46    n/a      0         0          n/a        top_route.rst
top run 1 ECO           corr_top  ECO       -0.006   n/a      -0.110   n/a       5          n/a        top_route.rst
top run 2 route         corr_top  finish    -0.67    -2.40    n/a      0         0          n/a        top_route.rst
top run 2 ECO           corr_top  sign-off  +0.004   0.00     +0.051   0         0          49.1% own  top_route.rst
top run 3               corr_top  grt       n/a      n/a      n/a      1,951     n/a        n/a        top_route.rst
top run 4               corr_top  grt       n/a      n/a      n/a      86        n/a        n/a        top_route.rst
top runs 5, 6, 7        corr_top  grt       n/a      n/a      n/a      83/51/45  n/a        n/a        top_route.rst
top run 2 ECO A         corr_top  ECO       +0.228   n/a      -0.156   n/a       0          n/a        top_route.rst
top run 2 ECO C         corr_top  sign-off  fail     n/a      n/a      n/a       38 opens   n/a        top_route.rst
top run 2 ECO D         corr_top  sign-off  +0.016   0.00     +0.051   0         0          49.6% own  top_route.rst
168 rows, try A         corr_top  grt       n/a      n/a      n/a      161       n/a        n/a        top_route.rst
168 rows, try B         corr_top  grt       n/a      n/a      n/a      6,190     n/a        n/a        top_route.rst
168 rows, tries C, D    corr_top  placement n/a      n/a      n/a      n/a       n/a        n/a        top_route.rst
run 2 ECO, margin 0.25  corr_top  route     n/a      n/a      n/a      n/a       15 to 57   n/a        flat_timing.rst
run 2 ECO, margin 0.2   corr_top  route     n/a      n/a      n/a      n/a       104        n/a        flat_timing.rst
partition platform LEF  corr_part sign-off  +0.384   0.00     +0.072   0         0          60.65%     signoff_verdicts.rst
outline try S2          corr_top  route     -0.89    -17.45   -0.47    155       0          54.5% plc  top_outline.rst
outline try S2 final    corr_top  sign-off  -0.479   n/a      -0.258   155       0          n/a        signoff_verdicts.rst
outline rebuild         corr_top  route     -0.89    -17.45   -0.47    155       0          n/a        top_outline.rst
outline try T           corr_top  route     -2.07    -31.16   -0.33    110       0          n/a        top_outline.rst
outline try T pre-ECO   corr_top  sign-off  -2.971   n/a      -0.078   110       0          n/a        signoff_verdicts.rst
outline try T ECO       corr_top  sign-off  -0.553   n/a      +0.006   n/a       0          n/a        signoff_verdicts.rst
outline try U           corr_top  route     -0.588   -9.7     -0.41    125       3          n/a        top_outline.rst
outline try U ECO       corr_top  sign-off  -0.242   -0.726   +0.051   n/a       0          n/a        signoff_verdicts.rst
release 1.0 partition   corr_part sign-off  +0.384   0.00     +0.072   n/a       0          60.65%     release_1_0.rst
release 1.0 top         corr_top  sign-off  -0.242   -0.726   +0.051   n/a       0          52.1% plan release_1_0.rst
try W                   corr_top  tree      -0.252   n/a      n/a      n/a       n/a        n/a        top_rtl_closure.rst
try X                   corr_top  grt       +0.016   0.00     n/a      n/a       n/a        53.2% plan top_rtl_closure.rst
try Y                   corr_top  grt       -1.561   n/a      -0.094   13        n/a        51.7% plan top_rtl_closure.rst
try Z                   corr_top  route     +0.051   0.00     -0.046   57        20 to 40   n/a        top_rtl_closure.rst
try Z2 ECO round 4      corr_top  ECO       -1.441   n/a      +0.052   57        0          n/a        top_rtl_closure.rst
release 1.1 partition   corr_part sign-off  +0.384   0.00     +0.072   n/a       0          60.65%     release_1_1.rst
release 1.1 top (try R) corr_top  sign-off  +0.159   0.00     +0.049   57        0          51.9% plan release_1_1.rst
phase loop restructure  top logic synth     n/a      n/a      n/a      n/a       n/a        n/a        phase_loop_timing.rst
phase loop equivalence  top logic RTL       n/a      n/a      n/a      n/a       n/a        n/a        phase_loop_equivalence.rst
outline 2, try D        corr_top  grt       n/a      n/a      n/a      35,233    n/a        52.1% plan top_outline.rst
outline 2, try G        corr_top  grt       n/a      n/a      n/a      1,007     n/a        52.1% plan top_outline.rst
outline 2, try H        corr_top  grt       n/a      n/a      n/a      2,454     n/a        52.3% plan top_outline.rst
outline 2, try J        corr_top  grt       n/a      n/a      n/a      218       n/a        52.1% plan top_outline.rst
outline 2, try N        corr_top  grt       n/a      n/a      n/a      188       n/a        52.1% plan top_outline.rst
outline 2, try P        corr_top  route     n/a      n/a      n/a      188       147        52.1% plan top_outline.rst
outline 2, try Q        corr_top  route     n/a      n/a      n/a      158       397        52.1% plan top_outline.rst
bus registers fixed     corr_part sign-off  +0.334   0.00     +0.065   0         0          60.1%      part_bus_registers.rst
spine A                 corr_top  cts       n/a      n/a      n/a      n/a       n/a        n/a        top_clock_spine.rst
spine B                 corr_top  route     n/a      n/a      n/a      62        0          n/a        top_clock_spine.rst
spine B ECO round 1     corr_top  ECO       -0.080   n/a      +0.022   n/a       0          n/a        top_clock_spine.rst
release 1.2, attempt 1  corr_part sign-off  +0.328   n/a      -0.023   n/a       0          60.1%      release_1_2.rst
SRAM routing, run A     corr_top  route     n/a      n/a      n/a      120       206 (16th) n/a        top_route.rst
SRAM routing, run E     corr_top  route     n/a      n/a      n/a      196       18 (16th)  n/a        top_route.rst
SRAM routing, run F     corr_top  route     n/a      n/a      n/a      417       0 (11th)   n/a        top_route.rst
run F ECO, margin 0.3   corr_top  slack     +0.039   n/a      +0.050   n/a       0          n/a        release_1_2.rst
release 1.2, attempt 4  corr_part sign-off  +0.334   0.00     +0.065   0         0          60.1%      release_1_2.rst
release 1.2, attempt 4  corr_top  sign-off  -0.033   -0.033   +0.052   417       0          n/a        release_1_2.rst
release 1.2, attempt 5  corr_part sign-off  +0.334   0.00     +0.065   0         0          60.1%      release_1_2.rst
release 1.2, attempt 5  corr_top  sign-off  +0.152   0.00     +0.051   417       0          52.6% plan release_1_2.rst
release 1.2 partition   corr_part sign-off  +0.334   0.00     +0.065   0         0          60.1%      release_1_2.rst
release 1.2 top         corr_top  sign-off  +0.152   0.00     +0.051   417       0          52.6% plan release_1_2.rst
1.3 closure, 30 iter.   corr_top  grt       n/a      n/a      n/a      137       n/a        n/a        top_route.rst
1.3 halved, 100 iter.   corr_top  route     n/a      n/a      n/a      0         38 (11th)  n/a        top_route.rst
1.3 lower closure       corr_top  route     n/a      n/a      n/a      5         203 (8th)  n/a        top_route.rst
1.3 closure, 100 iter.  corr_top  route     -0.00    -0.00    +0.01    13        0 (14th)   n/a        top_route.rst
1.3 development ECO     corr_top  ECO       +0.125   n/a      +0.051   13        0          n/a        release_1_3.rst
release 1.3, attempt 1  corr_part sign-off  +0.334   0.00     +0.065   0         0          60.1%      release_1_3.rst
release 1.3, attempt 1  corr_top  sign-off  +0.167   0.00     +0.040   12        0          n/a        release_1_3.rst
release 1.3 partition   corr_part sign-off  +0.334   0.00     +0.065   0         0          60.1%      release_1_3.rst
release 1.3 top         corr_top  sign-off  +0.284   0.00     +0.052   12        0          52.8% plan release_1_3.rst
1.3 retrim on grt       corr_top  route     -0.10    -0.43    +0.06    12        31 (30th)  n/a        release_1_3.rst
entry plan 3 trial      corr_part ECO       +0.019   n/a      +0.053   0         0          n/a        part_bus_registers.rst
release 1.4, attempt 2  corr_part sign-off  +0.108   0.00     +0.064   0         0          n/a        release_1_4.rst
release 1.4, attempt 2  corr_top  ECO       -0.213   n/a      +0.056   165       0          n/a        release_1_4.rst
release 1.5 partition   corr_part sign-off  +0.345   0.00     +0.067   0         0          61.1%      release_1_5.rst
release 1.5 top route   corr_top  route     +0.404   n/a      +0.037   2         0          n/a        release_1_5.rst
release 1.5 top         corr_top  sign-off  +0.660   0.00     +0.057   2         0          52.8% plan release_1_5.rst
release 1.6 partition   corr_part sign-off  +0.345   0.00     +0.067   0         0          61.1%      release_1_6.rst
release 1.6 top route   corr_top  route     +0.404   n/a      +0.037   2         0          n/a        release_1_6.rst
release 1.6 top         corr_top  sign-off  +0.660   0.00     +0.057   2         0          52.8% plan release_1_6.rst
antenna trial A part    corr_part ECO       +0.118   n/a      +0.001   0         0          n/a        antennas.rst
antenna trial A top     corr_top  grt       n/a      n/a      n/a      468       n/a        n/a        antennas.rst
antenna trial B part    corr_part sign-off  +0.180   0.00     +0.062   0         0          60.8%      antennas.rst
antenna trial B route   corr_top  route     +0.288   n/a      +0.001   155       0          n/a        antennas.rst
antenna trial B top     corr_top  sign-off  +0.439   0.00     +0.056   155       0          52.8% plan antennas.rst
release 1.7 partition   corr_part sign-off  +0.180   0.00     +0.062   0         0          60.8%      release_1_7.rst
release 1.7 top route   corr_top  route     +0.288   n/a      +0.001   155       0          n/a        release_1_7.rst
release 1.7 top         corr_top  sign-off  +0.439   0.00     +0.056   155       0          52.8% plan release_1_7.rst
======================= ========= ========= ======== ======== ======== ========= ========== ========== ============================

Rows before "partition platform LEF" are of the earlier outline and the partition built with the kit's technology LEF. The top's placements there used partition views made from the partition's clock-tree database at LAGS 24, not yet its final abstract; the top's routed runs used the final views. Top rows after routing: ECO and sign-off slack are extracted (the ECO's own extraction for ECO rows, sign-off's for sign-off rows), and DRC is the router's count. On the run 2 ECO row the KLayout decks found the wells and TopVia1 markers that ECO D removed; on ECO D they found none. ECO B stopped in detailed routing and has no row.

Netlist checks on the final layouts (partition ECO database, top run 2 after ECO D; ``top_route.rst`` has the figures) and, before it, on top run 2 after its first ECO, ``make scan-shift latency-final fourstate-final latency-synth``: every scan chain shifts 128 pattern bits with none wrong (partition chains of 1,449 and 1,448 flops; top chains of 5,796, 5,792, 2,357 and 83 flops through all four partitions); ADC to accumulators 8 cycles and segment end to new phase 15 cycles in all four partitions, on the synthesized and the final netlists; four-state reset simulation passes. ``make utilization``: partition 60.7% of its core, top 49.1% of its own area after the first ECO and 49.6% after ECO D (fill left out).

Clean rebuild (``make signoff NUM_CORES=8 TOP_CORES=8`` in a fresh clone of commit ``b03b975``, ``build/`` on an empty folder, 20:47 to 22:57): partition and top rebuilt from synthesis to GDS, the top's ECO with the same rounds as ECO D. The partition's whole run read ``SIGNOFF PASS`` (29 passed) and the top's ``SIGNOFF OPEN`` (30 passed, open only mutants), each with its record check equal to ``signoff.csv``. ``make`` then ran the project's checks: scan shift passes on every chain, flat timing passes (setup +0.016 ns, hold +0.051 ns, P0 > top hold +0.070 ns fast), the latency testbench passes on the synthesized and final netlists (8 and 15 cycles), four-state reset passes, utilization 60.7% (partition) and 49.6% (top). ``make`` exited 0.

An earlier clean rebuild (``make signoff NUM_CORES=8 TOP_CORES=8`` in a fresh clone of commit ``8ee8a96``, ``build/`` on an empty folder): partition and top rebuilt from synthesis to GDS, including the top's ECO (three rounds, the same slacks round by round as ECO D). The partition's whole sign-off run read ``SIGNOFF OPEN`` (mutants) and the top's ``SIGNOFF FAIL``, only on eight pending rows that commit still held for the misses its ECO mends ("nothing fails under the pending row"); every figure of both runs equals the stage-by-stage builds' (the RTL simulation's run time aside). ``make`` stops at a failed sign-off, so the project's checks ran after it in the same folder at commit ``79d76e5``, which changed no flow file: scan shift passes on every chain, flat timing, then with its own extraction and the kit's cell Liberty, read setup -0.144 ns (func, slow, the same top path as ``flat_timing.rst``) and hold +0.021 ns, the latency testbench passes on the synthesized and final netlists, four-state reset passes, utilization 60.7% (partition) and 49.6% (top).

The partition rebuilt on the platform's technology and cell LEF (``make part-abstract NUM_CORES=8``, 30 min from synthesis to its views) went through its ECO with setup +0.224 ns (kit Liberty, extracted) and 43 hold buffers, and its whole run passed every check (``signoff_verdicts.rst``). ``scripts/scan_shift.sh part`` shifts 128 bits through both chains of its final netlist with none wrong (1,449 and 1,448 flops), ``make latency-synth`` gives 8 and 15 cycles on the synthesized netlists of both levels, and ``make handoff-part`` writes and reads back the partition's views. The top of outline 2 was placed and globally routed in sixteen tries (``top_outline.rst``), none of which routed cleanly, so the top's final-netlist checks, flat timing and utilization of a finished top were not run.

Release 1.0 (commit ``24ae31d``): ``make signoff`` in a clean clone with ``build/`` empty, then ``signoff run --release`` at both levels; the partition reads ``SIGNOFF PASS`` and the top ``SIGNOFF FAIL`` on slack (-0.242 ns) and record (``release_1_0.rst``).

Release 1.1 (commit ``f6c87fd``): the partition from a clean clone with ``make signoff``, the top from the same build after its ECO changed, the project's checks by hand, and ``signoff run --release`` at both levels; both read ``SIGNOFF PASS`` (``release_1_1.rst``). The rows of tries W to Z2 give the flow's own slack at the stage named (Z2's last ECO round against the flow's constraints).

Release 1.2 (commit ``61516e0``): ``make signoff`` in a clean clone with ``build/`` empty and an empty ``HOME``, uninterrupted from 18:20:43 to 20:14:52 UTC with exit status 0, then ``signoff run --release`` at both levels (``release_1_2.rst``, attempt 6). The release rows give the whole runs of that build, whose figures the release runs repeat. Attempt 5 (commit ``150e8e7``) gave the same figures; the machine was shut down before its release runs ended.

Bench, coverage and mutant runs of the partition bench with its edges taken from the specification, and of the top bench with the profile stream's rules, are recorded in ``bench_spec_values.rst``.

Release 1.3 (commit ``31e1c3e``): ``make signoff`` in a clean clone of ``7c83d26`` beside the lock with ``build/`` empty and an empty ``HOME``, uninterrupted from 05:33:50 to 08:24:01 UTC with exit status 0, then ``signoff run --release`` at both levels from a clean clone of ``31e1c3e``, which adds only the ``runs/signoff.csv`` that the build wrote (``release_1_3.rst``, attempt 2). The release rows give that build's whole runs, whose figures the release runs repeat. The retrim row is a development top with the branch trims placed again on global routes: the flow's slack on global routes after the route step's repair, and detailed routing's count at its limit.

Release 1.4, not made: ``make signoff`` in clean clones beside the lock with ``build/`` empty and an empty ``HOME`` (``release_1_4.rst``). Attempt 2 (commit ``d91ca31``) built the partition of the third plan for the entry paths, whose whole run passed, and stopped in the top's second ECO round; the ECO run again with the fix kept its first round, which the attempt's top row gives (the ECO's own extraction). The entry plan's trial row is the partition's ECO in a trial build of the same files.

Release 1.5 (commit ``e819dd7``): ``make signoff`` in a clean clone of ``53bbc6c`` beside the lock with ``build/`` empty and an empty ``HOME``, which signed off the partition and stopped in the top's whole run on sign-off's port buffer item (``scan_in[3]``); the top's ECO stage, its whole run and the project's checks then ran again in the same build at ``33914d7`` and ``0a314ba``, and ``signoff run --release`` read ``SIGNOFF PASS`` at both levels (30 and 31 passed; ``release_1_5.rst``). The top's route row is the routed and extracted top before its ECO (the ECO's own extraction).

Release 1.6 (commit ``f7480da``): ``make signoff`` in a clean clone of ``f7480da`` beside the lock with ``build/`` empty and an empty ``HOME``, uninterrupted from 04:15:04 to 06:48:36 UTC with exit status 0, then ``signoff run --release`` at both levels from a second clean clone of the same commit (``release_1_6.rst``). The whole runs wrote a ``signoff.csv`` equal to the committed one, and every row equals release 1.5's.

Release 1.7 (commit ``d90b893``): ``make signoff`` in a clean clone of ``365449f`` beside the lock with ``build/`` empty and an empty ``HOME``, uninterrupted from 19:38:21 to 21:54:10 UTC with exit status 0, the stricter antenna deck at both levels among its checks, then ``signoff run --release`` at both levels from a second clean clone of ``d90b893`` (``SIGNOFF PASS``, 30 and 31 passed) (``release_1_7.rst``).

Antenna trials (``antennas.rst``): trial A placed every antenna diode before global routing, and its top was stopped in detailed routing; trial B is the flow of ``0b759d8``. Its partition row is the whole sign-off run in the stopped release build of ``f9bcf54``, whose partition database equals trial B's; its top row is a whole sign-off run that failed only the record against release 1.6's figures. The partition ECO row of trial A is the ECO's own timing with the kit's cell Liberty.
