# Hand-off views of the routed block
#
# VIEWS_CORNER names one corner (slow or fast), "layout" for the LEF
# abstract and the netlist, or "constraints" for the resolved SDC. Each timing view is written in
# a session with only its own corner loaded, since with both loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.

source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/outline.tcl

set views_dir $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
file mkdir $views_dir
read_db $env(VIEWS_ODB)

if {$corner eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/saic_eq.lef
    write_verilog $views_dir/saic_eq.v
    exit
}

# Timing of one corner
set libraries [dict get {
    slow {SLOW_LIB_STDCELL SLOW_LIB_MACROS}
    fast {FAST_LIB_STDCELL FAST_LIB_MACROS}
    constraints {SLOW_LIB_STDCELL SLOW_LIB_MACROS}
} $corner]
foreach variable $libraries {
    foreach library $env($variable) {
        read_liberty $library
    }
}

set ::clock_tree_built 1
if {$corner eq "constraints"} {
    read_spef $env(VIEWS_SPEF_DIR)/$env(VIEWS_SPEF_SLOW)
    read_sdc $env(SDC_FUNC)
    write_sdc -no_timestamp $views_dir/saic_eq.sdc
    exit
}

# The chip drives the block's inputs itself, so the view leaves the
# constraints' driving cell out and gives the bare pin arcs.
set constraints [open $env(SDC_FUNC)]
set text [read $constraints]
close $constraints
set views_sdc $views_dir/views_$corner.sdc
set kept [open $views_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $kept $line
    }
}
close $kept

read_spef $env(VIEWS_SPEF_DIR)/$env(VIEWS_SPEF_[string toupper $corner])
read_sdc $views_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name saic_eq_$corner $views_dir/saic_eq_$corner.lib
