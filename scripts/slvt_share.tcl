# SLVT share of the standard cells in a database or netlist (SLVT_INPUT, .odb or .v).
# Fill, decap, taps and macros are not counted.
proc fail {text} {
    puts "FAIL slvt_share: $text"
    exit 1
}

proc read_input {path} {
    if {![file readable $path]} {
        error "can't read $path"
    }
    if {[string match *.odb $path]} {
        read_db $path
        return
    }
    if {![string match *.v $path]} {
        error "$path is neither an .odb nor a .v netlist"
    }

    # NETLIST
    set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_folder/asap7_tech_1x_201209.lef
    foreach threshold {L R SL} {
        read_lef $lef_folder/asap7sc7p5t_28_${threshold}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_lef $lef_folder/$macro.lef
    }
    read_verilog $path
    link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "kawarau_dpd"}]
}

proc measure {} {
    read_input $::env(SLVT_INPUT)
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        error "no standard cells in $::env(SLVT_INPUT)"
    }
    return [list $cells $slvt]
}

if {![info exists ::env(SLVT_INPUT)]} {
    fail "SLVT_INPUT is not set"
}
set limit 32.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
    set limit $::env(SLVT_LIMIT_PCT)
}
if {![string is double -strict $limit] || $limit <= 0} {
    fail "SLVT_LIMIT_PCT is not a number: $limit"
}
if {[catch measure result]} {
    fail $result
}
lassign $result cells slvt
set share [expr {100.0 * $slvt / $cells}]

puts "FIGURE standard_cells $cells"
puts "FIGURE slvt_cells $slvt"
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts [format "LIMIT slvt_share_pct %.2f" $limit]
if {$share > $limit} {
    fail [format "%.2f%% of the cells are SLVT, limit %.2f%%" $share $limit]
}
puts "PASS slvt_share"
