source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_routed.odb 6_0_shift.sdc
set block [ord::get_db_block]

# EXTRACTED PARASITICS
foreach name [sta::scenes] {
    read_spef -corner $name $::env(RESULTS_DIR)/6_0_routed.spef
}
puts "ECO shift mode before"
source flow/stage_report.tcl

# HOLD IN SHIFT MODE
# Both trees run on scan_clk in the test modes, and the feedback tree (about 130 ps at
# SS) is 170 ps earlier than the core tree, so every path from the feedback registers
# into the core's registers is short at capture (-62 ps at FF). Hold buffers at those
# endpoints cost the core's own FIFO read path 32 ps of setup in func mode, so the
# feedback mux's scan_clk input gets a delay chain instead, which func mode never sees.
# The chain grows one buffer at a time until the worst hold slack stops improving, and
# the buffer that made it worse is taken out again. The first buffer makes the branch
# faster (it sharpens the mux's input edge after the long scan_clk wire), so it always
# stays. A later feedback tree shortens hold at the feedback input registers, whose
# budget counts from the mean scan_clk arrival, so the two limit the chain, and hold
# repair then takes what is left.
proc worst_hold {} {
    set worst 1e9
    foreach name [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]])}]
    }
    return $worst
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set mux [$block findInst u_fb_clock_mux/u_cell]
set mux_pin [$mux findITerm B1]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$mux getLocation] mux_x mux_y
set worst [worst_hold]
puts [format "ECO shift mode: worst hold %.1f ps" $worst]
for {set stage 0} {$stage < 12 && $worst < $::env(ECO_HOLD_MARGIN)} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master scan_clk_fb_delay$stage]
    set net [odb::dbNet_create $block scan_clk_fb_delay$stage]
    [$buffer findITerm A] connect [$mux_pin getNet]
    $mux_pin disconnect
    $mux_pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    set next [worst_hold]
    puts [format "ECO shift mode: %d delay buffers, worst hold %.1f ps" [expr {$stage + 1}] $next]
    if {$stage > 0 && $next < $worst + 1.0} {
        set source [[$buffer findITerm A] getNet]
        $mux_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $mux_pin connect $source
        puts [format "ECO shift mode: %d delay buffers kept, worst hold %.1f ps" $stage [worst_hold]]
        break
    }
    set worst $next
}
global_connect
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
puts "ECO shift mode: [llength $added] cells added"
set out [open $::env(RESULTS_DIR)/6_0_shift_added.txt w]
puts $out [join $added \n]
close $out
orfs_write_db $::env(RESULTS_DIR)/6_0_shift.odb
