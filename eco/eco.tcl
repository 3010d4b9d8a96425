# Release 3.1: the AXI4-Lite readies gated with the synchronized AXI reset,
# rewired on spare cells of the routed 3.0 layout in metal alone

source $env(FLOW_DIR)/common.tcl
read_db $env(ECO_START_ODB)
set block [ord::get_db_block]

# Spare cells that the ECO uses, from group 0 beside the AXI4-Lite handshake
# logic at the south edge
set eco_spares {
    spare_0_12 sg13g2_inv_1
    spare_0_11 sg13g2_mux2_1
    spare_0_4  sg13g2_a21o_1
}

# Pin moves: cell, pin, net in 3.0 (empty for an open output), net in 3.1
#
# The inverter repeats the active-high reset _24182_ as an active-low one for
# both gates. The MUX2 keeps A0 tied low and the A21O keeps B1 tied low, so
# each is an AND of its ready and the reset. The group's AND2 was not used,
# because a held Metal2 wire over it leaves its output pin no access. The MUX2
# takes write_ready from the wready buffer's output (net8804), since the
# write_ready net itself runs on Metal4 and Metal5; that net only loses the
# awready buffer's branch below Via3.
set eco_moves {
    spare_0_12 A  spare_0_low_4 _24182_
    spare_0_12 Y  {}            axil_reset_n
    spare_0_11 A1 spare_0_low_2 net8804
    spare_0_11 S  spare_0_low_3 axil_reset_n
    spare_0_11 X  {}            axil_write_ready
    spare_0_4  A1 spare_0_low_0 net8768
    spare_0_4  A2 spare_0_low_4 axil_reset_n
    spare_0_4  X  {}            axil_read_ready
    output8769 A  net8769       axil_write_ready
    output8804 A  net8804       axil_write_ready
    output8768 A  net8768       axil_read_ready
}

# Wiring that a kept net loses, as its lines in the 3.0 DEF. net8769 keeps its
# Metal3 stub and everything above it, and drops the awready buffer's Via1,
# the Metal2 patch on it and the Via2 below the stub.
set eco_trim {
    net8769 {NEW Metal2 ( 1086720 28560 ) RECT ( -100 45 100 565 )}
    net8769 {NEW Metal2 ( 1086720 28560 ) Via2_YX}
    net8769 {NEW Metal1 ( 1086720 28560 ) Via1_XY}
}

# The 3.0 nets that the moves rely on
set eco_sources {
    _24182_ {_60863_ Y}
    net8804 {_73819_ X}
    net8768 {u_axil_regs.read_ready$_SDFF_PP0_ Q}
    net8769 {u_axil_regs.write_ready$_SDFF_PP0_ Q}
}

set report [open $reports_dir/eco_edits.rpt w]
proc note {line} {
    puts $::report $line
    puts "ECO $line"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    return {}
}

# Checks of the start layout
foreach {name master} $eco_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no spare cell $name" }
    if {[[$inst getMaster] getName] ne $master} { error "$name is [[$inst getMaster] getName], not $master" }
    if {[$inst getPlacementStatus] ne "FIRM"} { error "$name is [$inst getPlacementStatus], not FIRM" }
}
foreach {net_name driver} $eco_sources {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    if {[driver_of $net] ne [list {*}$driver]} { error "$net_name is driven by [driver_of $net], not $driver" }
}

# The reset and the readies behind the nets
set inverter [$block findInst _60863_]
set reset_net [[$inverter findITerm A] getNet]
if {[driver_of $reset_net] ne {u_axi_reset.u_bypass X}} { error "_60863_ does not invert the synchronized AXI reset" }
set buffer [$block findInst _73819_]
if {[[[$buffer findITerm A] getNet] getName] ne "net8769" || [[$buffer getMaster] getName] ne "sg13g2_buf_1"} {
    error "_73819_ does not buffer write_ready"
}
foreach {cell port} {output8769 s_axil_awready output8804 s_axil_wready output8768 s_axil_arready} {
    set net [[[$block findInst $cell] findITerm X] getNet]
    if {[$net getName] ne $port} { error "$cell does not drive $port" }
}

# Rewiring
foreach net_name [lsort -unique [lmap {cell pin old new} $eco_moves { set new }]] {
    if {[$block findNet $net_name] eq "NULL"} {
        odb::dbNet_create $block $net_name
        note "net $net_name added"
    }
}

# Spares and tie nets are dont_touch, so that nothing else uses them. The
# edits lift that for a move and set it again.
proc with_touch {objects script} {
    set held [lmap object $objects { expr {$object ne "NULL" && [$object isDoNotTouch]} }]
    foreach object $objects hold $held { if {$hold} { $object setDoNotTouch 0 } }
    uplevel 1 $script
    foreach object $objects hold $held { if {$hold} { $object setDoNotTouch 1 } }
}

set touched {}
foreach {cell pin old new} $eco_moves {
    set inst [$block findInst $cell]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$current ne $old} { error "$cell/$pin is on '$current', not '$old'" }
    with_touch [list $inst $net [$block findNet $new]] {
        if {$net ne "NULL"} { $iterm disconnect }
        $iterm connect [$block findNet $new]
    }
    note "pin $cell/$pin from [expr {$old eq {} ? {open} : $old}] to $new"
    lappend touched {*}[lsearch -all -inline -not [list $old $new] {}]
}
set touched [lsort -unique $touched]

# Fanout and drivers of the touched nets, against the cell library's limit
set fanout_limit 8
foreach net_name $touched {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} { error "$net_name has $drivers drivers" }
    if {$loads == 0 || $loads > $fanout_limit} { error "$net_name has $loads loads" }
    note "net $net_name loads $loads"
}

# Wiring of the touched nets
# A net with a shape above Via2 keeps its wiring, less the lines in eco_trim;
# every other touched net is routed again on Metal1 to Metal3.
set kept [lsort -unique [lmap {net line} $eco_trim { set net }]]
set rerouted {}
foreach net_name $touched {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    set high {}
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {Metal1 Metal2 Metal3}} { lappend high $layer }
        }
    }
    if {$net_name in $kept} {
        if {$high eq {}} { error "$net_name is kept but has no shape above Via2" }
        note "wiring $net_name kept, with [llength $high] shapes above Via2"
    } else {
        if {$high ne {}} { error "$net_name has shapes on [lsort -unique $high], so it cannot be routed again" }
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend rerouted $net_name
        note "wiring $net_name to be routed again"
    }
}
foreach net_name $kept {
    if {$net_name ni $touched} { error "$net_name is trimmed but not touched" }
}

set list [open $results_dir/eco_nets.txt w]
puts $list [join $rerouted \n]
close $list
set list [open $results_dir/eco_trim.txt w]
foreach {net line} $eco_trim { puts $list "$net $line" }
close $list
close $report

# Connections of the edited netlist, which the final layout must keep
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set list [open $results_dir/eco_connections.txt w]
puts $list [list $connections]
close $list

write_def $results_dir/eco_edit.def
