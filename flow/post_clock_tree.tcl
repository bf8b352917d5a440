source flow/lane_cells.tcl
set block [ord::get_db_block]

# REGISTER TREE
# The nets of an ungated tree, from its clock mux down through its buffers.
# A leaf net drives register clock pins, and each net's parent is the net in front of
# its driver. The tree builder's dummy loads are buffers with an open output.
proc register_tree {mux_name} {
    set block [ord::get_db_block]
    set parent [dict create]
    set leaves {}
    set pending [list [[[$block findInst $mux_name] findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                dict set parent $output $net
                lappend pending $output
            } elseif {[string match SDF* $master_name]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return [list $parent $leaves]
}

proc center_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# The net that feeds the leaf buffer nearest to the location, or the net above that
# for levels_up 1.
proc leaf_source {tree location levels_up} {
    lassign $tree parent leaves
    lassign $location x y
    set nearest ""
    set nearest_distance 0
    foreach net $leaves {
        set driver [driver_instance $net]
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set source [dict get $parent [[$nearest findITerm Y] getNet]]
    for {set level 0} {$level < $levels_up} {incr level} {
        set source [dict get $parent $source]
    }
    return [list $source [$nearest getMaster]]
}

# Gives the pins a leaf buffer of their own at the given place.
proc hang_on_new_leaf {pins name tree location levels_up} {
    set block [ord::get_db_block]
    lassign [leaf_source $tree $location $levels_up] source master
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    lassign $location x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 980 "[llength $pins] clock pins on ${name}_buffer, fed from [$source getName]"
}

# Puts a clock gate in the place of a leaf buffer: its clock pin joins the given net.
proc hang_gate {gate master_name source location} {
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $gate swapMaster [[ord::get_db] findMaster $master_name]
    [$gate findITerm CLK] connect $source
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setDoNotTouch $held
    lassign $location x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 983 "[$gate getName] as $master_name, fed from [$source getName]"
}

# Beside an SRAM's clock pin, outside the macro on the pin's side.
proc beside_pin {iterm} {
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set width [[[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)] getWidth]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {[$macro xMin] - $width - 500}]
    } else {
        set x [expr {[$macro xMax] + 500}]
    }
    return [list $x [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

foreach inst $::clock_muxes {
    $inst setPlacementStatus PLACED
}

# SINKS HUNG ON THE TREE
# Each lane's registers and delay cell share a leaf at the depth of every other register.
# An SRAM's pin lies up to 40 um inside the band, so its gate stands at the pin and is
# fed from one level higher, which takes the wire to it out of the SRAM's latency. A leaf
# gate stands at the middle of its flip-flops in the place of a leaf buffer, so its
# flip-flops sit at the depth of the ungated ones.
set tree [register_tree u_core_clock_mux/u_cell]
foreach {lane pins} $::lane_clock_pins {
    hang_on_new_leaf $pins lane_clock_leaf$lane $tree [center_of $pins] 0
}
foreach gate $::sram_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin $iterm
        }
    }
    set location [beside_pin $pin]
    lassign [leaf_source $tree $location 1] source
    hang_gate $gate $::env(SRAM_GATE_CELL) $source $location
}

# LEAF GATES
# Each leaf gate is fed from the net above the leaf buffer that took most of its
# flip-flops, and stands at their middle. Leaf buffers left without a load go.
set emptied {}
foreach entry $::leaf_gates {
    lassign $entry gate gated_net flops
    set count [dict create]
    foreach iterm $flops {
        dict incr count [[$iterm getNet] getName]
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set leaf_net [$block findNet $leaf_name]
    set leaf_buffer [driver_instance $leaf_net]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        utl::error FLW 984 "[$gate getName]: its flip-flops sat on $leaf_name, not behind a leaf buffer"
    }
    set source [[$leaf_buffer findITerm A] getNet]
    foreach iterm $flops {
        set net [$iterm getNet]
        move_pin $iterm $gated_net
        lappend emptied $net
    }
    hang_gate $gate $::env(LEAF_GATE_CELL) $source [center_of $flops]
}
set removed 0
foreach net [lsort -unique $emptied] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set buffer [driver_instance $net]
    if {$loads == 0 && [string match BUF* [[$buffer getMaster] getName]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
}
utl::info FLW 985 "[llength $::leaf_gates] leaf gates hung, $removed leaf buffers left without a load removed"

# LANE NETS
# Each lane register's QN also feeds the next SI of its scan chain. That branch gets a
# buffer of its own, which leaves the QN net to the data path alone, and hold repair of
# the chain works behind the buffer: on the shared net it stopped with RSZ-3009. The
# nets of the lane data path are then held, so that repair leaves the window as matched.
set lanes [lane_cells]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {lane cells} $lanes {
    set bit 0
    foreach register [dict get $cells registers] inverter [dict get $cells inverters] {
        set data_net [[$register findITerm QN] getNet]
        set chain_pins {}
        foreach iterm [$data_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
                lappend chain_pins $iterm
            }
        }
        if {[llength $chain_pins]} {
            set buffer [odb::dbInst_create $block $scan_buffer lane_scan_buffer${lane}_$bit]
            set chain_net [odb::dbNet_create $block lane_scan${lane}_$bit]
            foreach iterm $chain_pins {
                $iterm disconnect
                $iterm connect $chain_net
            }
            [$buffer findITerm A] connect $data_net
            [$buffer findITerm Y] connect $chain_net
            lassign [$register getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        $data_net setDoNotTouch 1
        incr bit
    }
    foreach inst [concat [dict get $cells inverters] [dict get $cells buffers]] {
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
global_connect

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
# The flow keeps scan_en free, as from the floorplan on, so that its net stays
# buffered and the chains' SI paths get hold repair. Sign-off holds it at 0.
unset_case_analysis [get_ports scan_en]
# scan_en changes only between the modes, in which sign-off holds it constant, so the
# flow gives its 8,000-load net no setup check at 1 GHz and repairs it for hold only.
set_false_path -setup -from [get_ports scan_en]
# The lane window is a same-edge check against a generated clock, whose latency mixes
# the corners when both are loaded, which made repair chase 170 ps at the lane pins
# that one corner at a time does not show. The flow leaves the lane pins out of repair,
# the fixed lane cells hold the window, and it is checked one corner at a time.
set_false_path -to [get_ports {dac0_data[*] dac1_data[*] dac2_data[*] dac3_data[*]}]

# SCAN_MODE NET
# The clock muxes and lane forwarding cells stand beside their clock pins on all four
# edges, so the scan_mode net spans the block (618 ps of slew in the first routed
# database, against 320). Under case analysis it is a constant, whose slew repair does
# not see, so its design rules are repaired with the case lifted, and then set again.
# Repair can't put a buffer in front of the held lane cells, so each of them gets its
# own buffer beside it first.
set scan_mode_net [$block findNet scan_mode]
set scan_mode_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set count 0
foreach iterm [$scan_mode_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![$inst isDoNotTouch]} continue
    set buffer [odb::dbInst_create $block $scan_mode_buffer scan_mode_buffer$count]
    set net [odb::dbNet_create $block scan_mode_held$count]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
    [$buffer findITerm A] connect $scan_mode_net
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
}
utl::info FLW 982 "$count held scan_mode loads buffered"
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

source flow/scan_clock_balance.tcl

# REPAIR
# A scan link between two registers on one leaf meets hold by 15 to 26 ps at FF without
# help, so the functional hold margin gave about half of the 8,211 links a buffer (7,545
# hold buffers in the first routed database, for shift alone). Functional paths are
# repaired with the flow's margin first, while the SI pins are left out, and the scan
# links then with a margin of their own.
estimate_parasitics -placement
set si_pins {}
foreach pin [get_pins -hierarchical */SI] {
    if {[string match SDF* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
        lappend si_pins $pin
    }
}
set_false_path -hold -to $si_pins
repair_timing_helper
unset_path_exceptions -hold -to $si_pins
repair_timing -hold -setup_margin 0 -hold_margin $::env(SCAN_HOLD_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose

# Repair must have left the lane registers as they were set before the tree.
dict for {inst master} $::lane_register_masters {
    if {[$inst getMaster] ne $master} {
        utl::error FLW 981 "repair changed [$inst getName] to [[$inst getMaster] getName]"
    }
}
estimate_parasitics -placement
source flow/stage_report.tcl
