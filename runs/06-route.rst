First routed database
=====================

``make final`` from the database of run 04, with the flow files of commit
4304d26 and the clock-check options of the commit that adds this record. The
RTL is unchanged since b38a1a8.

Detailed routing
----------------

Detailed routing took 92 minutes on 8 threads and 57 iterations, from 17,521
violations after the first pass down to two, which remain::

    violation type: Metal Spacing
        srcs: net:cap_fb0_q\[0\] inst:u_cap_fb1/u_ram  on Layer M4
    violation type: Metal Spacing
        srcs: net:cap_in0_q\[0\] inst:u_cap_in1/u_ram  on Layer M4

Both are the lowest read-data pin (rd_out[0], 48 nm above the macro's lower
edge) of an upper SRAM in a stacked pair, whose lower neighbour's M4
obstruction abuts it. The fix is either a small gap between the stacked
macros in the floorplan, or an ECO that reroutes the two nets onto the pin
from the channel side. Neither was done in this run.

Wire: 413,862 um and 712,203 vias, no signal above M7.

Timing with the flow's extraction
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Total
   * - setup at SS
     - +18.5 ps
     - 0
   * - hold at SS
     - +12.1 ps
     - 0
   * - setup at FF
     - +209.9 ps
     - 0
   * - hold at FF
     - **-2.0 ps**
     - -2.0 ps

These are the flow's figures with its own parasitics, read for each corner
on its own; the sign-off run extracts afresh and was not run on this database.

Cells
-----

74,954 standard cells without taps and fill (8,211 scan flip-flops, 11,171
timing-repair buffers, 937 clock buffers and inverters, 2 clock gates), 5,183
taps and 112,958 fill cells, 33,112 um2 in all with the fill.

Not run on this database
------------------------

The whole sign-off command (timing at SS, TT and FF in both modes with its own
extraction, power, IR drop, DRC, LVS, antenna), the scan shift simulation on
the final netlist, and an ECO for the two spacing violations and the 2 ps hold
miss at FF.

Own checks on this database
---------------------------

With the flow's extracted parasitics (6_final.spef) at SS: core_clk insertion
274.6 ps and skew 60.4 ps, fb_clk 126.1 ps and 7.6 ps (clock_skew PASS); every
lane's data edges within -5.6 to +0.9 ps of its lane clock, lane to lane
5.3 ps (lane_skew PASS). The 104.6 ps of core_clk skew after the tree came
from wire estimates and is gone once the wires are extracted. SLVT share
23.6%, utilization 50.4% (10,225 um2 of cells, 151 um2 of taps, 7,022 um2 of
macros in 34,517 um2), latency 13 registers on every combiner-to-DAC path
(longest 14, through the memory tap), all PASS. At FF: core_clk 188.1 ps and 53.0 ps, fb_clk
79.7 ps and 7.6 ps, lanes within -1.7 to +2.5 ps, lane to lane 3.6 ps, all
PASS.

Further misses seen on this database
------------------------------------

- The scan_mode net has a slew of 618 ps against the 320 ps limit at the
  clock-mux and lane forwarding-cell pins. The clock muxes were moved beside
  their clock pins, which stretched that net across all four edges; it needs a
  buffer on each branch.
- The flow's own IR analysis, with its default sources and not the sign-off
  sources at the assumed top grid, reads 9.4% on VDD and 9.2% on VSS against
  the 3% limit. The grid is not judged until the sign-off run.
- The FF hold miss is at u_jac2/u_ram/wd_in[111].
- The two flow-only exceptions (no setup check from scan_en, the lane data pins
  held out of repair) reach 6_final.sdc but not the SDC that sign-off reads.
