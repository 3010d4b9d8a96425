# Power grid

source $env(FLOW_DIR)/common.tcl
open_stage 4_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Logic grid
# The TopMetal1 straps are the block's supply pins, fed from the chip's
# TopMetal2, which the block leaves free.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $logic_strap_width \
    -pitch $logic_strap_pitch -offset $logic_strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 Metal5}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross the Metal4 supply pins of each SRAM.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage 5_pdn
