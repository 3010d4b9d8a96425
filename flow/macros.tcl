# SRAM placement

source $env(FLOW_DIR)/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# The macro of a wrapper instance, at any depth below it
proc find_macro {master top_instance} {
    set found {}
    foreach inst [find_instances $master] {
        if {[regexp "^[string map {. \\.} $top_instance]\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master below $top_instance, found [llength $found]"
    }
    return [lindex $found 0]
}

# The signal pins of every SRAM lie on the bottom edge of its LEF, so R0
# faces them south and MX faces them north.
proc place_sram {inst x y orientation} {
    set x [snap $x $::site_width]
    set y [snap $y $::row_height]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-34s %-3s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

proc master_size {master} {
    set master [[ord::get_db] findMaster $master]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]

# Sample buffers
# A 2 x 2 block at the west end of the north arm. The upper row (R0) and the
# lower row (MX) face one shared channel, which holds the wrapper flops.
set master [dict get $macro_masters sample_buffer]
lassign [master_size $master] buffer_width buffer_height
set west_x [snap_up $core_left $site_width]
set east_x [snap_up [expr {$west_x + $buffer_width + $sample_buffer_column_gap}] $site_width]
set upper_y [snap [expr {$core_top - $buffer_height}] $row_height]
set lower_y [snap [expr {$upper_y - $sample_buffer_channel - $buffer_height}] $row_height]
place_sram [find_macro $master u_sbuf_p0_b1] $west_x $upper_y R0
place_sram [find_macro $master u_sbuf_p1_b1] $east_x $upper_y R0
place_sram [find_macro $master u_sbuf_p0_b0] $west_x $lower_y MX
place_sram [find_macro $master u_sbuf_p1_b0] $east_x $lower_y MX

# Cross-correlation store
# Along the south edge at its west end, pins up towards the correlator.
set master [dict get $macro_masters correlation_store]
place_sram [find_macro $master u_xcorr_ram] [snap_up $core_left $site_width] [snap_up $core_bottom $row_height] MX

# Soft and survivor stores
# Against the east edge of the south-east arm with the Viterbi detector
# between them. The soft store lies lower, next to the soft stream pins.
set master [dict get $macro_masters soft_store]
lassign [master_size $master] soft_width soft_height
place_sram [find_macro $master u_soft_ram] [expr {$core_right - $soft_width}] [snap_up $core_bottom $row_height] MX

set master [dict get $macro_masters survivor_store]
lassign [master_size $master] survivor_width survivor_height
place_sram [find_macro $master u_surv_ram] [expr {$core_right - $survivor_width}] \
    [expr {$core_notch_y - $survivor_height}] R0

set macros [find_instances RM_IHPSG13_*]
if {[llength $macros] != 7} {
    error "expected seven SRAMs, found [llength $macros]"
}

# Halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The gap between the two columns of sample buffers
set gap_left [expr {round(($west_x + $buffer_width) * $dbu)}]
set gap_right [expr {round($east_x * $dbu)}]
set gap_bottom [expr {round($lower_y * $dbu)}]
set gap_top [expr {round(($upper_y + $buffer_height) * $dbu)}]
odb::dbBlockage_create $block $gap_left $gap_bottom $gap_right $gap_top

# The row pieces that the halos leave inside the gap hold no cells, and the
# grid generator cannot reach them, so they go.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_left && [$box xMax] <= $gap_right} {
        odb::dbRow_destroy $row
    }
}

# Pin edge keep-outs
foreach inst $macros {
    set box [$inst getBBox]
    set depth [expr {round(($macro_halo_y + $macro_pin_keepout) * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set keepout [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
        set keepout [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    set blockage [odb::dbBlockage_create $block {*}$keepout]
    $blockage setSoft
}

save_stage 2_macros
