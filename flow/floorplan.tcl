# L-shaped die, rows and tracks

source $env(FLOW_DIR)/common.tcl

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_timing_libraries
read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)
read_constraints

# Die and core
# The die is the L itself, so rows, and with them cells, exist only in the L
# core. Core corners are snapped inwards to the site and row grid, since the
# row builder would otherwise let a row stand over the notch edge.
proc snap_in {value step direction} {
    if {$direction > 0} {
        return [expr {ceil($value / $step - 1e-6) * $step}]
    }
    expr {floor($value / $step + 1e-6) * $step}
}
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left [snap_in $core_margin $site_width 1]
set core_bottom [snap_in $core_margin $row_height 1]
set core_right [snap_in [expr {$die_width - $core_margin}] $site_width -1]
set core_top [snap_in [expr {$die_height - $core_margin}] $row_height -1]
set core_notch_x [snap_in [expr {$notch_x - $core_margin}] $site_width -1]
set core_notch_y [snap_in [expr {$notch_y - $core_margin}] $row_height -1]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                      $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
initialize_floorplan -site $site_name -die_area $die_polygon -core_area $core_polygon

# Tracks
# The platform's tracks on Metal1 to Metal5 miss the pins of the cells, which
# lie on the site width across and on a ninth of the row height upwards. Those
# layers get tracks on that grid instead, so that fewer pins need an off-track
# access in detailed routing.
source $env(PLATFORM_DIR)/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach layer_name $cell_track_layers {
    odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer_name]]
    make_tracks $layer_name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# Notch keep-out
# The notch belongs to the receive ADC. It lies outside the die polygon, but
# the router and the grid generator also work in the bounding box, so every
# layer is obstructed over the notch and the core margin around it, and the
# placer gets a hard blockage there.
set dbu [$tech getDbUnitsPerMicron]
set keepout [list [expr {round(($notch_x - $core_margin) * $dbu)}] [expr {round(($notch_y - $core_margin) * $dbu)}] \
                  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name $notch_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}

save_stage 1_floorplan
