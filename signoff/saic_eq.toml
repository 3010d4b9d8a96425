# Sign-off of saic_eq, one flat level
include = "signoff/saic_eq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/saic_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "raw resets reach only the two reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the flops, held inactive in shift"
