set step handoff_liberty
source [file join [file dirname [info script]] handoff_corner.tcl]
source [file join [file dirname [info script]] handoff_margins.tcl]

# MODEL CONSTRAINTS
# write_timing_model would count the inputs' driving cell into every arc and add
# the SDC's output load to every load of its tables, so the mode's SDC is read
# without its set_driving_cell and set_load lines.
proc read_model_constraints {sdc copy mode} {
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set dropped {}
    foreach line $lines {
        if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
            dict incr dropped $command
            continue
        }
        lappend kept $line
    }
    foreach command {set_driving_cell set_load} {
        if {![dict exists $dropped $command]} {
            error "$sdc has no $command line to leave out"
        }
    }
    set output [open $copy w]
    puts $output [join $kept \n]
    close $output
    read_sdc $copy
    set_propagated_clock [all_clocks]
    set margins [signoff_margins $copy.written]

    switch $mode {
        func {
            # The lane clocks are taken out of the model. As generated clocks on the
            # ports, they would become clocks of their own, and the top makes them again
            # on the block's pins from the arc core_clk to dac_lclk.
            foreach lane {0 1 2 3} {
                delete_generated_clock [get_clocks dac_lclk$lane]
            }
        }
        shift {
            # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
            # which leaves the chains through gated registers out of the model (scan_in[0]
            # to [2] on run 11). scan_en is set free, as in the flow's shift sessions,
            # and is then timed against scan_clk like the other inputs.
            unset_case_analysis [get_ports scan_en]
        }
        default {
            error "the mode is $mode, not func or shift"
        }
    }
    return $margins
}

# LANE CLOCK ARCS
# write_timing_model treats a clock that leaves through a port as a register
# output and gives dac_lclk a rising_edge and a falling_edge arc, each with a
# meaningless delay for the transition that the inverting path never makes. The
# real halves are joined here into one negative unate arc from core_clk, along
# which the top propagates core_clk to the lane clock pins.
proc group_end {lines first} {
    set depth 0
    for {set index $first} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0} {
            return $index
        }
    }
    error "group at line [expr {$first + 1}] has no end"
}

proc table {lines first last name} {
    for {set index $first} {$index <= $last} {incr index} {
        if {[regexp "^\\s*$name\\(" [lindex $lines $index]]} {
            return [lrange $lines $index [group_end $lines $index]]
        }
    }
    error "no $name table"
}

proc lane_clock_pin {lines first last} {
    set header {}
    set halves {}
    set index [expr {$first + 1}]
    while {$index < $last} {
        set line [lindex $lines $index]
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set end [group_end $lines $index]
            set related ""
            set type ""
            for {set inner $index} {$inner <= $end} {incr inner} {
                regexp {related_pin\s*:\s*"([^"]+)"} [lindex $lines $inner] -> related
                regexp {timing_type\s*:\s*(\w+)} [lindex $lines $inner] -> type
            }
            if {$related ne "core_clk"} {
                error "a timing group relates to '$related', not core_clk"
            }
            # The lane clock falls after core_clk rises and rises after it falls.
            switch $type {
                rising_edge {
                    dict set halves fall [concat [table $lines $index $end cell_fall] [table $lines $index $end fall_transition]]
                }
                falling_edge {
                    dict set halves rise [concat [table $lines $index $end cell_rise] [table $lines $index $end rise_transition]]
                }
                default {
                    error "unexpected timing_type $type"
                }
            }
            set index [expr {$end + 1}]
            continue
        }
        lappend header $line
        incr index
    }
    foreach half {rise fall} {
        if {![dict exists $halves $half]} {
            error "no arc for the $half of the lane clock"
        }
    }
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $first]] 0]
    return [concat [list [lindex $lines $first]] $header [list \
        "$indent  timing() \{" \
        "$indent    related_pin : \"core_clk\";" \
        "$indent    timing_sense : negative_unate;" \
        "$indent    timing_type : combinational;"] \
        [dict get $halves rise] [dict get $halves fall] \
        [list "$indent  \}" [lindex $lines $last]]]
}

# HEADER
proc header {mode corner voltage temperature margins} {
    set held {
        func {
            "scan_mode and scan_en are held at 0, so they and scan_clk have no arcs."
            "dac_lclk[3:0] are core_clk inverted, each with one combinational arc."
        }
        shift {
            "scan_mode is held at 1, so core_clk and fb_clk reach no register and"
            "dac_lclk[3:0] stay low. These pins and scan_mode have no arcs. The mode"
            "holds scan_en at 1 too, but OpenSTA passes no clock edge through a clock"
            "gate whose SE is held at 1, so scan_en is set free here and timed against"
            "scan_clk like the other inputs."
        }
    }
    set lines [list "/*" \
        "  kawarau_dpd in $mode mode at $corner ($voltage V, $temperature C), written by" \
        "  scripts/handoff_liberty.tcl with write_timing_model from [file tail [setting HANDOFF_DATABASE]]," \
        "  its extracted parasitics and [setting HANDOFF_SDC] without the port driving" \
        "  cells and loads." \
        "" \
        "  Every arc is nominal. OCV derates and clock uncertainty are left to the" \
        "  integrator. The block is signed off with:"]
    foreach margin $margins {
        lappend lines "    $margin"
    }
    lappend lines ""
    foreach line [dict get $held $mode] {
        lappend lines "  $line"
    }
    lappend lines "*/"
    return $lines
}

# SUPPLIES
# write_timing_model gives VDD and VSS as plain input pins. They become pg_pin
# groups on the library's voltage map, and every signal pin is related to them.
proc supplies {} {
    set found {POWER {} GROUND {}}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set type [$bterm getSigType]
        if {[dict exists $found $type]} {
            dict lappend found $type [$bterm getName]
        }
    }
    dict for {type names} $found {
        if {[llength $names] != 1} {
            error "the database has [llength $names] $type pins, not 1"
        }
    }
    return [list [dict get $found POWER] [dict get $found GROUND]]
}

proc attribute_value {lines name} {
    set values [lmap line $lines {
        if {![regexp "^\\s*$name\\s*:\\s*(\[^;\\s\]+)" $line -> value]} continue
        set value
    }]
    if {[llength $values] != 1} {
        error "[llength $values] $name attributes in the model, not 1"
    }
    return [lindex $values 0]
}

proc finish_model {model mode corner die_area margins} {
    set input [open $model]
    set lines [split [read $input] \n]
    close $input
    lassign [supplies] power ground
    set voltage [attribute_value $lines nom_voltage]
    set temperature [attribute_value $lines nom_temperature]

    set output [header $mode $corner $voltage $temperature $margins]
    set counts {lane 0 area 0 supply 0 related 0 map 0}
    set index 0
    while {$index < [llength $lines]} {
        set line [lindex $lines $index]
        set indent [lindex [regexp -inline {^\s*} $line] 0]
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set end [group_end $lines $index]
            if {$pin in [list $power $ground]} {
                lappend output "${indent}pg_pin(\"$pin\") \{" "$indent  voltage_name : $pin;" \
                    "$indent  pg_type : [expr {$pin eq $power ? "primary_power" : "primary_ground"}];" [lindex $lines $end]
                dict incr counts supply
                set index [expr {$end + 1}]
                continue
            }
            set group [lrange $lines $index $end]
            if {[string match {dac_lclk\[*\]} $pin]} {
                if {$mode eq "func"} {
                    set group [lane_clock_pin $lines $index $end]
                } elseif {[lsearch -regexp $group {^\s*timing\(\)}] >= 0} {
                    error "$pin has an arc in $mode mode, where the lane clocks are held low"
                }
                dict incr counts lane
            }
            lappend output [lindex $group 0] "$indent  related_power_pin : $power;" "$indent  related_ground_pin : $ground;" \
                {*}[lrange $group 1 end]
            dict incr counts related
            set index [expr {$end + 1}]
            continue
        }
        # write_timing_model gives the cells' area, and the top needs the die's.
        if {[regexp {^(\s*)area\s*:} $line]} {
            set line [format "%sarea : %.3f;" $indent $die_area]
            dict incr counts area
        }
        # write_timing_model leaves the semicolon off the area attribute
        if {[regexp {^\s*\w+\s*:\s*[^;\{\}]*[^;\{\}\s]\s*$} $line]} {
            set line "[string trimright $line];"
        }
        lappend output $line
        if {[regexp {^\s*nom_voltage\s*:} $line]} {
            lappend output "${indent}voltage_map ($power, $voltage);" "${indent}voltage_map ($ground, 0);"
            dict incr counts map
        }
        incr index
    }
    dict for {name count} {lane 4 area 1 supply 2 map 1} {
        if {[dict get $counts $name] != $count} {
            error "[dict get $counts $name] $name groups or attributes in the model, not $count"
        }
    }
    set signals [expr {[llength [[ord::get_db_block] getBTerms]] - 2}]
    if {[dict get $counts related] != $signals} {
        error "[dict get $counts related] signal pins in the model, $signals in the database"
    }
    return $output
}

proc write_model {} {
    set corner [read_corner]
    set mode [setting HANDOFF_MODE]
    set liberty [setting HANDOFF_LIBERTY]
    set work [setting HANDOFF_WORK]
    file mkdir [file dirname $liberty] $work
    set margins [read_model_constraints [readable HANDOFF_SDC] $work/model_${mode}_$corner.sdc $mode]

    set model $work/model_${mode}_$corner.lib
    write_timing_model -library_name kawarau_dpd_${mode}_$corner -cell_name kawarau_dpd $model
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
    set lines [finish_model $model $mode $corner $die_area $margins]
    set output [open $liberty.partial w]
    puts -nonewline $output [join $lines \n]
    close $output
    file rename -force $liberty.partial $liberty
    puts "Liberty abstract of $mode mode at $corner written to $liberty"
}

if {[catch write_model message]} {
    fail $message
}
