# Deliberate bad input for scripts/clock_skew.tcl in shift mode: the feedback mux's scan_clk input of FAULT_DATABASE bypasses its balance chain.
proc fail {text} {
    puts "FAIL scan_clock_bypass: $text"
    exit 1
}

read_db $env(FAULT_DATABASE)
set block [ord::get_db_block]

# BALANCE CHAIN
set mux [$block findInst u_fb_clock_mux/u_cell]
if {$mux eq "NULL"} {
    fail "no feedback clock mux"
}
set pin [$mux findITerm B1]
set net [$pin getNet]
set chain {}
while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match scan_clock_delay* [$driver getName]]} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
}
if {[llength $chain] == 0 || $net eq "NULL"} {
    fail "no balance chain on [$mux getName]/B1"
}

# BYPASS
# The chain stays placed with its output unloaded, as a reconnect by hand would leave it.
$pin disconnect
$pin connect $net
puts "[$mux getName]/B1 now on [$net getName], [llength $chain] cells left unloaded from [lindex $chain end] to [lindex $chain 0]"

write_db $env(FAULT_OUTPUT)
