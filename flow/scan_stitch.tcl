# SCAN CHAINS
# Chain 7 starts with the fb_clk flip-flops and is filled up with core_clk ones, and
# chains 0 to 6 share the rest, so that the eight chains differ by one flip-flop at most.
# Each domain is ordered along a serpentine of horizontal strips over its placed
# flip-flops, from the south edge up. The fb_clk flip-flops sit at the south edge, so
# the core_clk ones that fill chain 7 are the southmost. SDFHx1 has only QN, so a chain
# of odd length inverts.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round(10.0 * $micron)}]
set port_buffer BUFx2_ASAP7_75t_L

proc clock_domain {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc serpentine {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 940 "net $name exists already"
    }
    return $net
}

proc port_buffer_at {bterm master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Drops the constant that the RTL ties to a scan output, and the tie cell if it drives nothing else.
proc free_output {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

set core_flops [clock_domain core_clk]
set feedback_flops [clock_domain fb_clk]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $core_flops] + [llength $feedback_flops] != $scan_flops} {
    utl::error FLW 941 "[llength $core_flops] core_clk and [llength $feedback_flops] fb_clk flip-flops of $scan_flops scan flip-flops"
}

set chains {}
set chain_count 8
set scan_length [expr {($scan_flops + $chain_count - 1) / $chain_count}]
set core_order [serpentine $core_flops $strip]
set fill [expr {$scan_length - [llength $feedback_flops]}]
if {$fill < 0} {
    utl::error FLW 943 "[llength $feedback_flops] fb_clk flip-flops do not fit one chain of $scan_length"
}
set feedback_chain [concat [serpentine $feedback_flops $strip] [lrange $core_order 0 [expr {$fill - 1}]]]
set core_order [lrange $core_order $fill end]
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_order] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $feedback_chain

# A chain must not end on a synchronizer's first stage, so an end flip-flop whose data
# come from the other clock domain trades places with its predecessor.
set domain {}
foreach inst $core_flops {
    dict set domain [$inst getName] core_clk
}
foreach inst $feedback_flops {
    dict set domain [$inst getName] fb_clk
}

proc crosses {inst domain} {
    set own [dict get $domain [$inst getName]]
    foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm eq "NULL"} continue
        set owner [[$iterm getInst] getName]
        if {[dict exists $domain $owner] && [dict get $domain $owner] ne $own} {
            return 1
        }
    }
    return 0
}

set chain_index 0
foreach flops $chains {
    if {[crosses [lindex $flops end] $domain]} {
        lset chains $chain_index [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    incr chain_index
}

# STITCH
set chain_index 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]

    set input_buffer [port_buffer_at $scan_in $port_buffer scan_in_buffer$chain_index]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set previous [new_net scan_chain${chain_index}_in]
    [$input_buffer findITerm Y] connect $previous

    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net [$inst getName]_scan]
        }
        set previous [$output getNet]
    }

    set port_net [$scan_out getNet]
    free_output $port_net
    set output_buffer [port_buffer_at $scan_out $port_buffer scan_out_buffer$chain_index]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm Y] connect $port_net

    utl::info FLW 942 "scan chain $chain_index: [llength $flops] flip-flops"
    incr chain_index
}
