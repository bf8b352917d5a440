source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_shift.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Each corner reads the routed database's extraction on its own, as the final report does.
foreach name [sta::scenes] {
    read_spef -corner $name $::env(RESULTS_DIR)/6_0_routed.spef
}
puts "ECO before"
source flow/stage_report.tcl

# CELLS BEFORE
# The hold buffers of the shift-mode pass count as new.
set shift_added [dict create]
set in [open $::env(RESULTS_DIR)/6_0_shift_added.txt]
foreach name [split [string trim [read $in]] \n] {
    dict set shift_added $name 1
}
close $in
set before [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr cell_count
    }
    if {[dict exists $shift_added [$inst getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# New buffers go where fill cells stood. Slew is repaired here too: 46 loads of one net
# in u_basis0 read 356 ps against 320 at FF once the wires were extracted.
remove_fillers
repair_design_helper
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTES CLEARED
# Once anything changed, every signal net loses its wires and the block is routed again,
# globally and then in detail. Clearing only the changed cells' nets and their
# neighbours' nets stopped the router twice on an untouched scan-enable pin with no
# access point (DRT-1231), and incremental global routing left 33 nets of the shift-mode
# pass without guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed
}
set rerouted 0
if {$changed} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    source $::env(FASTROUTE_TCL)
    pin_access
    set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
    global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$grt_args
}
puts "ECO [expr {[llength [$block getInsts]] - $cell_count}] cells added, $changed cells changed, $rerouted nets rerouted"

# ROUTING
# With nothing changed, the routed wires stand as they are.
if {$changed} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts "ECO unrouted: [$net getName]"
        }
    }
    error "ECO left nets unrouted"
}

# LANE WINDOW
# With sign-off's OCV, lane data reached the pins up to 33 ps after their lane clock at
# SS, against 30, with 11 ps of hold to spare. The lane clock port buffers move from
# LVT to RVT, which delays each lane clock by about 7 ps. The two cells share one
# layout apart from the threshold implant, so no wire changes.
set lane_clock_buffer [[ord::get_db] findMaster $::env(ECO_LANE_CLOCK_BUFFER)]
foreach lane {0 1 2 3} {
    set inst [$block findInst lane_clock_buffer$lane]
    if {$inst eq "NULL"} {
        error "no lane_clock_buffer$lane"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $lane_clock_buffer
    $inst setDoNotTouch $held
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

