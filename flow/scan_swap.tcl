# Scan flop swap

source $env(FLOW_DIR)/common.tcl
open_stage 3_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops to scan twins
# A twin keeps the flop's name and nets. Its scan data pin stays open until
# the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_flop_twins $master_name]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Flops without a scan twin
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]
        && [$master getName] ne $clock_gate_master} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    error "registers without a scan twin: [lrange $left 0 9]"
}

# Clock gates open in shift
# Synthesis ties the test enable of the gates that it infers.
set gates 0
foreach inst [find_instances $clock_gate_master] {
    set test_enable [$inst findITerm SCE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "swapped $swapped flops, $gates clock gates on scan_en"

save_stage 4_scan
