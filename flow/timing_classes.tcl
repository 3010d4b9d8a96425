# Failing endpoints of a routed layout, for flow/timing_classes.py
#
# The database is timed with the sign-off run's extraction and the committed
# constraints (derates and uncertainty included) at the period in
# CORE_PERIOD_NS, one corner a session (TIMING_CLASSES_CORNER): setup at the
# slow corner, hold at the slow and fast corners. For each check the worst
# path of every endpoint with negative slack is written in the timer's JSON
# form (clock paths, every point with its place, arrival, slew and load), and
# the fanout of every net that drives a point of those paths is listed beside
# it.

source $env(FLOW_DIR)/common.tcl

set corner $env(TIMING_CLASSES_CORNER)
set spef $env(TIMING_CLASSES_SPEF)
set prefix $env(TIMING_CLASSES_PREFIX)

read_db $env(TIMING_CLASSES_ODB)
define_corners $corner
if {$corner eq "slow"} {
    set libs [list $::env(SLOW_LIB_STDCELL) {*}$::env(SLOW_LIB_MACROS)]
} else {
    set libs [list $::env(FAST_LIB_STDCELL) {*}$::env(FAST_LIB_MACROS)]
}
foreach lib $libs { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {![file exists $spef]} { error "timing_classes.tcl: no extraction in $spef" }
read_spef $spef
set_propagated_clock [all_clocks]

foreach check $env(TIMING_CLASSES_CHECKS) {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set limit 1000000
    sta::redirect_file_begin $prefix.$check.json
    report_checks -path_delay $min_max -format json -group_path_count $limit -endpoint_path_count 1 \
        -slack_max 0.0 -sort_by_slack
    sta::redirect_file_end
    set fanouts [open $prefix.$check.fanout w]
    set seen [dict create]
    set count 0
    foreach end [find_timing_paths -path_delay $min_max -group_path_count $limit -endpoint_path_count 1 \
                     -slack_max 0.0 -sort_by_slack] {
        incr count
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            puts $fanouts "$name\t$loads"
        }
    }
    close $fanouts
    puts "timing_classes.tcl: $corner $check: $count failing endpoints in $prefix.$check.json"
}
