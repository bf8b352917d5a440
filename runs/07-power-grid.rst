Power grid density
==================

The flow's own analysis of the first routed database read 9.4% of drop on VDD
against the 3% limit, so we took the grid apart on the database after the clock
tree (commit 86ae799, the first one with the packed accumulator ring) before
routing anything else. Each trial rips the grid up, builds it again from a
changed copy of flow/power_grid.tcl, and runs the flow's own static analysis
(analyze_power_grid at SS, 0.63 V, every M7 node a source, OpenSTA's default
activity, 182 mW in all, of which 9 mW is the SRAMs' typical-only figure).
These are estimates for comparing grids. The sign-off figure comes from the
workload run and the assumed top-grid sources.

Cause
-----

The drop was worst along the east edge and over the fabric (x above 90 um,
y from 60 to 180 um), and it barely moved when the M7 straps were doubled.
The rails are minimum width (0.018 um, 70 ohm/um on M1 and 46 on M2), so the
distance between M5 straps decides the drop. The original M5 straps were 5.4 um
apart and the last pair stood 5.2 um short of the east edge, where the lane
registers and DAC port buffers switch every cycle.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - M5 pitch (um)
     - M6 pitch (um)
     - M7 pitch (um)
     - Worst VDD drop (mV)
   * - first grid
     - 5.4, from the west edge
     - 5.4
     - 10.8
     - 61.7
   * - A
     - 5.4, centred
     - 5.4
     - 10.8
     - 53.1
   * - C
     - 5.4, centred
     - 5.4
     - 5.4
     - 50.8
   * - B
     - 2.7, centred
     - 5.4
     - 10.8
     - 24.6
   * - D
     - 1.8, centred
     - 5.4
     - 10.8
     - 21.3
   * - E
     - 2.7, centred
     - 2.7
     - 10.8
     - 18.3
   * - G (taken)
     - 2.7, centred
     - 2.7
     - 5.4
     - 13.5
   * - F
     - 1.8, centred
     - 2.7
     - 5.4
     - 10.8

We took G. F gains 2.7 mV more but takes a fifth of the M5 tracks, where the
clock tree and most vertical signals run. G takes 14% of M5, 25% of M6 and 29%
of M7.

Not checked here
----------------

Routability of the denser grid is judged at global routing of the next run.
The trials read only VDD; VSS has the same straps.
