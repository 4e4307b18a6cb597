Release 1.6
===========

Release 1.6 is the design of release 1.5, signed off as the requirements define it (Verification and sign-off): one ``make signoff`` from a clean checkout of the release commit, uninterrupted, that reads ``SIGNOFF PASS`` at every level with the project's checks passing, then ``signoff run --release`` at both levels on that build. Release 1.5's own ``make signoff`` failed the top's whole run, and its passing top was rebuilt from the ECO stage at a later commit (``runs/release_1_5.rst``), so release 1.5 is not signed off by that definition.

Release 1.6 is commit ``f7480da``. Against release 1.5 (``e819dd7``) it changes the interface's text on the register port's resets and on the edge at which segment 0 begins (``4bc02fd``) and the README (``f7480da``); the RTL, constraints, flow, tests and sign-off configurations are those of release 1.5. The flow is that of ``33914d7``, whose ECO buffers the top's unbuffered inputs, and the top's floorplan check's scan rule that of ``0a314ba``.

Release build
-------------

Commit ``f7480da``, in a clean clone beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to an empty folder under ``/var/cache`` and an empty ``HOME``:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It ran from 04:15:04 to 06:48:36 UTC on 27 December 2026 and exited 0. Nothing was run by hand in the build or its checkout while it ran, and no other job shared the machine. The steps' ends, from the build's file times and the run's log:

=============================================== ===========
Step                                            UTC
=============================================== ===========
Partition synthesis                             04:15:22
Partition route step                            04:36:42
Partition ECO's GDS                             04:56:23
Partition views (one session a corner)          04:57:11
Top floorplan                                   04:57:44
Top placement                                   05:16:36
Top clock tree                                  05:18:28
Top global route                                05:24:11
Top route step                                  05:35:03
Top ECO's GDS                                   06:06:19
Top whole run's report                          06:26:38
End of ``make equiv-phase-loop``                06:48:36
=============================================== ===========

Every figure below equals that of release 1.5's build, stage by stage, as the flow's inputs did: the partition and its views, the top's global placement, global and detailed routing, and the ECO's rounds, which in release 1.5 ran at ``33914d7`` on the same routed top. The whole runs wrote a ``runs/signoff.csv`` equal to the one committed in ``f7480da`` (``git status`` clean in the build's checkout at the end), so the release commit is the commit built.

- Partition: ``SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. 18,711 synthesized cells. Its ECO kept its first round (before: setup +0.161 ns, hold -0.044 ns; after: +0.176 and +0.052 ns; nothing to repair in round 2). Floorplan check 0 violations.
- Top global placement diverged and went back to an earlier iteration (``GPL-0324`` and ``GPL-0999 Revert to iter: 1227 overflow: 0.195``), as in release 1.5.
- Top global route: overflow 2, both on TopMetal1 (``GRT-0230`` at the end of the 100 congestion iterations).
- Top detailed routing: 0 violations at its 9th iteration (6793, 2080, 1745, 114, 34, 13, 5, 5, 0).
- Top ECO, each round routed, extracted and timed in both sign-off modes:

  ======== ================ ============== ================ ==========================================
  Round    Setup, func, ns  Hold, ns       Setup, shift, ns ECO's report
  ======== ================ ============== ================ ==========================================
  before   +0.405           +0.037         +24.736          18 slow code SRAM inputs
  1        +0.659           +0.058         +24.754          ``scan_in[3]`` buffered at its pin, 0 routing violations
  2 (kept) +0.660           +0.057         +24.754          0 routing violations
  3        +0.660           +0.057         +24.754          nothing changed, worse than round 2 by the ECO's rule
  ======== ================ ============== ================ ==========================================

  The ECO's own combined view reads 7 slew violations against the flow's transition limit of 1.0 ns in every round; both sign-off modes read 0.
- Top: ``SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``. Setup +0.660 ns, hold +0.057 ns, 192.93 mW, cell area 310,496 um2, wire 1,142,470 um.

Project checks
~~~~~~~~~~~~~~

``make signoff`` ran them after the top's whole run, in this order, each passing:

- ``make scan-shift``: ``SCAN PASS`` at both levels, 0 of 128 pattern bits wrong on every chain. Partition 2 chains of 1,461 and 1,460 flops, top 4 chains of 5,844, 5,840, 2,439 and 85 flops.
- ``make flat-timing`` (platform cell Liberty): ``FLAT TIMING PASS``. Func setup +0.345 ns inside and +0.979 ns at the top's ports at the slow corner, hold +0.057 ns inside and +0.101 ns at the ports at the fast corner. The four partition ``clk`` pins lie within 0.052 ns at the slow corner and 0.023 ns at the fast corner. The worst crossing is P0 to the top's ``u_phase_loop.dump_word[8]``, hold +0.111 ns at the fast corner. The top's own registers spread 0.363 ns at the slow corner and 0.162 ns at the fast corner, reported and not judged here (``make clock-spread`` judges them and is not part of ``make signoff``).
- ``make flat-timing-kit`` (the kit's later cell Liberty): ``FLAT TIMING PASS``. Func setup +0.176 ns and hold +0.037 ns inside, hold +0.057 ns at the ports.
- ``make latency-synth latency-final``: ``LATENCY PASS`` on both netlists, ADC pins to the accumulators 8 cycles in every partition, segment end to the new phase in all four 15 cycles.
- ``make fourstate-final``: ``FOURSTATE PASS``.
- ``make utilization``: partition 52.2% of the core at the floorplan (61.1% finished, fill left out), top 52.8% of its own area at the floorplan (60.0% finished); both floorplan checks 0 violations.
- ``make equiv-phase-loop``: ``EQUIV PASS phase_loop: 37 of 37 partitions proven against 24ae31d in 443 s``.

Release runs
~~~~~~~~~~~~

``signoff run --release`` then ran at both levels, one after the other, from a second clean clone of ``f7480da`` beside the lock (``git status`` clean after the lock was copied in), with ``build/`` linked to the release build and an empty ``HOME``, after ``make signoff`` had ended:

- **``SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``**, lock and record compared, from 06:48:41 to 06:56:35 UTC.
- **``SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults``**, lock and record compared, from 06:56:35 to 07:06:19 UTC.

Figures of the release runs, each equal to release 1.5's:

- ``corr_part``: setup +0.345 ns slow, +1.334 ns typical, +1.678 ns fast; hold +0.067 ns fast. IR drop VDD 0.30% (3.64 mV) and VSS 0.12% (1.48 mV). 42.19 mW. Clock skew 0.245 ns, ``clk`` port skew 0.037 ns, clock slew 61.4 ps. Mutants 96.7% and 85% (29 of 30, 17 of 20; survivors 27, 100, 102 and 108), coverage 98.7% of lines and branches, 0 router and 0 DRC violations.
- ``corr_top``: setup +0.660 ns slow, +2.035 ns typical, +2.567 ns fast; hold +0.057 ns fast, +0.119 ns typical, +0.209 ns slow. IR drop VDD 0.19% (2.26 mV) and VSS 0.19% (2.27 mV). 192.93 mW, 169.04 mW of it in the partitions' and code SRAMs' views. Clock skew 0.346 ns, ``clk`` port skew 0.158 ns, clock slew 132.8 ps at the typical corner. Mutants 90% and 95% (27 of 30, 19 of 20; survivors 9, 13, 23 and 103), coverage 99.5% of lines and branches, bench 8 samples a cycle, 0 router and 0 DRC violations.

After the release runs, in the second clean clone on the release build:

- ``make handoff bus-plan bus-plan-slack`` from 07:06:36 to 07:13:49 UTC: ``HANDOFF PASS`` at both levels and ``BUS PLAN PASS``. The tables it wrote equal those of the chapter Bus plan, line for line.
- ``make check-entry-paths``, which ``make signoff`` does not run: 31 violations, the longest routed wire 304.3 um (``ctl_in[18]``) against 200 um, as in release 1.5. It stays open.
- The layout pictures drawn from this build's two ECO GDS files by ``flow/corr_top/picture.py`` equal, byte for byte, those drawn in the same way from release 1.5's build, from which the committed ``runs/corr_top_layout.png`` and ``runs/corr_part_layout.png`` (scaled down) were drawn; they stand unchanged.

Not run on this build: ``make clock-spread``, which judges the top's register spread that flat timing reports above and would fail at the slow corner, and the stricter copy of the kit's antenna deck (README, Known weaknesses).
