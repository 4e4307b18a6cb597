include = "signoff/corr_top.limits.toml"
design = "design.json"

[files]
synth = "build/corr_top/results/ihp-sg13g2/corr_top/base/1_2_yosys.v"
# the ECO stage's result, a flow variant of its own (flow/top.mk, top-eco)
odb = "build/corr_top/results/ihp-sg13g2/corr_top/eco/6_final.odb"
gds = "build/corr_top/results/ihp-sg13g2/corr_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "corr_part"
lef = "build/corr_part/abstract/corr_part.lef"
gds = "build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.gds"
lib = { slow = "build/corr_part/abstract/corr_part_slow.lib", fast = "build/corr_part/abstract/corr_part_fast.lib", typical = "build/corr_part/abstract/corr_part_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# register port
# The host side registers the request and, with it, the fields, which then hold until the
# request falls. The clk side answers with its read data register loaded a cycle before its
# acknowledge, and that register holds until the next request.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "register request, host_clk to clk, through the two stages of u_register_file.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
reason = "request fields, held from before the request rises until the acknowledge is seen, and taken only once the synchronized request has risen"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge"]
reason = "register acknowledge, clk to host_clk, through the two stages of u_register_port.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "read data, loaded a clk cycle before the acknowledge rises and held until the next request; reg_rdata takes it on the synchronized acknowledge"

# resets
# rst_n also goes straight to each partition's rst_n pin, where the partition's own synchronizer
# (u_reset_sync) releases it; that crossing is judged in the partition's own sign-off run, and
# the partition is a black box here.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
reason = "asynchronous reset into each partition, released there by the partition's reset synchronizer, which the partition's sign-off run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through u_reset_sync and u_host_reset_sync"

# The TopMetal2 straps run from the west to the east die edge and are fed at both ends, 1 um
# inside the edges at the strap centres, as the floorplan check prints them.
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 67.21], ["TopMetal2", 1104.44, 67.21], ["TopMetal2", 1.00, 143.12], ["TopMetal2", 1104.44, 143.12],
  ["TopMetal2", 1.00, 219.04], ["TopMetal2", 1104.44, 219.04], ["TopMetal2", 1.00, 294.95], ["TopMetal2", 1104.44, 294.95],
  ["TopMetal2", 1.00, 370.87], ["TopMetal2", 1104.44, 370.87], ["TopMetal2", 1.00, 446.79], ["TopMetal2", 1104.44, 446.79],
  ["TopMetal2", 1.00, 522.70], ["TopMetal2", 1104.44, 522.70], ["TopMetal2", 1.00, 598.62], ["TopMetal2", 1104.44, 598.62],
  ["TopMetal2", 1.00, 674.53], ["TopMetal2", 1104.44, 674.53], ["TopMetal2", 1.00, 750.45], ["TopMetal2", 1104.44, 750.45],
  ["TopMetal2", 1.00, 826.36], ["TopMetal2", 1104.44, 826.36], ["TopMetal2", 1.00, 902.27], ["TopMetal2", 1104.44, 902.27],
  ["TopMetal2", 1.00, 978.19], ["TopMetal2", 1104.44, 978.19], ["TopMetal2", 1.00, 1054.11], ["TopMetal2", 1104.44, 1054.11],
  ["TopMetal2", 1.00, 1130.02], ["TopMetal2", 1104.44, 1130.02], ["TopMetal2", 1.00, 1205.93], ["TopMetal2", 1104.44, 1205.93],
  ["TopMetal2", 1.00, 1281.85], ["TopMetal2", 1104.44, 1281.85], ["TopMetal2", 1.00, 1357.77], ["TopMetal2", 1104.44, 1357.77],
  ["TopMetal2", 1.00, 1433.68], ["TopMetal2", 1104.44, 1433.68], ["TopMetal2", 1.00, 1509.60], ["TopMetal2", 1104.44, 1509.60],
  ["TopMetal2", 1.00, 1585.51], ["TopMetal2", 1104.44, 1585.51], ["TopMetal2", 1.00, 1661.42], ["TopMetal2", 1104.44, 1661.42],
  ["TopMetal2", 1.00, 1737.34], ["TopMetal2", 1104.44, 1737.34], ["TopMetal2", 1.00, 1813.26], ["TopMetal2", 1104.44, 1813.26],
  ["TopMetal2", 1.00, 1889.17], ["TopMetal2", 1104.44, 1889.17], ["TopMetal2", 1.00, 1965.09], ["TopMetal2", 1104.44, 1965.09],
  ["TopMetal2", 1.00, 2041.00], ["TopMetal2", 1104.44, 2041.00], ["TopMetal2", 1.00, 2116.91], ["TopMetal2", 1104.44, 2116.91],
  ["TopMetal2", 1.00, 2192.83], ["TopMetal2", 1104.44, 2192.83], ["TopMetal2", 1.00, 2268.74], ["TopMetal2", 1104.44, 2268.74],
  ["TopMetal2", 1.00, 2344.66], ["TopMetal2", 1104.44, 2344.66], ["TopMetal2", 1.00, 2420.57], ["TopMetal2", 1104.44, 2420.57],
  ["TopMetal2", 1.00, 2496.49], ["TopMetal2", 1104.44, 2496.49], ["TopMetal2", 1.00, 2572.41], ["TopMetal2", 1104.44, 2572.41],
  ["TopMetal2", 1.00, 2648.32], ["TopMetal2", 1104.44, 2648.32], ["TopMetal2", 1.00, 2724.24], ["TopMetal2", 1104.44, 2724.24],
  ["TopMetal2", 1.00, 2800.15], ["TopMetal2", 1104.44, 2800.15], ["TopMetal2", 1.00, 2876.07], ["TopMetal2", 1104.44, 2876.07],
  ["TopMetal2", 1.00, 2951.98], ["TopMetal2", 1104.44, 2951.98], ["TopMetal2", 1.00, 3027.89], ["TopMetal2", 1104.44, 3027.89],
  ["TopMetal2", 1.00, 3103.81], ["TopMetal2", 1104.44, 3103.81], ["TopMetal2", 1.00, 3179.72], ["TopMetal2", 1104.44, 3179.72],
  ["TopMetal2", 1.00, 3255.64], ["TopMetal2", 1104.44, 3255.64], ["TopMetal2", 1.00, 3331.55], ["TopMetal2", 1104.44, 3331.55],
  ["TopMetal2", 1.00, 3407.47], ["TopMetal2", 1104.44, 3407.47], ["TopMetal2", 1.00, 3483.39], ["TopMetal2", 1104.44, 3483.39],
  ["TopMetal2", 1.00, 3559.30], ["TopMetal2", 1104.44, 3559.30], ["TopMetal2", 1.00, 3635.22], ["TopMetal2", 1104.44, 3635.22],
  ["TopMetal2", 1.00, 3711.13], ["TopMetal2", 1104.44, 3711.13], ["TopMetal2", 1.00, 3787.05], ["TopMetal2", 1104.44, 3787.05],
  ["TopMetal2", 1.00, 3862.96], ["TopMetal2", 1104.44, 3862.96], ["TopMetal2", 1.00, 3938.88], ["TopMetal2", 1104.44, 3938.88],
  ["TopMetal2", 1.00, 4014.79], ["TopMetal2", 1104.44, 4014.79], ["TopMetal2", 1.00, 4090.70], ["TopMetal2", 1104.44, 4090.70],
  ["TopMetal2", 1.00, 4166.62], ["TopMetal2", 1104.44, 4166.62], ["TopMetal2", 1.00, 4242.53], ["TopMetal2", 1104.44, 4242.53],
  ["TopMetal2", 1.00, 4318.45], ["TopMetal2", 1104.44, 4318.45],
]
sources.VSS = [
  ["TopMetal2", 1.00, 57.21], ["TopMetal2", 1104.44, 57.21], ["TopMetal2", 1.00, 133.12], ["TopMetal2", 1104.44, 133.12],
  ["TopMetal2", 1.00, 209.04], ["TopMetal2", 1104.44, 209.04], ["TopMetal2", 1.00, 284.95], ["TopMetal2", 1104.44, 284.95],
  ["TopMetal2", 1.00, 360.87], ["TopMetal2", 1104.44, 360.87], ["TopMetal2", 1.00, 436.79], ["TopMetal2", 1104.44, 436.79],
  ["TopMetal2", 1.00, 512.70], ["TopMetal2", 1104.44, 512.70], ["TopMetal2", 1.00, 588.62], ["TopMetal2", 1104.44, 588.62],
  ["TopMetal2", 1.00, 664.53], ["TopMetal2", 1104.44, 664.53], ["TopMetal2", 1.00, 740.45], ["TopMetal2", 1104.44, 740.45],
  ["TopMetal2", 1.00, 816.36], ["TopMetal2", 1104.44, 816.36], ["TopMetal2", 1.00, 892.27], ["TopMetal2", 1104.44, 892.27],
  ["TopMetal2", 1.00, 968.19], ["TopMetal2", 1104.44, 968.19], ["TopMetal2", 1.00, 1044.11], ["TopMetal2", 1104.44, 1044.11],
  ["TopMetal2", 1.00, 1120.02], ["TopMetal2", 1104.44, 1120.02], ["TopMetal2", 1.00, 1195.93], ["TopMetal2", 1104.44, 1195.93],
  ["TopMetal2", 1.00, 1271.85], ["TopMetal2", 1104.44, 1271.85], ["TopMetal2", 1.00, 1347.77], ["TopMetal2", 1104.44, 1347.77],
  ["TopMetal2", 1.00, 1423.68], ["TopMetal2", 1104.44, 1423.68], ["TopMetal2", 1.00, 1499.60], ["TopMetal2", 1104.44, 1499.60],
  ["TopMetal2", 1.00, 1575.51], ["TopMetal2", 1104.44, 1575.51], ["TopMetal2", 1.00, 1651.42], ["TopMetal2", 1104.44, 1651.42],
  ["TopMetal2", 1.00, 1727.34], ["TopMetal2", 1104.44, 1727.34], ["TopMetal2", 1.00, 1803.26], ["TopMetal2", 1104.44, 1803.26],
  ["TopMetal2", 1.00, 1879.17], ["TopMetal2", 1104.44, 1879.17], ["TopMetal2", 1.00, 1955.09], ["TopMetal2", 1104.44, 1955.09],
  ["TopMetal2", 1.00, 2031.00], ["TopMetal2", 1104.44, 2031.00], ["TopMetal2", 1.00, 2106.91], ["TopMetal2", 1104.44, 2106.91],
  ["TopMetal2", 1.00, 2182.83], ["TopMetal2", 1104.44, 2182.83], ["TopMetal2", 1.00, 2258.74], ["TopMetal2", 1104.44, 2258.74],
  ["TopMetal2", 1.00, 2334.66], ["TopMetal2", 1104.44, 2334.66], ["TopMetal2", 1.00, 2410.57], ["TopMetal2", 1104.44, 2410.57],
  ["TopMetal2", 1.00, 2486.49], ["TopMetal2", 1104.44, 2486.49], ["TopMetal2", 1.00, 2562.41], ["TopMetal2", 1104.44, 2562.41],
  ["TopMetal2", 1.00, 2638.32], ["TopMetal2", 1104.44, 2638.32], ["TopMetal2", 1.00, 2714.24], ["TopMetal2", 1104.44, 2714.24],
  ["TopMetal2", 1.00, 2790.15], ["TopMetal2", 1104.44, 2790.15], ["TopMetal2", 1.00, 2866.07], ["TopMetal2", 1104.44, 2866.07],
  ["TopMetal2", 1.00, 2941.98], ["TopMetal2", 1104.44, 2941.98], ["TopMetal2", 1.00, 3017.89], ["TopMetal2", 1104.44, 3017.89],
  ["TopMetal2", 1.00, 3093.81], ["TopMetal2", 1104.44, 3093.81], ["TopMetal2", 1.00, 3169.72], ["TopMetal2", 1104.44, 3169.72],
  ["TopMetal2", 1.00, 3245.64], ["TopMetal2", 1104.44, 3245.64], ["TopMetal2", 1.00, 3321.55], ["TopMetal2", 1104.44, 3321.55],
  ["TopMetal2", 1.00, 3397.47], ["TopMetal2", 1104.44, 3397.47], ["TopMetal2", 1.00, 3473.39], ["TopMetal2", 1104.44, 3473.39],
  ["TopMetal2", 1.00, 3549.30], ["TopMetal2", 1104.44, 3549.30], ["TopMetal2", 1.00, 3625.22], ["TopMetal2", 1104.44, 3625.22],
  ["TopMetal2", 1.00, 3701.13], ["TopMetal2", 1104.44, 3701.13], ["TopMetal2", 1.00, 3777.05], ["TopMetal2", 1104.44, 3777.05],
  ["TopMetal2", 1.00, 3852.96], ["TopMetal2", 1104.44, 3852.96], ["TopMetal2", 1.00, 3928.88], ["TopMetal2", 1104.44, 3928.88],
  ["TopMetal2", 1.00, 4004.79], ["TopMetal2", 1104.44, 4004.79], ["TopMetal2", 1.00, 4080.70], ["TopMetal2", 1104.44, 4080.70],
  ["TopMetal2", 1.00, 4156.62], ["TopMetal2", 1104.44, 4156.62], ["TopMetal2", 1.00, 4232.53], ["TopMetal2", 1104.44, 4232.53],
  ["TopMetal2", 1.00, 4308.45], ["TopMetal2", 1104.44, 4308.45],
]
