# SCAN CLOCK BALANCE
# In the test modes both trees carry scan_clk. The feedback tree is built for fb_clk
# alone and is about 100 ps shorter than the core tree, so a delay chain on the feedback
# mux's scan_clk input brings the feedback registers to the core registers' mean
# arrival. The chain's cells and the trees scale differently from SS to FF, so the chain
# is sized to leave equal and opposite errors at the two corners. Each corner is
# measured by scripts/clock_skew.tcl in a session of its own.
set block [ord::get_db_block]
set balance_work $::env(RESULTS_DIR)/scan_clock_balance
file mkdir $balance_work

proc scan_clock_gap {step} {
    set work $::scan_clock_balance_work
    set database $work/step$step.odb
    write_db $database
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set jobs {}
    foreach corner {SS FF} {
        lappend jobs "SKEW_MODE=shift SKEW_DATABASE=$database SKEW_CORNER=$corner $openroad -exit -no_splash -threads 2 scripts/clock_skew.tcl > $work/step${step}_$corner.log 2>&1 &"
    }
    # clock_skew.tcl exits with an error while the trees are apart, so its figures are read either way.
    catch {exec sh -c "[join $jobs { }] wait"}
    set gap {}
    foreach corner {SS FF} {
        set log [open $work/step${step}_$corner.log]
        set text [read $log]
        close $log
        set means {}
        foreach group {core fb} {
            set name [format "scan_clk_%s_mean_%s_ps" $group [string tolower $corner]]
            if {![regexp "FIGURE $name (\[-0-9.\]+)" $text -> value]} {
                utl::error FLW 990 "no $name in $work/step${step}_$corner.log"
            }
            lappend means $value
        }
        lappend gap [expr {[lindex $means 0] - [lindex $means 1]}]
    }
    file delete $database
    utl::info FLW 991 [format "scan_clk: core tree later than feedback tree by %.1f ps at SS, %.1f ps at FF" {*}$gap]
    return $gap
}
set ::scan_clock_balance_work $balance_work

# The chain grows at the mux's scan_clk input, each new cell nearest the mux.
set mux [$block findInst u_fb_clock_mux/u_cell]
set ::mux_pin [$mux findITerm B1]
set ::delay_master [[ord::get_db] findMaster $::env(SCAN_CLOCK_DELAY_CELL)]
lassign [$mux getLocation] ::mux_x ::mux_y
set ::scan_clock_delays {}

proc add_scan_clock_delay {} {
    set block [ord::get_db_block]
    set index [llength $::scan_clock_delays]
    set buffer [odb::dbInst_create $block $::delay_master scan_clock_delay$index]
    # A net named as its driver is read as the driver's pins in SPEF (STA-1652).
    set net [odb::dbNet_create $block scan_clock_delay${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$::mux_pin getNet]
    $::mux_pin disconnect
    $::mux_pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $::mux_x $::mux_y
    $buffer setPlacementStatus PLACED
    lappend ::scan_clock_delays $buffer
}

proc remove_scan_clock_delay {} {
    set buffer [lindex $::scan_clock_delays end]
    set ::scan_clock_delays [lrange $::scan_clock_delays 0 end-1]
    set source [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    $::mux_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $::mux_pin connect $source
}

# A trial chain for half the SS gap, at the estimated delay of a cell, gives each cell's
# delay at both corners, from which the final length follows.
lassign [scan_clock_gap 0] gap_slow gap_fast
set trial [expr {max(2, int(round($gap_slow / $::env(SCAN_CLOCK_DELAY_ESTIMATE_PS) / 2.0)))}]
for {set cell 0} {$cell < $trial} {incr cell} {
    add_scan_clock_delay
}
lassign [scan_clock_gap 1] trial_slow trial_fast
set cell_slow [expr {($gap_slow - $trial_slow) / $trial}]
set cell_fast [expr {($gap_fast - $trial_fast) / $trial}]
if {$cell_slow <= 0 || $cell_fast <= 0} {
    utl::error FLW 992 [format "the trial chain of %d cells moved the gap by %.1f ps at SS and %.1f ps at FF" $trial [expr {$gap_slow - $trial_slow}] [expr {$gap_fast - $trial_fast}]]
}

# Equal and opposite errors: gap_slow - n * cell_slow = -(gap_fast - n * cell_fast)
set length [expr {int(round(($gap_slow + $gap_fast) / ($cell_slow + $cell_fast)))}]
utl::info FLW 993 [format "scan_clk delay cell %s: %.1f ps at SS, %.1f ps at FF, %d cells" \
    $::env(SCAN_CLOCK_DELAY_CELL) $cell_slow $cell_fast $length]
while {[llength $::scan_clock_delays] < $length} {
    add_scan_clock_delay
}
while {[llength $::scan_clock_delays] > $length} {
    remove_scan_clock_delay
}
lassign [scan_clock_gap 2] final_slow final_fast
utl::info FLW 994 [format "scan_clk balanced with %d cells: core tree later by %.1f ps at SS and %.1f ps at FF" \
    $length $final_slow $final_fast]
