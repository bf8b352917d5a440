# Register stages from the combiner pins (cmb_in_data) to the DAC pins (dac*_data) in a
# database (LATENCY_DATABASE), counted on the netlist's timing graph. Registers that lie
# on a loop hold state, such as the coefficient banks, and are no pipeline stage, so
# paths through them are not counted. SRAMs and clock gates end a path.
set most_stages 15

proc fail {text} {
    puts "FAIL latency_check: $text"
    exit 1
}

proc load_design {} {
    if {![info exists ::env(LATENCY_DATABASE)]} {
        error "LATENCY_DATABASE is not set"
    }
    if {![file readable $::env(LATENCY_DATABASE)]} {
        error "can't read $::env(LATENCY_DATABASE)"
    }
    set platform $::env(FLOW_HOME)/platforms/asap7
    # The platform's releases, since the kit holds two of some files
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach threshold {L R SL} {
            set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}VT_TT_nldm_$release.lib*]
            if {[llength $files] != 1} {
                error "no single $family $threshold TT Liberty file"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_db $::env(LATENCY_DATABASE)
}

proc is_flop {cell} {
    return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}

# Registers and DAC pins that a pin reaches through logic alone. A register counts
# only by its data pin, so scan shift paths into SI are not followed.
proc next_stages {pins} {
    set stages {}
    foreach end [get_fanout -from $pins -endpoints_only -flat] {
        if {[$end is_top_level_port]} {
            set name [get_full_name $end]
            if {[string match dac*_data* $name]} {
                lappend stages port:$name
            }
            continue
        }
        set cell [get_cells -of_objects $end]
        if {[is_flop $cell] && [get_property $end lib_pin_name] eq "D"} {
            lappend stages [get_full_name $cell]
        }
    }
    return [lsort -unique $stages]
}

# REGISTER GRAPH
proc build_graph {} {
    set graph {}
    set pending {}
    foreach port [get_ports {cmb_in_data[*]}] {
        set source in:[get_full_name $port]
        dict set graph $source [next_stages $port]
        lappend pending {*}[dict get $graph $source]
    }
    while {[llength $pending] > 0} {
        set node [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $graph $node]} continue
        if {[string match port:* $node]} {
            dict set graph $node {}
            continue
        }
        set outputs [get_pins -of_objects [get_cells $node] -filter "direction==output"]
        dict set graph $node [next_stages $outputs]
        lappend pending {*}[dict get $graph $node]
    }
    return $graph
}

# Registers on a loop, found as the strongly connected components of the graph
# (Tarjan, without recursion).
proc loop_registers {graph} {
    set index 0
    set order {}
    set low {}
    set stack {}
    set on_stack {}
    set looped {}
    foreach root [dict keys $graph] {
        if {[dict exists $order $root]} continue
        set work [list [list $root 0]]
        while {[llength $work] > 0} {
            lassign [lindex $work end] node position
            if {$position == 0} {
                dict set order $node $index
                dict set low $node $index
                incr index
                lappend stack $node
                dict set on_stack $node 1
            }
            set successors [dict get $graph $node]
            if {$position < [llength $successors]} {
                lset work end 1 [expr {$position + 1}]
                set next [lindex $successors $position]
                if {![dict exists $order $next]} {
                    lappend work [list $next 0]
                } elseif {[dict exists $on_stack $next]} {
                    dict set low $node [expr {min([dict get $low $node], [dict get $order $next])}]
                }
                continue
            }
            set work [lrange $work 0 end-1]
            if {[llength $work] > 0} {
                set parent [lindex $work end 0]
                dict set low $parent [expr {min([dict get $low $parent], [dict get $low $node])}]
            }
            if {[dict get $low $node] == [dict get $order $node]} {
                set component {}
                while {1} {
                    set member [lindex $stack end]
                    set stack [lrange $stack 0 end-1]
                    dict unset on_stack $member
                    lappend component $member
                    if {$member eq $node} break
                }
                if {[llength $component] > 1 || $node in $successors} {
                    foreach member $component {
                        dict set looped $member 1
                    }
                }
            }
        }
    }
    return $looped
}

# Fewest and most registers from one input pin to every DAC pin it reaches, over the
# graph without its loops, in an order where every register follows its drivers.
proc stage_counts {graph looped source} {
    set reached [dict create $source 1]
    set pending [list $source]
    while {[llength $pending] > 0} {
        set node [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach next [dict get $graph $node] {
            if {[dict exists $looped $next] || [dict exists $reached $next]} continue
            dict set reached $next 1
            lappend pending $next
        }
    }
    set drivers {}
    dict for {node -} $reached {
        foreach next [dict get $graph $node] {
            if {[dict exists $reached $next]} {
                dict incr drivers $next
            }
        }
    }
    set fewest [dict create $source 0]
    set most [dict create $source 0]
    set ready [list $source]
    set counts {}
    while {[llength $ready] > 0} {
        set node [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        if {[string match port:* $node]} {
            dict set counts [string range $node 5 end] [list [dict get $fewest $node] [dict get $most $node]]
        }
        foreach next [dict get $graph $node] {
            if {![dict exists $reached $next]} continue
            set step [expr {[string match port:* $next] ? 0 : 1}]
            set low [expr {[dict get $fewest $node] + $step}]
            set high [expr {[dict get $most $node] + $step}]
            if {![dict exists $fewest $next] || $low < [dict get $fewest $next]} {
                dict set fewest $next $low
            }
            if {![dict exists $most $next] || $high > [dict get $most $next]} {
                dict set most $next $high
            }
            dict incr drivers $next -1
            if {[dict get $drivers $next] == 0} {
                lappend ready $next
            }
        }
    }
    return $counts
}

proc measure {} {
    load_design
    set graph [build_graph]
    set looped [loop_registers $graph]
    set registers 0
    dict for {node -} $graph {
        if {![string match *:* $node]} {
            incr registers
        }
    }
    puts "NOTE $registers registers reached from cmb_in_data, [dict size $looped] of them on loops and not counted"

    set by_input {}
    set by_output {}
    dict for {source -} $graph {
        if {![string match in:* $source]} continue
        dict for {output range} [stage_counts $graph $looped $source] {
            dict lappend by_input [string range $source 3 end] {*}$range
            dict lappend by_output $output {*}$range
        }
    }
    return [list $by_input $by_output]
}

if {[catch measure result]} {
    fail $result
}
lassign $result by_input by_output

# REPORT
set faults {}
set input_count [llength [get_ports {cmb_in_data[*]}]]
set output_count [llength [get_ports {dac*_data[*]}]]
if {[dict size $by_input] != $input_count} {
    lappend faults "[expr {$input_count - [dict size $by_input]}] cmb_in_data pins reach no DAC pin"
}
if {[dict size $by_output] != $output_count} {
    lappend faults "[expr {$output_count - [dict size $by_output]}] DAC pins are reached from no cmb_in_data pin"
}

# The latency of a pin is its shortest path. Longer ones pass the memory taps.
set latencies {}
set longest 0
foreach side [list $by_input $by_output] {
    dict for {pin counts} $side {
        set fewest [tcl::mathfunc::min {*}$counts]
        set most [tcl::mathfunc::max {*}$counts]
        dict lappend latencies $fewest $pin
        set longest [expr {max($longest, $most)}]
    }
}
if {[dict size $latencies] == 0} {
    fail "no path from cmb_in_data to a DAC pin"
}
dict for {count pins} $latencies {
    puts "[llength $pins] pins at a latency of $count registers, such as [lindex $pins 0]"
}
set latency [tcl::mathfunc::min {*}[dict keys $latencies]]
puts "FIGURE latency_registers $latency"
puts "FIGURE longest_path_registers $longest"
if {[dict size $latencies] > 1} {
    lappend faults "the latency differs between pins: [lsort -integer [dict keys $latencies]] registers"
}
if {$longest > $most_stages} {
    lappend faults "a path holds $longest registers, limit $most_stages"
}
if {[llength $faults] > 0} {
    fail [join $faults {; }]
}
puts "PASS latency_check"
