# LANE PORTS
# buffer_ports leaves the lane clock ports alone, since their drivers are dont_touch,
# but buffers every data bit. Each lane clock gets the same port buffer as its data,
# so that clock and data leave the block through the same cell, and all 68 port
# buffers are then held as they are.
set block [ord::get_db_block]
set lane_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach lane {0 1 2 3} {
    set port [$block findBTerm "dac_lclk\[$lane\]"]
    set port_net [$port getNet]
    set driver [[lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set buffer [odb::dbInst_create $block $lane_buffer lane_clock_buffer$lane]
    set clock_net [odb::dbNet_create $block lane_clock$lane]
    $driver setDoNotTouch 0
    [$driver findITerm Y] disconnect
    [$driver findITerm Y] connect $clock_net
    $driver setDoNotTouch 1
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $port_net
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - [$lane_buffer getWidth]}] [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$lane_buffer getHeight])}]
    $buffer setPlacementStatus PLACED
}

set lane_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match dac* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
            incr lane_buffers
        }
    }
}
if {$lane_buffers != 68} {
    utl::error FLW 960 "$lane_buffers of 68 lane ports have a port buffer"
}
