Closing run from a clean checkout
=================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 9d161b8
outside the project folder, with an empty build/ of its own, through every
stage of the flow and the ECO stage, and then the sign-off command. The flow
took 1 hour 40 minutes on 8 threads, the ECO stage 35 minutes and the sign-off
command 16 minutes at -j 6.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - floorplan
     - core 147.798 x 221.400 um, die 33,525 um² at 1.491
   * - placement
     - eight chains of 1,026 or 1,027 flip-flops
   * - tree
     - scan_clk gap 127.2/85.7 ps (SS/FF) closed to -4.5/+4.7 ps with 9
       cells; 1,946 + 712 hold buffers (functional, scan links), 99 in shift
       mode
   * - global route
     - no overflow, 18.4% usage; setup +0.3 ps at SS, hold -4.1 ps at FF
       (estimated), 112 hold buffers
   * - detailed route
     - 0 violations in 47 minutes
   * - final (flow's extraction)
     - setup +14.4 ps at SS, hold +0.2 ps at FF
   * - ECO
     - shift: 67 hold buffers and one crossing branch delayed; func: 2 slew
       nets (4 buffers) and 175 hold buffers at 8 ps; 1,470 nets routed again
       (978 of them for a pin across a routing window edge), 0 violations in
       22.5 minutes; setup +14.1 ps at SS, hold +7.9 ps at FF

ECO lines:

::

    [INFO FLW-0862] ECO shift mode: round 0, 1 crossing branches delayed, worst hold 3.2 ps
    [INFO RSZ-0032] Inserted 67 hold buffers.
    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 175 hold buffers.
    [INFO FLW-0977] ECO: 978 unchanged nets meet a pin across a routing window edge and are routed again
    [INFO FLW-0975] ECO: 247 cells added, 0 resized, 1470 nets to route
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The first verdict, in the make run:

::

    SIGNOFF FAIL kawarau_dpd (not signed off): 25 passed; failed: crossings, slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both failures were our own configuration, not the design:

- crossings: the last flip-flop of chain 7 is now a core_clk register
  (u_adapt/u_ring/entry_real[344]), but the functional SDC still timed
  scan_out[7] against fb_clk, as when chain 7 held only fb_clk registers.
- slack: every timing item passed, and the lane window's pending row had
  nothing left under it ("remove the row").

Commit 9e5ddfe times scan_out[7] against core_clk and drops the row. The
sign-off command then ran again on the same routed database with those two
files, with --record (report in build/signoff/closing2 of the clone):

::

    SIGNOFF PASS kawarau_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds that run's figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 08
     - Closing run
   * - setup, worst, SS
     - -0.5 ps
     - +5.0 ps (at dac0_data[2])
   * - hold, worst, func and shift
     - -62.2 ps (shift, FF)
     - +5.0 ps
   * - lane pins, setup/hold at SS
     - -3.2/+11.2 ps
     - +5.0/+5.4 ps
   * - lane pins, setup/hold at FF
     - +6.1/+18.8 ps
     - +12.1/+12.7 ps
   * - slew, worst
     - 356 ps (FF)
     - 281 ps (SS)
   * - fan-out, worst
     - 98 (no limit)
     - 32 (at most 32)
   * - IR drop VDD/VSS
     - 0.44%/0.64%
     - 0.73%/0.47%
   * - power (TT, workload)
     - 79.96 mW
     - 79.36 mW
   * - cell area
     - 10,188 um²
     - 9,852.7 um²
   * - die area
     - 35,353.5 um²
     - 33,525 um²
   * - DRC, LVS
     - pass
     - pass
   * - coverage, lines/branches
     - pass
     - 99.45%/97.22%
   * - mutants, all/control
     - pass
     - 29 of 30, 18 of 20

The port skew of core_clk's port registers was 23.7 ps at SS, and sign-off
counted 8,218 clock pins in each mode.

Own checks and views
--------------------

The make run was stopped after the sign-off command: the corrected SDC in the
clone changed the flow's content hash, and the own checks' target began to
rebuild from synthesis. The own checks, the hand-off views, their abstract
check and the lane table were then run in the clone with make's -o on the
final GDS, so that nothing was rebuilt, on the same routed database.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - reset_xcheck, scan_shift (8,211 of 8,211 flip-flops, 1,283 cycles)
     - pass
   * - slvt_share
     - pass, 25.44%
   * - latency
     - pass, 13 registers (14 through the memory tap)
   * - clock_skew, func
     - pass: core_clk 275.4/57.8 ps at SS, 187.5/53.2 ps at FF; fb_clk
       117.7/5.9 ps and 73.8/5.8 ps (insertion/skew)
   * - clock_skew, shift
     - pass: scan_clk skew over both trees 57.8 ps at SS, 53.2 ps at FF
   * - lane_skew
     - pass: within 3.4 ps at SS and 2.6 ps at FF, lane to lane 3.1 and
       2.9 ps
   * - utilization
     - **fail**: 52.00% (51.999%), against 53% within one point
   * - abstract check (LEF and Liberty at SS, TT, FF)
     - pass, Liberty within 0.05 ps of flat timing, tolerance 2 ps
   * - lane table
     - written to runs/lane_skew.csv

Utilization is the one miss, and it is in signoff/pending. The outline's
area (17,361 um²) counted run 08's scan link hold buffers, about 5,000 of
which the tree stage now leaves out, and the specification's lower bound on
the die area (33,300 um²) allows at most 52.2%.

Unchecked
---------

- The lock check is N/A in a clone outside this machine's project folder.
- The flow behind this database was built with the SDC of 9d161b8, whose only
  difference from 9e5ddfe is scan_out[7]'s reference clock in func mode.
