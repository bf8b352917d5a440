# SRAM BAND
# The seven SRAMs stand in a row along the north edge, flush with it. Their pins are
# all on one M4 edge: cap_in faces jac0 across the first channel, jac1 faces jac2
# across the second, and cap_fb faces jac2's back across the third. The 256x64 pairs
# are stacked to the height of a 256x128, with STACK_GAP_UM between them: abutted, the
# upper SRAM's lowest read-data pin (48 nm above its edge) broke M4 spacing against the
# lower SRAM's obstruction in the first routed database. The macros' row halo keeps the
# gap free of rows.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]
set channel $::env(CHANNEL_UM)
# The gap is rounded up to whole M4 tracks: off the track grid, the router's pin
# access wires clipped the lower SRAM's edge (26 shorts with a gap of 0.54 um).
set m4_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $micron}]
set stack_gap [expr {ceil($::env(STACK_GAP_UM) / $m4_pitch - 1e-6) * $m4_pitch}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set srams [lindex [split [$inst getName] ./] 0] $inst
    }
}

# {wrapper instances from north to south} orientation gap after the column
set columns [list \
    [list {u_cap_in0 u_cap_in1} MY $channel] \
    [list {u_jac0} R0 0] \
    [list {u_jac1} MY $channel] \
    [list {u_jac2} R0 $channel] \
    [list {u_cap_fb0 u_cap_fb1} R0 0]]

set x $core_left
set channels {}
foreach column $columns {
    lassign $column wrappers orientation gap
    set y $core_top
    set column_width 0.0
    foreach wrapper $wrappers {
        if {$y < $core_top} {
            set y [expr {$y - $stack_gap}]
        }
        if {![dict exists $srams $wrapper]} {
            utl::error FLW 930 "no SRAM under $wrapper"
        }
        set inst [dict get $srams $wrapper]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $micron}]
        set y [expr {$y - double([$master getHeight]) / $micron}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        set column_width [expr {max($column_width, $width)}]
        dict unset srams $wrapper
    }
    set x [expr {$x + $column_width}]
    if {$gap > 0} {
        set next [expr {ceil(($x + $gap) / $site_width) * $site_width}]
        lappend channels [list $x $next $y]
        set x $next
    }
}
if {[dict size $srams]} {
    utl::error FLW 931 "SRAMs outside the band: [dict keys $srams]"
}

# CHANNELS
# Soft blockages keep global placement out of the channels, so that the SRAM pins,
# their input registers' wires and the hold buffers have room there.
foreach gap $channels {
    lassign $gap left right bottom
    set blockage [odb::dbBlockage_create $block [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($core_top * $micron)}]]
    $blockage setSoft
}
