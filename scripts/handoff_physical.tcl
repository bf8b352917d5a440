set step handoff_physical
source [file join [file dirname [info script]] handoff_corner.tcl]

set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

proc microns {value} {
    set text [format "%.[string length [expr {$::micron - 1}]]f" [expr {double($value) / $::micron}]]
    return [regsub {\.?0+$} $text ""]
}

proc rect_line {box} {
    lassign $box x0 y0 x1 y1
    return "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Rectangles of the outline less the holes, in database units: the outline is cut
# into slabs at every hole edge, and neighbouring slabs with the same free spans
# are joined.
proc subtract {outline holes} {
    lassign $outline left bottom right top
    set edges [list $left $right]
    set clipped {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set x1 [expr {min($x1, $right)}]
        set y0 [expr {max($y0, $bottom)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend edges $x0 $x1
    }
    set edges [lsort -integer -unique $edges]

    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set covered {}
        foreach hole $clipped {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $x0 && $hx1 >= $x1} {
                lappend covered [list $hy0 $hy1]
            }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span y0 y1
            if {$y0 > $y} {
                lappend free [list $y $y0]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $top} {
            lappend free [list $y $top]
        }
        if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $free} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $free]
        }
    }

    set rects {}
    foreach slab $slabs {
        lassign $slab x0 x1 free
        foreach span $free {
            lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
        }
    }
    return $rects
}

proc write_lef {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set name [$block getName]

    # PINS
    set pin_lines {}
    set holes {}
    set supply_layers {}
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict lappend boxes $layer $rect
                # Each pin is cut out of its layer's obstruction with one spacing
                # around it, where the block has no other metal.
                set spacing [[$box getTechLayer] getSpacing]
                dict lappend holes $layer [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
        if {[dict size $boxes] == 0} {
            error "pin [$bterm getName] has no shape"
        }
        lappend pin_lines "  PIN [$bterm getName]"
        lappend pin_lines "    DIRECTION [$bterm getIoType] ;"
        lappend pin_lines "    USE [$bterm getSigType] ;"
        lappend pin_lines "    PORT"
        dict for {layer rects} $boxes {
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
            }
            lappend pin_lines "      LAYER $layer ;"
            foreach rect $rects {
                lappend pin_lines [rect_line $rect]
            }
        }
        lappend pin_lines "    END"
        lappend pin_lines "  END [$bterm getName]"
    }
    if {[lsort -unique $supply_layers] ne "M7"} {
        error "the supply pins lie on [lsort -unique $supply_layers], not on M7 alone"
    }

    # OBSTRUCTIONS
    # Every layer that the block may use is covered, pins aside. M8 and M9 stay free
    # for the top's grid and routing.
    set obstruction_lines {}
    foreach layer $::obstructed_layers {
        if {[$tech findLayer $layer] eq "NULL"} {
            error "the technology has no layer $layer"
        }
        set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
        lappend obstruction_lines "    LAYER $layer ;"
        foreach rect [subtract $outline $layer_holes] {
            lappend obstruction_lines [rect_line $rect]
        }
    }

    set lef [open $path.partial w]
    puts $lef "VERSION 5.8 ;"
    puts $lef "BUSBITCHARS \"\[\]\" ;"
    puts $lef "DIVIDERCHAR \"/\" ;"
    puts $lef "UNITS"
    puts $lef "  DATABASE MICRONS $::micron ;"
    puts $lef "END UNITS"
    puts $lef ""
    puts $lef "MACRO $name"
    puts $lef "  CLASS BLOCK ;"
    puts $lef "  FOREIGN $name 0 0 ;"
    puts $lef "  ORIGIN 0 0 ;"
    puts $lef "  SIZE [microns [expr {[$die xMax] - [$die xMin]}]] BY [microns [expr {[$die yMax] - [$die yMin]}]] ;"
    puts $lef "  SYMMETRY X Y ;"
    puts $lef [join $pin_lines \n]
    puts $lef "  OBS"
    puts $lef [join $obstruction_lines \n]
    puts $lef "  END"
    puts $lef "END $name"
    puts $lef ""
    puts $lef "END LIBRARY"
    close $lef
    file rename -force $path.partial $path
    puts "LEF abstract written to $path"
}

# NETLISTS
# Taps, decaps and fillers are physical-only: they have no signal pin. The full
# netlist keeps them with their supply connections.
proc write_netlists {logical physical} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getMaster] 1
    }
    set physical_only {}
    foreach master [dict keys $masters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
    if {[llength $physical_only] == 0} {
        error "no physical-only cell in the database"
    }
    puts "physical-only masters: [lsort $physical_only]"

    write_verilog -remove_cells $physical_only $logical.partial
    file rename -force $logical.partial $logical
    write_verilog -include_pwr_gnd $physical.partial
    file rename -force $physical.partial $physical
    puts "netlists written to $logical and $physical"
}

proc write_views {} {
    set database [readable HANDOFF_DATABASE]
    set lef [setting HANDOFF_LEF]
    set logical [setting HANDOFF_NETLIST]
    set physical [setting HANDOFF_PHYSICAL_NETLIST]

    read_db $database
    set ::micron [[ord::get_db_block] getDbUnitsPerMicron]
    file mkdir [file dirname $lef] [file dirname $logical] [file dirname $physical]
    write_lef $lef
    write_netlists $logical $physical
}

if {[catch write_views message]} {
    fail $message
}
