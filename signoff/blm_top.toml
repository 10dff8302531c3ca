# Top-level sign-off
include = "signoff/blm_top.limits.toml"
design = "design.json"
patience = 4

# clk_axi is clk_core divided by two with aligned edges, timed together
related_clocks = [["clk_core", "clk_axi"]]

# The routed databases after the ECO stage; base is the flow's own
[vars]
variant = "eco"
channel_variant = "eco"

[files]
synth = "build/blm_top/results/ihp-sg13g2/blm_top/base/1_2_yosys.v"
odb = "build/blm_top/results/ihp-sg13g2/blm_top/$variant/6_final.odb"
gds = "build/blm_top/results/ihp-sg13g2/blm_top/$variant/6_final.gds"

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
lef = "build/blm_channel/results/ihp-sg13g2/blm_channel/$channel_variant/blm_channel.lef"
gds = "build/blm_channel/results/ihp-sg13g2/blm_channel/$channel_variant/6_final.gds"
lib = { slow = "build/blm_channel/results/ihp-sg13g2/blm_channel/$channel_variant/blm_channel_slow.lib", fast = "build/blm_channel/results/ihp-sg13g2/blm_channel/$channel_variant/blm_channel_fast.lib", typical = "build/blm_channel/results/ihp-sg13g2/blm_channel/$channel_variant/blm_channel_typ.lib" }

# AXI4-Lite answers OKAY or SLVERR only, on word-aligned registers
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "every register is a 32-bit word at an aligned address, and AWPROT and ARPROT are ignored"

# Resets and partition outputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stages"]
reason = "asynchronous reset pin, sampled in both directions by the two-stage core reset synchronizer, so the core reset asserts and releases at a clk_core edge; the pin's own path to the permit registers is the entry below"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_axi_reset_sync.stages"]
reason = "asynchronous reset pin, sampled in both directions by the two-stage AXI reset synchronizer, so the slave's reset asserts and releases at a clk_axi edge, two cycles after the pin"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_running_sums.prm_permit"]
reason = "the raw pin also clears the permit registers through permit_clear_n, so that the permits fall without a clock; the clear is released by the synchronized core reset four clk_core cycles after the pin rises, their input is low while the core is in reset, and only the pins read them, since STATUS reads a copy that the synchronized reset alone clears"

[[crossing]]
scheme = "static"
from = ["u_channel*.cfg_read_data"]
to = ["u_registers.cfg_write_data", "u_registers.response_read_data"]
reason = "the partition ties cfg_read_data[31:20] to zero, since no channel register is wider than 20 bits, so its views give those outputs no clock"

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
