# SIGN-OFF MARGINS
# The OCV derates and clock uncertainty of the constraints in the session, as the
# lines that a Liberty view's header gives them. They are read back from write_sdc,
# so that they are the timer's figures and not a copy of the SDC's text. A command
# that the header can't state stops the caller.
proc signoff_margins {scratch} {
    write_sdc -no_timestamp $scratch
    set input [open $scratch]
    set lines [split [read $input] \n]
    close $input
    file delete $scratch

    set derates {}
    set uncertainties {}
    foreach line $lines {
        if {[regexp {^set_timing_derate\s+(.*)$} $line -> arguments]} {
            if {![regexp {^((?:-(?:cell|net)_delay\s+)*)-(early|late)\s+(\S+)(?:\s+\[get_lib_cells \{([^\}]*)\}\])?$} \
                    $arguments -> types side factor cells]} {
                error "the header can't state: $line"
            }
            # Without a type, write_sdc's derate is on cell and net delays alike.
            set kinds [lmap type [expr {[string trim $types] eq "" ? {-cell_delay -net_delay} : $types}] {
                string map {-cell_delay cell -net_delay net} $type
            }]
            set scope "[join $kinds { and }] delays"
            if {$cells ne ""} {
                append scope " of [join [lmap cell $cells { lindex [split $cell /] end }] {, }]"
            }
            dict set derates $scope $side [format %.2f $factor]
        } elseif {[regexp {^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?(\S+)\s+\{?([^\s\}]+)\}?$} $line -> side value clock]} {
            foreach check [expr {$side eq "" ? {setup hold} : $side}] {
                dict set uncertainties $clock $check [format %g $value]
            }
        } elseif {[string match *uncertainty* $line] || [string match *derate* $line]} {
            error "the header can't state: $line"
        }
    }

    set margins {}
    dict for {scope sides} $derates {
        if {[dict size $sides] != 2} {
            error "the derate on $scope is not given early and late"
        }
        lappend margins "OCV derate early [dict get $sides early], late [dict get $sides late] on $scope"
    }
    dict for {clock checks} $uncertainties {
        if {[dict size $checks] != 2} {
            error "the uncertainty of $clock is not given for setup and hold"
        }
        lappend margins "clock uncertainty of $clock: setup [dict get $checks setup] ps, hold [dict get $checks hold] ps"
    }
    if {[dict size $derates] == 0 || [dict size $uncertainties] == 0} {
        error "the constraints give no derate or no clock uncertainty"
    }
    return $margins
}
