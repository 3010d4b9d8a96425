# Sign-off of release 2.1 of saic_eq: the routed 2.0 database with the
# drop-count change brought in by a functional ECO
include = ["signoff/saic_eq.limits.toml", "signoff/saic_eq_power.toml"]
name = "saic_eq-eco"
design = "build/eco/src/design.json"
patience = 3

# axi_clk is core_clk divided by two in the chip, with its rising edges on
# every other rising edge of core_clk, so the two keep a fixed phase and the
# paths between them are timed as single-cycle paths.
related_clocks = [["axi_clk", "core_clk"]]

[[goal]]
figure = "synth_cells"
max = 46000

# The ECO's own bounds, set before it ran
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/eco/synth/saic_eq.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The ECO keeps the routed 2.0 database: ports, pins and their order, the
# outline, the clock tree and every cell's place.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    # registers of the 2.0 drop pacing, removed with their logic
    "drop_toggle$*", "sample_drop_seen$*", "drop_flipped$*", "drop_backlog*",
    # two 2.0 registers kept in place under the names of the registers they become
    "u_sample_in.drop_toggle$*", "u_sample_in.drop_mod4*", "u_axil_regs.drop_seen$*", "u_axil_regs.drop_sample*",
    # new registers, each a new sink on a leaf of its own clock
    "core_reset_late$*", "core_event_mask$*", "u_axil_regs.drop_prev*", "u_axil_regs.drop_hold$*",
    # gates that only the removed registers or the 2.0 drop event read, swept
    "_41967_", "_41968_", "_41969_", "_41970_", "_41971_", "_41972_", "_41973_", "_41974_",
    "_41975_", "_41976_", "_41977_", "_41978_", "_41979_", "_41980_", "_41981_", "_41982_",
    "_41983_", "_41984_", "_41985_", "_41986_", "_41987_", "_41988_", "_41989_", "_41990_",
    "_41991_", "_46653_", "_67512_", "_67513_", "_67514_", "_67515_", "_67516_", "_68970_",
    "_68971_", "_73818_", "_73819_", "_73820_", "_73821_", "_73822_", "_73823_", "_73824_",
    "_73825_", "_73826_", "_73827_", "_73828_", "_73829_", "_73830_", "_73831_", "_74497_",
    "_74498_", "_74525_", "_74526_"
]
reason = """The ECO (eco/patch.tcl) removes the 2.0 drop pacing and the logic that only it read, and adds the 2.1 drop count, its samples and the event mask as registers on leaves of their own clocks. Two 2.0 registers stay in place and take new names. The swept gates are listed by the ECO's edit report."""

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
