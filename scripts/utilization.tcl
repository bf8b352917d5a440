# Utilization of a database (UTILIZATION_DATABASE): standard cells, taps and macros over
# the core area, held to UTILIZATION_TARGET_PCT within UTILIZATION_TOLERANCE_PCT on each
# side. Fill and decap are not counted.
proc fail {text} {
    puts "FAIL utilization: $text"
    exit 1
}

proc measure {} {
    set path $::env(UTILIZATION_DATABASE)
    if {![file readable $path]} {
        error "can't read $path"
    }
    read_db $path
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    if {$core_area <= 0} {
        error "$path has no core area"
    }

    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set areas taps [expr {[dict get $areas taps] + $area}]
        } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
        }
    }
    if {[dict get $areas cells] == 0} {
        error "no standard cells in $path"
    }
    return [dict set areas core $core_area]
}

foreach name {UTILIZATION_DATABASE UTILIZATION_TARGET_PCT UTILIZATION_TOLERANCE_PCT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    if {$name ne "UTILIZATION_DATABASE" && (![string is double -strict $::env($name)] || $::env($name) <= 0)} {
        fail "$name is not a positive number: $::env($name)"
    }
}
set target $::env(UTILIZATION_TARGET_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
if {[catch measure areas]} {
    fail $areas
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / [dict get $areas core]}]

puts [format "FIGURE core_area_um2 %.1f" [dict get $areas core]]
puts [format "FIGURE cell_area_um2 %.1f" [dict get $areas cells]]
puts [format "FIGURE tap_area_um2 %.1f" [dict get $areas taps]]
puts [format "FIGURE macro_area_um2 %.1f" [dict get $areas macros]]
puts [format "FIGURE utilization_pct %.2f" $utilization]
puts [format "LIMIT utilization_pct %.2f +- %.2f" $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    fail [format "%.2f%% used, target %.2f%% +- %.2f" $utilization $target $tolerance]
}
puts "PASS utilization"
