# LANE CLOCK CELLS
# The forwarding and delay cells of the four lanes are matched by hand and must stay
# exactly as instantiated.
set block [ord::get_db_block]
set lane_cells 0
foreach inst [$block getInsts] {
    if {[string match *u_lane_clock* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr lane_cells
    }
}
if {$lane_cells == 0} {
    utl::error FLW 910 "no lane clock cells found"
}
utl::info FLW 911 "dont_touch on $lane_cells lane clock cells"

source flow/scan_replace.tcl

# SCAN ENABLE
# From here on the flow times scan_en as a free input, so that repair buffers its net
# and the SI paths of the chains get hold repair. Sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# OUTLINE
# Core = frozen placed area / utilization, as a 3:2 rectangle that is taller than wide.
# Before the freeze, the placed area is estimated as growth x scan netlist cell area +
# taps + macros.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set ratio $::env(ASPECT_RATIO)

if {[info exists ::env(FROZEN_PLACED_AREA_UM2)] && $::env(FROZEN_PLACED_AREA_UM2) ne ""} {
    set width [expr {sqrt($::env(FROZEN_PLACED_AREA_UM2) / $::env(TARGET_UTILIZATION) / $ratio)}]
} else {
    set tap_total 0.0
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_area [expr {($::env(PLACED_GROWTH) * $cell_area + $tap_total + $macro_area) / $::env(TARGET_UTILIZATION)}]
        set width [expr {sqrt($core_area / $ratio)}]
        set rows [expr {$ratio * $width / $row_height}]
        # a tap every 25 um of each row and an end cap at both ends, as the platform places them
        set tap_total [expr {$rows * ($width / 25.0 + 2) * $tap_area}]
    }
}
set width [expr {round($width / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN_UM)

# The north edge must lie on an M4 track, so that the pins of the SRAMs flush with it do
# too. The nearest row count that does so is taken, more rows on a tie, because the
# margin takes the die's height over width below the core's.
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set nominal [expr {round($ratio * $width / $row_height)}]
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set rows [expr {$nominal + $step}]
    if {round(($margin + $rows * $row_height) * $micron) % $m4_pitch == 0} break
}
if {round(($margin + $rows * $row_height) * $micron) % $m4_pitch != 0} {
    utl::error FLW 913 "no row count near $nominal puts the north edge on an M4 track"
}
set height [expr {$rows * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
utl::info FLW 912 [format "cells %.0f um2, macros %.0f um2: core %.3f x %.3f um" $cell_area $macro_area $width $height]
