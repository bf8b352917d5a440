set step handoff_extract
source [file join [file dirname [info script]] handoff_corner.tcl]

# The kit has one set of extraction rules, so one extraction serves SS, TT and FF.
# Via resistances are the database's, which the flow took from the platform's
# setRC.tcl, as in the sign-off extraction.
proc extract {} {
    set database [readable HANDOFF_DATABASE]
    set parasitics [setting HANDOFF_SPEF]
    set platform [setting FLOW_HOME]/platforms/asap7

    read_db $database
    foreach cut {V1 V2 V3 V4 V5 V6 V7} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL" || [$layer getResistance] <= 0} {
            error "the database gives $cut no resistance"
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir [file dirname $parasitics]
    write_spef $parasitics.partial
    file rename -force $parasitics.partial $parasitics
    puts "parasitics written to $parasitics"
}

if {[catch extract message]} {
    fail $message
}
