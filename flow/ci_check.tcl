# CI checks of the placed design, each a line of the report; any failure exits with 1

source $env(FLOW_DIR)/common.tcl

set failures 0
set report [open $reports_dir/ci_check.rpt w]

proc result {name passed detail} {
    puts $::report [format "%-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    puts [format "check %-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { incr ::failures }
}

# Warnings in a tool's output, each with the first objects it lists
# Spare cells are left out of the pins and cells listed below a warning, and
# a warning that lists only spares does not count, because check_setup takes
# the tied-low clock pin of every spare flop for an unclocked register pin.
proc warnings_in {text} {
    set found {}
    set warning ""
    foreach line [concat [split $text \n] [list ""]] {
        if {$warning ne "" && [regexp {^\s+(\S+)$} $line -> object]} {
            incr listed
            if {![string match $::spare_prefix* $object]} { lappend kept $object }
            continue
        }
        if {$warning ne "" && ($listed == 0 || [llength $kept] > 0)} {
            lappend found [string trimright "$warning [join [lrange $kept 0 3] {, }]"]
        }
        set warning ""
        if {[regexp {^(?:.*\[WARNING [A-Z]+-\d+\]|Warning:)} $line]} {
            set warning $line
            set listed 0
            set kept {}
        }
    }
    return $found
}

read_db $results_dir/7_repair.odb
read_timing_libraries

# Constraints
# Any warning while they are read fails, so that a constraint that matches
# nothing stops CI.
utl::teeStringBegin
read_sdc $env(SDC_FUNC)
set text [utl::teeStringEnd]
set found [warnings_in $text]
result constraints_read [expr {![llength $found]}] "[llength $found] warnings [lrange $found 0 4]"
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraint coverage
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
set found [warnings_in $text]
result check_setup [expr {![llength $found]}] "[llength $found] warnings [lrange $found 0 4]"

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::teeStringEnd]
set found [warnings_in $text]
result unconstrained_ends [expr {![llength $found]}] [expr {[llength $found] ? [lindex $found 0] : "every endpoint constrained"}]
report_checks -unconstrained -path_delay max -format end -group_path_count 20 > $reports_dir/ci_unconstrained.rpt

# Placement
set placed 1
set detail "legal"
if {[catch {check_placement -verbose -report_file_name $reports_dir/ci_placement.rpt} message]} {
    set placed 0
    set detail $message
}
result placement $placed $detail

# Macros inside the die, on the grid, apart from each other and fixed
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
set faults {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_right || [$box yMax] > $die_top} {
        lappend faults "$name outside the die"
    }
    if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} { lappend faults "$name in the notch" }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend faults "$name off the grid" }
    if {[$inst getOrient] ni {R0 MX}} { lappend faults "$name in [$inst getOrient]" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
result macros [expr {![llength $faults]}] "[llength $macros] macros [lrange $faults 0 4]"

# Supplies
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $open]}] "[llength $open] supply pins off VDD and VSS [lrange $open 0 4]"

foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -error_file $reports_dir/ci_grid_$net.rpt} message]}]
    result grid_$net $connected [expr {$connected ? "connected" : $message}]
}

close $report
if {$failures} {
    puts "CI checks: $failures failed"
    exit 1
}
puts "CI checks: all passed"
