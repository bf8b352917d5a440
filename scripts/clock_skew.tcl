# Insertion delay and skew of core_clk and fb_clk at every register and SRAM clock pin of
# a database with its clock tree (SKEW_DATABASE), at one corner (SKEW_CORNER, SS or FF),
# with parasitics from SKEW_SPEF if it is set and estimated from placement otherwise.
# With SKEW_MODE=shift, scan_clk's insertion delay to the registers of each tree and its
# skew over both trees are measured instead.
set mode [expr {[info exists ::env(SKEW_MODE)] ? $::env(SKEW_MODE) : "func"}]
set most_insertion_ps 350.0
set most_skew_ps 80.0

proc fail {text} {
    puts "FAIL clock_skew: $text"
    exit 1
}

proc load_design {} {
    foreach name {SKEW_DATABASE SKEW_CORNER} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set corner $::env(SKEW_CORNER)
    if {$corner ni {SS FF}} {
        error "SKEW_CORNER is $corner, not SS or FF"
    }
    if {![file readable $::env(SKEW_DATABASE)]} {
        error "can't read $::env(SKEW_DATABASE)"
    }

    # LIBERTY
    set platform $::env(FLOW_HOME)/platforms/asap7
    # The platform's releases, since the kit holds two of some files
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach threshold {L R SL} {
            set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}VT_${corner}_nldm_$release.lib*]
            if {[llength $files] != 1} {
                error "no single $family $threshold $corner Liberty file"
            }
            read_liberty [lindex $files 0]
        }
    }
    # The SRAMs have a typical view only, which both corners read.
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }

    # DESIGN AND PARASITICS
    read_db $::env(SKEW_DATABASE)
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/$::mode.sdc"}]
    set_propagated_clock [all_clocks]
    # OpenSTA passes no edge through a clock gate whose SE is held at 1, which would
    # leave the gated registers without an arrival.
    if {$::mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    if {[info exists ::env(SKEW_SPEF)]} {
        read_spef $::env(SKEW_SPEF)
        puts "NOTE parasitics from $::env(SKEW_SPEF)"
    } else {
        source $platform/setRC.tcl
        # as the tree stage estimates its clock wires
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "NOTE parasitics estimated from placement"
    }
}

# The edge that clocks the cell, or nothing for a clock gate, whose output is a clock.
proc active_edge {pin} {
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Latency of the pin's active edge from its clock's source edge, midway between the
# early and the late arrival, so that the derates do not count as skew.
proc latency_ps {pin clock edge} {
    set arrivals {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} continue
            if {$name ne $clock} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend arrivals [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        }
        $paths finish
    }
    if {[llength $arrivals] == 0} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    return [sta::time_sta_ui $middle]
}

# Names of the registers and SRAMs under a clock mux's output, through the buffers,
# inverters and clock gates of its tree.
proc tree_sinks {mux} {
    set block [ord::get_db_block]
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        error "no clock mux $mux"
    }
    set sinks [dict create]
    set seen [dict create]
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
                dict set sinks [$sink getName] 1
                continue
            }
            foreach output [$sink getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Every group is a name, its clock and the instances it holds, or all of the clock's.
proc groups {} {
    if {$::mode eq "func"} {
        return [list core_clk core_clk {} fb_clk fb_clk {}]
    }
    if {$::mode ne "shift"} {
        error "SKEW_MODE is $::mode, not func or shift"
    }
    set core [tree_sinks u_core_clock_mux/u_cell]
    set feedback [tree_sinks u_fb_clock_mux/u_cell]
    if {![dict size $core] || ![dict size $feedback]} {
        error "a clock mux drives no register"
    }
    return [list scan_clk_core scan_clk $core scan_clk_fb scan_clk $feedback]
}

proc measure {} {
    load_design
    sta::worst_slack_cmd max
    set results {}
    foreach {group clock members} [groups] {
        set sinks 0
        set total 0.0
        set earliest {}
        set latest {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[dict size $members] && ![dict exists $members [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
            set edge [active_edge $pin]
            if {$edge eq ""} continue
            set latency [latency_ps $pin $clock $edge]
            incr sinks
            set total [expr {$total + $latency}]
            if {$earliest eq "" || $latency < [lindex $earliest 0]} {
                set earliest [list $latency [get_full_name $pin]]
            }
            if {$latest eq "" || $latency > [lindex $latest 0]} {
                set latest [list $latency [get_full_name $pin]]
            }
        }
        if {$sinks == 0} {
            error "$group reaches no register"
        }
        dict set results $group [list $sinks $earliest $latest [expr {$total / $sinks}]]
    }
    return $results
}

if {[catch measure results]} {
    fail $results
}

# REPORT
set faults {}
set corner [string tolower $::env(SKEW_CORNER)]
dict for {clock result} $results {
    lassign $result sinks earliest latest mean
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts "$clock: $sinks sinks, earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1], latest [format %.1f $insertion] ps at [lindex $latest 1]"
    puts [format "FIGURE %s_insertion_%s_ps %.1f" $clock $corner $insertion]
    puts [format "FIGURE %s_skew_%s_ps %.1f" $clock $corner $skew]
    puts [format "FIGURE %s_mean_%s_ps %.1f" $clock $corner $mean]
    if {$mode eq "func" && $insertion > $most_insertion_ps} {
        lappend faults [format "%s insertion delay %.1f ps, limit %.0f" $clock $insertion $most_insertion_ps]
    }
    if {$skew > $most_skew_ps} {
        lappend faults [format "%s skew %.1f ps, limit %.0f" $clock $skew $most_skew_ps]
    }
}
# Under scan_clk both trees count as one: the domain boundary of chain 7 and the
# functional crossings are live in shift and capture.
if {$mode eq "shift"} {
    set earliest [tcl::mathfunc::min {*}[lmap {group result} $results {lindex $result 1 0}]]
    set latest [tcl::mathfunc::max {*}[lmap {group result} $results {lindex $result 2 0}]]
    set skew [expr {$latest - $earliest}]
    puts [format "FIGURE scan_clk_skew_%s_ps %.1f" $corner $skew]
    if {$skew > $most_skew_ps} {
        lappend faults [format "scan_clk skew over both trees %.1f ps, limit %.0f" $skew $most_skew_ps]
    }
}
if {[llength $faults] > 0} {
    fail "[join $faults {; }] at $::env(SKEW_CORNER)"
}
puts "PASS clock_skew"
