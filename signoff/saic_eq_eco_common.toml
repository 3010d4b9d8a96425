# Sign-off settings of release 3.1 that the main and the density configuration
# share: the routed 3.0 layout with the AXI4-Lite readies gated in reset by a
# metal-only ECO on its spare cells
include = ["signoff/saic_eq.limits.toml", "signoff/saic_eq_power.toml"]
design = "build/eco/src/design.json"
patience = 3

# axi_clk is core_clk divided by two in the chip, with its rising edges on
# every other rising edge of core_clk, so the two keep a fixed phase and the
# paths between them are timed as single-cycle paths.
related_clocks = [["axi_clk", "core_clk"]]

[[goal]]
figure = "synth_cells"
max = 46000

# A metal-only change, bounded before the ECO ran
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/eco/synth/saic_eq.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The routed 3.0 layout: base layers, clock tree, ports, pins and outline stay,
# and so do the wires, vias and fill of every layer above Via2
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
