source $::env(SCRIPTS_DIR)/load.tcl

# CELLS OF THE SHIFT-MODE SESSION
set in [open $::env(RESULTS_DIR)/6_0_shift_cells.txt]
set shift_cells [split [string trim [read $in]]]
close $in
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# EXTRACTED PARASITICS
foreach name [sta::scenes] {
    read_spef -corner $name $::env(RESULTS_DIR)/6_0_routed.spef
}

# EDITS OF THE SHIFT-MODE SESSION
# They are made after the extraction is read, so that the edited nets lose the moved
# pins from their extraction as in any repair of this session.
set in [open $::env(RESULTS_DIR)/6_0_shift_edits.tcl]
set edits [split [string trim [read $in]] \n]
close $in
set edited_nets {}
foreach edit $edits {
    switch [lindex $edit 0] {
        cell {
            lassign $edit kind name master x y orient
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        size {
            lassign $edit kind name master
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
        net {
            lassign $edit kind name type pins
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                $net setSigType $type
            }
            foreach pin $pins {
                lassign $pin inst_name terminal
                set iterm [[$block findInst $inst_name] findITerm $terminal]
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lappend edited_nets $name $pins
        }
        default {
            utl::error FLW 879 "unknown shift-mode edit: $edit"
        }
    }
}
foreach {name pins} $edited_nets {
    set found {}
    foreach iterm [[$block findNet $name] getITerms] {
        lappend found [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    if {[lsort $found] ne $pins} {
        utl::error FLW 869 "net $name differs from the shift-mode session's after its edits"
    }
}
utl::info FLW 868 "[llength $edits] shift-mode edits made again on the routed database"
utl::info FLW 870 "ECO functional mode before repair, with [llength $shift_cells] shift-mode cells"
source flow/stage_report.tcl

proc worst_slack {min_max} {
    set worst 1e9
    foreach name [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $min_max]])}]
    }
    return $worst
}

# CROWDED REGISTER GATES
# Sign-off holds every flip-flop's clock pin to the kit's 60 ps of slew at TT, which
# this session, at SS and FF, does not time. In run 17 the 32 flip-flops of one register
# gate saw up to 69.4 ps at TT and 77.1 ps at SS on sign-off's extraction, and a clock
# pin's slew at SS was 1.1 to 1.2 times its slew at TT. A gate that drives only
# flip-flops, and whose flip-flops see more than ECO_GATE_SLEW_PS here, is split below.
set gate_slew_limit $::env(ECO_GATE_SLEW_PS)
set crowded_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set sinks {}
            break
        }
        lappend sinks $iterm
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {[llength $sinks] >= 2 && $worst > $gate_slew_limit} {
        lappend crowded_gates $inst $sinks
        utl::info FLW 866 [format "ECO: %s drives %d flip-flops with up to %.1f ps of clock slew" \
            [$inst getName] [llength $sinks] $worst]
    }
}

# NOTHING TO REPAIR
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[llength $shift_cells] == 0 && [llength $crowded_gates] == 0 && $electrical == 0 &&
    [worst_slack max] >= $setup_margin && [worst_slack min] >= $hold_margin} {
    utl::info FLW 871 "ECO: nothing to repair, database unchanged"
    file copy -force $::env(RESULTS_DIR)/6_0_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# SHIFT-MODE CELLS IN FUNCTIONAL MODE
if {[llength $shift_cells]} {
    set worst 1e9
    foreach name $shift_cells {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
    }
    utl::info FLW 872 [format "ECO functional setup through the shift-mode cells: worst %.1f ps" $worst]
}

# CELLS AND NETS BEFORE
# New buffers go where fill cells stood.
remove_fillers
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name $shift_cells {
    dict unset before $name
}
set connections [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# GLOBAL ROUTES
# A full global route routes only the nets without wires and leaves the others, guides
# included, as they are. -end_incremental reroutes only the nets whose pins moved to
# other gcells while the window was open, and joining pins again does not count. The
# earlier ECO left 33 outputs of shift-mode hold buffers without wires for that reason:
# the buffers were made in another session and kept their gcell in legalization, so no
# guide was ever made for them, and the detailed router skips a net without guides. The
# nets of the shift-mode cells therefore lose their wires ahead of the full global
# route. Neither route counts the wired nets as usage, which the short ECO nets can bear.
foreach name $shift_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(FASTROUTE_TCL)
set global_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-verbose"}]
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$global_args
global_route -start_incremental

# GATE SPLIT
# Each crowded gate gets a twin beside it with the same clock, enable and test enable.
# The twin takes the half of the flip-flops, split at their median along the longer
# side of their box, whose centre lies farther from the gate, and stands at that
# centre until legalization.
set split_count 0
set split_clock_nets {}
foreach {gate sinks} $crowded_gates {
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    lassign [$gate getLocation] gate_x gate_y
    set halves {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set count [llength $part]
        set x [expr {round([::tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double($count))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / double($count))}]
        lappend halves [list $part $x $y [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    }
    lassign [lindex [lsort -integer -index 3 $halves] end] moved x y

    set twin [odb::dbInst_create $block [$gate getMaster] clock_gate_split$split_count]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set twin_net [odb::dbNet_create $block clock_gate_split${split_count}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net
    set gate_net [[$gate findITerm GCLK] getNet]
    set net_held [$gate_net isDoNotTouch]
    $gate_net setDoNotTouch 0
    foreach point $moved {
        set iterm [lindex $point 0]
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $twin_net
        $inst setDoNotTouch $held
    }
    $gate_net setDoNotTouch $net_held
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    utl::info FLW 867 "ECO: [llength $moved] of [llength $sinks] flip-flops of [$gate getName] moved to [$twin getName]"
    lappend split_clock_nets [[$gate findITerm CLK] getNet]
    incr split_count
}

# A net whose pins change loses its extraction in this session, so the leaf net that
# feeds a twin, and every gate net below it, carries the clock earlier here than on the
# routed database. In run 18 a scan link from a split gate's flip-flop to one on the
# same leaf (u_csr/shadow_bank[49] to coef_active[48] SI) was repaired to +8 ps here and
# read -0.9 ps at FF in sign-off. The clock pins below those leaf nets therefore take
# ECO_SPLIT_HOLD_UNCERTAINTY_PS of hold uncertainty, in place of the clock's 8 ps, for
# the repair below only.
set split_clock_pins {}
foreach net [lsort -unique $split_clock_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            lappend split_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[string match ICG* $master_name]} {
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$sink isInputSignal] && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
                    lappend split_clock_pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
                }
            }
        }
    }
}
if {[llength $split_clock_pins]} {
    set_clock_uncertainty -hold $::env(ECO_SPLIT_HOLD_UNCERTAINTY_PS) $split_clock_pins
    utl::info FLW 865 "ECO: [llength $split_clock_pins] clock pins below the split gates' leaf nets take $::env(ECO_SPLIT_HOLD_UNCERTAINTY_PS) ps of hold uncertainty for the repair"
}

# REPAIR
repair_design_helper
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
if {[llength $split_clock_pins]} {
    unset_clock_uncertainty -hold $split_clock_pins
}
utl::info FLW 873 "ECO functional mode after repair, new nets without parasitics"
source flow/stage_report.tcl

# CHANGES
# Buffer removal and pin swapping change nets without adding or resizing a cell, so the
# nets are compared pin by pin as well.
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
set nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
if {[llength $shift_cells] == 0 && $added + $resized + $removed == 0 && [dict size $nets] == 0} {
    utl::info FLW 878 "ECO: the repairs changed nothing, database unchanged"
    file copy -force $::env(RESULTS_DIR)/6_0_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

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
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE
# Every changed net, and every net on a new, resized or moved cell, loses its wires.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion_incremental.rpt

# WIRES ACROSS ROUTING WINDOWS
# The detailed router works in windows of 7 gcells. In each window it takes every pin
# that a net's wires there touch, and it stops with DRT-1231 when none of that pin's
# access points lies in the window. A long M2 pin (SE, SI and D of SDFHx1) can cross a
# window edge, and a wire read from the database can touch it on the far side of the
# edge from its access point. That stopped the router on an untouched scan-enable pin,
# u_capture/feedback_cycle[2] SE, whose wire ends at the window edge (x = 67.830 um) with
# the access point 3 nm to the right of it, far from every changed cell. Such nets lose
# their wires too and are routed again from their access points. The check takes the
# first pass's windows, which start at the gcell grid's origin, and the same windows
# shifted by -2 and -5 gcells, which later passes may use.
proc placed_point {transform x y} {
    set point [odb::new_Point $x $y]
    $transform apply $point
    set placed [list [$point x] [$point y]]
    odb::delete_Point $point
    return $placed
}

proc touches_across_edge {iterm wires origins width height} {
    set transform [[$iterm getInst] getTransform]
    set access {}
    foreach point [$iterm getPrefAccessPoints] {
        lappend access [placed_point $transform {*}[$point getPoint]]
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] eq "NULL"} continue
            set layer [[$geometry getTechLayer] getName]
            lassign [placed_point $transform [$geometry xMin] [$geometry yMin]] ax ay
            lassign [placed_point $transform [$geometry xMax] [$geometry yMax]] bx by
            foreach wire $wires {
                lassign $wire wire_layer wx0 wy0 wx1 wy1
                if {$wire_layer ne $layer} continue
                set ox0 [expr {max($wx0, min($ax, $bx))}]
                set ox1 [expr {min($wx1, max($ax, $bx))}]
                set oy0 [expr {max($wy0, min($ay, $by))}]
                set oy1 [expr {min($wy1, max($ay, $by))}]
                if {$ox0 > $ox1 || $oy0 > $oy1} continue
                foreach origin $origins {
                    lassign $origin x0 y0
                    set windows {}
                    foreach {x y} [list $ox0 $oy0 $ox1 $oy1 $ox0 $oy1 $ox1 $oy0] {
                        dict set windows [expr {($x - $x0) / $width}],[expr {($y - $y0) / $height}] 1
                    }
                    foreach point $access {
                        lassign $point x y
                        dict unset windows [expr {($x - $x0) / $width}],[expr {($y - $y0) / $height}]
                    }
                    if {[dict size $windows]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

proc window_edge_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set width [expr {7 * ([lindex $xs 1] - [lindex $xs 0])}]
    set height [expr {7 * ([lindex $ys 1] - [lindex $ys 0])}]
    set origins {}
    foreach shift {0 -2 -5} {
        lappend origins [list [expr {[lindex $xs 0] + $shift * $width / 7}] [expr {[lindex $ys 0] + $shift * $height / 7}]]
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {[llength [$iterm getPrefAccessPoints]] == 0} continue
            set box [$iterm getBBox]
            foreach origin $origins {
                lassign $origin x0 y0
                if {([$box xMin] - $x0) / $width != ([$box xMax] - $x0) / $width ||
                    ([$box yMin] - $y0) / $height != ([$box yMax] - $y0) / $height} {
                    lappend pins $iterm
                    break
                }
            }
        }
        if {[llength $pins] == 0} continue
        set wires {}
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set segment [$shape cget -shape]
                if {[$segment isVia]} continue
                set box [$segment getBox]
                lappend wires [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach iterm $pins {
            if {[touches_across_edge $iterm $wires $origins $width $height]} {
                lappend found $net
                break
            }
        }
    }
    return $found
}
set edge_nets [window_edge_nets]
foreach net $edge_nets {
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 877 "ECO: [llength $edge_nets] unchanged nets meet a pin across a routing window edge and are routed again"

# Each net without wires must have a guide over every pin, or the detailed router
# leaves it open without an error.
proc pins_outside_guides {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set outside 0
    foreach pin $pins {
        set covered 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr outside
        }
    }
    return $outside
}
set open {}
set count 0
set routed_list [open $::env(REPORTS_DIR)/6_0_eco_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    puts $routed_list [$net getName]
    incr count
    if {[pins_outside_guides $net]} {
        lappend open [$net getName]
    }
}
close $routed_list
if {[llength $open]} {
    utl::error FLW 874 "ECO: [llength $open] nets without a guide over every pin: [lrange $open 0 19]"
}
utl::info FLW 875 "ECO: $added cells added, $resized resized, $removed removed, $count nets to route"

# The detailed router runs in a session of its own, without the timing libraries and
# the parasitics, to keep its peak memory down.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
