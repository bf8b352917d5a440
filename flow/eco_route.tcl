source $::env(SCRIPTS_DIR)/load.tcl

# With nothing changed the functional session has copied the routed database already.
if {![file exists $::env(RESULTS_DIR)/6_0_eco.odb]} {
    exit
}
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# OPEN NETS
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open] || ![design_is_routed]} {
    utl::error FLW 876 "ECO left [llength $open] nets without wires: [lrange $open 0 19]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
