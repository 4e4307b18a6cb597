Whole sign-off runs
===================

``signoff run signoff/NAME.toml --record`` (signoff 1.6d), every check, both modes, on the partition's ECO database and the second routed top after its ECO with edits. Excerpts of each run's report.json; the figures are also in ``signoff.csv``.

corr_part
---------

Verdict ``SIGNOFF OPEN corr_part (not signed off): 27 passed; open: mutants``.

Figures: setup +0.383 ns, hold +0.072 ns, IR drop 0.335%, clock latency 1.710 ns, skew 0.209 ns, power 41.6 mW, cell area 417,062 um2, utilization 60.65%.

Open item::

    mutants all  73.333 % (at least 85), 22 of 30 caught

corr_top
--------

Run 2 after its ECO with edits (``runs/top_route.rst``, ECO D), ``signoff run signoff/corr_top.toml -j 6 --record``.

Verdict ``SIGNOFF OPEN corr_top (not signed off): 28 passed; open: mutants, levels``. Passed: every check but those two, among them slack at every mode and corner, clocks (slew at the typical corner, port skew), electrical, routing, LVS, DRC (KLayout decks), IR drop, parasitics, crossings, equivalence, RTL comparison and gate-level simulation.

Figures: setup +0.016 ns (func, slow; ``u_adc_frontend.sync_seen`` to ``u_code_store.code_word[13]``), hold +0.051 ns (func, fast), IR drop 0.392% with supplies at the TopMetal2 strap ends only, clock latency 2.477 ns, skew 0.994 ns, port skew 0.229 ns, power 191 mW (166 mW in the macros' views), cell area 307,223 um2, wire 959 mm.

Open items, each in ``signoff/pending``::

    mutants     all        80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    levels      corr_part  build/signoff/corr_part/report.json says OPEN

The run before it, on ECO C (same edits, edits made before the global router's incremental start), was ``SIGNOFF FAIL``: 38 of the split FIFO leaves' nets had no wires (routing, LVS and parasitics failed) and the four pending rows of the wells, TV1.a, clock slew and SRAM input slew no longer matched anything. Those rows are gone from ``signoff/pending``.

The second routed top before these edits (run 2 after its first ECO) was ``SIGNOFF OPEN`` with these items open besides mutants and levels: NW.b1 (64), NBL.d (35) and NBL.c (9) beside the code SRAMs, TV1.a (56) in the channels, FIFO flop clock slew 568.58 ps at the typical corner (247 of 2,440 pins over 150 ps), and the code SRAMs' A_DIN[1] at 0.7952 ns against 0.5952 ns; setup was +0.004 ns and hold +0.051 ns.
