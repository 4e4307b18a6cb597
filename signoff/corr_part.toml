include = "signoff/corr_part.limits.toml"
design = "designs/corr_part.json"

[files]
synth = "build/corr_part/results/ihp-sg13g2/corr_part/base/1_2_yosys.v"
odb = "build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.odb"
gds = "build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.gds"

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

# The partition's own bench drives its ports directly: reset assertion and release, the
# accumulators between segments with test_mode at 0 and 1, and drains of the filling bank.
[[extra_bench]]
top = "part_tb"
files = ["tb/part_tb.sv"]
plusargs = ["+test=resets", "+test=hold", "+test=drain"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["code_out[6]", "code_out[7]"]
reason = "slot 3 of the code bus leaves north as 0, since code_out is code_in shifted down by one slot"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the partition's reset synchronizer"

[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "position strap, tied to a constant by the top for each instance"

# The top feeds the partition from TopMetal2 straps that run east-west, 5 um wide with 5 um
# between them, VSS then VDD, twelve pairs to the partition pitch (height rounded up with the
# 20 um channel to whole rows of 3.78 um: 910.98 um, so a pitch of 75.915 um). Over each copy
# they cross at y = 59.625 + 75.915 k (VSS) and 69.625 + 75.915 k (VDD), k = 0 to 10, and meet
# the TopMetal1 stripes at x = 42.6 + 75.6 n (VSS) and 80.4 + 75.6 n (VDD). The sources are
# those crossings, where the top's macro grid puts its vias.
[power]
sources.VDD = [
  ["TopMetal1", 80.4, 69.625], ["TopMetal1", 80.4, 145.54], ["TopMetal1", 80.4, 221.455], ["TopMetal1", 80.4, 297.37],
  ["TopMetal1", 80.4, 373.285], ["TopMetal1", 80.4, 449.2], ["TopMetal1", 80.4, 525.115], ["TopMetal1", 80.4, 601.03],
  ["TopMetal1", 80.4, 676.945], ["TopMetal1", 80.4, 752.86], ["TopMetal1", 80.4, 828.775], ["TopMetal1", 156, 69.625],
  ["TopMetal1", 156, 145.54], ["TopMetal1", 156, 221.455], ["TopMetal1", 156, 297.37], ["TopMetal1", 156, 373.285],
  ["TopMetal1", 156, 449.2], ["TopMetal1", 156, 525.115], ["TopMetal1", 156, 601.03], ["TopMetal1", 156, 676.945],
  ["TopMetal1", 156, 752.86], ["TopMetal1", 156, 828.775], ["TopMetal1", 231.6, 69.625], ["TopMetal1", 231.6, 145.54],
  ["TopMetal1", 231.6, 221.455], ["TopMetal1", 231.6, 297.37], ["TopMetal1", 231.6, 373.285], ["TopMetal1", 231.6, 449.2],
  ["TopMetal1", 231.6, 525.115], ["TopMetal1", 231.6, 601.03], ["TopMetal1", 231.6, 676.945], ["TopMetal1", 231.6, 752.86],
  ["TopMetal1", 231.6, 828.775], ["TopMetal1", 307.2, 69.625], ["TopMetal1", 307.2, 145.54], ["TopMetal1", 307.2, 221.455],
  ["TopMetal1", 307.2, 297.37], ["TopMetal1", 307.2, 373.285], ["TopMetal1", 307.2, 449.2], ["TopMetal1", 307.2, 525.115],
  ["TopMetal1", 307.2, 601.03], ["TopMetal1", 307.2, 676.945], ["TopMetal1", 307.2, 752.86], ["TopMetal1", 307.2, 828.775],
  ["TopMetal1", 382.8, 69.625], ["TopMetal1", 382.8, 145.54], ["TopMetal1", 382.8, 221.455], ["TopMetal1", 382.8, 297.37],
  ["TopMetal1", 382.8, 373.285], ["TopMetal1", 382.8, 449.2], ["TopMetal1", 382.8, 525.115], ["TopMetal1", 382.8, 601.03],
  ["TopMetal1", 382.8, 676.945], ["TopMetal1", 382.8, 752.86], ["TopMetal1", 382.8, 828.775], ["TopMetal1", 458.4, 69.625],
  ["TopMetal1", 458.4, 145.54], ["TopMetal1", 458.4, 221.455], ["TopMetal1", 458.4, 297.37], ["TopMetal1", 458.4, 373.285],
  ["TopMetal1", 458.4, 449.2], ["TopMetal1", 458.4, 525.115], ["TopMetal1", 458.4, 601.03], ["TopMetal1", 458.4, 676.945],
  ["TopMetal1", 458.4, 752.86], ["TopMetal1", 458.4, 828.775], ["TopMetal1", 534, 69.625], ["TopMetal1", 534, 145.54],
  ["TopMetal1", 534, 221.455], ["TopMetal1", 534, 297.37], ["TopMetal1", 534, 373.285], ["TopMetal1", 534, 449.2],
  ["TopMetal1", 534, 525.115], ["TopMetal1", 534, 601.03], ["TopMetal1", 534, 676.945], ["TopMetal1", 534, 752.86],
  ["TopMetal1", 534, 828.775], ["TopMetal1", 609.6, 69.625], ["TopMetal1", 609.6, 145.54], ["TopMetal1", 609.6, 221.455],
  ["TopMetal1", 609.6, 297.37], ["TopMetal1", 609.6, 373.285], ["TopMetal1", 609.6, 449.2], ["TopMetal1", 609.6, 525.115],
  ["TopMetal1", 609.6, 601.03], ["TopMetal1", 609.6, 676.945], ["TopMetal1", 609.6, 752.86], ["TopMetal1", 609.6, 828.775],
  ["TopMetal1", 685.2, 69.625], ["TopMetal1", 685.2, 145.54], ["TopMetal1", 685.2, 221.455], ["TopMetal1", 685.2, 297.37],
  ["TopMetal1", 685.2, 373.285], ["TopMetal1", 685.2, 449.2], ["TopMetal1", 685.2, 525.115], ["TopMetal1", 685.2, 601.03],
  ["TopMetal1", 685.2, 676.945], ["TopMetal1", 685.2, 752.86], ["TopMetal1", 685.2, 828.775], ["TopMetal1", 760.8, 69.625],
  ["TopMetal1", 760.8, 145.54], ["TopMetal1", 760.8, 221.455], ["TopMetal1", 760.8, 297.37], ["TopMetal1", 760.8, 373.285],
  ["TopMetal1", 760.8, 449.2], ["TopMetal1", 760.8, 525.115], ["TopMetal1", 760.8, 601.03], ["TopMetal1", 760.8, 676.945],
  ["TopMetal1", 760.8, 752.86], ["TopMetal1", 760.8, 828.775], ["TopMetal1", 836.4, 69.625], ["TopMetal1", 836.4, 145.54],
  ["TopMetal1", 836.4, 221.455], ["TopMetal1", 836.4, 297.37], ["TopMetal1", 836.4, 373.285], ["TopMetal1", 836.4, 449.2],
  ["TopMetal1", 836.4, 525.115], ["TopMetal1", 836.4, 601.03], ["TopMetal1", 836.4, 676.945], ["TopMetal1", 836.4, 752.86],
  ["TopMetal1", 836.4, 828.775], ["TopMetal1", 912, 69.625], ["TopMetal1", 912, 145.54], ["TopMetal1", 912, 221.455],
  ["TopMetal1", 912, 297.37], ["TopMetal1", 912, 373.285], ["TopMetal1", 912, 449.2], ["TopMetal1", 912, 525.115],
  ["TopMetal1", 912, 601.03], ["TopMetal1", 912, 676.945], ["TopMetal1", 912, 752.86], ["TopMetal1", 912, 828.775],
  ["TopMetal1", 987.6, 69.625], ["TopMetal1", 987.6, 145.54], ["TopMetal1", 987.6, 221.455], ["TopMetal1", 987.6, 297.37],
  ["TopMetal1", 987.6, 373.285], ["TopMetal1", 987.6, 449.2], ["TopMetal1", 987.6, 525.115], ["TopMetal1", 987.6, 601.03],
  ["TopMetal1", 987.6, 676.945], ["TopMetal1", 987.6, 752.86], ["TopMetal1", 987.6, 828.775],
]
sources.VSS = [
  ["TopMetal1", 42.6, 59.625], ["TopMetal1", 42.6, 135.54], ["TopMetal1", 42.6, 211.455], ["TopMetal1", 42.6, 287.37],
  ["TopMetal1", 42.6, 363.285], ["TopMetal1", 42.6, 439.2], ["TopMetal1", 42.6, 515.115], ["TopMetal1", 42.6, 591.03],
  ["TopMetal1", 42.6, 666.945], ["TopMetal1", 42.6, 742.86], ["TopMetal1", 42.6, 818.775], ["TopMetal1", 118.2, 59.625],
  ["TopMetal1", 118.2, 135.54], ["TopMetal1", 118.2, 211.455], ["TopMetal1", 118.2, 287.37], ["TopMetal1", 118.2, 363.285],
  ["TopMetal1", 118.2, 439.2], ["TopMetal1", 118.2, 515.115], ["TopMetal1", 118.2, 591.03], ["TopMetal1", 118.2, 666.945],
  ["TopMetal1", 118.2, 742.86], ["TopMetal1", 118.2, 818.775], ["TopMetal1", 193.8, 59.625], ["TopMetal1", 193.8, 135.54],
  ["TopMetal1", 193.8, 211.455], ["TopMetal1", 193.8, 287.37], ["TopMetal1", 193.8, 363.285], ["TopMetal1", 193.8, 439.2],
  ["TopMetal1", 193.8, 515.115], ["TopMetal1", 193.8, 591.03], ["TopMetal1", 193.8, 666.945], ["TopMetal1", 193.8, 742.86],
  ["TopMetal1", 193.8, 818.775], ["TopMetal1", 269.4, 59.625], ["TopMetal1", 269.4, 135.54], ["TopMetal1", 269.4, 211.455],
  ["TopMetal1", 269.4, 287.37], ["TopMetal1", 269.4, 363.285], ["TopMetal1", 269.4, 439.2], ["TopMetal1", 269.4, 515.115],
  ["TopMetal1", 269.4, 591.03], ["TopMetal1", 269.4, 666.945], ["TopMetal1", 269.4, 742.86], ["TopMetal1", 269.4, 818.775],
  ["TopMetal1", 345, 59.625], ["TopMetal1", 345, 135.54], ["TopMetal1", 345, 211.455], ["TopMetal1", 345, 287.37],
  ["TopMetal1", 345, 363.285], ["TopMetal1", 345, 439.2], ["TopMetal1", 345, 515.115], ["TopMetal1", 345, 591.03],
  ["TopMetal1", 345, 666.945], ["TopMetal1", 345, 742.86], ["TopMetal1", 345, 818.775], ["TopMetal1", 420.6, 59.625],
  ["TopMetal1", 420.6, 135.54], ["TopMetal1", 420.6, 211.455], ["TopMetal1", 420.6, 287.37], ["TopMetal1", 420.6, 363.285],
  ["TopMetal1", 420.6, 439.2], ["TopMetal1", 420.6, 515.115], ["TopMetal1", 420.6, 591.03], ["TopMetal1", 420.6, 666.945],
  ["TopMetal1", 420.6, 742.86], ["TopMetal1", 420.6, 818.775], ["TopMetal1", 496.2, 59.625], ["TopMetal1", 496.2, 135.54],
  ["TopMetal1", 496.2, 211.455], ["TopMetal1", 496.2, 287.37], ["TopMetal1", 496.2, 363.285], ["TopMetal1", 496.2, 439.2],
  ["TopMetal1", 496.2, 515.115], ["TopMetal1", 496.2, 591.03], ["TopMetal1", 496.2, 666.945], ["TopMetal1", 496.2, 742.86],
  ["TopMetal1", 496.2, 818.775], ["TopMetal1", 571.8, 59.625], ["TopMetal1", 571.8, 135.54], ["TopMetal1", 571.8, 211.455],
  ["TopMetal1", 571.8, 287.37], ["TopMetal1", 571.8, 363.285], ["TopMetal1", 571.8, 439.2], ["TopMetal1", 571.8, 515.115],
  ["TopMetal1", 571.8, 591.03], ["TopMetal1", 571.8, 666.945], ["TopMetal1", 571.8, 742.86], ["TopMetal1", 571.8, 818.775],
  ["TopMetal1", 647.4, 59.625], ["TopMetal1", 647.4, 135.54], ["TopMetal1", 647.4, 211.455], ["TopMetal1", 647.4, 287.37],
  ["TopMetal1", 647.4, 363.285], ["TopMetal1", 647.4, 439.2], ["TopMetal1", 647.4, 515.115], ["TopMetal1", 647.4, 591.03],
  ["TopMetal1", 647.4, 666.945], ["TopMetal1", 647.4, 742.86], ["TopMetal1", 647.4, 818.775], ["TopMetal1", 723, 59.625],
  ["TopMetal1", 723, 135.54], ["TopMetal1", 723, 211.455], ["TopMetal1", 723, 287.37], ["TopMetal1", 723, 363.285],
  ["TopMetal1", 723, 439.2], ["TopMetal1", 723, 515.115], ["TopMetal1", 723, 591.03], ["TopMetal1", 723, 666.945],
  ["TopMetal1", 723, 742.86], ["TopMetal1", 723, 818.775], ["TopMetal1", 798.6, 59.625], ["TopMetal1", 798.6, 135.54],
  ["TopMetal1", 798.6, 211.455], ["TopMetal1", 798.6, 287.37], ["TopMetal1", 798.6, 363.285], ["TopMetal1", 798.6, 439.2],
  ["TopMetal1", 798.6, 515.115], ["TopMetal1", 798.6, 591.03], ["TopMetal1", 798.6, 666.945], ["TopMetal1", 798.6, 742.86],
  ["TopMetal1", 798.6, 818.775], ["TopMetal1", 874.2, 59.625], ["TopMetal1", 874.2, 135.54], ["TopMetal1", 874.2, 211.455],
  ["TopMetal1", 874.2, 287.37], ["TopMetal1", 874.2, 363.285], ["TopMetal1", 874.2, 439.2], ["TopMetal1", 874.2, 515.115],
  ["TopMetal1", 874.2, 591.03], ["TopMetal1", 874.2, 666.945], ["TopMetal1", 874.2, 742.86], ["TopMetal1", 874.2, 818.775],
  ["TopMetal1", 949.8, 59.625], ["TopMetal1", 949.8, 135.54], ["TopMetal1", 949.8, 211.455], ["TopMetal1", 949.8, 287.37],
  ["TopMetal1", 949.8, 363.285], ["TopMetal1", 949.8, 439.2], ["TopMetal1", 949.8, 515.115], ["TopMetal1", 949.8, 591.03],
  ["TopMetal1", 949.8, 666.945], ["TopMetal1", 949.8, 742.86], ["TopMetal1", 949.8, 818.775], ["TopMetal1", 1025.4, 59.625],
  ["TopMetal1", 1025.4, 135.54], ["TopMetal1", 1025.4, 211.455], ["TopMetal1", 1025.4, 287.37], ["TopMetal1", 1025.4, 363.285],
  ["TopMetal1", 1025.4, 439.2], ["TopMetal1", 1025.4, 515.115], ["TopMetal1", 1025.4, 591.03], ["TopMetal1", 1025.4, 666.945],
  ["TopMetal1", 1025.4, 742.86], ["TopMetal1", 1025.4, 818.775],
]
