Clock trees and global routing
==============================

``make cts grt`` from the placed database of run 02, with the flow files of
commit 4304d26 (RTL unchanged since b38a1a8). Figures at SS and FF come from
the project's own scripts with parasitics estimated from placement, and from
the flow's stage report.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion delay
     - 341.9 ps
     - 258.7 ps
     - 350 ps
   * - core_clk skew
     - 104.6 ps
     - 103.2 ps
     - 80 ps
   * - fb_clk insertion delay
     - 140.5 ps
     - 91.4 ps
     - 350 ps
   * - fb_clk skew
     - 9.6 ps
     - 10.3 ps
     - 80 ps
   * - worst lane data edge against its lane clock
     - -11.0 ps
     - -4.9 ps
     - +-30 ps
   * - lane to lane
     - 10.2 ps
     - 7.9 ps
     - 80 ps

- The tree is built from SLVT BUFx12f buffers, with clock wires on M5 and
  above. With LVT buffers the insertion delay had been 365 ps at SS.
- The core_clk skew misses by 25 ps. Its earliest sink is a capture register
  (237.3 ps) and its latest the clock pin of u_jac0 (341.9 ps), so the SRAM
  clock pins, hung on the register tree, arrive last.
- The lanes meet with the 64 lane registers, their inverters and data port
  buffers in SLVT and each lane clock leaving through its HB2 delay cell, its
  NOR2 and an LVT port buffer.
- The repair after the tree inserted 8,274 hold buffers, most of them on the
  scan-in paths, which are short because chains are stitched by location.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS worst
     - Hold SS worst
     - Hold FF worst
   * - after the tree and repair
     - +14.1 ps
     - +29.2 ps
     - +18.4 ps
   * - after global routing
     - +2.7 ps
     - +26.0 ps
     - +7.3 ps

Global routing had no overflow on any layer, with 16.3% of the tracks used
(M3 the fullest at 36.2%) and 531,799 um of wire. Utilization after the tree
is 50.3% (10,204 um2 of cells, 151 um2 of taps, 7,022 um2 of macros in a
34,517 um2 core), and 23.7% of the cells are SLVT.

Open after this run: the core_clk skew, and every figure on the routed
database.
