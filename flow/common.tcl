# Shared steps of the layout stages

source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/outline.tcl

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
