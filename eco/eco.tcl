# Functional ECO of release 2.1 on the routed 2.0 database

source $env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_db $env(ECO_START_ODB)
read_timing_libraries
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
free_scan_ports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_log [open $reports_dir/eco_edits.rpt w]

# Edits
# The patch script names every change; these procedures make it and keep the
# lists that placement, clocks, scan and the reports need.
set eco_cells {}
set eco_registers {}
set eco_removed {}
set eco_renamed {}
set eco_rewired 0
set eco_count 0

proc eco_note {text} {
    puts $::eco_log $text
}

# The database writes the brackets of bus bits escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "ECO: no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc as_net {net} {
    if {[string match *_dbNet $net]} { return $net }
    find_net $net
}

# A 2.0 cell as the patch expects it: master and the nets on the given pins
proc expect_cell {name master pins} {
    set inst [find_inst $name]
    set found [[$inst getMaster] getName]
    if {$found ne $master} { error "ECO: $name is $found, not $master" }
    dict for {pin net_name} $pins {
        set net [[$inst findITerm $pin] getNet]
        set found [expr {$net eq "NULL" ? "open" : [plain_name [$net getName]]}]
        if {$found ne [plain_name $net_name]} { error "ECO: $name/$pin is on $found, not $net_name" }
    }
}

proc add_net {name} {
    if {[$::block findNet [db_name $name]] ne "NULL"} { error "ECO: net $name exists" }
    odb::dbNet_create $::block [db_name $name]
}

proc new_inst {master_name name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect [as_net $net]
    }
    return $inst
}

proc output_pin {master_name} {
    foreach mterm [[$::db findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    error "ECO: $master_name has no output"
}

# A gate whose output drives a new net; returns the net
proc add_cell {master connections} {
    incr ::eco_count
    set output [add_net eco_net_$::eco_count]
    set inst [new_inst $master eco_cell_$::eco_count [dict merge $connections [list [output_pin $master] $output]]]
    lappend ::eco_cells $inst
    eco_note "add [$inst getName] $master"
    return $output
}

# A new register is a scan flop; its clock, tie, scan enable and chain place
# are given once it is placed
proc add_register {name master clock connections} {
    set inst [new_inst $master $name $connections]
    lappend ::eco_cells $inst
    lappend ::eco_registers [list $inst $clock]
    eco_note "add register $name $master on $clock"
}

proc rename_register {old new net_name} {
    set inst [find_inst $old]
    set net [[$inst findITerm Q] getNet]
    $inst rename [db_name $new]
    $net rename [db_name $net_name]
    lappend ::eco_renamed $old $new
    eco_note "rename $old to $new, its output net to $net_name"
}

proc rewire {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [as_net $net]
    incr ::eco_rewired
    eco_note "rewire $name/$pin from [$old getName] to [[as_net $net] getName]"
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Loads of a net that belong to a scan path: scan data pins, and buffers or
# delay cells whose outputs lead only to such pins or to scan outputs
proc scan_loads {net} {
    set found {}
    foreach iterm [input_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output eq "NULL"} continue
        set loads [llength [input_loads $output]]
        set ports [llength [$output getBTerms]]
        if {$loads + $ports > 0 && [llength [scan_loads $output]] == $loads} {
            lappend found $iterm
        }
    }
    return $found
}

# A removed register leaves its chain: its successor takes its scan input
proc remove_register {name} {
    set inst [find_inst $name]
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    set successors [scan_loads $output]
    if {[llength $successors] != 1} {
        error "ECO: $name has [llength $successors] scan successors"
    }
    foreach iterm $successors {
        $iterm disconnect
        $iterm connect $scan_in
        eco_note "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $name to [$scan_in getName]"
    }
    lappend ::eco_removed $name
    eco_note "remove register $name"
    odb::dbInst_destroy $inst
}

# Cells whose outputs drive nothing, until none is left
proc sweep_dead_cells {} {
    set removed {}
    while 1 {
        set dead {}
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0} { incr loaded; continue }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} { incr loaded; break }
                }
            }
            if {$outputs > 0 && $loaded == 0} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            if {[[$inst getMaster] isSequential]} {
                error "ECO: register [$inst getName] drives nothing"
            }
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            eco_note "sweep [$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Pins of each signal net and place of each cell, to find what the ECO touched
proc layout_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# Start
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
set setup_start [worst_slack -max -corner slow]
set hold_start [worst_slack -min -corner fast]

# Fill makes room for the new cells and comes back at the end. The decap
# stays where it is, locked.
foreach master $fill_cells {
    foreach inst [find_instances $master] {
        odb::dbInst_destroy $inst
    }
}
lassign [layout_state] cells_before nets_before
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

source $env(ECO_PATCH)
set swept [sweep_dead_cells]
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [input_loads $net]] == 0} continue
    if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} { lappend undriven [$net getName] }
}
if {[llength $undriven]} { error "ECO: nets without a driver: [lrange $undriven 0 9]" }
puts "ECO: [llength $eco_cells] cells added ([llength $eco_registers] registers),\
      [llength $eco_removed] registers removed, [llength $swept] cells swept,\
      [expr {[llength $eco_renamed] / 2}] registers renamed, $eco_rewired pins rewired"

# Placement of the new cells
# Each starts at the mean place of the cells on its nets, leaving out the
# large reset, clock and scan nets, and the legalizer moves only new cells.
proc start_place {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $eco_cells {
        set place [start_place $inst]
        if {![llength $place]} continue
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}
foreach inst $eco_cells {
    if {![$inst isPlaced]} { error "ECO: no place found for [$inst getName]" }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0 && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement

# Clock, clear, scan enable and chain of each new register
# The clock is the nearest leaf of the register's own clock with fewer than
# eight sinks, and the clear, held high, and the scan enable come likewise
# from the nearest registers outside the reset synchronizers. The register
# joins the chain behind the nearest register on a leaf of its clock, so no
# chain changes clock.
proc leaf_sinks {net} {
    llength [input_loads $net]
}

set leaves {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    lappend flops $inst
    if {[regexp {^clknet_leaf_\d+_(core_clk|axi_clk)$} [$clock_net getName] -> root]} {
        dict set leaves [$clock_net getName] $root
    }
}

foreach entry $eco_registers {
    lassign $entry inst clock
    lassign [$inst getLocation] x y

    set best {}
    dict for {leaf root} $leaves {
        if {$root ne $clock} continue
        set net [find_net $leaf]
        if {[leaf_sinks $net] >= 8} continue
        set driver [[$net getFirstOutput] getInst]
        lappend best [list [distance $driver $x $y] $net]
    }
    if {![llength $best]} { error "ECO: no leaf of $clock for [$inst getName]" }
    set leaf [lindex [lsort -integer -index 0 $best] 0 1]
    [$inst findITerm CLK] connect $leaf

    set neighbours [lsort -integer -index 0 [lmap flop $flops { list [distance $flop $x $y] $flop }]]
    set tied 0
    set enabled 0
    set chained 0
    foreach pair $neighbours {
        set flop [lindex $pair 1]
        if {$flop eq $inst} continue
        if {!$tied && ![string match u_*_reset.* [$flop getName]]} {
            set tie [[$flop findITerm RESET_B] getNet]
            if {$tie ne "NULL" && [$tie getFirstOutput] ne "NULL" && [leaf_sinks $tie] < 8} {
                [$inst findITerm RESET_B] connect $tie
                set tied 1
            }
        }
        if {!$enabled} {
            set enable [[$flop findITerm SCE] getNet]
            if {$enable ne "NULL" && [leaf_sinks $enable] < 8} {
                [$inst findITerm SCE] connect $enable
                set enabled 1
            }
        }
        if {!$chained} {
            set flop_clock [[$flop findITerm CLK] getNet]
            if {![dict exists $leaves [$flop_clock getName]] || [dict get $leaves [$flop_clock getName]] ne $clock} continue
            set flop_output [[$flop findITerm Q] getNet]
            set direct {}
            foreach iterm [input_loads $flop_output] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend direct $iterm }
            }
            if {[llength $direct] != 1} continue
            set successor [lindex $direct 0]
            $successor disconnect
            $successor connect [[$inst findITerm Q] getNet]
            [$inst findITerm SCD] connect $flop_output
            eco_note "scan: [$inst getName] after [$flop getName], before [[$successor getInst] getName]"
            set chained 1
        }
        if {$tied && $enabled && $chained} break
    }
    if {!$tied || !$enabled || !$chained} { error "ECO: [$inst getName] found no clear, scan enable or chain place" }
    eco_note "clock: [$inst getName] on [$leaf getName]"
}

global_route -end_incremental
estimate_parasitics -global_routing
set setup_groute [worst_slack -max -corner slow]
set hold_groute [worst_slack -min -corner fast]
puts [format "ECO at global route: setup WNS %.3f ns slow, hold WNS %.3f ns fast" $setup_groute $hold_groute]

# Repair of the changed paths only
# The start layout met both margins, so only the paths through the changed
# logic can fall below them, and repair touches those alone.
if {$setup_groute < $eco_setup_margin || $hold_groute < $eco_hold_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
    detailed_placement
    check_placement
    global_route -end_incremental
}

# Every start cell keeps its place and status
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}

# Wires of the touched nets
# A net is routed again if its pins changed, or if a cell on it is new,
# moved or resized.
lassign [layout_state] cells_after nets_after
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}
set touched {}
dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex $pin 0]]} { set changed 1 }
    }
    if {!$changed} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name
}
puts "ECO: [dict size $changed_cells] cells new, moved or resized, [llength $touched] nets to route again"
eco_note "nets routed again: [llength $touched]"
foreach name $touched { eco_note "route $name" }

detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement
close $eco_log

# Final views, written before extraction
write_db $results_dir/eco.odb
write_db $env(FLOW_BUILD)/final.odb
write_def $env(FLOW_BUILD)/final.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $env(FLOW_BUILD)/final.v

extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "ECO routed: setup WNS %.3f ns slow (start %.3f), hold WNS %.3f ns fast (start %.3f)" \
          [worst_slack -max -corner slow] $setup_start [worst_slack -min -corner fast] $hold_start]
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 -format end \
        > $reports_dir/eco_${clock}_ends.rpt
}
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/eco_hold_ends.rpt
report_stage eco
