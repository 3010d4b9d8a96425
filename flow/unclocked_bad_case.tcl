# A copy of the placed design with the clock pin of one register left open

source $env(FLOW_DIR)/common.tcl
read_db $results_dir/7_repair.odb

# The first register by name outside the spare cells
set registers {}
foreach inst [find_instances sg13g2_sdf*] {
    if {![string match $spare_prefix* [$inst getName]]} { lappend registers [$inst getName] }
}
if {![llength $registers]} { error "no register outside the spare cells" }
set register [lindex [lsort $registers] 0]

set clock_pin [[[ord::get_db_block] findInst $register] findITerm CLK]
set clock_net [[$clock_pin getNet] getName]
$clock_pin disconnect
write_db $env(UNCLOCKED_BAD_ODB)
puts "unclocked register $register (its CLK was on $clock_net)"
