The top's first routed runs
===========================

Both runs used the partition's final views: ``build/corr_part/abstract`` (LEF and one Liberty view a corner, each written in an OpenROAD session of its own from the partition's ECO database) and the partition's final GDS. Eight threads, ``make top-eco``. Slack is from the flow's own reports unless marked extracted; extracted figures are from the ECO, which extracts with the kit's nominal rules and scales capacitance by 1.12 (slow) and 0.88 (fast).

Run 1: first route
------------------

Clock tree (``flow/corr_top/clock_tree.tcl``, placement parasitics). The spine reaches the four partition ``clk`` pins within 7 ps, and 20 delay buffers at the heads of the two register branches bring the top's registers to the partitions' flops, whose insertion delay the partition's timing views give:

=================== ============================== ==============================
Arrival, ns         Slow                           Fast
=================== ============================== ==============================
Spine, at clk pins  0.647 to 0.654                 0.265 to 0.272
Partition flops     2.214 to 2.221                 0.985 to 0.992
Top registers, mean 2.213 and 2.244 (two branches) 0.972 and 0.996
Top registers       2.128 to 2.353                 0.941 to 1.055
=================== ============================== ==============================

Global route: no overflow (23.5% of the resources in use), antennas repaired in four rounds to 0. Repair at the start of the route step left WNS -0.52 ns, TNS -3.80 ns and hold -0.08 ns under the global-route estimate. Detailed routing ended with 0 violations after 10 min 52 s.

The GDS merge then stopped::

    [ERROR] LEF Cell 'corr_part' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration now streams in the partition's final GDS (``PART_GDS``), and the finish step passed. The flow's final report read WNS -0.65 ns and TNS -7.46 ns, with slews up to 2.89 ns against the Liberty limit of 2.51 ns.

ECO (``flow/common/eco.tcl`` with the top's hooks). Its own first version stopped on ``RSZ-0089`` (no wire resistance: the platform's RC settings were not read); the top now runs the partition's ECO script, which reads them. Extracted, before and after:

=================== ============== ============== ============ ==================
ECO                 Setup, slow    Hold, fast     Slew misses  Capacitance misses
=================== ============== ============== ============ ==================
before              -1.279         -0.167         38           13
after               -0.006         -0.110         12           0
=================== ============== ============== ============ ==================

The worst path before the ECO::

    u_adc_frontend.sync_seen$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.238 pF  slew 1.502  +1.326
    _11978_/Y (sg13g2_nand4_1)                                 0.049 pF  slew 1.038  +1.467
    place7271/X (sg13g2_buf_1)                                 0.277 pF  slew 1.428  +1.256
    _12259_/Y (sg13g2_o21ai_1)                                 0.076 pF  slew 1.154  +1.060
    u_code_store.code_word[2]$_DFF_P_/D                        -1.279 slack (VIOLATED)

Diagnosis: weak drivers on the strip's long nets, with slews of 1.0 to 1.5 ns that the Liberty limit allows, and a capture clock 0.42 ns earlier than the launch clock on this pair. The ECO's design repair with a 50% slew and 20% capacitance margin removed most of it. It left 12 slew misses (up to 3.19 ns on ``_16151_``, ``_16155_`` and ``_16164_``, AOI cells of the readout, and 1.28 ns against 0.6 ns on the code SRAMs' ``A_DIN[25]``), which the repair had not seen, and 5 routing violations that 64 router iterations kept: shorts and a spacing on TopMetal1 beside the lower code SRAM (nets ``request_wdata[12]``, ``request_wdata[8]``, ``_07606_``, ``_07623_`` and ``clknet_4_4__leaf_host_clk``).

The sign-off run on this database (see below) also found ``STA-1652`` on 894 lines of its SPEF: the tree's root and delay nets were named like their buffers (``clock_root``, ``clock_delay_N``), so OpenSTA read their nodes as pins and dropped the nets' parasitics.

Fixes for run 2: every design repair of the top keeps a 50% slew and 20% capacitance margin (``SLEW_MARGIN``, ``CAP_MARGIN``); the tree's nets are named apart from their buffers; the ECO routes the nets of leftover routing violations again, twice at most.
