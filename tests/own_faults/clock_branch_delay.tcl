# Deliberate bad input for scripts/clock_skew.tcl: ten buffers in the fb_clk branch of one flip-flop of FAULT_DATABASE.
proc fail {text} {
    puts "FAIL clock_branch_delay: $text"
    exit 1
}

# LIBERTY AND DESIGN
# The typical libraries are enough to find the clock's registers.
set platform $env(FLOW_HOME)/platforms/asap7
foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach threshold {L R SL} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}VT_TT_nldm_$release.lib*]
        if {[llength $files] != 1} {
            fail "no single $family $threshold TT Liberty file"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $env(FAULT_DATABASE)
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# FLIP-FLOP
# The feedback tree is the one damaged, because it has a wide margin on both limits.
set flops {}
foreach cell [all_registers -clock fb_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
if {[llength $flops] == 0} {
    fail "fb_clk reaches no scan flip-flop"
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set sink [$flop findITerm CLK]
set net [$sink getNet]
set leaf [$net getName]
lassign [$flop getLocation] x y

# BRANCH DELAY
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
$sink disconnect
for {set stage 0} {$stage < 10} {incr stage} {
    set buffer [odb::dbInst_create $block $master fault_clock_delay$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_delay_net$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$sink connect $net
puts "[$flop getName]/CLK now ten buffers below $leaf"

write_db $env(FAULT_OUTPUT)
