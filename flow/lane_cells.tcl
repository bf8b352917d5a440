# LANE CELLS
# Each DAC data pin is driven by its port buffer, which an inverter drives from the
# lane register's QN. The cells are found from the pins back, lane by lane.
proc driver_instance {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 975 "net [$net getName] has no driving cell"
}

proc lane_cells {} {
    set block [ord::get_db_block]
    set lanes [dict create]
    foreach lane {0 1 2 3} {
        set registers {}
        set inverters {}
        set buffers {}
        for {set bit 0} {$bit < 16} {incr bit} {
            set port [$block findBTerm "dac${lane}_data\[$bit\]"]
            set buffer [driver_instance [$port getNet]]
            set inverter [driver_instance [[$buffer findITerm A] getNet]]
            set register [driver_instance [[$inverter findITerm A] getNet]]
            if {![string match BUF* [[$buffer getMaster] getName]]
                || ![string match INV* [[$inverter getMaster] getName]]
                || ![string match SDFH* [[$register getMaster] getName]]} {
                utl::error FLW 976 "dac${lane}_data\[$bit\] is not driven by a register, an inverter and a port buffer"
            }
            lappend registers $register
            lappend inverters $inverter
            lappend buffers $buffer
        }
        set delay [$block findInst u_output/u_lane_clock$lane/u_delay]
        if {$delay eq "NULL"} {
            utl::error FLW 977 "lane $lane has no delay cell"
        }
        dict set lanes $lane [dict create registers $registers inverters $inverters buffers $buffers delay $delay]
    }
    return $lanes
}
