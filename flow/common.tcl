# Shared steps of the layout stages

source $env(FLOW_DIR)/settings.tcl
source $env(OUTLINE_TCL)
# Options of the layout tool's own commands, and its session settings
source $env(PNR_HOOKS)

set results_dir $env(RESULTS_DIR)
set reports_dir $env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

proc read_timing_libraries {} {
    define_corners slow fast
    foreach lib [list $::env(SLOW_LIB_STDCELL) {*}$::env(SLOW_LIB_MACROS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [list $::env(FAST_LIB_STDCELL) {*}$::env(FAST_LIB_MACROS)] {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc open_stage {previous} {
    read_db $::results_dir/$previous.odb
    read_timing_libraries
    read_constraints
    layout_tool_session
}

# The functional constraints hold scan_en and scan_in by case analysis. The
# repairs free both and time them for hold as the shift constraints do,
# scan_in from its chain's clock and scan_en from both, so that the shift
# paths and the scan_en tree get hold repair too. The sign-off times each
# mode on its own constraints.
proc free_scan_ports {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_in*]
    set core_reference [at_mean_arrival core_clk]
    set axi_reference [at_mean_arrival axi_clk]
    for {set chain 0} {$chain <= $::core_chains} {incr chain} {
        set reference [expr {$chain < $::core_chains ? $core_reference : $axi_reference}]
        set_input_delay -min 0.0 {*}$reference [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay -min 0.0 {*}$core_reference [get_ports scan_en]
    set_input_delay -min 0.0 {*}$axi_reference -add_delay [get_ports scan_en]
}

proc find_instances {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]
            && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc area_um2 {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc report_stage {stage} {
    set cell_count 0
    set cell_area 0.0
    set macro_count 0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macro_count
            set macro_area [expr {$macro_area + [area_um2 $inst]}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr cell_count
            set cell_area [expr {$cell_area + [area_um2 $inst]}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $::core_area_um2}]

    set report [open $::reports_dir/$stage.rpt w]
    puts $report "stage $stage"
    puts $report [format "setup_wns_slow_ns %.3f" [worst_slack -max -corner slow]]
    puts $report [format "setup_tns_slow_ns %.3f" [total_negative_slack -max -corner slow]]
    puts $report [format "setup_wns_fast_ns %.3f" [worst_slack -max -corner fast]]
    puts $report [format "hold_wns_slow_ns %.3f" [worst_slack -min -corner slow]]
    puts $report [format "hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]]
    puts $report [format "hold_tns_fast_ns %.3f" [total_negative_slack -min -corner fast]]
    puts $report "cells $cell_count"
    puts $report [format "cell_area_um2 %.0f" $cell_area]
    puts $report "macros $macro_count"
    puts $report [format "macro_area_um2 %.0f" $macro_area]
    puts $report [format "core_area_um2 %.0f" $::core_area_um2]
    puts $report [format "utilization_pct %.1f" $utilization]
    close $report
    puts "stage $stage: setup WNS [format %.3f [worst_slack -max -corner slow]] ns,\
          hold WNS fast [format %.3f [worst_slack -min -corner fast]] ns,\
          $cell_count cells, [format %.1f $utilization]% of the L core"
}

proc save_stage {stage} {
    write_db $::results_dir/$stage.odb
    write_def $::results_dir/$stage.def
    report_stage $stage
}

# Clock arrival at each register clock pin of a clock, midway between early
# and late, as {pin latency} pairs; macros go to the second list
proc clock_latencies {clock corner} {
    set block [ord::get_db_block]
    set head "($clock ^) r "
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $name [expr {($early + $late) / 2}]
        } else {
            lappend registers $name [expr {($early + $late) / 2}]
        }
    }
    list $registers $macros
}

# Every macro's clocked pins against the mean arrival of their clock's
# registers, as {pin corner clock arrival mean} rows. A macro that no clock
# reaches at a corner gets a row with its name and the corner alone.
proc macro_clock_offsets {} {
    set arrivals {}
    foreach corner {slow fast} {
        foreach clock [dict keys $::clock_ports] {
            lassign [clock_latencies $clock $corner] registers macros
            set clock_mean [mean [dict values $registers]]
            dict for {pin time} $macros {
                set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
                dict lappend arrivals $inst,$corner [list $pin $corner $clock $time $clock_mean]
            }
        }
    }
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach corner {slow fast} {
            if {[dict exists $arrivals $name,$corner]} {
                lappend rows {*}[dict get $arrivals $name,$corner]
            } else {
                lappend rows [list $name $corner {} {} {}]
            }
        }
    }
    lsort -index 0 $rows
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Registers one logic cone away from the ports that match the patterns
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set matched 1 }
        }
        if {!$matched} continue
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list [$bterm getNet]]
        set seen {}
        while {[llength $todo]} {
            set net [lindex $todo end]
            set todo [lrange $todo 0 end-1]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    dict set found [string map {\\ {}} [$inst getName]] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$inward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend todo [$other getNet] }
                }
            }
        }
    }
    dict keys $found
}

# Gap in mean clock arrival, late minus early, at the slow and the fast corner
proc arrival_gaps {late early} {
    lmap corner {slow fast} {
        expr {[mean [dict values [lindex [clock_latencies $late $corner] 0]]]
              - [mean [dict values [lindex [clock_latencies $early $corner] 0]]]}
    }
}

proc worst_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

# The delay buffer right behind a clock port, or NULL
proc root_buffer {clock} {
    set iterms [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]
    if {[llength $iterms] != 1} { return NULL }
    set inst [[lindex $iterms 0] getInst]
    if {![string match ${clock}_delay* [$inst getName]]} { return NULL }
    return $inst
}

# Adds a delay buffer next to the clock port, or takes the one there out
# (direction 1 or -1). The buffers are kept out of timing repair.
proc shift_root {clock direction} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    if {$direction > 0} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
        set place [list [expr {double([$port_box xMin]) / $dbu}] [expr {$::core_margin + 2 * $::row_height}]]
        set_dont_touch [insert_buffer -net [get_nets [$root getName]] -buffer_cell $::clock_delay_cell \
                            -buffer_name ${clock}_delay -net_name ${clock}_delay -location $place]
        return
    }
    set inst [root_buffer $clock]
    if {$inst eq "NULL"} { error "no delay buffer behind the port $clock" }
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $root
        $load setDoNotTouch $kept
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Insertion delay and skew of each clock, and of the registers at its ports
proc report_clock_trees {file clock_ports {header {}}} {
    set report [open $file w]
    if {$header ne ""} { puts $report $header }
    foreach corner {slow fast} {
        set means {}
        dict for {clock ports} $clock_ports {
            lassign [clock_latencies $clock $corner] registers macros
            set times [dict values $registers]
            set clock_mean [mean $times]
            dict set means $clock $clock_mean
            puts $report [format "%-8s %-4s registers %5d  mean %.3f  min %.3f  max %.3f  skew %.3f ns" $clock $corner \
                              [llength $times] $clock_mean [tcl::mathfunc::min {*}$times] \
                              [tcl::mathfunc::max {*}$times] \
                              [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            dict for {pin time} $macros {
                puts $report [format "%-8s %-4s macro %-40s %.3f ns, %+.3f from the mean" $clock $corner \
                                  $pin $time [expr {$time - $clock_mean}]]
            }
            set by_instance {}
            dict for {pin time} $registers {
                dict set by_instance [string range $pin 0 [expr {[string last / $pin] - 1}]] $time
            }
            set offsets {}
            foreach name [port_registers $ports] {
                if {[dict exists $by_instance $name]} {
                    lappend offsets [expr {[dict get $by_instance $name] - $clock_mean}]
                }
            }
            if {[llength $offsets]} {
                puts $report [format "%-8s %-4s port registers %4d  from the mean %+.3f to %+.3f ns" $clock $corner \
                                  [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
        set clocks [dict keys $means]
        puts $report [format "gap      %-4s %s - %s mean %+.3f ns" $corner {*}$clocks \
                          [expr {[dict get $means [lindex $clocks 0]] - [dict get $means [lindex $clocks 1]]}]]
    }
    close $report
}
