# Clock trees of a finished layout, with checks that exit with an error

source $env(FLOW_DIR)/common.tcl

read_db $env(CLOCK_REPORT_ODB)
read_timing_libraries

# The port budgets count from the built trees' mean arrival, as in the flow
# and the sign-off. Without this the ports launch at an ideal clock, and the
# gating check of a gate whose enable comes from a port reads 0.37 ns short.
set ::clock_tree_built 1
read_constraints

# Parasitics
# The sign-off run's extraction where there is one. A layout that has not
# been signed off is extracted here with the platform's rules, or estimated
# from placement if it has no wires yet. Files older than the database belong
# to another layout and fail, as does a folder without both files.
set spef_dir $env(CLOCK_REPORT_SPEF_DIR)
if {$spef_dir ne "" && [file isdirectory $spef_dir]} {
    foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
        set spef $spef_dir/$file
        if {[file mtime $spef] < [file mtime $env(CLOCK_REPORT_ODB)]} {
            error "$spef is older than $env(CLOCK_REPORT_ODB)"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "sign-off extraction in $spef_dir"
} else {
    set missing [expr {$spef_dir eq "" ? "none given" : "none in $spef_dir"}]
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
        set parasitics "extracted here with rcx_patterns.rules (sign-off extraction: $missing)"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement, since there are no wires (sign-off extraction: $missing)"
    }
}
set_propagated_clock [all_clocks]
puts "parasitics: $parasitics"

set report_file $env(CLOCK_REPORT_FILE)
report_clock_trees $report_file $clock_ports "database: $env(CLOCK_REPORT_ODB)\nparasitics: $parasitics"
set report [open $report_file a]

# Clock gates
# Each gate is a node of the core_clk tree: its own arrival, how far its
# registers lie from it, and the gating checks at its enable pin.
set gates [find_instances $clock_gate_master]
set gate_names [lmap gate $gates { $gate getName }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each gate: arrival at its clock pin, and the setup and hold slack at its
# enable, at both corners. A gate without a timed enable fails.
proc gate_slack {pin delay corner} {
    with_output_to_variable text { report_checks -to $pin -path_delay $delay -scene $corner -format end -digits 3 }
    if {![regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return ""
    }
    return $slack
}
set gate_rows {}
foreach corner {slow fast} {
    set times {}
    foreach name $gate_names {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $name/CLK] }
        set at [string first "(core_clk ^) r " $text]
        if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
            error "no core_clk arrival at $name/CLK, $corner corner"
        }
        set time [expr {($early + $late) / 2}]
        lappend times $time
        set enable [get_pins $name/GATE]
        set setup [gate_slack $enable max $corner]
        set hold [gate_slack $enable min $corner]
        if {$setup eq "" || $hold eq ""} {
            error "no timed path to $name/GATE, $corner corner"
        }
        dict lappend gate_rows $name $time $setup $hold
    }
    puts $report [format "gates    %-4s %4d at their clock pins  mean %.3f  min %.3f  max %.3f ns" $corner \
                      [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set gate_setup_worst {}
set gate_hold_worst {}
puts $report "gate                                                        flops  slow: clock  setup    hold   fast: clock  setup    hold"
foreach name [lsort $gate_names] {
    set flops 0
    foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { incr flops }
    }
    lassign [dict get $gate_rows $name] slow_at slow_setup slow_hold fast_at fast_setup fast_hold
    lappend gate_setup_worst $slow_setup $fast_setup
    lappend gate_hold_worst $slow_hold $fast_hold
    puts $report [format "%-60s %4d  %11.3f %+7.3f %+7.3f  %11.3f %+7.3f %+7.3f" [string map {\\ ""} $name] $flops \
                      $slow_at $slow_setup $slow_hold $fast_at $fast_setup $fast_hold]
}
puts $report [format "gates    enable slack, worst of both corners: setup %+.3f ns, hold %+.3f ns" \
                  [tcl::mathfunc::min {*}$gate_setup_worst] [tcl::mathfunc::min {*}$gate_hold_worst]]
set offsets {}
set spreads {}
set flops 0
foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set xs {}
    set ys {}
    foreach pin [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only -flat] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    incr flops [llength $xs]
    set centre_x [mean $xs]
    set centre_y [mean $ys]
    lappend offsets [expr {(abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / double($dbu)}]
    lappend spreads [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
if {[llength $offsets]} {
    set offsets [lsort -real $offsets]
    set spreads [lsort -real $spreads]
    set middle [expr {[llength $offsets] / 2}]
    puts $report [format "gates    %4d with %d registers, gate to the centre of its registers: median %.1f um, max %.1f um" \
                      [llength $offsets] $flops [lindex $offsets $middle] [lindex $offsets end]]
    puts $report [format "gates    half perimeter of each gate's registers: median %.1f um, max %.1f um" \
                      [lindex $spreads $middle] [lindex $spreads end]]
    set enables [get_pins [lmap name $gate_names { string cat $name /GATE }]]
    foreach {delay corner} {max slow min fast} {
        with_output_to_variable text {
            report_checks -to $enables -path_delay $delay -scene $corner -format end -group_path_count 1
        }
        puts $report "gating $delay at the enable pins, $corner corner:"
        puts $report [string trim $text]
    }
}

set failures 0
proc verdict {report name passed detail} {
    set line [format "check %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    puts $report $line
    puts $line
    if {!$passed} { incr ::failures }
}

# Built trees
# A clock port that drives more than one pin has no tree behind it.
set block [ord::get_db_block]
foreach clock [dict keys $clock_ports] {
    set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    verdict $report tree/$clock [expr {$loads <= 1}] "$loads pins on the port's net"
}

# Gap between the trees
lassign [dict keys $clock_ports] first second
foreach corner {slow fast} gap [arrival_gaps $first $second] {
    verdict $report gap/$corner [expr {abs($gap) <= $clock_gap_limit}] \
        [format "%s - %s mean %+.3f ns, limit %.3f" $first $second $gap $clock_gap_limit]
}

# Macro clock pins against the mean arrival of their clock's registers
foreach row [macro_clock_offsets] {
    lassign $row pin corner clock time clock_mean
    if {$time eq ""} {
        verdict $report macro/$pin/$corner 0 "no clock arrives"
        continue
    }
    set offset [expr {$time - $clock_mean}]
    verdict $report macro/$pin/$corner [expr {abs($offset) <= $macro_clock_limit}] \
        [format "%s at %.3f ns, %+.3f from its registers' mean %.3f, limit %.3f" \
             $clock $time $offset $clock_mean $macro_clock_limit]
}
close $report

if {$failures} {
    puts "clock_report.tcl: $failures checks failed"
    exit 1
}
