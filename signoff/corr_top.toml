include = "signoff/corr_top.limits.toml"
design = "design.json"

[files]
synth = "build/corr_top/results/ihp-sg13g2/corr_top/base/1_2_yosys.v"
odb = "build/corr_top/results/ihp-sg13g2/corr_top/base/6_final.odb"
gds = "build/corr_top/results/ihp-sg13g2/corr_top/base/6_final.gds"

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
gds = "build/corr_part/results/ihp-sg13g2/corr_part/base/6_final.gds"
lib = { slow = "build/corr_part/abstract/corr_part_slow.lib", fast = "build/corr_part/abstract/corr_part_fast.lib", typical = "build/corr_part/abstract/corr_part_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
