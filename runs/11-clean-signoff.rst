Run 11: closing run from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 846a997
beside the project, with its build/ linked to an empty folder. It went through
every stage of the flow, the ECO stage, the sign-off command, the own checks,
the hand-off views with their check and the lane table, and ended with exit 0
after 2 hours 45 minutes. No file was changed and no stage was run by hand in
between.

The commit brings three changes over run 10:

- The outline is taken from run 10's routed area of the frozen RTL (17,015 um²,
  after the two-pass hold repair) over 0.53, with a core margin of 1.89 um that
  keeps the die within the specification's die area. Run 10's outline was sized
  from run 08's area, which counted about 5,000 more hold buffers, and left the
  design at 52.00% (see the specification, RTL freeze and outline).
- The ECO stage routes in a session of its own and compares nets pin by pin.
- The shift-mode clock check has its own bad input (scan clock balance chain
  bypassed).

Before the run, the new ECO stage ran on run 10's routed database. It made the
same repair as the committed one in run 10 (247 cells, 1,470 nets) and routed it
to 0 violations in 22.6 minutes, with the router's peak at 24.3 GB. A variant
placed with the new outline passed the floorplan check at 51.4% before the tree,
and ``signoff run --early`` on it passed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - 13 minutes; core 146.286 x 220.590 um (817 rows), die 33,670 um² at 1.495
   * - tree
     - scan_clk gap 121.7/82.6 ps (SS/FF) closed to -9.6/+0.8 ps with 9 cells;
       1,537 + 690 hold buffers (functional, scan links); shift mode -66.4 to
       +5.0 ps with 100 cells
   * - global route
     - no overflow, 18.1% usage; setup +0.4 ps at SS, hold +4.8 ps at FF
       (estimated), 113 hold buffers
   * - detailed route
     - 0 violations in 44 minutes, peak 25.2 GB
   * - final (flow's extraction)
     - setup +11.4 ps at SS, hold -1.3 ps at FF
   * - ECO
     - shift: 85 hold buffers; func: 3 slew nets (5 buffers) and 220 hold
       buffers at 8 ps; 1,610 nets routed again (993 of them for a pin across
       a routing window edge), 0 violations in 22.5 minutes; setup +11.4 ps at
       SS, hold +7.9 ps at FF

ECO lines:

::

    [INFO RSZ-0032] Inserted 85 hold buffers.
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 220 hold buffers.
    [INFO FLW-0877] ECO: 993 unchanged nets meet a pin across a routing window edge and are routed again
    [INFO FLW-0875] ECO: 310 cells added, 0 resized, 0 removed, 1610 nets to route
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 313 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kawarau_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed in the same make run:

::

    PASS reset_xcheck
    PASS scan_shift
    PASS slvt_share
    PASS utilization
    PASS latency_check
    PASS clock_skew          (func and shift, SS and FF)
    PASS lane_skew           (SS and FF)
    PASS abstract_check      (SS, TT and FF)
    table written to runs/lane_skew.csv

The logs of the skew and lane checks show that each read the sign-off SPEF of
its corner (build/signoff/kawarau_dpd/parasitics/SS.spef and FF.spef), so their
figures are on sign-off's extraction. At 846a997 a missing SPEF would have made
them fall back to parasitics estimated from placement and still pass.

``make own-check-faults`` on the run's tree database gave each of its eight bad
inputs a failing verdict (PASS own-check-faults), and ``make
abstract-check-faults`` on the run's views each of its three.

Release
-------

After the make run, ``signoff run signoff/kawarau_dpd.toml --release`` ran on
the same routed database in the same clone, with runs/signoff.csv as the run
had written it:

::

    SIGNOFF PASS kawarau_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is commit 846a997.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10 (9d161b8)
     - Run 11 (846a997)
   * - verdict
     - OPEN (slack and electrical pending)
     - FAIL in the make run, PASS on a second sign-off run
     - PASS in the make run
   * - setup, worst (sign-off)
     - -0.5 ps, SS
     - +5.0 ps, SS, dac0_data[2]
     - +5.6 ps, SS, dac2_data[14]
   * - hold, worst
     - -62.2 ps, shift FF
     - +5.0 ps
     - +2.3 ps, shift FF, fb_data[10]
   * - lane window, setup/hold at SS
     - -3.2/+11.2 ps
     - +5.0/+5.4 ps
     - +5.6/+4.7 ps
   * - lane window, setup/hold at FF
     - +6.1/+18.8 ps
     - +12.1/+12.7 ps
     - +13.1/+11.4 ps
   * - slew, fan-out
     - 356 ps, 98
     - 281 ps, 32
     - 289 ps, 32
   * - core_clk insertion, skew, SS (own)
     - 249.8 ps, 40.3 ps
     - 275.4 ps, 57.8 ps
     - 251.0 ps, 34.7 ps
   * - fb_clk insertion, skew, SS (own)
     - 123.7 ps, 5.6 ps
     - 117.7 ps, 5.9 ps
     - 121.7 ps, 8.2 ps
   * - scan_clk skew over both trees, SS/FF
     - 133.7/99.6 ps
     - 57.8/53.2 ps
     - 44.7/34.9 ps
   * - lane table, window and lane to lane, SS
     - 10.8 ps, 5.0 ps
     - 3.4 ps, 3.1 ps
     - 3.6 ps, 3.1 ps
   * - IR drop VDD/VSS, power
     - 0.44%/0.64%, 79.96 mW
     - 0.73%/0.47%, 79.36 mW
     - 0.69%/0.45%, 79.34 mW
   * - cell area, utilization
     - 10,188 um², 50.28%
     - 9,852.7 um², 52.00%
     - 9,838.4 um², 52.68%
   * - die area
     - 35,353.5 um²
     - 33,524.6 um²
     - 33,670.3 um²
   * - SLVT share
     - 23.86%
     - 25.44%
     - 25.49%
   * - scan shift
     - 1,355 cycles
     - 1,283 cycles
     - 1,283 cycles

The power, IR drop and every path that touches an SRAM rest on the SRAMs'
typical-only views and are estimates.

Left open or unchecked
----------------------

- Lane hold at SS is +4.7 ps, just under the 5 ps that we aimed for on both
  sides of the window. The window itself is met with OCV at every corner.
- The worst hold, +2.3 ps, is on the feedback input pins in shift mode at FF,
  where the input delay of the shift SDC applies.
- The antenna check is not applicable, because the kit has no antenna rules.
