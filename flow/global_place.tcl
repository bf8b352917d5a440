source flow/spare_cells.tcl
source flow/scan_stitch.tcl
source flow/lane_ports.tcl

# SUPPLIES
# The cells added above join the stored supply rules now; dont_touch cells are freed for it.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_cells $inst
    }
}
global_connect
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
