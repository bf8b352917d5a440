# Deliberate bad input for scripts/sram_clock.tcl: the clk pin of u_jac1's SRAM in FAULT_DATABASE moved from its gate's output to the gate's clock net.
proc fail {text} {
    puts "FAIL sram_gate_bypass: $text"
    exit 1
}

read_db $env(FAULT_DATABASE)
set block [ord::get_db_block]

# GATE
set macro [$block findInst u_jac1/u_ram]
set gate [$block findInst u_jac1/u_clock_gate/u_cell]
if {$macro eq "NULL" || $gate eq "NULL"} {
    fail "no u_jac1/u_ram or u_jac1/u_clock_gate/u_cell"
}
set pin [$macro findITerm clk]
set gated [$pin getNet]
set source [[$gate findITerm CLK] getNet]
if {$gated eq "NULL" || $gated ne [[$gate findITerm GCLK] getNet] || $source eq "NULL"} {
    fail "u_jac1/u_ram/clk is not on the output of its gate"
}

# BYPASS
# The gate stays placed with its output unloaded, as a reconnect by hand would leave it.
set held [$macro isDoNotTouch]
$macro setDoNotTouch 0
$pin disconnect
$pin connect $source
$macro setDoNotTouch $held
puts "u_jac1/u_ram/clk now on [$source getName], [$gated getName] left unloaded"

write_db $env(FAULT_OUTPUT)
