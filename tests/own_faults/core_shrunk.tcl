# Deliberate bad input for scripts/utilization.tcl: the core of FAULT_DATABASE shrunk to 85% in each direction, cells left in place.
read_db $env(FAULT_DATABASE)
set block [ord::get_db_block]

# CORE
set core [$block getCoreArea]
set width [expr {round(0.85 * [$core dx])}]
set height [expr {round(0.85 * [$core dy])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]]
set shrunk [$block getCoreArea]
if {[$shrunk dx] != $width || [$shrunk dy] != $height} {
    puts "FAIL core_shrunk: the core area was not changed"
    exit 1
}
puts "core now [$shrunk dx] by [$shrunk dy] database units"

write_db $env(FAULT_OUTPUT)
