proc fail {text} {
    puts "FAIL $::step: $text"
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

# LIBERTY OF ONE CORNER
# Only this corner's cell libraries are read, so that no view takes another
# corner's delays.
proc read_corner_libraries {corner} {
    if {$corner ni {SS TT FF}} {
        error "the corner is $corner, not SS, TT or FF"
    }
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
    # The SRAMs have a typical view only, which every corner reads.
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# DESIGN AT ONE CORNER
proc read_corner {} {
    set corner [setting HANDOFF_CORNER]
    set database [readable HANDOFF_DATABASE]
    set parasitics [readable HANDOFF_SPEF]
    suppress_message STA 1212
    read_corner_libraries $corner
    read_db $database
    read_spef $parasitics
    set ::clock_tree_built 1
    return $corner
}
