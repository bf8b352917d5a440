# CLOCK WIRES
# The tree is routed on M5 and above, so its wires are estimated as M5 and not at
# the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

source flow/lane_cells.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# CLOCK MULTIPLEXERS
# The placer pulls both clock muxes toward the scan_clk buffer that they share, and
# the tree builder moves them to the middle of their sinks, which leaves a long
# unbuffered wire on the port and on the weak mux output. Each mux is placed beside
# its own functional clock pin and locked while the tree is built, so that the 1 GHz
# clock leaves the pin through the tree's buffers, and the 100 MHz scan clock takes the
# long wire instead. This took 34 ps off core_clk's insertion delay.
proc place_beside_port {mux_name port_name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    foreach inst [$block getInsts] {
        if {[string match $mux_name/* [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
place_beside_port u_core_clock_mux core_clk
place_beside_port u_fb_clock_mux fb_clk

# LANE BITS AT THEIR PINS
# The placer can pull a lane register and its data inverter away from the port buffer
# along the scan chain and the scan enable tree. In run 13's placement the register and
# inverter of dac2_data[14] stood 16 um north of the port buffer, and that bit reached
# its pin 10 ps after the lane's other bits at SS. A register or inverter more than
# LANE_BIT_MAX_DISTANCE_UM from its port buffer is set beside it, in the buffer's row,
# before legalization.
proc place_lane_bits {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {$::env(LANE_BIT_MAX_DISTANCE_UM) * $micron}]
    set moved 0
    dict for {lane cells} [lane_cells] {
        foreach register [dict get $cells registers] inverter [dict get $cells inverters] \
            buffer [dict get $cells buffers] {
            lassign [$buffer getLocation] x y
            foreach inst [list $register $inverter] offset {2.4 0.8} {
                lassign [$inst getLocation] inst_x inst_y
                if {abs($inst_x - $x) + abs($inst_y - $y) <= $limit} continue
                $inst setLocation [expr {$x - round($offset * $micron)}] $y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
    utl::info FLW 978 "$moved lane cells moved beside their port buffers"
}
place_lane_bits
detailed_placement
set ::clock_muxes {}
foreach inst [$block getInsts] {
    if {[string match u_*_clock_mux/u_cell [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend ::clock_muxes $inst
    }
}

# LANE CELLS
# The lane registers are set to LANE_REGISTER, and the data inverters, data port buffers, delay
# and forwarding cells and lane clock port buffers to the cells that centre the lane
# window at SS and FF together, as the plan allows for these cells. With SLVT cells on
# both sides, clock and data scale alike from SS to FF: the LVT clock cells of the first
# routed database left 8 ps of total margin at SS. A smaller data inverter driving a
# stronger port buffer narrows the spread between the rising and falling data edges at
# the pins. Every lane cell but the registers is held. The registers stay free, since
# hold repair must reach their SI pins, which the scan chains thread through, and a held
# register stops it (RSZ-3009).
proc swap_lane_cell {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 973 "no cell $master_name for [$inst getName]"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $master
}
set lanes [lane_cells]
set ::lane_register_masters [dict create]
dict for {lane cells} $lanes {
    foreach inst [dict get $cells registers] {
        swap_lane_cell $inst $::env(LANE_REGISTER)
        dict set ::lane_register_masters $inst [$inst getMaster]
    }
    foreach inst [dict get $cells inverters] {
        swap_lane_cell $inst $::env(LANE_DATA_INVERTER)
        $inst setDoNotTouch 1
    }
    foreach inst [dict get $cells buffers] {
        swap_lane_cell $inst $::env(LANE_DATA_PORT_BUFFER)
        $inst setDoNotTouch 1
    }
    set delay [dict get $cells delay]
    swap_lane_cell $delay $::env(LANE_DELAY_CELL)
    $delay setDoNotTouch 1
    set forward [$block findInst u_output/u_lane_clock$lane/u_forward]
    if {$forward eq "NULL"} {
        utl::error FLW 974 "lane $lane has no forwarding cell"
    }
    swap_lane_cell $forward $::env(LANE_FORWARD_CELL)
    $forward setDoNotTouch 1
    set buffer [$block findInst lane_clock_buffer$lane]
    swap_lane_cell $buffer $::env(LANE_CLOCK_PORT_BUFFER)
    $buffer setDoNotTouch 1
}
utl::info FLW 970 "lane cells of four lanes set"
detailed_placement

# SINKS HUNG ON LATER
# The SRAM clock gates and each lane's registers and delay cell leave the clock nets
# during tree synthesis. The tree builder would put the SRAMs on a tree of their own,
# and the lane cells get a leaf net of their own per lane after the tree is built. Each
# SRAM's gate takes the place of its leaf buffer after the tree is built.
#
# The flip-flops of a leaf gate join the gate's own clock net while the tree is built,
# so that the tree is the one that all registers had without the gates, and the gate
# takes the place of their leaf buffer afterwards. Behind a gate the tree builder would
# add a buffer level of its own.
proc gate_kind {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return sram
        }
        if {![string match SDF* [$master getName]]} {
            return unit
        }
        incr flops
    }
    if {$flops > $::env(LEAF_GATE_MAX_SINKS)} {
        return unit
    }
    return leaf
}

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

set clock_net [$block findNet clk]
set ::sram_gates {}
set ::leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set kind [gate_kind $inst]
    if {$kind eq "sram"} {
        lappend ::sram_gates $inst
        move_pin [$inst findITerm CLK] NULL
    } elseif {$kind eq "leaf"} {
        set clock_pin [$inst findITerm CLK]
        set root_net [$clock_pin getNet]
        set gated_net [[$inst findITerm GCLK] getNet]
        set flops {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend flops $iterm
            }
        }
        foreach iterm $flops {
            move_pin $iterm $root_net
        }
        move_pin $clock_pin NULL
        lappend ::leaf_gates [list $inst $gated_net $flops]
    }
}
if {[llength $::sram_gates] != 7} {
    utl::error FLW 972 "[llength $::sram_gates] SRAM clock gates instead of seven"
}
utl::info FLW 975 "[llength $::leaf_gates] leaf clock gates leave the tree"
set ::lane_clock_pins {}
dict for {lane cells} $lanes {
    set pins {}
    foreach inst [concat [dict get $cells registers] [dict get $cells delay]] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $clock_net} {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] != 17} {
        utl::error FLW 971 "lane $lane has [llength $pins] clock pins on clk instead of 17"
    }
    foreach iterm $pins {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $held
    }
    lappend ::lane_clock_pins $lane $pins
}
