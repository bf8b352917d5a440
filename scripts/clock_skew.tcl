# Insertion delay and skew of core_clk and fb_clk at every register and SRAM clock pin of
# a database with its clock tree (SKEW_DATABASE), at one corner (SKEW_CORNER, SS or FF),
# with parasitics from SKEW_SPEF if it is set and estimated from placement otherwise.
set clocks {core_clk fb_clk}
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
    read_sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/func.sdc"}]
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SKEW_SPEF)]} {
        read_spef $::env(SKEW_SPEF)
        puts "NOTE parasitics from $::env(SKEW_SPEF)"
    } else {
        source $platform/setRC.tcl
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

proc measure {clocks} {
    load_design
    sta::worst_slack_cmd max
    set results {}
    foreach clock $clocks {
        set sinks 0
        set earliest {}
        set latest {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set edge [active_edge $pin]
            if {$edge eq ""} continue
            set latency [latency_ps $pin $clock $edge]
            incr sinks
            if {$earliest eq "" || $latency < [lindex $earliest 0]} {
                set earliest [list $latency [get_full_name $pin]]
            }
            if {$latest eq "" || $latency > [lindex $latest 0]} {
                set latest [list $latency [get_full_name $pin]]
            }
        }
        if {$sinks == 0} {
            error "$clock reaches no register"
        }
        dict set results $clock [list $sinks $earliest $latest]
    }
    return $results
}

if {[catch {measure $clocks} results]} {
    fail $results
}

# REPORT
set faults {}
set corner [string tolower $::env(SKEW_CORNER)]
dict for {clock result} $results {
    lassign $result sinks earliest latest
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts "$clock: $sinks sinks, earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1], latest [format %.1f $insertion] ps at [lindex $latest 1]"
    puts [format "FIGURE %s_insertion_%s_ps %.1f" $clock $corner $insertion]
    puts [format "FIGURE %s_skew_%s_ps %.1f" $clock $corner $skew]
    if {$insertion > $most_insertion_ps} {
        lappend faults [format "%s insertion delay %.1f ps, limit %.0f" $clock $insertion $most_insertion_ps]
    }
    if {$skew > $most_skew_ps} {
        lappend faults [format "%s skew %.1f ps, limit %.0f" $clock $skew $most_skew_ps]
    }
}
if {[llength $faults] > 0} {
    fail "[join $faults {; }] at $::env(SKEW_CORNER)"
}
puts "PASS clock_skew"
