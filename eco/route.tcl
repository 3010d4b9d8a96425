# Routing of the ECO's nets in a scratch session read from the DEF
#
# The router moves wires of nets that it was not asked to route, fixed or
# not. Here every other net is made special, with its shapes as special
# wires, so nothing but the ECO's nets can change, and Metal3 is the top
# routing layer. Only their wiring leaves this session.

source $env(FLOW_DIR)/common.tcl
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_def $results_dir/eco_patched.def

set block [ord::get_db_block]
set routed [split [string trim [read [open $results_dir/eco_nets.txt]]] \n]

# Fill is taken out here; the splice takes out of the real layout only the
# fill that the new wires need room for
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

# Every other net held
# A via goes back at its origin, which is its shape's corner less the via's
# own. STRIPE boxes keep their ends as drawn.
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set own [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$own xMin]}] \
                    [expr {[$shape yMin] - [$own yMin]}] STRIPE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] STRIPE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "route.tcl: [llength $held] nets held, [llength $routed] to route"

# Routing on Metal1 to Metal3
set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
    -output_drc $reports_dir/eco_route_drc.rpt -verbose 1

set violations 0
if {[file exists $reports_dir/eco_route_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [read [open $reports_dir/eco_route_drc.rpt]]]
}
if {$violations > 0} { error "$violations routing violations, see $reports_dir/eco_route_drc.rpt" }

# Shapes of the new wiring, for the fill that must make room
set out [open $results_dir/eco_shapes.txt w]
set length 0.0
set dbu [$block getDbUnitsPerMicron]
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "$name was not routed" }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set own [$via getBBox]
            set x [expr {[$shape xMin] - [$own xMin]}]
            set y [expr {[$shape yMin] - [$own yMin]}]
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                puts $out "$layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
            }
        } else {
            puts $out "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            set length [expr {$length + double(max([$shape getDX], [$shape getDY])) / $dbu}]
        }
    }
}
close $out
puts [format "route.tcl: new wiring %.1f um over %d nets" $length [llength $routed]]

# The held shapes go before the DEF is written, since a special wire cannot
# hold the slivers that a regular route may have
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $results_dir/eco_scratch.def
