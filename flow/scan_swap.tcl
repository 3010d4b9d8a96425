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
# Every gate comes from a clock_gate instance of the RTL, whose test enable
# is scan_en already. A gate on any other net would hold its registers out of
# the scan shift.
set gates 0
set stray {}
foreach inst [find_instances $clock_gate_master] {
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
        lappend stray [$inst getName]
    }
    incr gates
}
if {[llength $stray]} {
    error "clock gates without scan_en on their test enable: [lrange $stray 0 9]"
}
puts "swapped $swapped flops, $gates clock gates on scan_en"

save_stage 4_scan
