# SPARE ISLANDS
# Each island holds the cells of one typical metal-only fix. The gates are RVT, the
# netlist's main flavour, and the flip-flops and the clock gate are LVT like all of the
# netlist's registers and gates, since a later change of flavour would touch the base
# layers. The kit has no MUX2, so the AO22 with one of the inverters is the spare mux.
set spare_gates {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 3
    buf BUFx2_ASAP7_75t_R 1
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    xor2 XOR2x2_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    icg ICGx1_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flop_count 2
set spare_tie TIELOx1_ASAP7_75t_L

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Every placed cell must lie within spare_reach of an island, and an island may stand up
# to spare_search from its lattice point.
set spare_reach [expr {20.0 * $micron}]
set spare_search [expr {2.0 * $micron}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 921 "no cell $name for the spare islands"
    }
    return $master
}

# ROWS AND BINS
# Bins of 40 sites by 8 rows (2.16 um square) give the cell area already placed. A bin
# is free for an island if rows span all of it and no hard blockage touches it.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}
set bin_width [expr {40 * $site_width}]
set bin_height [expr {8 * $row_height}]
set bin_columns [expr {[$core dx] / $bin_width}]
set bin_rows [expr {[$core dy] / $bin_height}]

set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set free_bins [dict create]
for {set column 0} {$column < $bin_columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set left [expr {[$core xMin] + $column * $bin_width}]
        set bottom [expr {[$core yMin] + $row * $bin_height}]
        set right [expr {$left + $bin_width}]
        set top [expr {$bottom + $bin_height}]
        set free 1
        for {set y $bottom} {$free && $y < $top} {incr y $row_height} {
            set free 0
            if {[dict exists $rows $y]} {
                foreach span [dict get $rows $y] {
                    if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} {
                        set free 1
                    }
                }
            }
        }
        foreach blockage $hard_blockages {
            lassign $blockage blockage_left blockage_bottom blockage_right blockage_top
            if {$left < $blockage_right && $blockage_left < $right && $bottom < $blockage_top && $blockage_bottom < $top} {
                set free 0
            }
        }
        if {$free} {
            dict set free_bins [list $column $row] 1
        }
    }
}

# PLACED CELLS
# Cells that global placement left over a macro are not counted to a unit's region.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set occupancy [dict create]
set placed_cells {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bin [list [expr {($x - [$core xMin]) / $bin_width}] [expr {($y - [$core yMin]) / $bin_height}]]
    dict incr occupancy $bin [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || ![string match CORE* [$master getType]]} continue
    set inside 0
    foreach macro $macro_boxes {
        lassign $macro left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set inside 1
        }
    }
    if {$inside} continue
    set unit top
    regexp {^(u_[a-z_]+[0-9]*)/} [$inst getName] -> unit
    lappend placed_cells [list $x $y $bin $unit]
    if {[string match SDF* [$master getName]]} {
        lappend scan_flops [list $x $y $inst]
    }
}

# ISLAND LATTICE
# The core below the SRAM band, each pin channel between the band's macro columns and
# the strips beside the band are cut into equal cells, as few as keep each cell's half
# diagonal within reach less search. A cell gets an island near its centre if global
# placement put cells in it. A pin channel always gets its islands, because the tree
# stage fills it with the SRAM leaf buffers and hold buffers, but their flip-flops are
# left out. No register sits in a channel, so the tree has no leaf there, and a register
# fix at an SRAM pin takes the flip-flops of the island at the channel's mouth.
set band_bottom [$core yMax]
foreach macro $macro_boxes {
    set band_bottom [expr {min($band_bottom, [lindex $macro 1])}]
}
set areas [list [list [$core xMin] [$core yMin] [$core xMax] $band_bottom core]]
set edge [$core xMin]
foreach macro [lsort -integer -index 0 $macro_boxes] {
    lassign $macro left bottom right
    if {$left - $edge >= $bin_width} {
        lappend areas [list $edge $band_bottom $left [$core yMax] [expr {$edge > [$core xMin] ? "channel" : "strip"}]]
    }
    set edge [expr {max($edge, $right)}]
}
if {[llength $macro_boxes] && [$core xMax] - $edge >= $bin_width} {
    lappend areas [list $edge $band_bottom [$core xMax] [$core yMax] strip]
}

set radius [expr {$spare_reach - $spare_search}]
set lattice {}
foreach area $areas {
    lassign $area left bottom right top region
    set width [expr {double($right - $left)}]
    set height [expr {double($top - $bottom)}]
    if {$height < $bin_height} continue
    set best {}
    for {set lattice_rows 1} {$height / $lattice_rows >= $bin_height} {incr lattice_rows} {
        set half_height [expr {$height / (2 * $lattice_rows)}]
        if {$half_height >= $radius} continue
        set lattice_columns [expr {int(ceil($width / (2 * sqrt($radius ** 2 - $half_height ** 2))))}]
        if {$best eq "" || $lattice_columns * $lattice_rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $lattice_columns $lattice_rows]
        }
    }
    lassign $best lattice_columns lattice_rows
    set step_x [expr {$width / $lattice_columns}]
    set step_y [expr {$height / $lattice_rows}]
    set used [dict create]
    foreach item $placed_cells {
        lassign $item x y
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            dict set used [list [expr {int(($x - $left) / $step_x)}] [expr {int(($y - $bottom) / $step_y)}]] 1
        }
    }
    for {set j 0} {$j < $lattice_rows} {incr j} {
        for {set i 0} {$i < $lattice_columns} {incr i} {
            if {$region eq "channel" || [dict exists $used [list $i $j]]} {
                lappend lattice [list [expr {round($left + ($i + 0.5) * $step_x)}] [expr {round($bottom + ($j + 0.5) * $step_y)}] $region]
            }
        }
    }
}

# ISLAND SITES
# The free bin with the least placed area near each lattice point, the nearest on a tie.
# Where none is free within the search, the search widens by a bin at a time.
set islands {}
foreach point $lattice {
    lassign $point x y region
    set center_column [expr {($x - [$core xMin]) / $bin_width}]
    set center_row [expr {($y - [$core yMin]) / $bin_height}]
    set chosen {}
    for {set distance $spare_search} {$chosen eq "" && $distance <= $spare_reach} {set distance [expr {$distance + $bin_width}]} {
        set span [expr {int(ceil(double($distance) / $bin_width)) + 1}]
        for {set column [expr {$center_column - $span}]} {$column <= $center_column + $span} {incr column} {
            for {set row [expr {$center_row - $span}]} {$row <= $center_row + $span} {incr row} {
                if {![dict exists $free_bins [list $column $row]]} continue
                set bin_x [expr {[$core xMin] + $column * $bin_width + $bin_width / 2}]
                set bin_y [expr {[$core yMin] + $row * $bin_height + $bin_height / 2}]
                set offset [expr {hypot($bin_x - $x, $bin_y - $y)}]
                if {$offset > $distance} continue
                set area 0
                if {[dict exists $occupancy [list $column $row]]} {
                    set area [dict get $occupancy [list $column $row]]
                }
                if {$chosen eq "" || $area < [lindex $chosen 0] || ($area == [lindex $chosen 0] && $offset < [lindex $chosen 1])} {
                    set chosen [list $area $offset $bin_x $bin_y]
                }
            }
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 922 [format "no free bin within %.1f um of the lattice point at %.1f %.1f um" \
            [expr {$spare_reach / $micron}] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    lappend islands [list {*}[lrange $chosen 2 3] $region]
}

# CELLS
# The gates have their inputs on one tie cell and the clock gate on a second, with their
# outputs open, and they are held through optimization. The flip-flops take D from the
# second tie cell, CLK from the core clock net, so that the tree builder hangs them on a
# leaf, and SE from the net of the nearest scan flip-flop. They are not held, so that the
# tree builder and chain stitching can reach them, and SI and QN are left to the
# stitching.
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    utl::error FLW 923 "no core clock net clk for the spare flip-flops"
}
if {[llength $scan_flops] == 0} {
    utl::error FLW 924 "no scan flip-flops to take the scan enable net from"
}
set tie_master [spare_master $spare_tie]
set spare_area 0
set spare_count 0
set spare_flops 0
set index 0
foreach island $islands {
    lassign $island island_x island_y region
    set prefix [format "spare_%02d" $index]

    set held {}
    foreach {kind master_name count} $spare_gates {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name [expr {$count > 1 ? "${prefix}_${kind}_$copy" : "${prefix}_$kind"}]
            lappend held [odb::dbInst_create $block [spare_master $master_name] $name]
        }
    }
    set flops {}
    for {set copy 0} {$region ne "channel" && $copy < $spare_flop_count} {incr copy} {
        lappend flops [odb::dbInst_create $block [spare_master $spare_flop] ${prefix}_flop_$copy]
    }
    set gate_tie [odb::dbInst_create $block $tie_master ${prefix}_tie_gates]
    set clocked_tie [odb::dbInst_create $block $tie_master ${prefix}_tie_clocked]
    lappend held $gate_tie $clocked_tie
    if {"NULL" in [concat $held $flops]} {
        utl::error FLW 925 "$prefix: a spare cell of this name exists already"
    }

    set gate_low [odb::dbNet_create $block ${prefix}_low_gates]
    set clocked_low [odb::dbNet_create $block ${prefix}_low_clocked]
    [$gate_tie findITerm L] connect $gate_low
    [$clocked_tie findITerm L] connect $clocked_low
    foreach inst [lrange $held 0 end-2] {
        set low [expr {[string match ICG* [[$inst getMaster] getName]] ? $clocked_low : $gate_low}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm connect $low
            }
        }
    }

    if {[llength $flops]} {
        set nearest {}
        foreach item $scan_flops {
            lassign $item x y inst
            set distance [expr {hypot($x - $island_x, $y - $island_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $inst]
            }
        }
        set scan_enable [[[lindex $nearest 1] findITerm SE] getNet]
    }
    incr spare_flops [llength $flops]
    foreach flop $flops {
        [$flop findITerm D] connect $clocked_low
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SE] connect $scan_enable
    }

    # An island is four rows of cells around its bin's centre, for detailed placement
    # to legalize.
    set members [concat $flops $held]
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_length [expr {int(ceil(double($width) / 4 / $site_width)) * $site_width}]
    set left [expr {[$core xMin] + (($island_x - $row_length / 2 - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMin] + (($island_y - 2 * $row_height - [$core yMin]) / $row_height) * $row_height}]
    set x $left
    set y $bottom
    foreach inst $members {
        set master [$inst getMaster]
        if {$x > $left && $x + [$master getWidth] > $left + $row_length} {
            set x $left
            incr y $row_height
        }
        if {[dict exists $rows $y]} {
            $inst setOrient [lindex [dict get $rows $y] 0 2]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        incr spare_count
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    incr index
}

# REACH
# Each unit's placed cells against the nearest island centre. The nearest island is
# taken for each bin, so a cell's figure can only be too high.
set bin_island [dict create]
set farthest [dict create]
set counts [dict create]
foreach item $placed_cells {
    lassign $item x y bin unit
    if {![dict exists $bin_island $bin]} {
        set x_bin [expr {[$core xMin] + ([lindex $bin 0] + 0.5) * $bin_width}]
        set y_bin [expr {[$core yMin] + ([lindex $bin 1] + 0.5) * $bin_height}]
        set nearest {}
        foreach island $islands {
            set distance [expr {hypot([lindex $island 0] - $x_bin, [lindex $island 1] - $y_bin)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $island]
            }
        }
        dict set bin_island $bin [lindex $nearest 1]
    }
    lassign [dict get $bin_island $bin] island_x island_y
    set distance [expr {hypot($island_x - $x, $island_y - $y)}]
    dict incr counts $unit
    if {![dict exists $farthest $unit] || $distance > [dict get $farthest $unit]} {
        dict set farthest $unit $distance
    }
}
set beyond {}
foreach unit [lsort [dict keys $farthest]] {
    set distance [dict get $farthest $unit]
    utl::info FLW 926 [format "%s: %d cells, the farthest %.1f um from a spare island" \
        $unit [dict get $counts $unit] [expr {$distance / $micron}]]
    if {$distance > $spare_reach} {
        lappend beyond $unit
    }
}
if {[llength $beyond]} {
    utl::error FLW 927 [format "cells of %s lie more than %.1f um from a spare island" \
        [join $beyond ", "] [expr {$spare_reach / $micron}]]
}
utl::info FLW 928 [format "%d spare islands, %d cells with %d flip-flops, %.2f um2" \
    [llength $islands] $spare_count $spare_flops [expr {double($spare_area) / $micron / $micron}]]
