Partition placement: the equalizer select in the lag adders
===========================================================

The first placement of ``corr_part`` (LAGS 32, outline 1065 x 998 um, 8 threads) reached 55.9% utilization with 3,394 scan flops on two chains, and missed setup at the slow corner by 0.163 ns (TNS -1.06 ns over 21 endpoints). Shift mode had 26 ns of slack.

::

    Startpoint: u_downlink.index_q[0]$_DFF_PN0_
    Endpoint:   u_lags.g_lag[11].u_cell.acc_q[15]$_DFF_P_
    data arrival time   7.104
    data required time  6.940
    slack (VIOLATED)   -0.163

All 21 failing endpoints were accumulator top bits, reached from the registered position strap through the equalizer's select, the pair-sum adder, the term select and the 16-bit add. The same endpoints reached from the delay-line taps had +0.29 ns, so the loss was the static select's fan-out ahead of two adders in series.

The pair sums (I0 + I1, I0 - I1 and the same for Q) are now formed from the entry register and equalized as 40 bits, so the select leads only into the term select and the accumulator's adder. The latencies are unchanged.

========================= ============= ============
Run                       WNS, ns       TNS, ns
========================= ============= ============
sums in the lag array     -0.163        -1.06
sums ahead of equalizer   -0.06         -0.23
========================= ============= ============

Both runs passed ``scripts/check_floorplan.py`` and the early sign-off run (lock, sdc, constrained, exceptions). The slack figures are those of the flow's placement report (ideal clocks, placement parasitics, 5% derating, 225 ps uncertainty).
