# ECO on the routed design for the violations that are left

# The SRAMs' input slew limit at the slow corner (the kit's Liberty views),
# the share of it in percent that this stage keeps in hand, and the buffer
# that mends a pin within that share
set sram_input_slew_limit 0.5952
set eco_slew_margin 15
set sram_slew_buffer sg13g2_buf_4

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

# Slew into the SRAMs: the sign-off's extraction reads slews up to about 8%
# above this stage's (an SRAM address pin of release 5.0: 0.617 ns against
# 0.569 ns here, with the macro's limit of 0.5952 ns), and repair_design
# left that pin as it was. So each SRAM input whose slew comes within the
# margin of the macro's limit gets a buffer right after its net's driver.
proc sram_slew_pins {} {
    set pins {}
    set threshold [expr {$::sram_input_slew_limit * (1.0 - $::eco_slew_margin / 100.0)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $threshold} { lappend pins [list [get_full_name $pin] $slew] }
        }
    }
    return $pins
}
set slew_pins [sram_slew_pins]
puts [format "routed design: %d SRAM inputs within %d%% of their slew limit of %.4f ns" \
    [llength $slew_pins] $eco_slew_margin $sram_input_slew_limit]

if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || [llength $slew_pins]} {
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
    set buffered {}
    foreach entry $slew_pins {
        lassign $entry name slew
        set net [get_nets -of_objects [get_pins $name]]
        if {[dict exists $buffered [get_full_name $net]]} continue
        dict set buffered [get_full_name $net] 1
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            error "eco.tcl: the net of $name has no driving cell pin"
        }
        set place [[[ord::get_db_block] findInst [get_name [get_property $driver instance]]] getLocation]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $sram_slew_buffer -net $net -buffer_name sram_slew \
            -net_name sram_slew_net -location [list [expr {[lindex $place 0] / double($units)}] \
                                                     [expr {[lindex $place 1] / double($units)}]]
        puts [format "ECO: buffer after %s for %s (%.3f ns)" [get_full_name $driver] $name $slew]
    }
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
