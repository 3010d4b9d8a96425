# Sign-off of saic_eq: what both speed grades share. It holds no limit and
# no goal; signoff/saic_eq.toml (143 MHz) and signoff/saic_eq_156.toml
# (156 MHz) each include it beside their locked limits, and sign off the one
# layout.
include = ["signoff/saic_eq_power.toml"]
patience = 3

# axi_clk is core_clk divided by two in the chip, with its rising edges on
# every other rising edge of core_clk, so the two keep a fixed phase and the
# paths between them are timed as single-cycle paths.
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/synth/saic_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Same chip slot as release 4.0: its routed layout, rebuilt from commit
# 9a20b85 by make slot-reference
[frozen]
start = "build/slot_4p0/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan-out gates are added in the layout"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every access is answered OKAY, unmapped addresses included (interface, sections Ports and Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[3]"]
reason = "no register has a field above bit 19 (interface, section Registers)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "raw resets reach only the two reset synchronizers"
