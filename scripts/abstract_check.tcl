source [file join [file dirname [info script]] handoff_margins.tcl]

set tolerance_ps 2.0
set free_layers {M8 M9}
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

proc fail {text} {
    puts "FAIL abstract_check: $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {name} {
    set path [setting $name]
    if {![file readable $path]} {
        error "can't read $path ($name)"
    }
    return $path
}

proc file_lines {path} {
    set input [open $path]
    set lines [split [read $input] \n]
    close $input
    return $lines
}

# LEF READER
# Only the statements of a block abstract are known. Any other line stops the
# check, so that a damaged or foreign file never passes.
proc read_lef_abstract {path} {
    set macro ""
    set pins {}
    set obstructions {}
    set state top
    set number 0
    foreach line [file_lines $path] {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        set known 1
        switch -- $state {
            top {
                switch -- $keyword {
                    VERSION - BUSBITCHARS - DIVIDERCHAR {}
                    UNITS { set state units }
                    MACRO { set macro [lindex $words 1]; set state macro }
                    END { if {[lrange $words 1 end] ne "LIBRARY"} { set known 0 } else { set state done } }
                    default { set known 0 }
                }
            }
            units {
                switch -- $keyword {
                    DATABASE { set micron [lindex $words 2] }
                    END { set state top }
                    default { set known 0 }
                }
            }
            macro {
                switch -- $keyword {
                    CLASS - FOREIGN - ORIGIN - SYMMETRY - SITE {}
                    SIZE {
                        if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
                            set size [list $width $height]
                        } else {
                            set known 0
                        }
                    }
                    PIN { set pin [lindex $words 1]; dict set pins $pin {direction "" use "" shapes {}}; set state pin }
                    OBS { set state obstruction }
                    END { if {[lindex $words 1] ne $macro} { set known 0 } else { set state top } }
                    default { set known 0 }
                }
            }
            pin {
                switch -- $keyword {
                    DIRECTION { dict set pins $pin direction [lindex $words 1] }
                    USE { dict set pins $pin use [lindex $words 1] }
                    SHAPE {}
                    PORT { set state port }
                    END { if {[lindex $words 1] ne $pin} { set known 0 } else { set state macro } }
                    default { set known 0 }
                }
            }
            port - obstruction {
                switch -- $keyword {
                    LAYER { set layer [lindex $words 1] }
                    RECT {
                        if {![info exists layer] || ![regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]
                            || ![string is double -strict $x0] || ![string is double -strict $y0]
                            || ![string is double -strict $x1] || ![string is double -strict $y1]} {
                            set known 0
                        } elseif {$state eq "port"} {
                            dict with pins $pin { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
                        } else {
                            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
                        }
                    }
                    END {
                        if {[llength $words] != 1} { set known 0 }
                        set state [expr {$state eq "port" ? "pin" : "macro"}]
                        unset -nocomplain layer
                    }
                    default { set known 0 }
                }
            }
            done { set known 0 }
        }
        if {!$known} {
            error "[file tail $path] line $number can't be parsed: $line"
        }
    }
    if {$state ne "done"} {
        error "[file tail $path] ends inside a section ($state) or without END LIBRARY"
    }
    if {$macro eq "" || ![info exists size] || ![info exists micron]} {
        error "[file tail $path] has no macro, size or units"
    }
    return [dict create macro $macro size $size micron $micron pins $pins obstructions $obstructions]
}

# Edge of a rectangle in microns on a block of the given size; "inside" when it
# touches no edge.
proc edge_of {rect width height} {
    lassign $rect x0 y0 x1 y1
    set touching {}
    if {abs($x0) < 1e-6} { lappend touching west }
    if {abs($x1 - $width) < 1e-6} { lappend touching east }
    if {abs($y0) < 1e-6} { lappend touching south }
    if {abs($y1 - $height) < 1e-6} { lappend touching north }
    if {[llength $touching] == 0} {
        return inside
    }
    return [join $touching ,]
}

# LEF AGAINST THE DATABASE
proc check_lef {lef faults_name} {
    upvar 1 $faults_name faults
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax] - [$die xMin]) / $micron}]
    set height [expr {double([$die yMax] - [$die yMin]) / $micron}]

    if {[dict get $lef macro] ne [$block getName]} {
        lappend faults "LEF macro [dict get $lef macro], database [$block getName]"
    }
    lassign [dict get $lef size] lef_width lef_height
    if {abs($lef_width - $width) > 1e-6 || abs($lef_height - $height) > 1e-6} {
        lappend faults "LEF size $lef_width by $lef_height, die $width by $height"
    }

    # PINS
    set lef_pins [dict get $lef pins]
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $lef_pins $name]} {
            lappend faults "pin $name is missing from the LEF"
            continue
        }
        set pin [dict get $lef_pins $name]
        dict unset lef_pins $name
        if {[dict get $pin direction] ne [$bterm getIoType]} {
            lappend faults "pin $name is [dict get $pin direction] in the LEF, [$bterm getIoType] in the database"
        }
        if {[dict get $pin use] ne [$bterm getSigType]} {
            lappend faults "pin $name has USE [dict get $pin use] in the LEF, [$bterm getSigType] in the database"
        }
        set expected {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend expected [list [[$box getTechLayer] getName] \
                    [format %.3f [expr {double([$box xMin]) / $micron}]] [format %.3f [expr {double([$box yMin]) / $micron}]] \
                    [format %.3f [expr {double([$box xMax]) / $micron}]] [format %.3f [expr {double([$box yMax]) / $micron}]]]
            }
        }
        set found [lmap shape [dict get $pin shapes] {
            lassign $shape layer x0 y0 x1 y1
            list $layer [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]
        }]
        if {[llength $found] == 0} {
            lappend faults "pin $name has no shape in the LEF"
            continue
        }
        set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
        foreach shape $found want $expected {
            if {$shape eq "" || $want eq ""} {
                lappend faults "pin $name has [llength $found] shapes in the LEF, [llength $expected] in the database"
                break
            }
            set lef_edge [edge_of [lrange $shape 1 4] $width $height]
            set database_edge [edge_of [lrange $want 1 4] $width $height]
            if {[lindex $shape 0] ne [lindex $want 0]} {
                lappend faults "pin $name is on [lindex $shape 0] in the LEF, [lindex $want 0] in the database"
            } elseif {$lef_edge ne $database_edge} {
                lappend faults "pin $name is on the $lef_edge edge in the LEF, $database_edge in the database"
            } elseif {$shape ne $want} {
                lappend faults "pin $name lies at [lrange $shape 1 4] in the LEF, [lrange $want 1 4] in the database"
            } elseif {$signal && $lef_edge eq "inside"} {
                lappend faults "signal pin $name touches no edge"
            } elseif {!$signal && [lindex $shape 0] ne "M7"} {
                lappend faults "supply pin $name is on [lindex $shape 0], not M7"
            }
        }
        incr checked
    }
    foreach name [dict keys $lef_pins] {
        lappend faults "LEF pin $name is not in the database"
    }

    # OBSTRUCTIONS
    set obstructions [dict get $lef obstructions]
    foreach layer $::obstructed_layers {
        if {![dict exists $obstructions $layer]} {
            lappend faults "the LEF has no obstruction on $layer"
        }
    }
    foreach layer $::free_layers {
        if {[dict exists $obstructions $layer]} {
            lappend faults "the LEF obstructs $layer, which the top's grid needs"
        }
        dict for {name pin} [dict get $lef pins] {
            foreach shape [dict get $pin shapes] {
                if {[lindex $shape 0] eq $layer} {
                    lappend faults "pin $name has a shape on $layer"
                }
            }
        }
    }
    # An obstruction over a pin would hide it from the top's router.
    dict for {name pin} [dict get $lef pins] {
        foreach shape [dict get $pin shapes] {
            lassign $shape layer x0 y0 x1 y1
            if {![dict exists $obstructions $layer]} continue
            foreach rect [dict get $obstructions $layer] {
                lassign $rect ox0 oy0 ox1 oy1
                if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
                    lappend faults "an obstruction on $layer covers pin $name"
                    break
                }
            }
        }
    }
    puts "NOTE LEF: $checked pins compared with the database, obstructions on [lsort [dict keys $obstructions]]"
    return $checked
}

# LIBERTY READER
# Groups, simple and complex attributes, one statement a line, with lines joined
# at a trailing backslash. Any other line stops the check. Comments may span lines,
# and their text is kept in ::liberty_comments.
proc read_liberty_abstract {path} {
    set input [open $path]
    set text [read $input]
    close $input
    set ::liberty_comments {}
    foreach span [lreverse [regexp -all -inline -indices {/\*.*?\*/} $text]] {
        lassign $span first last
        set comment [string range $text $first $last]
        set ::liberty_comments [linsert $::liberty_comments 0 [string range $comment 2 end-2]]
        set text [string replace $text $first $last [regsub -all {[^\n]} $comment ""]]
    }
    if {[string first "/*" $text] >= 0 || [string first "*/" $text] >= 0} {
        error "[file tail $path] has a comment without its end"
    }

    set stack [list [list root {} {} {}]]
    set number 0
    set pending ""
    foreach line [split $text \n] {
        incr number
        if {[regexp {\\\s*$} $line]} {
            append pending [regsub {\\\s*$} $line " "]
            continue
        }
        set line [string trim "$pending$line"]
        set pending ""
        if {$line eq ""} continue
        if {[regexp {^(\w+)\s*\(([^()]*)\)\s*\{$} $line -> type arguments]} {
            lappend stack [list $type [string trim $arguments " \""] {} {}]
        } elseif {[regexp {^\}\s*;?$} $line]} {
            if {[llength $stack] < 2} {
                error "[file tail $path] line $number closes a group that was never opened"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            lset parent 3 [concat [lindex $parent 3] [list $group]]
            lset stack end $parent
        } elseif {[regexp {^(\w+)\s*:\s*([^;{}]*?)\s*;?$} $line -> name value]} {
            set group [lindex $stack end]
            lset group 2 [concat [lindex $group 2] [list $name [string trim $value " \""]]]
            lset stack end $group
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> name value]} {
            set group [lindex $stack end]
            lset group 2 [concat [lindex $group 2] [list $name [string trim $value]]]
            lset stack end $group
        } else {
            error "[file tail $path] line $number can't be parsed: $line"
        }
    }
    if {[llength $stack] != 1 || $pending ne ""} {
        error "[file tail $path] ends inside a group"
    }
    return [lindex $stack 0 3]
}

proc children {group type} {
    return [lmap child [lindex $group 3] { if {[lindex $child 0] ne $type} continue; set child }]
}

proc optional {group name} {
    set attributes [lindex $group 2]
    return [expr {[dict exists $attributes $name] ? [dict get $attributes $name] : ""}]
}

proc attribute {group name} {
    set attributes [lindex $group 2]
    if {![dict exists $attributes $name]} {
        error "[lindex $group 0] [lindex $group 1] has no $name"
    }
    return [dict get $attributes $name]
}

proc numbers {text} {
    set values [split [string map {\" ""} $text] ,]
    foreach value $values {
        if {![string is double -strict [string trim $value]]} {
            error "'$text' is not a list of numbers"
        }
    }
    return [lmap value $values { string trim $value }]
}

# Arcs of the cell: {pin {timing_type,related_pin {rise value fall value}}}, with a
# table as {index values} for delays.
proc liberty_arcs {path mode corner} {
    set libraries [read_liberty_abstract $path]
    if {[llength $libraries] != 1 || [lindex $libraries 0 0] ne "library"} {
        error "[file tail $path] holds no single library group"
    }
    set library [lindex $libraries 0]
    if {[lindex $library 1] ne "kawarau_dpd_${mode}_$corner"} {
        error "[file tail $path] holds library [lindex $library 1], not kawarau_dpd_${mode}_$corner"
    }
    set cells [lmap cell [children $library cell] { if {[lindex $cell 1] ne "kawarau_dpd"} continue; set cell }]
    if {[llength $cells] != 1} {
        error "[file tail $path] has no cell kawarau_dpd"
    }
    set cell [lindex $cells 0]
    set ::liberty_area [lindex [numbers [attribute $cell area]] 0]

    # Supplies: the voltage map, the pg_pin groups and each pin's related supplies
    set maps {}
    foreach {name value} [lindex $library 2] {
        if {$name ne "voltage_map"} continue
        lassign [split $value ,] supply voltage
        dict set maps [string trim $supply] [lindex [numbers $voltage] 0]
    }
    set pg_pins {}
    foreach pg_pin [children $cell pg_pin] {
        dict set pg_pins [lindex $pg_pin 1] [list [optional $pg_pin pg_type] [optional $pg_pin voltage_name]]
    }
    set ::liberty_supplies [dict create nominal [lindex [numbers [attribute $library nom_voltage]] 0] \
        maps $maps pg_pins $pg_pins related {}]

    set pins [children $cell pin]
    foreach bus [children $cell bus] {
        lappend pins {*}[children $bus pin]
    }
    set arcs {}
    foreach pin $pins {
        set name [lindex $pin 1]
        dict set arcs $name {}
        dict set ::liberty_supplies related $name [list [optional $pin related_power_pin] [optional $pin related_ground_pin]]
        foreach timing [children $pin timing] {
            set type [attribute $timing timing_type]
            # The insertion delays of the clock pins relate to no other pin.
            set related [expr {[string match *_clock_tree_path $type] ? "" : [attribute $timing related_pin]}]
            set values {}
            foreach {transition constraint delay} {rise rise_constraint cell_rise fall fall_constraint cell_fall} {
                foreach table [concat [children $timing $constraint] [children $timing $delay]] {
                    set entries [numbers [attribute $table values]]
                    if {[lindex $table 1] eq "scalar"} {
                        dict set values $transition [list {} $entries]
                    } else {
                        dict set values $transition [list [numbers [attribute $table index_1]] $entries]
                    }
                }
            }
            dict set arcs $name $type,$related $values
        }
    }
    return $arcs
}

# Value of a one-dimensional table at a load, by linear interpolation as in the timer
proc table_value {table load} {
    lassign $table index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "a table has [llength $index] indices and [llength $values] values"
    }
    set position 0
    while {$position < [llength $index] - 2 && $load > [lindex $index [expr {$position + 1}]]} {
        incr position
    }
    set x0 [lindex $index $position]
    set x1 [lindex $index [expr {$position + 1}]]
    set y0 [lindex $values $position]
    set y1 [lindex $values [expr {$position + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# FLAT TIMING
proc read_corner_libraries {corner} {
    set platform [setting FLOW_HOME]/platforms/asap7
    # The platform's releases, since the kit holds two of some files
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach threshold {L R SL} {
            set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}VT_${corner}_nldm_$release.lib*]
            if {[llength $files] != 1} {
                error "no single $family ${threshold}VT $corner Liberty file"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# The views are written without the port driving cells, so the flat design is
# timed without them too.
proc read_constraints {sdc copy mode} {
    set kept [lmap line [file_lines $sdc] { if {[regexp {^\s*set_driving_cell\s} $line]} continue; set line }]
    set output [open $copy w]
    puts $output [join $kept \n]
    close $output
    set ::clock_tree_built 1
    read_sdc $copy
    set_propagated_clock [all_clocks]
    # As in the view: OpenSTA passes no clock edge through a clock gate whose SE is
    # held at 1, so scan_en is set free in shift mode.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
}

proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return $clock
            }
        }
    }
    error "no clock is defined on $port"
}

# Setup or hold that the flat design puts on an input, as a Liberty constraint:
# how long before (setup) or after (hold) the clock edge at its port the data
# must be stable at the input. It follows from the worst path's slack and the
# arrival that the SDC gave the port, on a path of one period between edges of
# the same clock.
proc flat_constraint {port transition side clock} {
    if {$::mode eq "shift"} {
        return [port_constraint $port $transition $side $clock]
    }
    set ends [sta::find_timing_paths -${transition}_from [get_ports $port] -path_delay $side]
    if {[llength $ends] == 0} {
        error "no $side path from $port"
    }
    set end [lindex $ends 0]
    set target [get_name [[$end target_clk_edge] clock]]
    if {$target ne [get_name $clock] || [$end is_path_delay]} {
        error "the worst $side path from $port ends on $target under [expr {[$end is_path_delay] ? "a path delay" : "no exception"}], not on [get_name $clock]"
    }
    set port_arrival [[[$end path] start_path] arrival]
    if {$side eq "max"} {
        set value [expr {[$clock period] - [$end slack] - $port_arrival}]
    } else {
        set value [expr {$port_arrival - [$end slack]}]
    }
    return [sta::time_sta_ui $value]
}

# In shift mode a path search from a port (find_timing_paths or report_checks -from)
# had not ended after 15 minutes on run 11's database. The same figure is taken from
# the port's own worst slack and its arrival, which must be from the one clock.
proc port_constraint {port transition side clock} {
    set slack [get_property [get_ports $port] slack_${side}_$transition]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        error "no $side path from $port"
    }
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set arrivals {}
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark]} continue
        if {$name ne [get_name $clock] || $mark ne "^"} {
            error "$port has a $side arrival from the $mark edge of $name, not only from [get_name $clock]"
        }
        lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
    if {[llength $arrivals] != 1} {
        error "$port has [llength $arrivals] $side arrivals from [get_name $clock], not 1"
    }
    set arrival [lindex $arrivals 0]
    if {$side eq "max"} {
        return [expr {[sta::time_sta_ui [$clock period]] - $slack - $arrival}]
    }
    return [expr {$arrival - $slack}]
}

# Latest (max) or earliest (min) arrival of a transition at a port, counted from
# the edge of the clock that launched it.
proc flat_arrival {port transition side clock} {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set arrivals {}
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark]} continue
        if {$name ne [get_name $clock]} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend arrivals [list $source_edge [expr {[$path arrival] - [$clock time $source_edge]}]]
    }
    $paths finish
    return $arrivals
}

proc flat_delay {port transition side clock source_edge} {
    set times [lmap arrival [flat_arrival $port $transition $side $clock] {
        if {[lindex $arrival 0] ne $source_edge} continue
        lindex $arrival 1
    }]
    if {[llength $times] == 0} {
        error "no $transition at $port from the $source_edge of [get_name $clock]"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# Earliest (min) or latest (max) arrival of a clock at the clock pins of the
# registers and SRAMs, from its edge at the port
proc insertion_delay {clock transition side} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark]} continue
            if {$name ne [get_name $clock]} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend found [expr {[$path arrival] - [$clock time $source_edge]}]
        }
        $paths finish
    }
    if {[llength $found] == 0} {
        error "[get_name $clock] reaches no register"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# Every arc of the view, timed flat: {pin arc transition} -> value in ps
proc flat_figures {arcs side_of} {
    set figures {}
    dict for {pin timings} $arcs {
        dict for {arc values} $timings {
            lassign [split $arc ,] type related
            dict for {transition table} $values {
                switch $type {
                    setup_rising - hold_rising {
                        set clock [clock_of_port $related]
                        set side [dict get $side_of $type]
                        set value [flat_constraint $pin $transition $side $clock]
                    }
                    rising_edge {
                        set clock [clock_of_port $related]
                        set value [flat_delay $pin $transition [dict get $side_of delay] $clock rise]
                    }
                    combinational {
                        # Only core_clk passes the block unregistered, inverted to a lane
                        # clock, which the SDC makes a generated clock on its port. Its edges
                        # stand where core_clk's opposite edges stand at the core_clk port.
                        set clock [clock_of_port $pin]
                        if {![$clock is_generated] || [get_name [clock_of_port $related]] ne "core_clk"} {
                            error "$pin carries no clock generated from $related"
                        }
                        set value [flat_delay $pin $transition [dict get $side_of delay] $clock $transition]
                    }
                    min_clock_tree_path - max_clock_tree_path {
                        set clock [clock_of_port $pin]
                        set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
                        set value [insertion_delay $clock $transition $side]
                    }
                    default {
                        error "pin $pin has an arc of type $type, which the check does not know"
                    }
                }
                dict set figures [list $pin $arc $transition] $value
            }
        }
    }
    return $figures
}

# REQUIRED ARCS
# Arcs that each mode's view must have, and the pins that the mode holds, which
# must have none
set required {
    func {
        {cmb_in_data[*] cmb_in_valid cmb_in_flag core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
            {setup_rising,core_clk hold_rising,core_clk}
        {fb_data[*] fb_valid scan_in[7]} {setup_rising,fb_clk hold_rising,fb_clk}
        {cmb_st_data[*] cmb_st_valid scan_out[*] dac0_data[*] dac1_data[*] dac2_data[*] dac3_data[*]} {rising_edge,core_clk}
        {dac_lclk[*]} {combinational,core_clk}
        {core_clk fb_clk} {min_clock_tree_path, max_clock_tree_path,}
    }
    shift {
        {cmb_in_data[*] cmb_in_valid cmb_in_flag fb_data[*] fb_valid core_rst_n scan_in[*] scan_en}
            {setup_rising,scan_clk hold_rising,scan_clk}
        {cmb_st_data[*] cmb_st_valid scan_out[*] dac0_data[*] dac1_data[*] dac2_data[*] dac3_data[*]} {rising_edge,scan_clk}
        {scan_clk} {min_clock_tree_path, max_clock_tree_path,}
    }
}
set held {
    func {scan_clk scan_mode scan_en}
    shift {core_clk fb_clk scan_mode dac_lclk[*]}
}

proc required_arcs {arcs mode faults_name} {
    upvar 1 $faults_name faults
    foreach {patterns kinds} [dict get $::required $mode] {
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach kind $kinds {
                if {![dict exists $arcs $name]} {
                    lappend faults "pin $name is missing from the Liberty"
                    break
                }
                foreach transition {rise fall} {
                    if {![dict exists $arcs $name $kind $transition]} {
                        lappend faults "$name has no $transition [string trim [join [split $kind ,] " "]] arc in the Liberty"
                    }
                }
            }
        }
    }
    foreach port [get_ports [dict get $::held $mode]] {
        set name [get_full_name $port]
        if {[dict exists $arcs $name] && [dict size [dict get $arcs $name]] > 0} {
            lappend faults "$name has an arc in $mode mode, which holds it"
        }
    }
    foreach port [get_ports *] {
        if {![dict exists $arcs [get_full_name $port]] && [get_full_name $port] ni [supply_ports]} {
            lappend faults "port [get_full_name $port] has no pin in the Liberty"
        }
    }
}

# SUPPLIES
proc supply_ports {} {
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

# VDD and VSS must be the cell's only pg_pin groups, on the library's voltage map at
# the view's nominal voltage and 0 V, and every signal pin must relate to both.
proc check_supplies {arcs faults_name} {
    upvar 1 $faults_name faults
    lassign [supply_ports] power ground
    set nominal [dict get $::liberty_supplies nominal]
    set maps [dict get $::liberty_supplies maps]
    set pg_pins [dict get $::liberty_supplies pg_pins]
    foreach {supply type voltage} [list $power primary_power $nominal $ground primary_ground 0] {
        if {![dict exists $pg_pins $supply]} {
            lappend faults "$supply is no pg_pin group in the Liberty"
        } elseif {[dict get $pg_pins $supply] ne [list $type $supply]} {
            lappend faults "pg_pin $supply has pg_type and voltage_name '[dict get $pg_pins $supply]', not '$type $supply'"
        }
        if {![dict exists $maps $supply]} {
            lappend faults "the Liberty's voltage map has no $supply"
        } elseif {abs([dict get $maps $supply] - $voltage) > 1e-6} {
            lappend faults "the voltage map gives $supply [dict get $maps $supply] V, not $voltage V"
        }
        if {[dict exists $arcs $supply]} {
            lappend faults "$supply is a signal pin in the Liberty"
        }
    }
    foreach supply [dict keys $pg_pins] {
        if {$supply ni [list $power $ground]} {
            lappend faults "pg_pin $supply is not a supply of the database"
        }
    }
    set related 0
    dict for {pin supplies} [dict get $::liberty_supplies related] {
        foreach name {related_power_pin related_ground_pin} found $supplies want [list $power $ground] {
            if {$found eq ""} {
                lappend faults "$pin has no $name"
            } elseif {$found ne $want} {
                lappend faults "$pin has $name $found, not $want"
            }
        }
        incr related
    }
    puts [format "NOTE Liberty supplies: pg_pin %s at %g V and %s at 0 V, related on %d signal pins" $power $nominal $ground $related]
}

# HEADER
# The view's first comment must name its mode and corner, leave derates and clock
# uncertainty to the integrator, and give exactly the figures that the SDC sets.
proc check_header {mode corner margins faults_name} {
    upvar 1 $faults_name faults
    if {[llength $::liberty_comments] == 0} {
        lappend faults "the Liberty has no header comment"
        return
    }
    set header [lindex $::liberty_comments 0]
    set text [regsub -all {\s+} $header " "]
    foreach statement [list "kawarau_dpd in $mode mode at $corner " \
            "Every arc is nominal. OCV derates and clock uncertainty are left to the integrator."] {
        if {[string first $statement $text] < 0} {
            lappend faults "the Liberty header does not say '[string trim $statement]'"
        }
    }
    set stated [lmap line [split $header \n] {
        set line [string trim $line]
        if {![regexp {^(OCV derate|clock uncertainty) } $line]} continue
        set line
    }]
    foreach margin $margins {
        if {$margin ni $stated} {
            lappend faults "the Liberty header leaves out '$margin'"
        }
    }
    foreach line $stated {
        if {$line ni $margins} {
            lappend faults "the Liberty header gives '$line', which the SDC does not set"
        }
    }
    puts "NOTE Liberty header: [llength $stated] derate and uncertainty lines, as the SDC sets"
}

proc port_group {pin} {
    foreach {group pattern} {
        "combiner inputs" cmb_in_* "combiner outputs" cmb_st_* "feedback inputs" fb_* "lane outputs" dac?_data*
        "lane clocks" dac_lclk* "clock pins" *_clk "reset and scan ports" *
    } {
        if {[string match $pattern $pin]} {
            return $group
        }
    }
}

proc widen {gaps_name gap value pin} {
    upvar 1 $gaps_name gaps
    set group [port_group $pin]
    if {![dict exists $gaps $group $gap] || $value > [dict get $gaps $group $gap]} {
        dict set gaps $group $gap $value
    }
}

proc check_liberty {path arcs mode corner faults_name} {
    upvar 1 $faults_name faults
    required_arcs $arcs $mode faults
    check_supplies $arcs faults

    # The top takes the block's area from the view, which must be the die's.
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
    if {abs($::liberty_area - $die_area) > 0.01} {
        lappend faults [format "area %.3f um2 in the Liberty, die %.3f um2" $::liberty_area $die_area]
    }

    # The timer must read the view as it stands.
    read_liberty $path
    if {[llength [get_lib_cells -quiet kawarau_dpd_${mode}_$corner/kawarau_dpd]] != 1} {
        error "OpenSTA finds no cell kawarau_dpd in [file tail $path]"
    }

    set work [setting ABSTRACT_WORK]
    read_constraints [readable ABSTRACT_SDC] $work/check_${mode}_$corner.sdc $mode
    check_header $mode $corner [signoff_margins $work/check_${mode}_$corner.written.sdc] faults

    # With the SDC's derates and uncertainty first, for the figures that the
    # views leave out, then nominal, as write_timing_model writes them.
    sta::worst_slack_cmd max
    set signed_off [flat_figures $arcs {setup_rising max hold_rising min delay max}]
    set early [flat_figures [dict map {pin timings} $arcs {
        dict filter $timings script {arc values} { expr {[lindex [split $arc ,] 0] in {rising_edge combinational}} }
    }] {delay min}]
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    sta::worst_slack_cmd max
    set nominal [flat_figures $arcs {setup_rising max hold_rising min delay max}]
    set nominal_early [flat_figures [dict map {pin timings} $arcs {
        dict filter $timings script {arc values} { expr {[lindex [split $arc ,] 0] in {rising_edge combinational}} }
    }] {delay min}]

    # COMPARISON
    set compared 0
    set worst 0.0
    set gaps {}
    dict for {key flat} $nominal {
        lassign $key pin arc transition
        set type [lindex [split $arc ,] 0]
        set table [dict get $arcs $pin $arc $transition]
        set load 0.0
        if {$type in {rising_edge combinational}} {
            set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15}]
        }
        set view [table_value $table $load]
        set difference [expr {$view - $flat}]
        incr compared
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        if {abs($difference) > $::tolerance_ps} {
            lappend faults [format "%s %s %s: %.1f ps in the Liberty, %.1f ps flat" $pin [string trim [join [split $arc ,] " "]] $transition $view $flat]
        }
        if {[string match *_clock_tree_path $type]} {
            continue
        } elseif {$type in {setup_rising hold_rising}} {
            widen gaps $type [expr {[dict get $signed_off $key] - $view}] $pin
        } else {
            widen gaps late [expr {[dict get $signed_off $key] - $view}] $pin
            widen gaps early [expr {$view - [dict get $early $key]}] $pin
            widen gaps nominal_early [expr {$view - [dict get $nominal_early $key]}] $pin
        }
    }
    puts [format "NOTE Liberty %s %s: %d values compared, largest difference %.2f ps" $mode $corner $compared $worst]
    # What the nominal, single-valued view leaves out, by group of ports
    dict for {group found} $gaps {
        if {[dict exists $found setup_rising]} {
            puts [format "NOTE %s %s %s: with derates and uncertainty, up to %.1f ps more setup and %.1f ps more hold than the view" \
                $mode $corner $group [dict get $found setup_rising] [dict get $found hold_rising]]
        }
        if {[dict exists $found late]} {
            puts [format "NOTE %s %s %s: with derates, clock-to-output up to %.1f ps later and %.1f ps earlier than the view, and without them the earliest is %.1f ps before it" \
                $mode $corner $group [dict get $found late] [dict get $found early] [dict get $found nominal_early]]
        }
    }
    puts [format "FIGURE abstract_liberty_difference_%s_%s_ps %.2f" $mode [string tolower $corner] [expr {abs($worst)}]]
    return $compared
}

# CHECK
proc check {} {
    set corner [setting ABSTRACT_CORNER]
    if {$corner ni {SS TT FF}} {
        error "ABSTRACT_CORNER is $corner, not SS, TT or FF"
    }
    set database [readable ABSTRACT_DATABASE]
    set ::mode [setting ABSTRACT_MODE]
    if {$::mode ni {func shift}} {
        error "ABSTRACT_MODE is $::mode, not func or shift"
    }
    set lef [expr {[info exists ::env(ABSTRACT_LEF)] ? [readable ABSTRACT_LEF] : ""}]
    set liberty [expr {[info exists ::env(ABSTRACT_LIBERTY)] ? [readable ABSTRACT_LIBERTY] : ""}]
    if {$lef eq "" && $liberty eq ""} {
        error "neither ABSTRACT_LEF nor ABSTRACT_LIBERTY is set"
    }

    # Both views are read in full before the design, so that a damaged file
    # stops the check at once.
    if {$lef ne ""} {
        set lef_view [read_lef_abstract $lef]
    }
    if {$liberty ne ""} {
        set arcs [liberty_arcs $liberty $::mode $corner]
        suppress_message STA 1212
        read_corner_libraries $corner
    }

    set faults {}
    read_db $database
    if {$lef ne ""} {
        check_lef $lef_view faults
    }
    if {$liberty ne ""} {
        read_spef [readable ABSTRACT_SPEF]
        file mkdir [setting ABSTRACT_WORK]
        check_liberty $liberty $arcs $::mode $corner faults
    }
    return $faults
}

if {[catch check faults]} {
    fail $faults
}
puts "NOTE tolerance $tolerance_ps ps"
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "MISMATCH $fault"
    }
    set count [expr {[llength $faults] == 1 ? "1 mismatch" : "[llength $faults] mismatches"}]
    fail "$count between the views and the database in $env(ABSTRACT_MODE) mode at $env(ABSTRACT_CORNER), such as [lindex $faults 0]"
}
puts "PASS abstract_check"
