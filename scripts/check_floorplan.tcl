# Holds a placed database (CHECK_DATABASE) and the flow's settings to the floorplan
# and scan targets. Run through the flow's make so that its settings are in the
# environment. Any fault, and anything that can't be read, ends it with an error.
foreach name {CHECK_DATABASE TARGET_UTILIZATION ASPECT_RATIO CHANNEL_UM MACRO_ROWS_HALO_X
              MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_floorplan: $name is not set"
    }
}
if {![file readable $::env(CHECK_DATABASE)]} {
    error "check_floorplan: can't read $::env(CHECK_DATABASE)"
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

proc report {check ok text} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $check $text]
    if {!$ok} {
        lappend ::faults "$check: $text"
    }
}

# UTILIZATION AND OUTLINE
set width [um [$core dx]]
set height [um [$core dy]]
set core_area [expr {$width * $height}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {$used / $core_area}]
set target $::env(TARGET_UTILIZATION)

# From placement to the routed database after the ECO the utilization grew by 1.33 points
# in run 10 (50.67% to 52.00%) and by 1.27 in run 11 (51.41% to 52.68%), through the tree,
# the hold repair and the ECO. The placed database is therefore held 1.3 points under the
# routed target, within 0.9 points, which is the routed target's one point less the spread
# of that growth, rounded down.
set placed_growth 0.013
set placed_tolerance 0.009
set placed_target [expr {$target - $placed_growth}]
report utilization [expr {abs($utilization - $placed_target) <= $placed_tolerance}] \
    [format "%.2f%% of %.0f um2 placed before the tree, plan %.1f%% +- %.1f for %.0f%% routed" [expr {100 * $utilization}] \
        $core_area [expr {100 * $placed_target}] [expr {100 * $placed_tolerance}] [expr {100 * $target}]]
report outline [expr {abs($height / $width - $::env(ASPECT_RATIO)) < 0.01}] \
    [format "core %.2f um wide, %.2f um tall" $width $height]

# MACROS
# Plan: cap_in pair, channel, jac0 and jac1 back to back, channel, jac2, channel, cap_fb pair.
# Each column is flush with the north edge and its pins (on the LEF's west edge) face a channel.
set plan {
    u_cap_in0 {MY 0 0} u_cap_in1 {MY 0 1}
    u_jac0 {R0 1 0} u_jac1 {MY 2 0} u_jac2 {R0 3 0}
    u_cap_fb0 {R0 4 0} u_cap_fb1 {R0 4 1}
}
set columns {}
foreach inst $macros {
    set wrapper [lindex [split [$inst getName] ./] 0]
    if {![dict exists $plan $wrapper]} {
        report macros 0 "[$inst getName] is not in the plan"
        continue
    }
    lassign [dict get $plan $wrapper] orientation column level
    report macros [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is [$inst getOrient], plan $orientation"
    dict lappend columns $column $inst
}
report macros [expr {[llength $macros] == 7 && [dict size $columns] == 5}] "[llength $macros] SRAMs in [dict size $columns] columns"

set band_bottom [um [$core yMax]]
set previous_right [um [$core xMin]]
foreach column [lsort -integer [dict keys $columns]] {
    set left 1e9
    set right -1e9
    set top -1e9
    foreach inst [dict get $columns $column] {
        set box [$inst getBBox]
        set left [expr {min($left, [um [$box xMin]])}]
        set right [expr {max($right, [um [$box xMax]])}]
        set top [expr {max($top, [um [$box yMax]])}]
        set band_bottom [expr {min($band_bottom, [um [$box yMin]])}]
    }
    report band [expr {abs($top - [um [$core yMax]]) < 0.001}] [format "column %d top at %.3f, north edge at %.3f" $column $top [um [$core yMax]]]
    report band [expr {$left >= $previous_right - 0.001}] [format "column %d starts at %.3f, west of it ends at %.3f" $column $left $previous_right]
    set previous_right $right
}

# Free width in front of each macro's pin edge, up to the next macro or the core edge
foreach inst $macros {
    set box [$inst getBBox]
    set facing_east [expr {[$inst getOrient] in {MY R180}}]
    set edge [um [expr {$facing_east ? [$box xMax] : [$box xMin]}]]
    set free [expr {$facing_east ? [um [$core xMax]] - $edge : $edge - [um [$core xMin]]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$facing_east && [um [$other_box xMin]] >= $edge - 0.001} {
            set free [expr {min($free, [um [$other_box xMin]] - $edge)}]
        }
        if {!$facing_east && [um [$other_box xMax]] <= $edge + 0.001} {
            set free [expr {min($free, $edge - [um [$other_box xMax]])}]
        }
    }
    report channel [expr {$free >= $::env(CHANNEL_UM) - 0.001}] [format "%s pins face %.2f um of channel" [$inst getName] $free]
}

# KEEP-OUTS
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
            lappend intruders [$inst getName]
        }
    }
}
report keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells within the macro halos [lrange $intruders 0 4]"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [um [[$blockage getBBox] getDX]] >= $::env(CHANNEL_UM) - 0.1} {
        incr soft
    }
}
report keepout [expr {$soft == 3}] "$soft soft blockages over the three channels"

# PINS
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set sides {core_clk west cmb_* west dac* east fb_* south core_rst_n north scan_* north}
set pin_y {}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || $side eq ""} {
        report pins 0 "$name has [llength $bpins] pins and edge '$side'"
        incr misplaced
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set found [expr {[$box xMin] == $die_left ? "west" : [$box xMax] == $die_right ? "east" : [$box yMin] == $die_bottom ? "south" : [$box yMax] == $die_top ? "north" : "inside"}]
    if {$found ne $side} {
        report pins 0 "$name is on the $found edge, plan $side"
        incr misplaced
    }
    dict set pin_y $name [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
report pins [expr {$misplaced == 0}] "$misplaced signal pins off their planned edge"

foreach lane {0 1 2 3} {
    set clock_y [dict get $pin_y "dac_lclk\[$lane\]"]
    set spread 0.0
    for {set bit 0} {$bit < 16} {incr bit} {
        set spread [expr {max($spread, abs([dict get $pin_y "dac${lane}_data\[$bit\]"] - $clock_y))}]
    }
    report pins [expr {$spread <= 3.0}] [format "lane %d data pins within %.2f um of dac_lclk\[%d\]" $lane $spread $lane]
}
set side_pins_high 0.0
dict for {name y} $pin_y {
    if {[string match cmb_* $name] || [string match dac* $name]} {
        set side_pins_high [expr {max($side_pins_high, $y)}]
    }
}
report pins [expr {$side_pins_high < $band_bottom}] [format "combiner and DAC pins end at %.2f, below the SRAM band at %.2f" $side_pins_high $band_bottom]

# LAYERS
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set top_allowed [[$tech findLayer M7] getRoutingLevel]
report layers [expr {$top_signal <= $top_allowed && [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1}] \
    "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_allowed} {
                dict incr high "[$net getName] [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_allowed} {
                dict incr high "[$bterm getName] pin [$layer getName]"
            }
        }
    }
}
report layers [expr {[dict size $high] == 0}] "nothing above M7: [dict keys $high]"
foreach supply {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    report layers [expr {[dict keys $layers] eq "M7"}] "$supply pins on [dict keys $layers]"
}

# SCAN
# Every flip-flop is a scan flip-flop, and chains run from scan_in[k] through SI and QN
# to scan_out[k], through buffers that repair may have added.
set scan_flops {}
set plain {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain [$inst getName]
    }
    if {[string match SDF* $master_name]} {
        dict set scan_flops [$inst getName] 0
    }
}
report scan [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flip-flops, [llength $plain] others [lrange $plain 0 4]"

proc single_output {inst} {
    set outputs {}
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } elseif {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

# The SI pins and the scan_out port behind a net, through one-input cells
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[set output [single_output $inst]] ne "" && [$output getNet] ne "NULL"} {
            lappend found {*}[chain_loads [$output getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set enabled {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_flops [$inst getName]]} {
            dict set enabled [$inst getName] 1
        } elseif {[set output [single_output $inst]] ne "" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
}
report scan [expr {[dict size $enabled] == [dict size $scan_flops]}] \
    "[dict size $enabled] of [dict size $scan_flops] scan flip-flops take SE from scan_en"

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ending ""
    while {$ending eq ""} {
        set loads [chain_loads $net]
        set flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
        set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            set inst [lindex $flops 0]
            if {[dict get $scan_flops [$inst getName]]} {
                set ending "a loop at [$inst getName]"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
            set ending [lindex $ports 0]
        } else {
            set ending "[llength $flops] SI pins and ports [join $ports]"
        }
    }
    lappend lengths $length
    report scan [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] "chain $chain: $length flip-flops, ends at $ending"
}
set unchained [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
report scan [expr {$unchained == 0}] "$unchained scan flip-flops on no chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report scan [expr {$longest <= 1.05 * $shortest}] "the eight chains hold $shortest to $longest flip-flops"

if {[llength $faults]} {
    error "check_floorplan: [llength $faults] faults in $::env(CHECK_DATABASE)"
}
puts "check_floorplan: $::env(CHECK_DATABASE) meets the floorplan and scan targets"
