source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_1_shift.sdc
set block [ord::get_db_block]

# SHIFT MODE HOLD
# The crossings between the two trees are live in scan capture, where both trees carry
# scan_clk, and the flow's functional SDC treats them as asynchronous. With the trees
# balanced, hold repair in shift mode takes what is left. scan_en is set free, as in the
# flow's functional session, so that the registers behind the clock gates are timed and
# the functional paths count for capture too.
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc worst_hold {} {
    set worst 1e9
    foreach name [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]])}]
    }
    return $worst
}
utl::info FLW 995 [format "shift mode worst hold %.1f ps before repair" [worst_hold]]
report_checks -path_delay min -group_path_count 5 -format end
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
utl::info FLW 996 [format "shift mode worst hold %.1f ps after repair, %d cells added" [worst_hold] [expr {[llength [$block getInsts]] - $before}]]
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
