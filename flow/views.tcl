# Hand-off views of the routed block
#
# VIEWS_CORNER names one corner (slow or fast), "layout" for the LEF
# abstract and the netlist, or a mode (func or shift) for its resolved SDC;
# func is written once for each speed grade, at the period in CORE_PERIOD_NS.
# Each timing view is written in a session with only its own corner loaded,
# since with both loaded the fast view takes the slow clock-to-output and
# hides hold misses at the top.

source $env(FLOW_DIR)/settings.tcl
source $env(OUTLINE_TCL)

set views_dir $env(VIEWS_DIR)
set corner $env(VIEWS_CORNER)
file mkdir $views_dir
read_db $env(VIEWS_ODB)

# Abstract and netlist
# The router's abstract covers the whole bounding box on every layer in use,
# TopMetal2 included, so a script of ours cuts its obstructions to the L,
# leaves TopMetal2 to the chip, adds the outline on the OVERLAP layer and
# notes the layers that the block has filled.
if {$corner eq "layout"} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set outline {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lappend outline [format "%.3f,%.3f" [expr {[lindex $point 0] / double($units)}] \
            [expr {[lindex $point 1] / double($units)}]]
    }
    set fill_layers {}
    foreach fill [$block getFills] {
        dict set fill_layers [[$fill getTechLayer] getName] 1
    }
    set filled {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[dict exists $fill_layers [$layer getName]]} {
            lappend filled [$layer getName]
        }
    }
    close [file tempfile router_lef saic_eq_router.lef]
    write_abstract_lef -bloat_occupied_layers $router_lef
    exec python3 $env(FLOW_DIR)/abstract_outline.py $router_lef --tech-lef $env(TECH_LEF) \
        --outline {*}$outline --drop-layers TopVia2 TopMetal2 --filled-layers {*}$filled \
        --output $views_dir/saic_eq.lef >@ stdout
    file delete $router_lef
    write_verilog $views_dir/saic_eq.v
    exit
}

# Libraries of one corner
set libraries [dict get {
    slow {SLOW_LIB_STDCELL SLOW_LIB_MACROS}
    fast {FAST_LIB_STDCELL FAST_LIB_MACROS}
    func {SLOW_LIB_STDCELL SLOW_LIB_MACROS}
    shift {SLOW_LIB_STDCELL SLOW_LIB_MACROS}
} $corner]
foreach variable $libraries {
    foreach library $env($variable) {
        read_liberty $library
    }
}
set ::clock_tree_built 1

# Constraints of one mode, with the port delays resolved on the routed trees
if {$corner in {func shift}} {
    read_spef $env(VIEWS_SPEF_DIR)/$env(VIEWS_SPEF_SLOW)
    read_sdc $env(VIEWS_SDC_DIR)/$corner.sdc
    # The functional constraints of each speed grade, by the core period
    # that the run names (156 MHz at 6.410 ns, 143 MHz at 6.993 ns)
    set name $corner
    if {$corner eq "func"} {
        set name func_[expr {$env(CORE_PERIOD_NS) == 6.410 ? 156 : 143}]
    }
    write_sdc -no_timestamp $views_dir/saic_eq_$name.sdc
    exit
}

# Timing model of one corner
# The chip drives the block's inputs itself, so the view leaves the
# constraints' driving cell out and gives the bare pin arcs.
set constraints [open $env(VIEWS_SDC_DIR)/func.sdc]
set text [read $constraints]
close $constraints
set kept [file tempfile views_sdc saic_eq_views.sdc]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $kept $line
    }
}
close $kept

read_spef $env(VIEWS_SPEF_DIR)/$env(VIEWS_SPEF_[string toupper $corner])
read_sdc $views_sdc
file delete $views_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name saic_eq_$corner $views_dir/saic_eq_$corner.lib
