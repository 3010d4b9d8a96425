# Final views of the ECO'd layout, and checks of its wiring

source $env(FLOW_DIR)/common.tcl
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_def $env(FLOW_BUILD)/final.def

set block [ord::get_db_block]
set report [open $reports_dir/eco.rpt w]

# Every pin of the edited netlist on its net
set edited [lindex [read [open $results_dir/eco_connections.txt]] 0]
set mismatches 0
foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {![dict exists $edited [$net getName]] || [dict get $edited [$net getName]] ne $pins} { incr mismatches }
}
if {$mismatches > 0 || [dict size $edited] != [llength [$block getNets]]} {
    error "$mismatches nets differ from the edited netlist"
}

# Antennas of every net, the rerouted ones among them
check_antennas -report_file $reports_dir/eco_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
puts $report "antenna_violations $antenna_nets"
if {$antenna_nets > 0} { error "$antenna_nets antenna violations, see $reports_dir/eco_antennas.rpt" }

# Wiring of each rerouted net
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
foreach name [split [string trim [read [open $results_dir/eco_nets.txt]]] \n] {
    set length 0.0
    set layers {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [[$block findNet $name] getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            dict incr layers [[$shape getTechVia] getName]
        } else {
            dict incr layers [[$shape getTechLayer] getName]
            set length [expr {$length + double(max([$shape getDX], [$shape getDY])) / $dbu}]
        }
    }
    puts $report [format "net %-16s length_um %7.1f  %s" $name $length [lsort -stride 2 $layers]]
}
puts $report "fill_shapes [llength [$block getFills]]"
close $report

write_db $env(FLOW_BUILD)/final.odb
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $env(FLOW_BUILD)/final.v
