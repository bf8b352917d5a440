# Deliberate bad input for scripts/latency_check.tcl: one more register in front of one DAC data pin of FAULT_DATABASE.
proc fail {text} {
    puts "FAIL dac_extra_stage: $text"
    exit 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

read_db $env(FAULT_DATABASE)
set block [ord::get_db_block]

# LANE REGISTER
# The pin is driven by its port buffer, an inverter and the lane register.
set port [$block findBTerm {dac2_data[7]}]
if {$port eq "NULL"} {
    fail "no port dac2_data\[7\]"
}
set net [$port getNet]
set buffer [driver_of $net]
set inverter [driver_of [[$buffer findITerm A] getNet]]
set register [driver_of [[$inverter findITerm A] getNet]]
if {![string match SDF* [[$register getMaster] getName]]} {
    fail "dac2_data\[7\] is not driven from a scan flip-flop"
}
set clock [[$register findITerm CLK] getNet]

# EXTRA STAGE
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] fault_extra_stage]
if {$flop eq "NULL"} {
    fail "could not create the extra register"
}
lassign [$buffer getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED
set output [odb::dbNet_create $block fault_extra_stage_q]
$net setDoNotTouch 0
$port disconnect
[$flop findITerm D] connect $net
[$flop findITerm CLK] connect $clock
[$flop findITerm QN] connect $output
$port connect $output
puts "dac2_data\[7\] now behind [$flop getName], clocked from [$clock getName] like [$register getName]"

write_db $env(FAULT_OUTPUT)
