Trial synthesis and the choice of LAGS
======================================

The partition was synthesized in the project's flow (``make part-synth``, ABC area script, buffers removed) at three values of LAGS. The counts are the sign-off tool's ``logic_cells`` figure for LAGS 32 (``signoff run signoff/corr_part.toml --only size``) and the same count (cells less buffers, delay cells and ties) of the flow's netlist for LAGS 28 and 24, which were synthesized with ``VERILOG_TOP_PARAMS="LAGS N"`` into a scratch folder.

===== ============ ============= ======= ====================
LAGS  Cells, total Logic cells   Flops   Area with SRAMs, um2
===== ============ ============= ======= ====================
32    21,962       20,315        3,400   482,900
28    20,271       18,779        3,157   456,144
24    18,416       17,081        2,897   429,567
===== ============ ============= ======= ====================

The estimate of the requirements is about 17,000 cells a partition, so LAGS is 24. The range window becomes 96 lags (54.1 m) and a profile bank holds 10 pixels. A plain Yosys and ABC mapping of the first RTL gave 17,288 cells at LAGS 32, which is why LAGS 32 was used until the flow's own count was available. The lag array is about half of the partition's cells.

The top's own logic synthesized to 9,449 cells, 2,413 of them flops, with the partitions as black boxes (plain Yosys and ABC mapping, LAGS 32). The readout FIFO (16 x 64 bits) and the phase loop are most of it.

Outline
-------

The partition's instances at the floorplan, with scan flops and tie cells in, come to 478,061 um2 at LAGS 24 (539,641 um2 at LAGS 32). At 52% of a core 1055.04 um wide this needs 871.4 um of rows, so the core has 231 rows of 3.78 um (873.18 um) and the partition is 1065 x 888.4 um, at 51.9% at the floorplan.
