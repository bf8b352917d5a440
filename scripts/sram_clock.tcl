# Clock of each SRAM macro against its port registers, with its clock gate's enable timing
# and its clock pin checks, in functional mode at one corner (SRAM_CORNER, SS or FF) of a
# database with its clock tree (SRAM_DATABASE) and the SPEF extracted from it (SRAM_SPEF).
set srams {u_cap_in0 u_cap_in1 u_cap_fb0 u_cap_fb1 u_jac0 u_jac1 u_jac2}

proc fail {text} {
    puts "FAIL sram_clock: $text"
    exit 1
}

proc load_design {} {
    foreach name {SRAM_DATABASE SRAM_CORNER SRAM_SPEF} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set corner $::env(SRAM_CORNER)
    if {$corner ni {SS FF}} {
        error "SRAM_CORNER is $corner, not SS or FF"
    }
    foreach name {SRAM_DATABASE SRAM_SPEF} {
        if {![file readable $::env($name)]} {
            error "can't read $::env($name)"
        }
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
    read_db $::env(SRAM_DATABASE)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SRAM_SPEF)
    puts "NOTE $::env(SRAM_DATABASE) with parasitics from $::env(SRAM_SPEF)"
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

# Early and late arrival of core_clk at the pin for one edge, from the clock's source edge.
proc arrivals_ps {pin edge} {
    set arrivals {}
    foreach side {min max} {
        set found {}
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} continue
            if {$name ne "core_clk"} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend found [expr {[$path arrival] - [[sta::find_clock core_clk] time $source_edge]}]
        }
        $paths finish
        if {[llength $found] == 0} {
            error "no $edge arrival of core_clk at [get_full_name $pin]"
        }
        lappend arrivals [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
    }
    return $arrivals
}

# Arrival midway between the early and the late one, as the skew check takes it, so that
# the derates do not count as latency.
proc arrival_ps {pin} {
    set edge [active_edge $pin]
    if {$edge eq ""} {
        error "[get_full_name $pin] clocks no register"
    }
    lassign [arrivals_ps $pin $edge] early late
    return [expr {($early + $late) / 2}]
}

# The cell in front of a pin's net, past any buffers, and the buffers passed.
proc clock_source {iterm} {
    set buffers {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $buffers]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $buffers]
        }
        set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
        if {$cell eq "NULL" || ![$cell is_buffer]} {
            return [list $driver $buffers]
        }
        lappend buffers [$driver getName]
        set iterm [$driver findITerm A]
    }
}

# Mean, earliest and latest arrival over the register clock pins, with their count.
proc group_arrivals {clock_pins} {
    set values {}
    set total 0.0
    foreach pin $clock_pins {
        set arrival [arrival_ps $pin]
        lappend values $arrival
        set total [expr {$total + $arrival}]
    }
    if {[llength $values] == 0} {
        return {}
    }
    return [list [llength $values] [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Worst slack of the checks at a pin, or nothing if none is timed.
proc pin_slack {pin side} {
    set ends [find_timing_paths -to $pin -path_delay $side]
    if {[llength $ends] == 0} {
        return {}
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Minimum pulse widths of a clock pin from the Liberty file of its cell, in ps, or an
# empty list for each that the file does not give.
proc pulse_width_limits {library pin_name} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
        error "$library gives no time unit in ns or ps"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    if {![regexp -indices "pin\\s*\\(\\s*$pin_name\\s*\\)" $text group]} {
        error "$library has no pin $pin_name"
    }
    set start [string first "\{" $text [lindex $group 1]]
    set depth 0
    for {set index $start} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
            if {$depth == 0} break
        }
    }
    set body [string range $text $start $index]
    set limits {}
    foreach level {high low} {
        if {[regexp "min_pulse_width_$level\\s*:\\s*(\[0-9.eE+-\]+)" $body -> value]} {
            lappend limits [expr {$value * $scale}]
        } else {
            lappend limits {}
        }
    }
    return $limits
}

# The min_period check that STA reports at the pin, as its slack in ps.
proc min_period_slack {pin} {
    sta::redirect_string_begin
    report_check_types -min_period -net [get_nets -of_objects $pin] -max_count 100 -no_line_splits
    set text [sta::redirect_string_end]
    set name [get_full_name $pin]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)} $line -> reported period least slack]
            && $reported eq $name} {
            return [list $slack $least]
        }
    }
    error "STA reports no min_period check at $name"
}

proc measure {} {
    load_design
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set platform $::env(FLOW_HOME)/platforms/asap7

    # SRAMS
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [file dirname [$inst getName]] $inst
        }
    }
    if {[lsort [dict keys $macros]] ne [lsort $::srams]} {
        error "the database holds the macros [lsort [dict keys $macros]], not [lsort $::srams]"
    }

    # Register clock pins by instance; the macros themselves are no port registers.
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict set registers [get_full_name [$pin instance]] $pin
        }
    }

    set results [dict create]
    foreach sram $::srams {
        set inst [dict get $macros $sram]
        set macro [$inst getName]
        set clock_pin [get_pins $macro/clk]
        set row [dict create macro $macro cell [[$inst getMaster] getName]]
        dict set row pin [arrival_ps $clock_pin]
        dict set row slew [get_property $clock_pin slew_max]

        # PORT REGISTERS
        # Inputs are traced back and rd_out forward through the logic to register pins.
        # A pin that starts at no register (a tie cell, for example) is counted apart.
        set inputs [get_pins [list $macro/ce_in $macro/we_in $macro/addr_in* $macro/wd_in*]]
        set outputs [get_pins $macro/rd_out*]
        set input_clocks {}
        set input_others {}
        foreach start [get_fanin -to $inputs -flat -startpoints_only] {
            set owner [get_full_name [$start instance]]
            if {[dict exists $registers $owner]} {
                lappend input_clocks [dict get $registers $owner]
            } else {
                lappend input_others [get_full_name $start]
            }
        }
        set output_clocks {}
        set output_others {}
        foreach end [get_fanout -from $outputs -flat -endpoints_only] {
            set owner [get_full_name [$end instance]]
            if {[dict exists $registers $owner]} {
                lappend output_clocks [dict get $registers $owner]
            } else {
                lappend output_others [get_full_name $end]
            }
        }
        dict set row inputs [group_arrivals [lsort -unique $input_clocks]]
        dict set row outputs [group_arrivals [lsort -unique $output_clocks]]
        dict set row input_others [lsort -unique $input_others]
        dict set row output_others [lsort -unique $output_others]

        # CLOCK GATE
        lassign [clock_source [$inst findITerm clk]] source buffers
        dict set row source [expr {$source eq "" ? "" : [$source getName]}]
        dict set row source_cell [expr {$source eq "" ? "" : [[$source getMaster] getName]}]
        dict set row buffers $buffers
        set gate [$block findInst $sram/u_clock_gate/u_cell]
        dict set row gate_cell [expr {$gate eq "NULL" ? "" : [[$gate getMaster] getName]}]
        dict set row setup {}
        dict set row hold {}
        dict set row enable_registers {}
        dict set row ce_registers {}
        if {$gate ne "NULL"} {
            set enable [get_pins [$gate getName]/ENA]
            dict set row setup [pin_slack $enable max]
            dict set row hold [pin_slack $enable min]
            foreach {key pins} [list enable_registers $enable ce_registers [get_pins $macro/ce_in]] {
                set names {}
                foreach start [get_fanin -to $pins -flat -startpoints_only] {
                    lappend names [get_full_name [$start instance]]
                }
                dict set row $key [lsort -unique $names]
            }
        }

        # CLOCK PIN CHECKS
        # min_period is STA's check of the Liberty attribute. The pulse widths come from the
        # pin's early and late arrivals of both edges, without pessimism removal, because
        # OpenSTA reports no pulse width for core_clk, from which the crossing exceptions start.
        dict set row period [min_period_slack $clock_pin]
        lassign [arrivals_ps $clock_pin rise] rise_early rise_late
        lassign [arrivals_ps $clock_pin fall] fall_early fall_late
        set clock [sta::find_clock core_clk]
        set rise_time [sta::time_sta_ui [$clock time rise]]
        set fall_time [sta::time_sta_ui [$clock time fall]]
        set period [sta::time_sta_ui [$clock period]]
        dict set row high [expr {$fall_time + $fall_early - $rise_time - $rise_late}]
        dict set row low [expr {$period + $rise_time + $rise_early - $fall_time - $fall_late}]
        dict set row width_limits [pulse_width_limits $platform/lib/NLDM/[dict get $row cell].lib clk]

        dict set results $sram $row
    }
    return $results
}

if {[catch measure results]} {
    fail $results
}

# TABLE
# Times in ps. pin is the clk pin's arrival, in and out the port registers in front of
# the macro and behind rd_out, and pin-in and pin-out the pin's latency against each mean.
set corner $::env(SRAM_CORNER)
set header [format "%-6s %-10s %-20s %6s %4s %6s %6s %6s %7s %4s %6s %6s %6s %7s %7s %7s %7s %6s %6s %5s" \
    corner sram gate pin in in_mean in_min in_max pin-in out out_mean out_min out_max pin-out \
    ena_set ena_hld period high low slew]
puts $header
proc number {value {digits 1}} {
    if {$value eq ""} {
        return -
    }
    return [format %.${digits}f $value]
}
dict for {sram row} $results {
    lassign [dict get $row inputs] input_count input_mean input_min input_max
    lassign [dict get $row outputs] output_count output_mean output_min output_max
    set pin [dict get $row pin]
    set input_latency [expr {$input_count eq "" ? "" : $pin - $input_mean}]
    set output_latency [expr {$output_count eq "" ? "" : $pin - $output_mean}]
    dict set results $sram input_latency $input_latency
    dict set results $sram output_latency $output_latency
    set gate [expr {[dict get $row gate_cell] eq "" ? "none" : [dict get $row gate_cell]}]
    puts [format "%-6s %-10s %-20s %6s %4s %6s %6s %6s %7s %4s %6s %6s %6s %7s %7s %7s %7s %6s %6s %5s" \
        $corner $sram $gate [number $pin] [number $input_count 0] [number $input_mean] [number $input_min] [number $input_max] \
        [number $input_latency] [number $output_count 0] [number $output_mean] [number $output_min] [number $output_max] \
        [number $output_latency] [number [dict get $row setup]] [number [dict get $row hold]] \
        [number [lindex [dict get $row period] 0]] [number [dict get $row high]] [number [dict get $row low]] \
        [number [dict get $row slew]]]
}
dict for {sram row} $results {
    foreach {key side} {input_others "input pins start" output_others "rd_out bits end"} {
        set others [dict get $row $key]
        if {[llength $others]} {
            puts "NOTE $sram: [llength $others] $side at no register, such as [lindex $others 0]"
        }
    }
}
lassign [dict get [lindex [dict values $results] 0] width_limits] high_limit low_limit
puts "NOTE period is the slack of STA's min_period check at the clk pin (Liberty [number [lindex [dict get [lindex [dict values $results] 0] period] 1]] ps)"
puts "NOTE high and low are the narrowest pulses at the clk pin from its arrivals; the Liberty's min_pulse_width is [expr {$high_limit eq "" && $low_limit eq "" ? "not given" : "$high_limit ps high, $low_limit ps low"}]"

# VERDICT
# The check fails when it can't run (a variable, the database, the SPEF, a Liberty file,
# an arrival or the min_period check missing), when the macros are not the seven SRAMs,
# when a port group reaches no register, when a clk pin is not driven by its own wrapper's
# gate (u_NAME/u_clock_gate/u_cell) through at most buffers, when that gate's enable has
# no setup or hold check or a negative slack, when the gate's enable and the macro's ce
# do not come from the same single register, and when the min_period check or a Liberty
# pulse width is violated. The latencies are reported only, because no limit is set on them.
set faults {}
set values {}
dict for {sram row} $results {
    foreach {key group} {inputs "ce, we, addr and wd" outputs rd_out} {
        if {[dict get $row $key] eq ""} {
            lappend faults "$sram: $group reach no register"
        }
    }
    set gate_name $sram/u_clock_gate/u_cell
    if {[dict get $row source] ne $gate_name || ![string match ICG* [dict get $row source_cell]]} {
        set buffers [dict get $row buffers]
        if {[dict get $row source] eq ""} {
            set source "nothing"
        } else {
            set source "[dict get $row source] ([dict get $row source_cell])"
        }
        if {[llength $buffers]} {
            set source "[lindex $buffers 0], [llength $buffers] buffers below $source"
        }
        set text "$sram has no clock gate in front of its clk pin, which is driven from $source"
        if {[dict get $row gate_cell] eq ""} {
            append text ", and no $gate_name"
        }
        lappend faults $text
    }
    if {[dict get $row gate_cell] ne ""} {
        foreach side {setup hold} {
            set slack [dict get $row $side]
            if {$slack eq ""} {
                lappend faults "$sram: no $side check at $gate_name/ENA"
                continue
            }
            dict lappend values $side $slack
            if {$slack < 0} {
                lappend faults [format "%s: %s slack %.1f ps at %s/ENA" $sram $side $slack $gate_name]
            }
        }
        set enable [dict get $row enable_registers]
        if {[llength $enable] != 1 || $enable ne [dict get $row ce_registers]} {
            lappend faults "$sram: the gate's enable comes from {$enable} and ce from {[dict get $row ce_registers]}, not one register"
        }
    }
    lassign [dict get $row period] period_slack
    dict lappend values period $period_slack
    if {$period_slack < 0} {
        lappend faults [format "%s: min_period slack %.1f ps at its clk pin" $sram $period_slack]
    }
    dict lappend values pulse [tcl::mathfunc::min [dict get $row high] [dict get $row low]]
    foreach level {high low} limit [dict get $row width_limits] {
        if {$limit ne "" && [dict get $row $level] < $limit} {
            lappend faults [format "%s: %s pulse %.1f ps at its clk pin, Liberty %.1f" $sram $level [dict get $row $level] $limit]
        }
    }
    foreach key {input_latency output_latency} {
        if {[dict get $results $sram $key] ne ""} {
            dict lappend values $key [dict get $results $sram $key]
        }
    }
    dict lappend values pin [dict get $row pin]
}

# FIGURES
set suffix [string tolower $corner]_ps
puts [format "FIGURE sram_clock_pin_latest_%s %.1f" $suffix [tcl::mathfunc::max {*}[dict get $values pin]]]
foreach {key name} {input_latency sram_pin_minus_inputs output_latency sram_pin_minus_outputs} {
    if {[dict exists $values $key]} {
        puts [format "FIGURE %s_max_%s %.1f" $name $suffix [tcl::mathfunc::max {*}[dict get $values $key]]]
        puts [format "FIGURE %s_min_%s %.1f" $name $suffix [tcl::mathfunc::min {*}[dict get $values $key]]]
    }
}
foreach {key name} {setup sram_gate_setup hold sram_gate_hold period sram_min_period_slack pulse sram_clock_pulse} {
    if {[dict exists $values $key]} {
        puts [format "FIGURE %s_%s %.1f" $name $suffix [tcl::mathfunc::min {*}[dict get $values $key]]]
    }
}
if {[llength $faults] > 0} {
    fail "[join $faults {; }] at $corner"
}
puts "PASS sram_clock"
