# Deliberate bad input for scripts/lane_skew.tcl: four buffers between the port buffer and one lane 1 data pin of FAULT_DATABASE.
proc fail {text} {
    puts "FAIL lane_data_delay: $text"
    exit 1
}

read_db $env(FAULT_DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# DATA NET
set port [$block findBTerm {dac1_data[5]}]
if {$port eq "NULL"} {
    fail "no port dac1_data\[5\]"
}
set net [$port getNet]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    fail "dac1_data\[5\] has no driving cell"
}
lassign [$driver getLocation] x y

# DELAY
# The lane nets are kept from the repair steps, so the mark is taken off this one first.
[$port getNet] setDoNotTouch 0
$port disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block $master fault_lane_delay$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block fault_lane_delay_net$stage]
    [$buffer findITerm Y] connect $net
}
$port connect $net
puts "dac1_data\[5\] now four buffers behind [$driver getName]"

write_db $env(FAULT_OUTPUT)
