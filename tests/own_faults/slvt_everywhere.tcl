# Deliberate bad input for scripts/slvt_share.tcl: every LVT and RVT cell of FAULT_DATABASE that may be changed swapped to its SLVT twin.
proc fail {text} {
    puts "FAIL slvt_everywhere: $text"
    exit 1
}

read_db $env(FAULT_DATABASE)
set db [ord::get_db]

# SWAP
set swapped 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    if {[$inst isDoNotTouch]} {
        incr kept
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        incr kept
        continue
    }
    incr swapped
}
puts "swapped $swapped cells to SLVT, kept $kept that are not to be touched or have no twin"
if {$swapped == 0} {
    fail "no cell could be swapped"
}

write_db $env(FAULT_OUTPUT)
