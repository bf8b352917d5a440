# Counts the standard cells of a database (COUNT_DATABASE) by unit, the first level of
# the hierarchy, with their flip-flops and area. Macros are listed apart.
if {![info exists ::env(COUNT_DATABASE)] || ![file readable $::env(COUNT_DATABASE)]} {
    error "cell_count: can't read the database named by COUNT_DATABASE"
}
read_db $::env(COUNT_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set cells {}
set flops {}
set area {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [lindex [split [$inst getName] /.] 0]
    if {$unit eq [$inst getName]} {
        set unit top
    }
    if {[$master isBlock]} {
        dict lappend macros $unit [$master getName]
        continue
    }
    # Taps and the flow's fill cells, decaps among them
    if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    dict incr cells $unit
    dict incr flops $unit [expr {[regexp {^(SDF|DFF)} [$master getName]] ? 1 : 0}]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

puts [format "%-18s %8s %8s %10s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    puts [format "%-18s %8d %8d %10.1f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit]]
    incr total_cells [dict get $cells $unit]
    incr total_flops [dict get $flops $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-18s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
dict for {unit names} $macros {
    puts "macros in $unit: $names"
}
puts "FIGURE standard_cells $total_cells"

