# Run by make on the globally placed database, once for each mode's SDC in CHECK_SDC.
# It stops the flow on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
source $::env(CHECK_SDC)
foreach query $::unmatched {
    lappend faults "$::env(CHECK_SDC) matches nothing: $query"
}

# With scan_en held at 1 the clock gates' SE is 1, through which OpenSTA passes no
# clock edge, so the registers behind them read as unconstrained although sign-off
# times them. Shift mode is therefore spared that one check (CHECK_ENDPOINTS = 0).
if {$::env(CHECK_ENDPOINTS)} {
    set setup_checks {-unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks}
} else {
    set setup_checks {-multiple_clock -no_clock -no_input_delay -loops -generated_clocks}
}
# The report is caught from a command built here, since with_output_to_variable runs a
# braced body in a scope of its own, where setup_checks is unknown and the error was lost.
with_output_to_variable setup_report [list check_setup -verbose {*}$setup_checks]
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend faults "check_setup finds unconstrained or unclocked timing in $::env(CHECK_SDC)"
}

# MACROS
set micron [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 7} {
    lappend faults "[llength $macros] macros instead of seven"
}

# SUPPLIES
# Cells added since the grid was built join their supplies by the stored rules, so a
# supply pin left open here has no rule. Standard cells are not on their rails before
# legalization, so the grid is checked for its own continuity, and each SRAM for vias
# of both supplies on its pins.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply -floorplanning} message]} {
        lappend faults "$supply grid: $message"
    }
    set vias {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend vias $wire
            }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set joined 0
        foreach via $vias {
            if {[$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
                incr joined
            }
        }
        if {$joined == 0} {
            lappend faults "[$inst getName] has no via to $supply"
        }
    }
}

foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    utl::error FLW 950 "[llength $faults] faults after global placement with $::env(CHECK_SDC)"
}
utl::info FLW 951 "placement checks pass with $::env(CHECK_SDC)"
