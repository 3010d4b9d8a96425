# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# The port that drives a net, through buffers, inverters and clock gates
proc net_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {$master_name eq $::clock_gate_master} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# North through the west half, south through the east half, so that a chain
# starts and ends near the scan pins on the south edge
proc loop_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

proc is_synchronizer {inst} {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} { return 0 }
    expr {[net_root [$clear getNet]] in {core_rst_n axi_rst_n}}
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Takes the old driver off a scan output, with whatever then drives nothing
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {$loads == 0} {
            set inputs [lmap input [$inst getITerms] { $input getNet }]
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {$input ne "NULL" && [llength [$input getITerms]] == 1} { free_output $input }
            }
        }
    }
}

# Spare flops take no chain, should the stitch ever run after they exist
set core_flops {}
set axi_flops {}
foreach inst [find_instances sg13g2_sdf*] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set root [net_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        core_clk { lappend core_flops $inst }
        axi_clk { lappend axi_flops $inst }
        default { error "[$inst getName] has no clock from core_clk or axi_clk" }
    }
}

# Chains by clock
# core_clk flops go on chains 0 to 6, one vertical stripe of the die each,
# and axi_clk flops on chain 7, so that no chain crosses a clock.
set chains {}
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[centre $inst] }]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [loop_order [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}
lappend chains [loop_order $axi_flops]

set test_mode [port_net test_mode]
set gate_master [$db findMaster $scan_gate_master]
set index 0
foreach flops $chains {
    if {![llength $flops]} { error "scan chain $index is empty" }

    # No chain ends on a flop that a reset pin clears, a synchronizer stage.
    # The last other flop moves to the end; stages of one synchronizer often
    # stand side by side at a chain's end.
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [is_synchronizer [lindex $flops $last]]} {
        incr last -1
    }
    if {$last < 0} { error "scan chain $index holds only synchronizer stages" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    [[lindex $flops 0] findITerm SCD] connect [port_net "scan_in\[$index\]"]
    for {set k 1} {$k < [llength $flops]} {incr k} {
        [[lindex $flops $k] findITerm SCD] connect [output_net [lindex $flops [expr {$k - 1}]] Q]
    }

    # scan_out gated by test_mode
    set scan_out [port_net "scan_out\[$index\]"]
    free_output $scan_out
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect [output_net [lindex $flops end] Q]
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $scan_out
    set pin_box [[lindex [[lindex [$scan_out getBTerms] 0] getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {round(($core_margin + 2 * $row_height) * $dbu)}]
    $gate setPlacementStatus PLACED

    puts "scan chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr index
}
