Logic checks on the globally routed database
============================================

``signoff run signoff/kawarau_dpd.toml -D stage=5_1_grt --only
size,structure,equiv,rtl,crossings,gatesim -j 6`` on the database of run 04
(commit c9f927b), which holds the scan chains, both clock trees and the 8,274
hold buffers but no detailed routing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - pass, 68,068 synthesized cells against 1.5 x 100,000
   * - structure
     - pass
   * - equiv
     - pass, synthesized against final netlist with scan_en and scan_mode at 0
   * - crossings
     - pass, the four listed crossings of the feedback receiver
   * - gatesim
     - pass, all eight runs on both netlists from three random starts and
       from all ones
   * - rtl
     - **fail**, 80 of 8,636 registers

The rtl check's own lines::

    fail registers: 80 of 8636 registers' next states differ from the RTL:
        u_adapt.u_ring.entry_imaginary[1][0], ... and 75 more
    note: 36 registers of the RTL have no partner: u_fabric.tap_sum_q[163], ...
    note: 40 registers of the final netlist have no partner:
        u_adapt.u_ring.entry_imaginary[0][40], ...

points.txt lists 40 differing and 40 unmatched bits, all in the imaginary half
of the accumulator ring, and 107 undecided registers in the adaptation
multiplier. The real half of the same ring matched. Because equiv passed, the
netlist does what synthesis made of the RTL, so the mismatch lies in how the
imaginary ring's first two entries were named or merged by synthesis against
the RTL as the check reads it. The cause is not found yet; the item is open.
