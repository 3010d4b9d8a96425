# Pin placement from the positions that flow/pins.py computed

source $env(FLOW_DIR)/common.tcl
open_stage 2_macros

source $results_dir/pin_places.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

save_stage 3_pins
