Outline at 53%, scan clock balance and lane cells
=================================================

Run 09 took the frozen RTL through the new outline and the changed tree stage
to a routed database (flow files of commit 0ae1dd3, work folder
build/flow-r09), to judge them before the closing run. The fan-out limit and
the incremental ECO stage came later and are not in it.

Outline
-------

The outline now follows from run 08's placed area with the tree (17,361 um²)
over 53%. Rounding the row count up to the next one that keeps the SRAM pins
on the M4 tracks gave 828 rows and a die of 33,849 um², over the outline's
33,800, so the floorplan takes the nearest such row count instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - core (um)
     - 151.524 x 227.880
     - 147.798 x 221.400
   * - die_area_um2
     - 35,353.5
     - 33,524.6
   * - die height over width
     - 1.497
     - 1.491
   * - placed utilization before the tree
     - 48.0%
     - 50.6%
   * - global route usage, overflow
     - 17.3%, 0
     - 18.3%, 0
   * - routed utilization (own script)
     - 50.28%
     - 51.80%

The band, its three channels of 14.0 um and the pin edges passed the
floorplan check, and the placement picture showed the band flush with the
north edge and the datapath below it. Routed utilization is 51.80%, below the
53% within one point that our check now holds. The outline's area counted
run 08's 7,545 hold buffers on the scan links, and the tree stage of this run
leaves out about 5,300 of them (below), which is 1.2 points of the core.

Scan clock
----------

In shift mode the two trees were 99.2 ps (SS) and 69.9 ps (FF) apart at their
mean scan_clk arrivals. A trial chain of four SLVT buffers gave 14.4 ps and
9.5 ps a cell, and seven cells, sized for equal and opposite errors, left the
trees -2.1 ps and +5.4 ps apart:

::

    [INFO FLW-0991] scan_clk: core tree later than feedback tree by 99.2 ps at SS, 69.9 ps at FF
    [INFO FLW-0993] scan_clk delay cell BUFx2_ASAP7_75t_SL: 14.4 ps at SS, 9.5 ps at FF, 7 cells
    [INFO FLW-0994] scan_clk balanced with 7 cells: core tree later by -2.1 ps at SS and 5.4 ps at FF

The own clock check after global routing gave a scan_clk skew over both trees
of 36.3 ps at SS and 38.8 ps at FF, against 133.7 ps and 99.6 ps in run 08
(extracted). The hold repair in shift mode then found 76 endpoints, all at the
feedback input registers, whose inputs count from scan_clk's mean arrival:

::

    [INFO FLW-0995] shift mode worst hold -51.2 ps before repair
    [INFO FLW-0996] shift mode worst hold 5.0 ps after repair, 76 cells added

Hold buffers
------------

Run 08's tree stage put 7,545 hold buffers (all BUFx2 RVT) into the design,
6,653 of them in series on scan links: 4,997 links got one, 729 got two or
more. The cause is the flow's hold margin of 20 ps, not clock skew. On one
leaf, a link from QN to the next SI has 28.8 to 32.8 ps of clock-to-QN at FF
against a requirement of about 33 ps (8 ps uncertainty, 20 ps margin and
about 5 ps of SI hold time), so about half of the links fell a few ps short
of the margin while meeting sign-off's check by 15 to 26 ps. A typical link,
u_fabric/z[19] to z[17] on one leaf, had 17.5 ps of slack before repair and
still got a buffer. Only 339 links (4%) missed hold outright before repair,
all of them between two leaves, the worst (-20.3 ps) from an ungated leaf into
a gated one (u_basis0/b5[12] to u_adapt/feedback_pair[29]), where clock
reconvergence pessimism removal credits only 3.6 ps. Another scan output pin
would not help, since every scan flip-flop of the kit has QN only, and
re-stitching within leaves would have saved about 2,000 buffers at 20 ps.

The tree stage therefore repairs hold in two passes: the functional paths at
20 ps with the SI pins left out, then every endpoint at 5 ps, which touches
only the scan links. Repair after global routing keeps 5 ps.

.. list-table::
   :header-rows: 1

   * - Repair
     - Run 08
     - Run 09
   * - after the tree, functional paths (20 ps)
     - 7,545 (one pass)
     - 1,493
   * - after the tree, scan links (5 ps)
     - in the above
     - 711
   * - shift mode after the tree
     - none
     - 76
   * - after global routing
     - 366
     - 120
   * - in the routed database
     - 7,911
     - 2,400

Routing
-------

The first detailed route was killed by the kernel at 42 minutes, in its
second pass, when another job on the machine took memory (peak 25.8 GB for the
router). The second took 45 minutes and reached zero violations. The flow's
extraction then read setup +14.7 ps at SS and hold -4.9 ps at FF on eight
scan links (u_capture/jac2_wd[10] SI worst).

Sign-off before the ECO
-----------------------

``signoff run signoff/kawarau_dpd.toml -D layout=build/flow-r09`` (report in
build/signoff/r09):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - error: the scan clock chain's nets had the names of their cells
       (scan_clock_delayN), which yosys refuses in the netlist
   * - parasitics
     - 6 nets of that chain partly annotated, for the same reason
   * - electrical
     - fan-out: 241 pins over the SDC's new limit of 32, which this run was
       built without (place5353/Y 98 loads); slew 327 ps at FF on
       u_adapt/_06554_/B, 24 pins over 320
   * - slack
     - hold -4.9 ps at FF in func and shift on eight scan links; lane output
       setup -0.4 ps at SS on dac2_data[14] (hold +5.2 ps at SS, FF +9.5 and
       +11.6 ps)
   * - lock, design, size, placement, grid, lvs, coverage, corners, macros,
       bench, routing
     - pass

The closing run has the renamed nets, the fan-out limit and the ECO stage for
the scan link hold misses. The lane window at SS is 4.8 ps wide in all (setup
plus hold), against 8 ps in run 08, though now centred between SS and FF
(FF +9.5/+11.6 ps); lane 2 sets the setup side at both corners.
