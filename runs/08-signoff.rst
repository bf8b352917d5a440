First whole sign-off run
========================

The flow ran from the frozen RTL (commit 743bd84) to GDS with the grid of run
07 and the flow files of commit fc92698, then through the ECO stage, and the
whole sign-off command ran on the result in both modes at SS, TT and FF.

Outline
-------

The RTL is frozen at 743bd84, and the outline follows from its synthesized
area as the design review's outline finding says: core 151.524 um x 227.880 um,
die 153.684 um x 230.040 um, die_area_um2 35,353.5. After the tree and hold
repair the placement used 50.20% of the core (the own utilization script,
against 53%), and 50.28% routed, so the formula's growth factor of 1.15
leaves some room.

Routing
-------

The first attempt in this session used a gap of 0.54 um between the stacked
SRAMs. That took the lower SRAMs' pins off the M4 track grid, the router's pin
access wires clipped the macro edges (26 shorts on u_cap_in1 and u_cap_fb1),
and detailed routing stopped with DRT-0255 after 63 minutes. With the gap
rounded to 0.576 um (12 M4 tracks) every pin is on a track again.

With the denser grid, global routing ended without overflow (M5 at 12.4%, M3
at 37.7%) and detailed routing reached zero violations in 43 minutes on 8
threads. The flow's extraction then read setup -0.5 ps at SS on one endpoint
and hold +11.2 ps at FF.

Sign-off before the ECO
-----------------------

``signoff run signoff/kawarau_dpd.toml -D layout=build/flow-grid`` on the
routed database (report in build/signoff/pre-eco) passed 26 checks and failed
three:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, func, SS
     - -0.5 ps, u_input/valid_q to u_basis0/square_1[18], one endpoint
   * - slack
     - output setup, func, SS
     - -3.2 ps at dac0_data[14], 20 of 105 lane pins; lane hold +11.2 ps
   * - slack
     - hold, shift, SS/TT/FF
     - -62.2 ps at FF, u_fb_rx/write_gray[0] to the write pointer
       synchronizer, 59 endpoints
   * - electrical
     - slew, every mode and corner
     - 356 ps against 320 at FF, 46 loads of one net in u_basis0
   * - record
     - runs/signoff.csv
     - no row yet; a second whole run with ``--record`` wrote it and gave
       the same results

IR drop read 0.44% on VDD and 0.64% on VSS (limit 3%) with the workload's
80.0 mW and the 308 and 280 assumed top-grid source points; DRC, LVS, routing,
macros, grid, crossings, equiv, rtl, gatesim, clocks and power passed.

Causes and the ECO
------------------

- Shift-mode hold. In the test modes both trees run on scan_clk, and the
  feedback tree (about 130 ps) is 170 ps earlier than the core tree (about
  300 ps), so every path from the feedback registers into core_clk registers
  is short. The flow repairs func mode only, where these paths are crossings.
- Lane window. With sign-off's 5% OCV the lane data reached the pins up to
  33 ps after their lane clock at SS against 30, while hold at the lane pins
  had 11 ps to spare.
- Slew. One net in u_basis0 grew past the limit once its wires were
  extracted.

The ECO stage (flow/eco_shift.tcl, then flow/eco.tcl) works on the routed
database with its extraction. Four tries were made, none of which gave a
database to sign off:

.. list-table::
   :header-rows: 1

   * - Try
     - Shift-mode hold
     - Routing
     - Result
   * - 1
     - 267 hold buffers
     - nets of changed cells and of their neighbours
     - DRT-1231 on an untouched scan-enable pin, twice
   * - 2
     - 267 hold buffers
     - every signal net again from the global routes, 0 violations
     - setup -31.6 ps at SS (flow's extraction) on u_fb_rx/fb_word: the
       buffers sit at the read-path endpoints, which the core's read pointer
       shares
   * - 3
     - a delay chain on the feedback mux's scan_clk input grown while it
       helped, with the last buffer kept (7), then 130 hold buffers
     - stopped by hand
     - the seventh buffer made hold worse (-53.0 ps)
   * - 4
     - six chain buffers (-62.2 to -34.6 ps), then 132 hold buffers
     - every signal net again, 0 violations
     - 33 nets left without wires, so no final database

In the fourth try the func-mode repair found no setup violation with the new
buffers. Each try also repaired the slew (one buffer) and moved the four lane
clock port buffers from LVT to RVT after routing. The unrouted nets of the
fourth try were not looked into before the session ended; the pins of the
shift-mode cells were joined again after incremental global routing started,
which is new in that try.

make signoff
------------

``make signoff`` (commit 789c3fd) found every stage up to date, wrote the
power sources, ran the whole sign-off command and the own checks on the same
database. Its verdict was SIGNOFF OPEN: 27 checks pass, record among them
(every figure within 2% of runs/signoff.csv), and slack and electrical are
open under signoff/pending. It was run on the cached build, not from a clean
checkout.

Own checks on the routed database
---------------------------------

With sign-off's extraction (parasitics/SS.spef and FF.spef of the run) on the
routed database before the ECO stage, every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Limit
   * - core_clk insertion, skew
     - 249.8 ps, 40.3 ps
     - 166.7 ps, 34.6 ps
     - 350 ps, 80 ps
   * - fb_clk insertion, skew
     - 123.7 ps, 5.6 ps
     - 77.4 ps, 6.3 ps
     - 350 ps, 80 ps
   * - lane data against lane clock (no OCV), lane to lane
     - 10.8 ps, 5.0 ps
     - 8.7 ps, 4.1 ps
     - 30 ps, 80 ps
   * - latency, combiner pins to DAC pins
     - 13 registers (14 through the memory tap)
     -
     - 15
   * - SLVT share
     - 23.86% of 74,487 cells
     -
     - 32%
   * - utilization
     - 50.28%
     -
     - 53%
   * - scan shift simulation
     - 8,211 of 8,211 flip-flops, 1,355 shift cycles
     -
     - every flip-flop
   * - four-state reset simulation
     - no control output unknown
     -
     -

The core_clk skew of 79.7 ps at SS and 94.1 ps at FF after the tree came from
wire estimates; extracted, it is 40.3 ps and 34.6 ps. ``make own-check-faults``
showed each of these checks failing on a bad input, on the clock tree database
of commit 86ae799.

Notes
-----

- The mutant the bench misses in dpd_adapt_error.sv (count[1] inverted) is
  now numbered 10, not 9, because the packed ring changed the draw. Its proof
  in tests/mutants is unchanged.
- The rtl check, which failed on 80 ring registers in run 05, passes since
  the ring registers are packed (commit 743bd84), on the globally routed
  database as well as here.
- Setup at the lane pins and in shift-mode hold are met at TT and FF except
  where listed above; the worst paths are in the run's timing reports.
