Run 13: first closing run of release 1.1, stopped for a lane bit
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 9623ef6
beside the project, with its build/ linked to an empty folder. It was meant as
release 1.1's closing run. It was read at each stage, and stopped in the ECO
stage's routing, after the lane table of its tree stage showed one DAC bit
10 ps late. Its sign-off command did not run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - 8,212 scan flip-flops; core 146.286 x 220.590 um; 45 spare islands
       with 747 cells, 72 of them flip-flops, in 90.5 um², every unit's
       cells within 18.4 um of an island; eight chains of 1,035 or 1,036
       flip-flops
   * - tree
     - 34 leaf clock gates in the place of leaf buffers; 2,058 + 1,034 hold
       buffers (functional, scan links), against 1,537 + 690 in run 11;
       setup +0.9 ps at SS, hold +4.6 ps at FF (flow's estimate)
   * - global route
     - no overflow; setup +4.0 ps at SS, hold +5.0 ps at FF (estimated)
   * - detailed route
     - 0 violations in 77 minutes with another run's placement beside it,
       peak 25.9 GB
   * - final (flow's extraction)
     - setup +10.7 ps at SS, hold -2.2 ps at FF
   * - ECO, before routing
     - shift: 36 hold buffers (85 in run 11); func: 3 slew buffers and 326
       hold buffers; 368 cells added and 1,805 nets to route. The routing of
       the ECO was not run.

The lane bit
------------

The lane table (scripts/lane_skew.tcl) on the tree stage's database, with
parasitics estimated from placement, gave each lane's data edges against its
lane clock's matching edge:

::

    SS     0            -2.2          0.1          366.7
    SS     1            -1.6          1.7          382.9
    SS     2            -2.7         10.3          385.5
    SS     3            -2.1          1.2          384.2

Only dac2_data[14] was late: 10.3 ps at SS, where every other bit lay between
-2.7 and +1.7 ps. Its register (u_output/lane_q[46]) and data inverter stood
16 um north of its port buffer, so the inverter drove 3.38 fF of wire
(0.65 fF on dac2_data[13]), 17.3 ps against 9.1 ps. Global placement had put
them there: the register's scan enable net is shared with fabric registers
15 to 35 um further north, and its QN leads the chain to lane_q[7], 7 um
north. The port timing
through that bit, with the SDC's derates and the same estimated parasitics,
read -2.6 ps of setup at SS. Release
1.0 had the window's setup side at +5.6 ps with its latest bit at +2.3 ps, so
sign-off would have failed the lane or met it by a few tenths of a
picosecond. The lane cells are held and the ECO stage does not reach them.

Commit 8105a5e therefore sets a lane register or inverter that is more than
5 um from its port buffer beside the buffer, in its row, before the tree is
built (flow/clock_tree.tcl, LANE_BIT_MAX_DISTANCE_UM), and the chain buffer
of the lane register follows the register. On this run's tree database, with
the same two cells moved and legalized, lane 2 was -2.6 to +0.7 ps at SS and
-2.1 to +0.3 ps at FF. The same run without the chain buffer moved read
+13.7 ps: the QN wire then crossed the same 16 um.

Lane 0 is fed from another leaf net of the core tree than lanes 1 to 3
(FLW-0980), so its clock reaches the pin about 16 ps earlier at SS. The
specification allows 80 ps between lanes; each lane's window is checked
against its own clock.

Why the run stopped
-------------------

Run 14, of commit 8105a5e, reached detailed routing while this run routed,
and two detailed routes do not fit in the machine's memory together. Run 14
waited (SIGSTOP) until this route ended, and this run's ECO routing was then
stopped for good so that run 14 could finish. Nothing of this run is
released.
