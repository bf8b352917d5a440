# SCAN FLIP-FLOPS
# scan_replace crashes on ASAP7, so every flip-flop is replaced here by odb. Synthesis
# maps to DFFHQN and DFFLQN, which share D, CLK and QN with SDFH and SDFL. odb swaps
# masters only between cells with the same pins, so each flip-flop is rebuilt under
# its own name. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "no scan flip-flop for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        utl::error FLW 903 "[$inst getName] is a $master_name, which has no scan flip-flop"
    }
}
utl::info FLW 904 "$replaced flip-flops replaced by scan flip-flops"
