# Channel partition sign-off
include = "signoff/blm_channel.limits.toml"
design = "designs/blm_channel.json"
patience = 3

# The routed database after the ECO stage; base is the flow's own
[vars]
variant = "eco"

[files]
synth = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/1_2_yosys.v"
odb = "build/blm_channel/results/ihp-sg13g2/blm_channel/$variant/6_final.odb"
gds = "build/blm_channel/results/ihp-sg13g2/blm_channel/$variant/6_final.gds"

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

# The register port is a full word, and the channel registers are narrower
[[allow]]
what = "constant_output"
names = ["cfg_read_data[20]", "cfg_read_data[21]", "cfg_read_data[22]", "cfg_read_data[23]", "cfg_read_data[24]", "cfg_read_data[25]", "cfg_read_data[26]", "cfg_read_data[27]", "cfg_read_data[28]", "cfg_read_data[29]", "cfg_read_data[30]", "cfg_read_data[31]"]
reason = "no channel register is wider than 20 bits, so the upper read bits are reserved and read as zero"

[[allow]]
what = "unread_input"
names = ["cfg_write_data[16]", "cfg_write_data[17]", "cfg_write_data[18]", "cfg_write_data[19]", "cfg_write_data[20]", "cfg_write_data[21]", "cfg_write_data[22]", "cfg_write_data[23]", "cfg_write_data[24]", "cfg_write_data[25]", "cfg_write_data[26]", "cfg_write_data[27]", "cfg_write_data[28]", "cfg_write_data[29]", "cfg_write_data[30]", "cfg_write_data[31]"]
reason = "no writable channel register is wider than 16 bits, so the upper write bits are ignored"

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
