# Sign-off of saic_eq, one flat level
include = ["signoff/saic_eq.limits.toml", "signoff/saic_eq_power.toml"]
design = "design.json"
patience = 3

# axi_clk is core_clk divided by two in the chip, with its rising edges on
# every other rising edge of core_clk, so the two keep a fixed phase and the
# paths between them are timed as single-cycle paths.
related_clocks = [["axi_clk", "core_clk"]]

# Release 2.0 size: the detector rebuilt near its planned 10,000 cells puts
# the block at about 44,000 (specification, section Cells at the first
# synthesis)
[[goal]]
figure = "synth_cells"
max = 46000

# Release 4.0: power on the workload at the typical corner, with the clock
# and register shares recorded beside it
[[goal]]
figure = "power_mw"
max = 30.0

[[goal]]
figure = "clock_power"
value = "clock_power_mw"

[[goal]]
figure = "sequential_power"
value = "sequential_power_mw"

[files]
synth = "build/synth/saic_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Same chip slot as release 3.1: its routed layout, rebuilt from commit
# de2e6b4 by make slot-reference
[frozen]
start = "build/slot_3p1/build/eco/flow/final.def"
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
