# Deliberate bad input for scripts/scan_shift.sh: one scan link of FAULT_DATABASE cut, the flip-flop's scan input tied low.
proc fail {text} {
    puts "FAIL scan_link_tied: $text"
    exit 1
}

read_db $env(FAULT_DATABASE)

# LINK
# The first flip-flop by name whose scan input comes straight from another flip-flop.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set victim ""
foreach name [lsort $flops] {
    set link [[$block findInst $name] findITerm SI]
    set net [$link getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set victim $link
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} {
    fail "no flip-flop takes its scan input from another flip-flop"
}

# TIE
# A tie cell rather than an open pin, so that the chain's output turns known and the
# bench stops at the usual length instead of shifting for every flip-flop in the design.
set flop [$victim getInst]
set from [[$victim getNet] getName]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_scan_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block fault_scan_tie_low]
[$tie findITerm L] connect $low
$victim disconnect
$victim connect $low
puts "[$flop getName]/SI cut from net $from and tied low"

write_db $env(FAULT_OUTPUT)
