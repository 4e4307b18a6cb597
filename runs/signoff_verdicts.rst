Whole sign-off runs
===================

``signoff run signoff/NAME.toml --record`` (signoff 1.6d), every check, both modes, on the partition's ECO database and the second routed top after its ECO. Excerpts of each run's report.json; the figures are also in ``signoff.csv``.

corr_part
---------

Verdict ``SIGNOFF OPEN corr_part (not signed off): 27 passed; open: mutants``.

Figures: setup +0.383 ns, hold +0.072 ns, IR drop 0.335%, clock latency 1.710 ns, skew 0.209 ns, power 41.6 mW, cell area 417,062 um2, utilization 60.65%.

Open item::

    mutants all  73.333 % (at least 85), 22 of 30 caught

corr_top
--------

Verdict ``SIGNOFF OPEN corr_top (not signed off): 25 passed; open: mutants, drc, clocks, electrical, levels``. Passed, among others: slack at every mode and corner, routing, LVS, IR drop, parasitics, crossings, equivalence, RTL comparison and gate-level simulation.

Figures: setup +0.004 ns (func, slow), hold +0.051 ns (func, fast), IR drop 0.385% with supplies at the TopMetal2 strap ends only, clock latency 2.439 ns, skew 0.673 ns, power 191 mW (166 mW in the macros' views), cell area 302,370 um2.

Open items, each in ``signoff/pending``::

    mutants     all                        80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    drc         rule/NW.b1                 64 markers beside the code SRAMs' sides
    drc         rule/NBL.d                 35 markers, same places
    drc         rule/NBL.c                 9 markers, east sides
    drc         rule/TV1.a                 56 TopVia1 cuts wider than 0.42 um in the channels
    clocks      slew/func/typ_1p20V_25C    568.58 ps (at most 150), u_readout.fifo[14].entry[46]$_DFF_P_/CLK; 247 of 2440 pins over
    clocks      slew/shift/typ_1p20V_25C   same
    electrical  slew/func/slow_1p08V_125C  u_code_store.u_bank0.u_macro/A_DIN[1] 0.7952 ns (at most 0.5952), 4 pins over
    electrical  slew/shift/slow_1p08V_125C same
    levels      corr_part                  build/signoff/corr_part/report.json says OPEN
