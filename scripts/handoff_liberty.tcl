set step handoff_liberty
source [file join [file dirname [info script]] handoff_corner.tcl]

# MODEL CONSTRAINTS
# write_timing_model would count the inputs' driving cell into every arc and add
# the SDC's output load to every load of its tables, so the functional SDC is read
# without its set_driving_cell and set_load lines.
proc read_model_constraints {sdc copy} {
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

    # The lane clocks are taken out of the model. As generated clocks on the ports,
    # they would become clocks of their own, and the top makes them again on the
    # block's pins from the arc core_clk to dac_lclk.
    foreach lane {0 1 2 3} {
        delete_generated_clock [get_clocks dac_lclk$lane]
    }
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

proc join_lane_clock_arcs {model die_area} {
    set input [open $model]
    set lines [split [read $input] \n]
    close $input
    set output {}
    set rewritten 0
    set areas 0
    set index 0
    while {$index < [llength $lines]} {
        set line [lindex $lines $index]
        if {[regexp {^\s*pin\("dac_lclk\[[0-3]\]"\)\s*\{} $line]} {
            set end [group_end $lines $index]
            lappend output {*}[lane_clock_pin $lines $index $end]
            incr rewritten
            set index [expr {$end + 1}]
            continue
        }
        # write_timing_model gives the cells' area, and the top needs the die's.
        if {[regexp {^(\s*)area\s*:} $line -> indent]} {
            set line [format "%sarea : %.3f;" $indent $die_area]
            incr areas
        }
        # write_timing_model leaves the semicolon off the area attribute
        if {[regexp {^\s*\w+\s*:\s*[^;\{\}]*[^;\{\}\s]\s*$} $line]} {
            set line "[string trimright $line];"
        }
        lappend output $line
        incr index
    }
    if {$rewritten != 4} {
        error "$rewritten lane clock pins in the model, not 4"
    }
    if {$areas != 1} {
        error "$areas area attributes in the model, not 1"
    }
    return $output
}

proc write_model {} {
    set corner [read_corner]
    set liberty [setting HANDOFF_LIBERTY]
    set work [setting HANDOFF_WORK]
    file mkdir [file dirname $liberty] $work
    read_model_constraints [readable HANDOFF_SDC] $work/model_$corner.sdc

    set model $work/model_$corner.lib
    write_timing_model -library_name kawarau_dpd_$corner -cell_name kawarau_dpd $model
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
    set lines [join_lane_clock_arcs $model $die_area]
    set output [open $liberty.partial w]
    puts -nonewline $output [join $lines \n]
    close $output
    file rename -force $liberty.partial $liberty
    puts "Liberty abstract at $corner written to $liberty"
}

if {[catch write_model message]} {
    fail $message
}
