# ECO on the routed design for the violations that are left

source $env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_stage 10_route
set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
free_scan_ports

set block [ord::get_db_block]
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# Pins of each signal net and place of each cell, to find what an edit touched
proc layout_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed design: setup WNS %.3f ns, hold WNS %.3f ns" $setup_slack $hold_slack]

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
    lassign [layout_state] cells_before nets_before

    # Edits on incremental global routes
    # The decap stays where it is, locked, and only the plain fill makes room,
    # so the placer's warning about fillers left in the rows is expected.
    foreach master $fill_cells {
        foreach inst [find_instances $master] {
            odb::dbInst_destroy $inst
        }
    }
    foreach master [dict keys $decap_cells] {
        foreach inst [find_instances $master] {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    detailed_placement
    check_placement
    global_route -end_incremental

    # Wires of the touched nets
    # A net is routed again if its pins changed, or if one of its cells was
    # moved or resized.
    lassign [layout_state] cells_after nets_after
    set moved {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    set touched 0
    dict for {name pins} $nets_after {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} { set changed 1 }
        }
        if {!$changed} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "ECO: [dict size $moved] cells new, moved or resized, $touched nets to route again"

    detailed_route -output_drc $reports_dir/11_eco_drc.rpt -verbose 1
    check_antennas -report_file $reports_dir/11_eco_antennas.rpt
    filler_placement $fill_cells
    global_connect
} else {
    puts "ECO: nothing to mend"
}

# Routed database, written before extraction
write_db $results_dir/11_eco.odb
write_def $results_dir/11_eco.def

extract_parasitics -for_timing -ext_model_file $rules
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 -format end \
        > $reports_dir/11_eco_${clock}_ends.rpt
}
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/11_eco_hold_ends.rpt
report_stage 11_eco
