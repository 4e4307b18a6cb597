include = "signoff/corr_part.limits.toml"
design = "designs/corr_part.json"

[files]
synth = "build/corr_part/results/ihp-sg13g2/corr_part/base/1_2_yosys.v"
odb = "build/corr_part/results/ihp-sg13g2/corr_part/base/6_final.odb"
gds = "build/corr_part/results/ihp-sg13g2/corr_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the code SRAM is not in the partition, but the top's RTL around it in the bench uses it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# port budgets, derived in the specification under Port budgets: a crossing's
# 7.293 ns is split 4.893 ns to the sender and 2.293 ns to the receiver
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*_out*"
modes = ["func"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "held high in scan shift, and the synchronizer passes it straight through under test_mode"

[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "position strap, tied to a constant by the top for each instance"
