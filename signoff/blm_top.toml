# Top-level sign-off
include = "signoff/blm_top.limits.toml"
design = "design.json"
patience = 4

# clk_axi is clk_core divided by two with aligned edges, timed together
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/blm_top/results/ihp-sg13g2/blm_top/base/1_2_yosys.v"
odb = "build/blm_top/results/ihp-sg13g2/blm_top/base/6_final.odb"
gds = "build/blm_top/results/ihp-sg13g2/blm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blm_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "blm_channel"
lef = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/blm_channel.lef"
gds = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/6_final.gds"
lib = { slow = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/blm_channel_slow.lib", fast = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/blm_channel_fast.lib", typical = "build/blm_channel/results/ihp-sg13g2/blm_channel/base/blm_channel_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Clocks, resets and test ports
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]
driver = "sg13g2_buf_4"

# Functional ports in scan shift, at the func shares of the 40 ns period
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "tim_*"
modes = ["shift"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ro_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "prm_*"
modes = ["shift"]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 15
