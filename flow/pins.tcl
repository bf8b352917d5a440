# PINS
# Pins are placed by edge and group. The combiner and DAC groups sit at the height of
# the datapath, between the SRAM band and the feedback rows, and each DAC lane has its
# lane clock pin in the middle of its 16 data pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]
set pin_pitch 0.288
set pin_length 0.192

proc bits {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Places the pins in order from the first position along the edge; an empty name leaves a gap.
proc place_edge {edge pins first step} {
    upvar 1 die_right die_right die_top die_top pin_length pin_length
    set position $first
    foreach pin $pins {
        if {$pin ne ""} {
            switch $edge {
                west { place_pin -pin_name $pin -layer M4 -location [list 0 $position] -pin_size [list $pin_length 0.024] -force_to_die_boundary }
                east { place_pin -pin_name $pin -layer M4 -location [list $die_right $position] -pin_size [list $pin_length 0.024] -force_to_die_boundary }
                south { place_pin -pin_name $pin -layer M5 -location [list $position 0] -pin_size [list 0.024 $pin_length] -force_to_die_boundary }
                north { place_pin -pin_name $pin -layer M5 -location [list $position $die_top] -pin_size [list 0.024 $pin_length] -force_to_die_boundary }
            }
        }
        set position [expr {$position + $step}]
    }
}

set band_height 0.0
foreach master {fakeram_256x64 fakeram_256x128} {
    set band_height [expr {max($band_height, double([[[ord::get_db] findMaster $master] getHeight]) / $micron)}]
}
set datapath_y [expr {$core_bottom + ($core_top - $band_height - $core_bottom) / 2}]

# COMBINER, WEST
set west [concat cmb_st_valid [bits cmb_st_data 31 0] core_clk cmb_in_flag cmb_in_valid [bits cmb_in_data 63 0]]
place_edge west $west [expr {$datapath_y + $pin_pitch * [llength $west] / 2}] -$pin_pitch

# DAC LANES, EAST
set east {}
foreach lane {0 1 2 3} {
    lappend east {*}[bits dac${lane}_data 15 8] "dac_lclk\[$lane\]" {*}[bits dac${lane}_data 7 0] "" "" ""
}
place_edge east $east [expr {$datapath_y + $pin_pitch * [llength $east] / 2}] -$pin_pitch

# FEEDBACK, SOUTH
set south [concat [lreverse [bits fb_data 27 0]] fb_clk fb_valid [lreverse [bits fb_data 55 28]]]
set south_center [expr {($core_left + $core_right) / 2}]
place_edge south $south [expr {$south_center - $pin_pitch * [llength $south] / 2}] $pin_pitch

# RESET AND SCAN, NORTH
# The SRAM band fills the north edge from the west, so these pins sit beside it at the east end.
set north [concat core_rst_n scan_clk scan_mode scan_en [lreverse [bits scan_in 7 0]] [lreverse [bits scan_out 7 0]]]
set north_step [expr {2 * $pin_pitch}]
place_edge north $north [expr {$core_right - 2.0 - $north_step * [llength $north]}] $north_step

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 920 "pins without a place: $unplaced"
}
