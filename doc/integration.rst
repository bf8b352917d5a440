Integration notes
=================

Kawarau-DPD is hardened flat as one block, ``kawarau_dpd``, and the transceiver
top places four of them, one per transmit channel. Each sits with the band
combiner to its west, the RF DAC's digital front end to its east and the
observation ADC's feedback link to its south, and it takes reset and scan from
the north. These notes say what the top receives with the block and what it
must provide. The ports and their behaviour are specified in :doc:`interface`.

Every figure below names the run it comes from. They are from run 15
(commit 65c8f50, release 1.1), recorded in the run record "Run 15: release
1.1 signed off", unless a figure names run 11 (commit 846a997, release 1.0).
Run 15 built the block from a clean checkout through the ECO stage, and the
sign-off command gave SIGNOFF PASS on its routed database, also under the
release bars. Our own checks passed on the same database, and the hand-off
views, their abstract check and the lane table were made from it. Release 1.1
is signed off at the specification's targets, with the power target of
60.0 mW.

Against release 1.0 the top sees: the feedback inputs' shift-mode hold of
300 ps after the strobe (specification), the Liberty views' supply pins and
shift-mode views, the SRAM clock pins behind their gates, up to 17 ps later
than release 1.0's at SS, and core_clk, fb_clk and scan_clk insertion delays
5 to 28 ps longer (table below). The outline, the pins and the grid are
unchanged.

Some limits remain, and the top must allow for them:

- The Liberty views are nominal. OCV derates and clock uncertainty are left
  to the top, and each view's header gives the figures that sign-off applies.
- The SRAMs have typical-only views, so figures that rest on them are
  estimates.
- The IR drop figure rests on an assumed M8 strap pitch of the top
  (21.6 um).

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the routed database
that sign-off judges. HANDOFF_RESULTS names that database's results folder,
which is the ECO stage's (build/flow-eco) by default and can be set on the
command line. ``make abstract-check`` holds the LEF and Liberty views to the
database, and ``make lane-table`` writes the per-lane skew table. At most two
openroad sessions of two threads run at once. Nothing under build/ is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - View
     - Files
     - Contents
     - Left out
   * - GDS
     - kawarau_dpd.gds
     - the flow's final GDS, copied unchanged
     - the SRAM layout: the kit's fakeram macros have no GDS, so their seven
       cells are empty
   * - LEF
     - kawarau_dpd.lef
     - the die outline as a CLASS BLOCK macro, every signal pin on its edge
       and layer, VDD and VSS as the block's M7 straps, and obstructions on
       M1 to M7
     - the block's own metal, obstructions on via layers, antenna data (the
       kit has no antenna rules)
   * - Liberty
     - kawarau_dpd_func_SS.lib to kawarau_dpd_shift_FF.lib
     - one cell per mode and corner with VDD and VSS as pg_pin groups, to
       which every signal pin is related. In func mode: setup and hold at
       every input, clock-to-output at every output, core_clk to each lane
       clock, and the insertion delays of core_clk and fb_clk. In shift mode:
       every port against scan_clk, and its insertion delay.
     - OCV derates, clock uncertainty, early clock-to-output and port driving
       cells (see below)
   * - netlist
     - kawarau_dpd.v, kawarau_dpd_physical.v
     - the routed netlist with its scan flip-flops and chains, without and
       with the physical-only cells (taps, decaps, fillers)
     - supply connections in kawarau_dpd.v
   * - SPEF
     - kawarau_dpd_SS.spef, kawarau_dpd_TT.spef, kawarau_dpd_FF.spef
     - the parasitics of every signal net of the routed database
     - corner-specific RC: the kit has one set of extraction rules, so the
       three files are one extraction
   * - SDC
     - kawarau_dpd_func_SS.sdc to kawarau_dpd_shift_FF.sdc
     - the committed func and shift constraints as the timer holds them at
       each corner
     - the reasons written beside the exceptions, which stay in the committed
       SDC
   * - lane table
     - runs/lane_skew.csv, kept in the repository
     - the earliest and latest data edge of each lane against its lane
       clock's falling edge at the pins, at SS and FF
     - OCV (sign-off times the window with it)

GDS and netlists
~~~~~~~~~~~~~~~~

- The GDS is the flow's stream of the routed database with the kit's cells
  merged. The SRAM cells carry no shapes, because the kit gives the fakeram
  macros no layout.
- kawarau_dpd.v holds every cell that has a signal pin, as the flow writes it
  for sign-off. kawarau_dpd_physical.v adds the taps, decaps and fillers and
  gives every cell its VDD and VSS, for LVS and power work.

LEF
~~~

- Read it after the technology LEF. The macro is 150.066 um by 224.370 um
  (runs 11 and 15) with its origin at the lower left. SYMMETRY X Y allows mirrored
  copies.
- Signal pins are 0.024 um by 0.192 um rectangles that touch the die edge, on
  M4 (west and east, horizontal) or M5 (north and south, vertical).
- Each of M1 to M7 is obstructed over the whole die except one minimum spacing
  around each pin on that layer, so the top reaches a pin only from outside
  the block, and its M8 straps reach the supply pins only through V7 vias
  onto them. Nothing is drawn or obstructed on M8 or M9.

Liberty
~~~~~~~

- Read the view of the mode and corner that is being timed, and only that
  one, in one session. With several corners loaded, the fast view would take
  the slow clock-to-output, and OpenSTA takes a second view of the same cell
  as another corner of the first.
- Each view was written by write_timing_model in its own session, with only
  that corner's cell libraries (the kit's ``*_SS_nldm``, ``*_TT_nldm`` or
  ``*_FF_nldm`` files of the L, R and SL flavours, which the platform lists
  as WC, TC and BC_NLDM_LIB_FILES), the extracted parasitics, and the mode's
  SDC (constraints/func.sdc or constraints/shift.sdc) without its
  set_driving_cell and set_load lines. The tool would count the clock port's
  driving cell into every arc, and add the SDC's 5 fF to every load of the
  output tables.
- Each file begins with a comment that names its mode, corner, voltage and
  temperature, and the database, SDC and script it was written from.
- Input constraints are scalars for an ideal input transition, against the
  clock edge at the block's own clock pin. Output delays are tables of the
  load. The top's driver and wire at each pin add to them.
- The func view defines no lane clocks. Each dac_lclk pin has one
  combinational, negative unate arc from core_clk, so the top propagates
  core_clk through the block and creates each lane clock again on the
  block's pin, for example::

      create_generated_clock -name dac_lclk0 -source [get_pins u_dpd0/core_clk] \
          -divide_by 1 -invert [get_pins {u_dpd0/dac_lclk[0]}]

  In OpenSTA with one instance, the SS view of run 11 and 5 fF on each
  output, dac_lclk[0] so made falls 322.9 ps after core_clk at the block's
  pin, and dac0_data[0] changes 3.0 ps before it. write_timing_model gave
  these pins two edge arcs with a meaningless delay for the transition that
  the inverting path never makes, and the hand-off keeps their real halves
  only.
- VDD and VSS are pg_pin groups (primary_power and primary_ground) on the
  library's voltage map, VDD at the corner's nominal voltage (0.63 V at SS,
  0.70 V at TT, 0.77 V at FF) and VSS at 0 V. Every signal pin names them
  as its related_power_pin and related_ground_pin. write_timing_model
  writes the supplies as plain input pins, and the hand-off rewrites them.
- In func mode scan_mode and scan_en are held at 0, so they and scan_clk
  have no arcs.
- The shift views time every port against scan_clk, as constraints/shift.sdc
  does: setup and hold at core_rst_n, scan_en, scan_in and the other inputs,
  clock-to-output at scan_out and the other outputs, and the insertion delay
  of scan_clk over both trees. scan_mode is held at 1, so core_clk and
  fb_clk reach no register and the lane clocks stay low, and these pins and
  scan_mode have no arcs.
- The shift SDC holds scan_en at 1 as well, but OpenSTA passes no clock edge
  through a clock gate whose SE is held at 1. Written so from run 11's
  database, the view had no arcs at scan_in[0] to [2] and at scan_out[0],
  [2] and [7]. The shift views are therefore written with scan_en free, as
  the flow's own shift-mode sessions time it, and scan_en has setup and hold
  against scan_clk at the scan flip-flops and clock gates that it reaches.
  Of the arcs that both ways give, only the earliest scan_clk insertion
  moved, because it now includes the gated registers (380.0 ps against
  388.7 ps at SS).
- write_timing_model gives the cell the area of its standard cells and
  macros (16,714.9 um² on run 11). The hand-off replaces it with the die's
  area (33,670.3 um²), which the abstract check holds to the database. The
  views of release 1.0 were written before this change and carry the cells'
  area, so with them the block's area must be taken from the LEF.
- The values are nominal at the corner: the views carry no OCV derate and no
  clock uncertainty, and each output has one clock-to-output, the late one.
  The header of each view says so and lists what sign-off applies, as the
  timer holds the mode's SDC:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Left to the integrator
       - func views
       - shift views
     * - OCV derate on cell and net delays
       - early 0.95, late 1.05
       - early 0.95, late 1.05
     * - OCV derate on the SRAM cells (typical view only)
       - early 0.90, late 1.10
       - early 0.90, late 1.10
     * - clock uncertainty, setup and hold
       - core_clk and fb_clk 30 ps and 8 ps, each lane clock 8 ps and 8 ps
       - scan_clk 30 ps and 8 ps

  Flat timing of the block with these derates and uncertainty needs more
  than the views at the ports, as in the tables below. The top must cover
  these by margin or by flat timing, which is the sign-off of the levels
  together.
- The SRAMs have a typical view only, which every corner reads. Figures that
  involve them, such as the insertion delays to their clock pins, are
  estimates.

What flat timing of run 15 adds to the func views, from ``make
abstract-check`` (largest over each group of ports):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports, run 15
     - SS
     - TT
     - FF
   * - combiner inputs, setup and hold with derates and uncertainty
     - +52.8 ps, +31.1 ps
     - +46.1 ps, +24.4 ps
     - +42.6 ps, +20.8 ps
   * - feedback inputs, as above
     - +37.3 ps, +15.9 ps
     - +35.6 ps, +14.0 ps
     - +34.7 ps, +13.0 ps
   * - reset and scan inputs, as above
     - +55.9 ps, +30.9 ps
     - +49.8 ps, +25.8 ps
     - +46.3 ps, +22.9 ps
   * - combiner outputs, clock-to-output later and earlier with derates
     - +19.4 ps, -37.4 ps
     - +14.3 ps, -26.3 ps
     - +11.5 ps, -20.6 ps
   * - lane outputs, as above
     - +16.7 ps, -34.2 ps
     - +12.8 ps, -25.2 ps
     - +10.8 ps, -20.7 ps
   * - lane clocks, as above
     - +17.4 ps, -40.6 ps
     - +13.4 ps, -31.0 ps
     - +11.3 ps, -26.2 ps
   * - scan outputs, as above
     - +28.9 ps, -52.1 ps
     - +21.5 ps, -38.2 ps
     - +17.4 ps, -31.5 ps

Even without derates the earliest clock-to-output lies before the view's:
by up to 19.2 ps (combiner), 18.8 ps (lanes), 24.7 ps (lane clocks) and
27.9 ps (scan outputs) at SS, and 10.2 ps, 10.9 ps, 15.6 ps and 16.5 ps at FF,
because the early analysis sees smaller load capacitances. Hold at the top
must allow for this.

In shift mode, from the views and their check on run 15's database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports, shift mode, run 15
     - SS
     - TT
     - FF
   * - combiner inputs, setup and hold with derates and uncertainty
     - +62.4 ps, +41.0 ps
     - +53.8 ps, +32.2 ps
     - +49.0 ps, +27.3 ps
   * - feedback inputs, as above
     - +52.7 ps, +31.8 ps
     - +47.5 ps, +26.3 ps
     - +44.4 ps, +23.0 ps
   * - reset and scan inputs, as above
     - +77.3 ps, +40.8 ps
     - +67.8 ps, +33.6 ps
     - +62.2 ps, +29.5 ps
   * - combiner outputs, clock-to-output later and earlier with derates
     - +29.3 ps, -52.5 ps
     - +22.1 ps, -38.1 ps
     - +18.0 ps, -30.7 ps
   * - lane outputs, as above
     - +26.6 ps, -49.3 ps
     - +20.6 ps, -37.0 ps
     - +17.3 ps, -30.8 ps
   * - scan outputs, as above
     - +38.8 ps, -67.2 ps
     - +29.3 ps, -50.0 ps
     - +24.0 ps, -41.6 ps

Without derates the earliest clock-to-output of shift mode lies up to
24.7 ps (combiner), 24.2 ps (lanes) and 33.4 ps (scan outputs) before the
view's at SS, and 13.9 ps, 14.7 ps and 20.2 ps at FF.

SPEF
~~~~

The parasitics are extracted from the routed database by the kit's rules
(rcx_patterns.rules, model 0, coupling kept above 0.1 fF) with the via
resistances that the database holds from the platform's setRC.tcl. These are
the rules of the sign-off extraction, whose SS, TT and FF files are one
extraction too. On run 11 the result equals the flow's own SPEF apart from
its date, and the sign-off SPEF apart from the hierarchy separator. Net names
are those of kawarau_dpd.v, with the hierarchy separator escaped. For flat
timing at the top, read each copy's SPEF with ``read_spef -path`` and the
instance name.

SDC
~~~

Each SDC view is the committed constraint file of its mode, read on the
routed database at one corner with the extracted parasitics and written back
by write_sdc, in ps and fF. The committed files count the combiner, reset and
scan budgets from the mean clock arrival at the block's registers, through a
helper of the sign-off command. In the views these are plain delays with a
``-reference_pin`` on the register nearest that mean at the view's corner,
so the register can differ between corners. The views name the block's own
ports and pins, so a flat top prefixes its instance path.

Per-lane skew table
~~~~~~~~~~~~~~~~~~~

``make lane-table`` runs scripts/lane_skew.tcl at SS and FF on the judged
database with the hand-off's parasitics and writes runs/lane_skew.csv. Its
first line names the generator, the database (with the run, when HANDOFF_RUN
gives one), the parasitics, the commit and each file that differs from it, as
``git status --porcelain`` gives them before the table is written. The table
itself is not listed. After make signoff from a clean checkout the list holds
only the files that the run changed before the table (runs/signoff.csv with
--record, and signoff/power_sources.toml if its content moved).
Each row gives, for one lane and corner, the earliest and latest data edge
minus the lane clock's falling edge at the pins, midway between early and
late timing, and the lane clock's arrival after the core_clk edge.

Abstract check
~~~~~~~~~~~~~~

``make abstract-check`` (named in HANDOFF_CHECKS for make signoff) runs
scripts/abstract_check.tcl in one session per mode and corner, six in all,
and a single view can be checked with, for example, ``make
abstract-check-shift-FF``. The LEF is held to the database pin by pin (name,
direction, use, layer, edge and shape), with obstructions on M1 to M7, none
on M8 or M9, and none over a pin. Each Liberty view is held to flat timing
of the database in its mode at its corner, with the mode's SDC and without
derates or uncertainty as the view is written: setup and hold at every
input, clock-to-output at every output at the SDC's 5 fF, the lane clock
arcs and the insertion delays. The tolerance is 2 ps. Every port that the
mode times must have its arcs, and a pin that the mode holds must have none.
A missing file, section, pin or arc, or a line that the check cannot parse,
fails it.

The check also holds each view's supplies and header:

- VDD and VSS must be the cell's only pg_pin groups, with pg_type
  primary_power and primary_ground and their own voltage_name, and the
  voltage map must give VDD the view's nominal voltage and VSS 0 V.
- Every signal pin must name VDD as its related_power_pin and VSS as its
  related_ground_pin.
- The first comment must name the mode and corner, say that OCV derates
  and clock uncertainty are left to the integrator, and list exactly the
  derate and uncertainty lines that the timer holds from the mode's SDC.

In shift mode the check sets scan_en free, as the view is written. There a
path search from a port had not ended after 15 minutes on run 11's database,
so the check takes each input's setup and hold from the port's worst slack
and its arrival from scan_clk, which gives the same figure as the worst
path.

On run 15's database, in the make run of the release, the check passed: 248
LEF pins agreed with the database, VDD and VSS were pg_pin groups related on
all 246 signal pins at the nominal voltage of each corner, and each header
gave the SDC's 9 (func) or 4 (shift) derate and uncertainty lines. In func
mode 754 Liberty values at each corner, and in shift mode 746, lay within
0.49 ps of flat timing (tolerance 2 ps). Release 1.0's views (run 11) lay
within 0.13 ps.

``make abstract-check-faults`` (in HANDOFF_FAULT_CHECKS) runs the check on
six bad inputs, each of which must give the check's failing verdict with its
own mismatch:

- a LEF with dac2_data[7] moved 0.576 um along its edge,
- a LEF without fb_data[3],
- a func SS view whose rising setup at fb_data[10] is 20 ps larger,
- a func SS view in which fb_data[10] has no related_power_pin,
- a shift SS view whose rising setup at fb_data[10] against scan_clk is
  20 ps larger,
- a shift SS view whose header gives scan_clk a setup uncertainty of 0 ps.

It is not part of make signoff.

Physical
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Run 15
     - The specification's limit
   * - die
     - 150.066 um x 224.370 um, 33,670.3 um²
     - 33,300 to 33,800 um²
   * - die height over width
     - 1.495
     - 1.48 to 1.52
   * - core (margin 1.89 um on every side)
     - 146.286 um x 220.590 um
     -
   * - utilization of the core
     - 52.82%
     - 53%, within one point

The long edges face east and west. The seven SRAMs form a band along the north
edge, and the north pins sit east of it. Signals and clocks are routed on M2
to M7, and run 15 has no signal wire on M1, M8 or M9. M8 and M9 are left free
for the top, which may route over the block there.

Pin map
~~~~~~~

Positions are pin centres along the edge, in um from the die's lower left
corner, for run 11's outline. Pins stand 0.288 um apart (0.576 um on the
north edge), and buses are in order from the first position given.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Edge
     - Layer
     - Pins, run 11
     - Position
   * - west
     - M4
     - cmb_st_valid, cmb_st_data[31:0], core_clk, cmb_in_flag,
       cmb_in_valid, cmb_in_data[63:0], from north to south
     - y = 84.588 down to 56.076; core_clk at 75.084
   * - east
     - M4
     - for each lane N from 0 (north) to 3: dacN_data[15:8], dac_lclk[N],
       dacN_data[7:0], then a gap of three tracks
     - y = 81.708 down to 59.820; dac_lclk[0] to [3] at 79.404, 73.644,
       67.884 and 62.124
   * - south
     - M5
     - fb_data[0:27], fb_clk, fb_valid, fb_data[28:55], from west to east
     - x = 66.684 to 83.100; fb_clk at 74.748
   * - north
     - M5
     - core_rst_n, scan_clk, scan_mode, scan_en, scan_in[0:7],
       scan_out[0:7], from west to east
     - x = 134.652 to 145.596

Supplies and the top's grid
---------------------------

The block's grid has rails on M1 and M2 and straps on M5, M6 and M7, and the
supply pins are its M7 straps. VDD and VSS have 27 vertical straps each,
0.544 um wide, every 5.4 um for each net (VSS centred at x = 3.890 + 5.4k um,
VDD at x = 4.914 + 5.4k um), running from y = 1.881 to 222.489 um (run 11).
The SRAMs' M4 supply pins are reached by M5 straps of a macro grid.

The top brings M8 and M9. Its horizontal M8 straps must cross our M7 straps
and drop V7 vias onto them, and those crossings are the block's power
sources. Until the chip's grid is known we assume M8 straps every 21.6 um for
each net, VDD at y = 7.29 + 21.6k um and VSS at y = 18.09 + 21.6k um in block
coordinates, which gives 270 VDD and 270 VSS crossings on run 11's outline
(``make power-sources`` writes them for sign-off from TOP_M8_PITCH_UM). If
the top's pitch is wider, the block's IR figure below no longer holds, and
the block must be judged again with the top's pitch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - IR drop, static, run 15
     - VDD
     - VSS
   * - limit, from the crossings down (3% of 0.70 V)
     - 21 mV
     - 21 mV
   * - measured at 58.9 mW (estimate)
     - 0.35% (2.47 mV)
     - 0.34% (2.36 mV)
   * - measured over an adaptation, 72.3 mW (make adapt-power, estimate)
     - 0.37% (2.55 mV)
     - 0.34% (2.41 mV)

The power is that of the sustained workload on the final netlist at TT.
34.9 mW of it is the SRAMs (release 1.0: 53.7 mW, before their clocks were
gated), which includes the specification's 4 mW for each
256x64 and 6 mW for each 256x128 macro (34 mW) on top of their typical-only
views, so the figure is an estimate. The top's own drop down to our M7 straps
adds to ours, so the chip's budget must hold both.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Clock
     - Pin
     - Frequency
     - The top provides
   * - core_clk
     - west, M4
     - 1.0 GHz
     - the clock from its tree. The combiner and reset budgets count from
       the mean arrival at our registers, so the top balances its tree to the
       combiner's flops against the insertion delays below.
   * - fb_clk
     - south, M5
     - 1.0 GHz
     - the clock forwarded by the observation ADC, routed with fb_data and
       fb_valid so that they stay centred on it at our pins. It is
       mesochronous with core_clk, and no phase relation is needed.
   * - scan_clk
     - north, M5
     - 100 MHz
     - the tester clock, used only while scan_mode is 1

Both functional clocks pass a clock multiplexer that selects scan_clk in
shift mode. The SRAM clock pins hang on the core_clk register tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay, run 15
     - SS
     - TT
     - FF
   * - core_clk, mean at the registers (sign-off)
     - 239.1 ps
     - 183.2 ps
     - 154.5 ps
   * - core_clk, latest and skew (own script)
     - 264.0 ps, 44.3 ps
     -
     - 186.7 ps, 44.0 ps
   * - core_clk, earliest to latest rising (Liberty view)
     - 212.0 to 271.8 ps
     - 163.6 to 219.2 ps
     - 138.5 to 194.5 ps
   * - fb_clk, mean at the registers (sign-off)
     - 133.8 ps
     - 100.3 ps
     - 82.7 ps
   * - fb_clk, latest and skew (own script)
     - 143.9 ps, 27.0 ps
     -
     - 93.0 ps, 22.1 ps
   * - fb_clk, earliest to latest rising (Liberty view)
     - 108.0 to 149.6 ps
     - 80.7 to 114.7 ps
     - 66.1 to 97.1 ps
   * - scan_clk in shift mode, mean (sign-off)
     - 442.4 ps
     - 342.7 ps
     - 286.9 ps
   * - scan_clk in shift mode, latest and skew over both trees (own script)
     - 466.6 ps, 44.3 ps
     -
     - 319.4 ps, 47.6 ps
   * - scan_clk in shift mode, earliest to latest rising (Liberty view)
     - 405.1 to 470.4 ps
     - 316.1 to 375.9 ps
     - 261.5 to 325.4 ps

The view's figures are nominal. The own script takes each arrival midway
between early and late timing with the SDC's derates. Both include the SRAM
clock pins. Release 1.0 (run 11) gave core_clk 234.1 ps mean and 34.7 ps
skew, fb_clk 117.3 ps and 8.2 ps, and scan_clk 414.4 ps mean at SS; the gates
in the place of leaf buffers account for the rise.

Lane clocks
~~~~~~~~~~~

dac_lclk[3:0] are outputs. Each is core_clk inverted, taken from the same
leaf of the core_clk tree as its lane's 16 output registers through a delay
cell, the forwarding cell (held low when scan_mode is 1) and a port buffer.
At our pins every edge of dacN_data lies within +-30 ps of the falling edge of
dac_lclk[N], at SS and FF. The top routes each lane's 16 data bits and its
clock as one matched group to the DAC, and its mismatch comes on top of our
window. The skew between lanes, up to 80 ps, is absorbed by the DAC's FIFO.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Lane window, run 15
     - SS
     - FF
   * - data minus lane clock, earliest to latest over all lanes (lane table,
       without OCV)
     - -2.9 to +3.2 ps
     - -1.8 to +2.8 ps
   * - lane to lane, lane clock arrival
     - 5.4 ps (321.3 to 326.8 ps)
     - 8.2 ps (202.3 to 210.5 ps)
   * - sign-off with 5% OCV, worst setup and hold slack at the lane pins
     - +5.2 ps (dac1_data[5]), +5.8 ps (dac2_data[5])
     - +11.9 ps (dac1_data[5]), +13.0 ps (dac3_data[4])

Port budgets
------------

The combiner and reset budgets count from the mean arrival of core_clk at our
port registers, the feedback and lane budgets from the clock at our pins.
Every port is timed with a BUFx4 driver and a 5 fF load. The last column
gives what the Liberty views of run 15 need at our pins, nominal and over
the ports of each group, read from the view files with clock-to-output
interpolated at 5 fF (an own reading, not a committed script). A negative setup lets the data arrive after the
clock edge at our clock pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Our budget
     - The top must
     - Views, run 15, SS and FF
   * - cmb_in_data, cmb_in_valid, cmb_in_flag
     - 650 ps input delay
     - deliver the combiner's data within 650 ps of the core_clk edge
     - setup -83.9 to +26.7 ps and -75.7 to -30.6 ps, hold 14.8 to 115.5 ps
       and 54.9 to 98.8 ps
   * - cmb_st_data, cmb_st_valid
     - 650 ps output delay
     - capture the status stream within the 650 ps of the cycle left to its
       side
     - clock-to-output 348.3 to 388.6 ps and 210.7 to 229.3 ps
   * - fb_data, fb_valid
     - valid from 300 ps before to 300 ps after the fb_clk rising edge at our
       pins
     - route fb_clk with its data so that this window holds at our pins
     - setup -80.8 to -46.3 ps and -52.6 to -32.3 ps, hold 78.4 to 118.6 ps
       and 48.1 to 75.3 ps
   * - dac0_data to dac3_data, dac_lclk
     - every data edge within +-30 ps of its lane clock's falling edge
     - keep each lane matched to its clock from our pins to the DAC
     - clock-to-output 325.4 to 334.2 ps and 205.0 to 215.5 ps; lane clocks
       328.3 to 348.8 ps and 206.6 to 226.5 ps
   * - core_rst_n, scan_mode, scan_en, scan_in, scan_out
     - 500 ps input or output delay
     - meet the same budget from its side
     - core_rst_n setup 81.9 to 91.0 ps and 31.2 to 39.9 ps

The feedback window
~~~~~~~~~~~~~~~~~~~

fb_data and fb_valid must be valid from 300 ps before to 300 ps after the
rising edge of fb_clk at our pins. The SS view of run 15 needs them stable
from 46.3 ps after the edge to 118.6 ps after it, since each fb_data register
now has only its port buffer in front of it and its clock arrives later than
its data; with the derates and uncertainty of sign-off it needs at most
37.3 ps more setup and 15.9 ps more hold. That leaves at least 309 ps on the
early side and 165 ps on the late side of the window at SS, and 297 ps and
211 ps at FF (release 1.0, run 11: 111 ps and 265 ps at SS, with two or three
buffers in front of each register). Any delay that the top adds to
fb_clk and not to the data moves the window at our pins by as much.

Reset
-----

- core_rst_n is the only reset. It is synchronous to core_clk and active
  low, sampled at the rising edge of core_clk, with the 500 ps budget above.
  One cycle low is enough for the logic.
- The datapath registers have no reset. From the first cycle c at whose edge
  core_rst_n is low, the lanes carry the linear path alone from cycle c + 13,
  which is zero for the pairs that enter during reset. After power-up the
  DAC must not use the lanes before that cycle.
- The first cycle with core_rst_n high accepts a word on the combiner stream.
- The feedback domain is reset through a request from the core that is held
  until fb_clk acknowledges it, so fb_clk need not run during reset. The
  link comes up on its own once fb_clk runs, and LINK_UP shows it. The link
  also resets itself after an overflow, an underflow or a lasting slip, and
  the loop delay is then measured again.
- After reset the host waits for LINK_UP, measures the loop delay, and then
  writes PA_GAIN, DAMPING and LOOP_DELAY before the first trigger.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - scan_mode
     - scan_en
     - Behaviour
   * - func
     - 0
     - 0
     - both trees carry their functional clocks, the lane clocks run
   * - shift
     - 1
     - 1
     - both trees carry scan_clk at up to 100 MHz, every scan flip-flop takes
       its scan input, every clock gate is open, and the lane clocks are held
       low, so the DAC must ignore the lanes

Scan capture is not a timed mode, and the top applies core_rst_n after a test
before functional use. The SRAMs have no BIST, and they are tested through
the capture and the readback addresses over the status stream.

Chain i runs from scan_in[i] to scan_out[i]. Every flip-flop is an SDFH with
only a QN output, so a chain of odd length inverts (chains 0, 1, 3 and 5
in run 15). In func mode the budget of scan_in[7] counts from fb_clk, because
chain 7 starts with the fb_clk flip-flops, and those of every other scan port
from core_clk. In shift mode they count from scan_clk, and the shift views
give them against scan_clk at our pin, nominal and over the ports of each
group (views written from run 15's database, read as above):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift mode
     - SS
     - FF
   * - core_rst_n, setup and hold
     - -111.2 to -102.1 ps, 214.4 to 240.7 ps
     - -96.1 to -87.3 ps, 163.0 to 165.3 ps
   * - scan_en, setup and hold
     - 191.2 to 216.1 ps, 261.8 to 282.8 ps
     - 97.5 to 134.2 ps, 176.6 to 178.4 ps
   * - scan_in, setup and hold
     - -302.4 to -193.0 ps, 239.8 to 355.5 ps
     - -199.2 to -123.4 ps, 156.7 to 227.7 ps
   * - scan_out, clock-to-output at 5 fF
     - 558.7 to 776.3 ps
     - 353.0 to 479.5 ps
   * - scan_clk, earliest to latest rising at the registers
     - 405.1 to 470.4 ps
     - 261.5 to 325.4 ps

scan_mode has no arcs, because it is held through the test, so the top must
set it before the first shift edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Scan chains, run 15
     - Flip-flops
     - Clock domain
   * - 0, 1, 3, 5
     - 1,035 each
     - core_clk
   * - 2, 4, 6
     - 1,036 each
     - core_clk
   * - 7
     - 1,036, the fb_clk flip-flops first and then core_clk flip-flops (522
       and 505 of 1,027 in run 11; not counted again in run 15)
     - fb_clk, then core_clk
   * - all
     - 8,284, every flip-flop with the 72 spare flip-flops, flushed in the
       shift simulation of the routed netlist in 1,292 cycles
     -

In run 15 shift mode meets setup and hold at SS, TT and FF. The smallest hold
slack is +5.9 ps at FF, on the scan link from u_csr/coef_active[46] to
u_adapt/delta_imaginary[6]; at SS it is +15.1 ps, from scan_in[4] to its
first scan flip-flop.
