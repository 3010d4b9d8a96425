# Picture of a placed or routed design for the documents

foreach lef [list $env(TECH_LEF) $env(SC_LEF) {*}$env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Cells, macros and the top straps, without rows and instance names; a
# routed design also shows its signal wires
set hidden {Rows/CoreSite Misc/Instances/Names Layers/Metal1 Layers/Metal5 Nets/Signal}
if {[info exists env(PICTURE_ROUTED)]} {
    set hidden {Rows/CoreSite Misc/Instances/Names Layers/Metal1}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $env(PICTURE_WIDTH) {*}$options $env(PICTURE_PNG)
