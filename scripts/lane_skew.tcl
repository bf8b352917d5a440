# Per-lane skew table of the DAC port at one corner (LANE_CORNER, SS or FF) on a database
# with its clock tree (LANE_DATABASE), with parasitics from LANE_SPEF if it is set and
# estimated from placement otherwise. The table goes to LANE_TABLE, by default
# build/checks/lane_skew_CORNER.csv.
set lanes {0 1 2 3}
set window_ps 30.0
set most_spread_ps 80.0

proc fail {text} {
    puts "FAIL lane_skew: $text"
    exit 1
}

proc load_design {} {
    foreach name {LANE_DATABASE LANE_CORNER} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set corner $::env(LANE_CORNER)
    if {$corner ni {SS FF}} {
        error "LANE_CORNER is $corner, not SS or FF"
    }
    if {![file readable $::env(LANE_DATABASE)]} {
        error "can't read $::env(LANE_DATABASE)"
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
    read_db $::env(LANE_DATABASE)
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(LANE_SDC)] ? $::env(LANE_SDC) : "constraints/func.sdc"}]
    set_propagated_clock [all_clocks]
    if {[info exists ::env(LANE_SPEF)]} {
        read_spef $::env(LANE_SPEF)
        puts "NOTE parasitics from $::env(LANE_SPEF)"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "NOTE parasitics estimated from placement"
    }
}

# Arrival of one transition at a port from its clock's source edge, midway between the
# early and the late arrival, so that the derates do not count as skew.
proc arrival_ps {port transition clock} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark]} continue
            if {$name ne $clock} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend arrivals [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        }
        $paths finish
    }
    if {[llength $arrivals] == 0} {
        error "no $transition arrival of $clock at [get_full_name $port]"
    }
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    return [sta::time_sta_ui $middle]
}

# Each data edge leaves on the core_clk rising edge, which is also the lane clock's falling edge.
proc measure {lanes} {
    load_design
    sta::worst_slack_cmd max
    set rows {}
    foreach lane $lanes {
        set clock_arrival [arrival_ps [get_ports "dac_lclk\[$lane\]"] fall dac_lclk$lane]
        set differences {}
        set ports [get_ports "dac${lane}_data\[*\]"]
        if {[llength $ports] != 16} {
            error "lane $lane has [llength $ports] data ports, not 16"
        }
        foreach port $ports {
            foreach transition {rise fall} {
                lappend differences [expr {[arrival_ps $port $transition core_clk] - $clock_arrival}]
            }
        }
        lappend rows [list $lane [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $clock_arrival]
    }
    return $rows
}

if {[catch {measure $lanes} rows]} {
    fail $rows
}

# TABLE
set corner $::env(LANE_CORNER)
set table_path build/checks/lane_skew_[string tolower $corner].csv
if {[info exists ::env(LANE_TABLE)]} {
    set table_path $::env(LANE_TABLE)
}
if {[catch {file mkdir [file dirname $table_path]; open $table_path w} table]} {
    fail "can't write the table: $table"
}
puts $table "corner,lane,min_data_minus_clock_ps,max_data_minus_clock_ps,lane_clock_arrival_ps"
puts [format "%-6s %-4s %12s %12s %14s" corner lane min_ps max_ps lclk_fall_ps]
set faults {}
set clock_arrivals {}
foreach row $rows {
    lassign $row lane lowest highest clock_arrival
    puts $table [format "%s,%d,%.1f,%.1f,%.1f" $corner $lane $lowest $highest $clock_arrival]
    puts [format "%-6s %-4d %12.1f %12.1f %14.1f" $corner $lane $lowest $highest $clock_arrival]
    lappend clock_arrivals $clock_arrival
    if {$lowest < -$window_ps || $highest > $window_ps} {
        lappend faults [format "lane %d data from %.1f to %.1f ps of its clock, window +-%.0f" $lane $lowest $highest $window_ps]
    }
}
close $table
set spread [expr {[tcl::mathfunc::max {*}$clock_arrivals] - [tcl::mathfunc::min {*}$clock_arrivals]}]
puts "table written to $table_path"

# SUMMARY
set worst 0.0
foreach row $rows {
    set worst [tcl::mathfunc::max $worst [expr {abs([lindex $row 1])}] [expr {abs([lindex $row 2])}]]
}
puts [format "FIGURE lane_window_%s_ps %.1f" [string tolower $corner] $worst]
puts [format "FIGURE lane_to_lane_%s_ps %.1f" [string tolower $corner] $spread]
if {$spread > $most_spread_ps} {
    lappend faults [format "lane clocks spread over %.1f ps, limit %.0f" $spread $most_spread_ps]
}
if {[llength $faults] > 0} {
    fail "[join $faults {; }] at $corner"
}
puts "PASS lane_skew"
