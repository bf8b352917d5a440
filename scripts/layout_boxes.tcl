# Writes each instance's box and unit, for scripts/layout_picture.py.
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[$master isFiller]} continue
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^spare_[0-9]+_} $name]} {
        set unit spare
    } elseif {[regexp {^(u_[a-z_]+[0-9]*)/} $name -> unit]} {
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
close $out
