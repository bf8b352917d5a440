source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_routed.odb 6_0_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# EXTRACTED PARASITICS
foreach name [sta::scenes] {
    read_spef -corner $name $::env(RESULTS_DIR)/6_0_routed.spef
}
utl::info FLW 860 "ECO shift mode before repair"
source flow/stage_report.tcl

proc worst_hold {} {
    set worst 1e9
    foreach name [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]])}]
    }
    return $worst
}

# The cells of this session go to the functional session as a list, and the routed
# database is written again only when the list is not empty.
set cells_file $::env(RESULTS_DIR)/6_0_shift_cells.txt
set worst [worst_hold]
if {$worst >= $margin} {
    utl::info FLW 861 [format "ECO shift mode: worst hold %.1f ps, nothing to repair" $worst]
    close [open $cells_file w]
    close [open $::env(RESULTS_DIR)/6_0_shift_edits.tcl w]
    exit
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# LAUNCH SIDE OF THE CROSSINGS
# In shift mode both trees carry scan_clk, so the crossings between the feedback and
# core registers are timed for hold. A hold buffer at the capture side also delays the
# core's own paths into that register (the FIFO read pointer through the read mux into
# fb_word cost 31.6 ps of functional setup), so each short crossing is delayed on the
# launch register's output instead, on the branch that leads to the crossing. The
# functional SDC holds these paths to a max delay of 800 ps, which leaves room.
proc clock_tree {inst} {
    set iterm [$inst findITerm CLK]
    for {set level 0} {$level < 64 && $iterm ne "NULL"} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set up [$driver getInst]
        if {[string match *_clock_mux/u_cell [$up getName]]} {
            return [$up getName]
        }
        set iterm [$up findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$up findITerm CLK]
        }
    }
    return ""
}

# insert_buffer warns on every branch with one load that -net is not needed.
suppress_message RSZ 69
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set delay_cell $::env(ECO_HOLD_DELAY_CELL)
set launch_buffers 0
for {set round 0} {$round < 12} {incr round} {
    set branches [dict create]
    foreach name [sta::scenes] {
        foreach path [find_timing_paths -path_delay min -scenes $name -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 64] {
            lassign [get_property $path points] launch load
            set launch_pin [sta::sta_to_db_pin [get_property $launch pin]]
            set capture_pin [sta::sta_to_db_pin [get_property $path endpoint]]
            if {$launch_pin eq "NULL" || $capture_pin eq "NULL"} continue
            set launch_tree [clock_tree [$launch_pin getInst]]
            set capture_tree [clock_tree [$capture_pin getInst]]
            if {$launch_tree eq "" || $capture_tree eq "" || $launch_tree eq $capture_tree} continue
            dict set branches [get_property $launch pin] [get_property $load pin] 1
        }
    }
    if {[dict size $branches] == 0} break
    dict for {launch loads} $branches {
        lassign [[[sta::sta_to_db_pin $launch] getInst] getLocation] x y
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $launch] \
            -load_pins [dict keys $loads] -buffer_name eco_shift_hold \
            -net_name eco_shift_hold_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr launch_buffers
    }
    utl::info FLW 862 [format "ECO shift mode: round %d, %d crossing branches delayed, worst hold %.1f ps" \
        $round [dict size $branches] [worst_hold]]
}

# OTHER SHORT PATHS
repair_timing -hold -hold_margin $margin -verbose

# CHANGED CELLS
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend cells $name
    }
}
utl::info FLW 863 [format "ECO shift mode: %d cells added or resized, %d of them on crossing branches" \
    [llength $cells] $launch_buffers]
utl::info FLW 864 "ECO shift mode after repair, new nets without parasitics"
source flow/stage_report.tcl
set out [open $cells_file w]
puts $out [join $cells \n]
close $out

# EDITS FOR THE FUNCTIONAL SESSION
# The functional session reads the routed extraction on the routed database, where it
# matches every net, and then makes these edits again. Read on this database instead,
# it names pins that the edits moved to other nets (STA-1651).
set out [open $::env(RESULTS_DIR)/6_0_shift_edits.tcl w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lassign [$inst getLocation] x y
        puts $out [list cell $name $master $x $y [$inst getOrient]]
    } elseif {[dict get $before $name] ne $master} {
        puts $out [list size $name $master]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
        puts $out [list net $name [$net getSigType] $pins]
    }
}
close $out
orfs_write_db $::env(RESULTS_DIR)/6_0_shift.odb
