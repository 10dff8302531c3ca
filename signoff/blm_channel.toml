# Channel partition sign-off
include = "signoff/blm_channel.limits.toml"
design = "designs/blm_channel.json"
patience = 3

[files]
synth = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/1_2_yosys.v"
odb = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/6_final.odb"
gds = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blm_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blm_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's memories, which the partition's bench instantiates around it
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Partition ports: 55% of the period outside, from the plan's split
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_4"
load_ff = 15
