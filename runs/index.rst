Runs
====

Slack is at the slow corner in the func mode, from the flow's own reports (placement parasitics before routing), with 5% derating and 225 ps of setup uncertainty. Hold is at the fast corner. Area is the standard cells' area.

======================= ========= ========= ======== ======== ======== ========= ========== ======== ============================
Run                     Level     Stage     WNS, ns  TNS, ns  Hold, ns Overflow  DRC        Util     Record
======================= ========= ========= ======== ======== ======== ========= ========== ======== ============================
LAGS 32 first           corr_part placement -0.163   -1.06    n/a      n/a       n/a        55.9%    part_placement_lag_sums.rst
LAGS 32 sums moved      corr_part placement -0.06    -0.23    n/a      n/a       n/a        55.0%    part_placement_lag_sums.rst
141-row strip           corr_top  placement -3.32    -80.0    n/a      18,045    n/a        61% strip ../doc/top_floorplan.rst
180-row strip           corr_top  placement -0.111   -0.111   -0.378   0         n/a        45% own   ../doc/top_floorplan.rst
LAGS 24 first route     corr_part finish    0.00     0.00     -0.03    0         0          61%      part_first_route.rst
LAGS 24 after ECO       corr_part sign-off  +0.383   0.00     +0.072   0         0          60.65%   part_first_route.rst
======================= ========= ========= ======== ======== ======== ========= ========== ======== ============================

The top's placements used partition views made from the partition's clock-tree database at LAGS 24, not yet its final abstract.
