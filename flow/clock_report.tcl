# Clock trees of the routed design, with the sign-off's extracted parasitics
#
# Reports insertion delay and skew of each tree, at its port registers and at
# the SRAM clock pins, and the gap between the mean arrivals of the two
# trees at each corner. The gap must stay within clock_gap_limit, because the
# paths between core_clk and axi_clk are single-cycle, and every register
# must hang on a built tree. Exits with an error on any failed check.

source $env(FLOW_DIR)/common.tcl

read_db $env(CLOCK_REPORT_ODB)
read_timing_libraries
read_constraints
read_spef -corner slow $env(CLOCK_REPORT_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $env(CLOCK_REPORT_SPEF_DIR)/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]

set report_file $env(CLOCK_REPORT_FILE)
report_clock_trees $report_file $clock_ports
set report [open $report_file a]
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
close $report

if {$failures} {
    puts "clock_report.tcl: $failures checks failed"
    exit 1
}
