Run 15: release 1.1 signed off
==============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 65c8f50
beside the project, with its build/ linked to an empty folder. It went through
every stage of the flow, the ECO stage, the sign-off command, the own checks,
the own tests, the adaptation power, the hand-off views with their check, the
lane table and the spare list. No file was changed and no stage was run by
hand in between. Commit 65c8f50 differs from run 14's (8105a5e) in one flow
setting: the register clock gates take ICGx8DC, the SRAM gates' cell, in the
place of ICGx5p33DC, whose 29 to 32 flip-flops saw 63.8 ps of clock-pin slew at
TT in run 14.

The sign-off command gave **SIGNOFF PASS**, 28 checks passing, the power goal
among them: **power_mw 58.87 mW** against 79.34 mW in run 11 and the target of
60.0 mW. The clock-pin slew at TT is 51.2 ps (limit 60 ps), 0 of 8,284 pins
over.

Then ``signoff run signoff/kawarau_dpd.toml --release -D layout=build/flow-eco -j 6``
with its own --out, in the same clone on the same database and with the
recorded runs/signoff.csv, gave **SIGNOFF PASS** under the release bars: 29
checks passed, record among them (22 of 22 figures as recorded), with nothing
pending; not applicable: frozen, antenna, rebuilt, levels, faults. Release 1.1
is commit 65c8f50.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - the same as run 14: 8,212 flip-flops swapped to scan flip-flops; core
       146.286 x 220.590 um; 45 spare islands with 747 cells, 72 of them
       flip-flops, in 90.5 um²; every unit within 18.4 um of an island;
       eight chains of 1,035 or 1,036 flip-flops
   * - tree
     - 34 register gates (ICGx8DC) and seven SRAM gates in the place of leaf
       buffers; two lane cells set beside their port buffer; 2,054 + 1,014
       hold buffers (functional, scan links; run 14 2,057 + 1,031); setup
       +0.9 ps at SS, hold +4.6 ps at FF (flow's estimate)
   * - global route
     - no overflow; 9 + 158 hold buffers; setup +4.1 ps at SS, hold +5.0 ps
       at FF (estimated)
   * - detailed route
     - 0 violations in 77 minutes (4,598 s), peak 25.4 GB
   * - final (flow's extraction)
     - setup +11.3 ps at SS, hold -2.4 ps at FF; worst clock-pin slew at TT
       51.1 ps (an own OpenSTA reading on this database and its SPEF, not a
       committed script)
   * - ECO
     - shift: 35 hold buffers and 3 delayed crossing branches (38 cells);
       func: 3 slew nets and 301 hold buffers at 8 ps; 342 cells added,
       1,750 nets routed again (1,070 of them only for a pin across a routing
       window edge), 0 violations in 44.5 minutes; setup +11.2 ps at SS, hold
       +5.9 ps at FF

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 476 s
    PASS  power        5 of 5 items passed, 699 s
    PASS  clocks       13 of 13 items passed, 991 s
    PASS  ir           2 of 2 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS kawarau_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 22 checks (lock, placement, size, structure, grid, design,
crossings, lvs, electrical, parasitics, corners, equiv, bench, constrained,
exceptions, sdc, macros, coverage, routing, gatesim, rtl) passed as well.
Figures (runs/signoff.csv): setup +5.2 ps (SS, dac1_data[5]), hold +5.8 ps
(SS, dac2_data[5]), power 58.874 mW, cell area 9,880.7 um², 67,139 cells
synthesized, wire 412,287 um, die 33,670.3 um². Clock-pin slew at TT 51.2 ps
at u_fb_rx/storage[319]; port registers within 11.4 ps (core_clk) and 14.5 ps
(fb_clk) of their mean at SS, and 17.6 ps (scan_clk) in shift mode. IR drop
0.35% on VDD, 0.34% on VSS (estimates).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0, 846a997)
     - Run 15 (release 1.1, 65c8f50)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - power, test=workload, TT (estimate)
     - 79.34 mW
     - 58.87 mW
   * - macros: SRAMs' Liberty, fixed figures
     - 19.73, 34.00 mW
     - 0.90, 34.00 mW
   * - SRAM clock-pin internal power, each
     - 2.69 mW
     - 0 (no access in the window; leakage 0.129 mW each)
   * - combinational, sequential, clock, leakage
     - 11.21, 8.90, 5.49, 1.21 mW
     - 11.37, 8.02, 4.58, 1.24 mW
   * - power over the adaptation window (make adapt-power, estimate)
     - 91.89 mW
     - 72.29 mW (IR drop 0.37% VDD, 0.34% VSS)
   * - cells synthesized, cell area
     - 68,194 (commit's record), 9,838.4 um²
     - 67,139, 9,880.7 um²
   * - spare cells
     - none
     - 747 in 45 islands (72 scan flip-flops), 90.5 um²
   * - clock gates
     - 2 (capture and adaptation units)
     - 43: the two units', seven SRAM gates, 34 register gates
   * - hold buffers (power record)
     - 2,745
     - 3,571
   * - clock buffers and dummy loads
     - 961 (about 415 dummy loads)
     - 523 clock buffers, no dummy loads
   * - SLVT share
     - 25.49%
     - 28.01%
   * - setup, worst (sign-off)
     - +5.6 ps, SS, dac2_data[14]
     - +5.2 ps, SS, dac1_data[5]
   * - hold, worst (sign-off)
     - +2.3 ps, shift FF, fb_data[10]
     - +5.8 ps, func SS, dac2_data[5]
   * - lane window, setup/hold at SS
     - +5.6/+4.7 ps
     - +5.2/+5.8 ps
   * - lane window, setup/hold at FF
     - +13.1/+11.4 ps
     - +11.9/+13.0 ps
   * - lane table, data minus lane clock, SS / FF
     - -3.6 to +2.3 / -3.2 to +1.5 ps
     - -2.9 to +3.2 / -1.8 to +2.8 ps
   * - lane to lane, SS / FF
     - 3.1 / 4.8 ps
     - 5.4 / 8.2 ps
   * - core_clk latest, skew, SS / FF (own)
     - 251.0, 34.7 / 168.3, 34.9 ps
     - 264.0, 44.3 / 186.7, 44.0 ps
   * - core_clk mean at the registers, SS / TT / FF (sign-off)
     - 234.1 / 179.3 / 151.3 ps
     - 239.1 / 183.2 / 154.5 ps
   * - fb_clk latest, skew, SS / FF (own)
     - 121.7, 8.2 / 76.8, 8.1 ps
     - 143.9, 27.0 / 93.0, 22.1 ps
   * - fb_clk mean at the registers, SS / TT / FF (sign-off)
     - 117.3 / 88.0 / 72.3 ps
     - 133.8 / 100.3 / 82.7 ps
   * - scan_clk skew over both trees, SS / FF (own)
     - 44.7 / 34.9 ps
     - 44.3 / 47.6 ps
   * - scan_clk mean in shift mode, SS / TT / FF (sign-off)
     - 414.4 / 322.9 / 272.4 ps
     - 442.4 / 342.7 / 286.9 ps
   * - clock-pin slew at TT (sign-off)
     - under 60 ps
     - 51.2 ps
   * - IR drop VDD / VSS (estimate)
     - 0.69% / 0.45%
     - 0.35% / 0.34%
   * - utilization (own)
     - 52.68%
     - 52.82%
   * - die
     - 33,670.3 um², 1.495
     - 33,670.3 um², 1.495
   * - scan shift (own)
     - 8,211 flip-flops, 1,283 cycles
     - 8,284 flip-flops, 1,292 cycles

The hold buffers and the core_clk and fb_clk skews rose with the gates. A
likely cause is that a register gate puts its flip-flops' clock earlier or
later than the neighbouring leaf, so the tree stage pads the short paths
between them; the paths that asked for the extra buffers were not read one by
one, so this is not shown. The skews stay within the 80 ps of the
specification.

Power
-----

scripts/power_breakdown.py on this run's power/instances.tsv:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 11 (mW)
     - Run 15 (mW)
   * - macro, from the SRAMs' Liberty
     - 19.732
     - 0.902
   * - macro, fixed figures of the limits
     - 34.000
     - 34.000
   * - combinational
     - 11.208
     - 11.369
   * - sequential
     - 8.904
     - 8.023
   * - clock (991 and 680 instances)
     - 5.490
     - 4.579
   * - leakage (part of the above)
     - 1.211
     - 1.241
   * - total
     - 79.335
     - 58.874

By unit, the flip-flops of u_csr take 0.72 mW (run 11: 1.09 mW), those of
u_fb_rx 0.54 mW (0.96 mW) and those of u_fabric 2.86 mW (3.02 mW). The 88
clock gates (ICG cells of the gates and of the spare islands) take 0.13 mW,
the 523 clock buffers 4.33 mW and the 3,571 hold buffers 0.29 mW. The SRAM
part of the figures rests on the typical-only fakeram view and is an estimate.

Own checks and tests
--------------------

In the same make run, on the ECO's final database with sign-off's
extraction, every own check passed: the four-state reset simulation, the scan
shift (8,284 flip-flops in 1,292 cycles), the SLVT share (28.01%), the
utilization (52.82%), the latency on the routed netlist (13 registers, 14
through the memory tap), the clock skew (table above), the lane table and
the SRAM clock check. The SRAM pins lie 3.4 to 29.9 ps after their input
registers at SS and 10.7 to 38.8 ps at FF; the SRAM gate enables have
550.5 ps of setup and 162.1 ps of hold at SS, and 736.4 and 68.2 ps at FF.
The gating bench (18 runs of six cases) and the SRAM read-data scramble test
(18 runs) passed.
``make adapt-power`` gave 72.29 mW over the adaptation window of test=iteration
(8,413 to 16,431 ns, 8,018 cycles; release 1.0: 91.89 mW), of which 1.98 mW
from the SRAMs' Liberty, and an IR drop of 0.37% on VDD and 0.34% on VSS
(estimates).

Hand-off
--------

``make handoff`` wrote the views from the same database, and ``make
abstract-check`` passed in all six sessions: 248 LEF pins agreed with the
database; VDD and VSS are pg_pin groups at each corner's nominal voltage,
related on 246 signal pins; each header gives the SDC's 9 (func) or 4 (shift)
derate and uncertainty lines; 754 func and 746 shift values per corner lie
within 0.49 ps of flat timing (tolerance 2 ps). The same checks on run 14's
database, run by hand with HANDOFF_RESULTS pointing at a copy of it, had
passed with 0.52 ps. ``make lane-table`` wrote runs/lane_skew.csv (its header
names commit 65c8f50 and runs/signoff.csv as the one file differing from it)
and ``make spare-list`` wrote runs/spare_cells.csv (747 cells).

Findings of release 1.0's review
--------------------------------

- a, feedback inputs: on run 15's final database each of the 56 fb_data ports
  drives one port buffer, and that buffer drives one scan flip-flop only (an
  own OpenDB reading, not a committed script); the feedback window leaves
  309 ps early and 165 ps late at SS (doc/integration.rst).
- b, lane hold at SS: +5.8 ps (setup +5.2 ps), both above 5 ps.
- c, a missing sign-off SPEF fails the own clock checks (make
  own-check-faults, shown before this run; this run found the SPEF).
- d, STA-1651: none in any log of the ECO stage of this run.
- e, hand-off views: the abstract check passed in all six sessions above.
- f, this record names the clone only as a fresh clone beside the project.
- g, the lane table's header names commit 65c8f50 and runs/signoff.csv as the
  one file differing from it.
- h, ``make check-floorplan``, run in the same clone after the make run on its
  placed database (nothing rebuilt): 51.49% placed before the tree, against
  the plan's 51.7% within 0.9 points, and every scan target met.

Left open or unchecked
----------------------

- The hold buffers and the skews above were not read path by path.
- The fb_clk flip-flop count at the head of scan chain 7 was not counted
  again (522 in run 11).
- The clock-pin slew at TT of the flow's own database before the ECO (51.1 ps)
  was read by hand in OpenSTA; the flow itself does not time TT.
