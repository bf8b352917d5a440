Integration notes
=================

Kawarau-DPD is hardened flat as one block, ``kawarau_dpd``, and the transceiver
top places four of them, one per transmit channel. Each sits with the band
combiner to its west, the RF DAC's digital front end to its east and the
observation ADC's feedback link to its south, and it takes reset and scan from
the north. These notes say what the top receives with the block and what it
must provide. The ports and their behaviour are specified in :doc:`interface`.

Every figure below names the run it comes from. They are from run 19
(commit d4bf18c, release 1.2), unless a figure names run 11 (commit 846a997,
release 1.0). Run 19 took the flow stages before the ECO from run 17 (commit
0b3061f), whose inputs to them are the same, and ran the ECO stage and
everything after it. The sign-off command, our own checks, the hand-off views,
their abstract check and the lane table all ran on the ECO stage's routed
database.

Release 1.2 is not signed off. With the specification's clock uncertainty on
the lane clocks, its lane pins miss the DAC lane window in the setup check at
SS, TT and FF and in the hold check at SS (see Lane clocks). These are the
only checks of the sign-off command that failed. Our own checks, the abstract
check and the lane table passed on the same database, and the power of
59.0 mW meets the target of 60.0 mW.

Against release 1.1 the top sees the lane clocks timed with 30 ps of setup
uncertainty, which the lane window misses, lane registers of SDFHx4 (SLVT)
and three more register clock gates. The layout figures moved slightly, and
the insertion delays and the views' port figures by up to a few tens of ps
(tables below). The outline, the pins and the grid are unchanged. The
feedback link's reset on a lasting slip and the range of PA_GAIN are port
behaviour, given in :doc:`interface`.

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
     - OCV and clock uncertainty (sign-off times the window with both)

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
  (runs 11 and 19) with its origin at the lower left. SYMMETRY X Y allows mirrored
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
       - every clock, the lane clocks included, 30 ps and 8 ps
       - scan_clk 30 ps and 8 ps

  Flat timing of the block with these derates and uncertainty needs more
  than the views at the ports, as in the tables below. The top must cover
  these by margin or by flat timing, which is the sign-off of the levels
  together.
- The SRAMs have a typical view only, which every corner reads. Figures that
  involve them, such as the insertion delays to their clock pins, are
  estimates.

What flat timing of run 19 adds to the func views, from ``make
abstract-check`` (largest over each group of ports):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports, run 19
     - SS
     - TT
     - FF
   * - combiner inputs, setup and hold with derates and uncertainty
     - +49.0 ps, +27.5 ps
     - +43.7 ps, +22.0 ps
     - +40.9 ps, +19.2 ps
   * - feedback inputs, as above
     - +38.0 ps, +16.7 ps
     - +35.9 ps, +14.4 ps
     - +34.8 ps, +13.2 ps
   * - reset and scan inputs, as above
     - +56.1 ps, +30.8 ps
     - +49.7 ps, +25.5 ps
     - +46.2 ps, +22.8 ps
   * - combiner outputs, clock-to-output later and earlier with derates
     - +18.6 ps, -35.6 ps
     - +13.6 ps, -25.3 ps
     - +11.0 ps, -20.2 ps
   * - lane outputs, as above
     - +16.4 ps, -32.8 ps
     - +12.5 ps, -23.9 ps
     - +10.5 ps, -19.9 ps
   * - lane clocks, as above
     - +17.7 ps, -41.6 ps
     - +13.5 ps, -31.6 ps
     - +11.3 ps, -26.6 ps
   * - scan outputs, as above
     - +28.4 ps, -53.5 ps
     - +21.3 ps, -38.4 ps
     - +17.3 ps, -31.4 ps

Even without derates the earliest clock-to-output lies before the view's:
by up to 18.3 ps (combiner), 17.3 ps (lanes), 25.2 ps (lane clocks) and
27.0 ps (scan outputs) at SS, and 9.7 ps, 10.0 ps, 16.0 ps and 14.8 ps at FF,
because the early analysis sees smaller load capacitances. Hold at the top
must allow for this.

In shift mode, from the views and their check on run 19's database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports, shift mode, run 19
     - SS
     - TT
     - FF
   * - combiner inputs, setup and hold with derates and uncertainty
     - +57.4 ps, +36.1 ps
     - +50.4 ps, +28.9 ps
     - +46.6 ps, +25.0 ps
   * - feedback inputs, as above
     - +51.7 ps, +30.8 ps
     - +46.6 ps, +25.4 ps
     - +43.8 ps, +22.3 ps
   * - reset and scan inputs, as above
     - +72.1 ps, +39.4 ps
     - +60.8 ps, +32.4 ps
     - +60.4 ps, +28.6 ps
   * - combiner outputs, clock-to-output later and earlier with derates
     - +27.2 ps, -47.7 ps
     - +20.5 ps, -35.2 ps
     - +16.8 ps, -28.8 ps
   * - lane outputs, as above
     - +25.0 ps, -44.9 ps
     - +19.3 ps, -33.8 ps
     - +16.3 ps, -28.6 ps
   * - scan outputs, as above
     - +37.0 ps, -65.7 ps
     - +28.1 ps, -48.3 ps
     - +23.1 ps, -40.0 ps

Without derates the earliest clock-to-output of shift mode lies up to
22.0 ps (combiner), 21.0 ps (lanes) and 30.7 ps (scan outputs) before the
view's at SS, and 12.7 ps, 12.9 ps and 17.8 ps at FF.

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

On run 19's database, in the make run of the release, the check passed: 248
LEF pins agreed with the database, VDD and VSS were pg_pin groups related on
all 246 signal pins at the nominal voltage of each corner, and each header
gave the SDC's 9 (func) or 4 (shift) derate and uncertainty lines. In func
mode 754 Liberty values at each corner, and in shift mode 746, lay within
0.09 ps of flat timing (tolerance 2 ps). Release 1.0's views (run 11) lay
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
     - Run 19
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
     - 52.84%
     - 53%, within one point

The long edges face east and west. The seven SRAMs form a band along the north
edge, and the north pins sit east of it. Signals and clocks are routed on M2
to M7, and run 19 has no signal wire on M1, M8 or M9. M8 and M9 are left free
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

   * - IR drop, static, run 19
     - VDD
     - VSS
   * - limit, from the crossings down (3% of 0.70 V)
     - 21 mV
     - 21 mV
   * - measured at 59.0 mW (estimate)
     - 0.35% (2.47 mV)
     - 0.30% (2.11 mV)
   * - measured over an adaptation, 72.4 mW (make adapt-power, estimate)
     - 0.37% (2.55 mV)
     - 0.31% (2.19 mV)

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
shift mode. The SRAM clock pins hang on the core_clk register tree, and so do
the register clock gates. The ECO stage splits in two the three CSR register
gates whose 32 flip-flops saw more than 55 ps of clock slew at SS. Each twin
(clock_gate_split0 to 2) takes 16 of the flip-flops and has the same clock and
enable as its gate, so the block has 37 register gates in place of the
specification's 34.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay, run 19
     - SS
     - TT
     - FF
   * - core_clk, mean at the registers (sign-off)
     - 234.4 ps
     - 179.5 ps
     - 151.2 ps
   * - core_clk, latest and skew (own script)
     - 261.9 ps, 42.4 ps
     -
     - 183.0 ps, 44.6 ps
   * - core_clk, earliest to latest rising (Liberty view)
     - 211.3 to 269.6 ps
     - 160.6 to 215.6 ps
     - 133.8 to 190.4 ps
   * - fb_clk, mean at the registers (sign-off)
     - 134.4 ps
     - 100.7 ps
     - 82.9 ps
   * - fb_clk, latest and skew (own script)
     - 144.7 ps, 29.6 ps
     -
     - 91.7 ps, 22.9 ps
   * - fb_clk, earliest to latest rising (Liberty view)
     - 106.9 to 151.0 ps
     - 79.3 to 115.0 ps
     - 64.6 to 96.2 ps
   * - scan_clk in shift mode, mean (sign-off)
     - 412.5 ps
     - 320.2 ps
     - 269.5 ps
   * - scan_clk in shift mode, latest and skew over both trees (own script)
     - 439.5 ps, 42.4 ps
     -
     - 301.4 ps, 48.4 ps
   * - scan_clk in shift mode, earliest to latest rising (Liberty view)
     - 379.7 to 441.7 ps
     - 294.2 to 352.6 ps
     - 243.9 to 306.5 ps

The view's figures are nominal. The own script takes each arrival midway
between early and late timing with the SDC's derates. Both include the SRAM
clock pins. Release 1.0 (run 11) gave core_clk 234.1 ps mean and 34.7 ps
skew, fb_clk 117.3 ps and 8.2 ps, and scan_clk 414.4 ps mean at SS. The gates
in the place of leaf buffers account for the difference.

Lane clocks
~~~~~~~~~~~

dac_lclk[3:0] are outputs. Each is core_clk inverted, taken from the same
leaf of the core_clk tree as its lane's 16 output registers through a delay
cell, the forwarding cell (held low when scan_mode is 1) and a port buffer.
The lane registers are SDFHx4 (SLVT). Every edge of dacN_data must lie
within +-30 ps of the falling edge of dac_lclk[N] at our pins, at SS and FF.

The nominal lane table, without OCV or clock uncertainty, keeps every data
edge within the +-30 ps. Timed as sign-off times it, with 5% OCV and the
required 30 ps of setup and 8 ps of hold uncertainty on the lane clocks, our
pins miss the window. The table below gives the worst setup and hold slack
at the lane pins at SS and FF. At TT the worst setup slack is -3.1 ps
(dac3_data[10]) and hold is met. The top must allow for this shortfall.

The top routes each lane's 16 data bits and its clock as one matched group to
the DAC, and its mismatch comes on top of our window. The skew between lanes,
up to 80 ps, is absorbed by the DAC's FIFO.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Lane window, run 19
     - SS
     - FF
   * - data minus lane clock, earliest to latest over all lanes (lane table,
       without OCV or uncertainty)
     - -13.9 to -9.9 ps
     - -8.4 to -3.3 ps
   * - lane to lane, lane clock arrival
     - 8.3 ps (325.4 to 333.7 ps)
     - 6.9 ps (204.7 to 211.6 ps)
   * - sign-off with 5% OCV, 30 ps setup and 8 ps hold uncertainty, worst
       setup and hold slack at the lane pins
     - -2.2 ps (dac3_data[7]), -4.2 ps (dac1_data[9])
     - -3.3 ps (dac3_data[10]), +6.7 ps (dac1_data[9])

Port budgets
------------

The combiner and reset budgets count from the mean arrival of core_clk at our
port registers, the feedback and lane budgets from the clock at our pins.
Every port is timed with a BUFx4 driver and a 5 fF load. The last column
gives what the Liberty views of run 19 need at our pins, nominal and over
the ports of each group, read from the view files with clock-to-output
interpolated at 5 fF (an own reading, not a committed script). A negative setup lets the data arrive after the
clock edge at our clock pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Our budget
     - The top must
     - Views, run 19, SS and FF
   * - cmb_in_data, cmb_in_valid, cmb_in_flag
     - 650 ps input delay
     - deliver the combiner's data within 650 ps of the core_clk edge
     - setup -87.1 to -46.9 ps and -75.6 to -61.0 ps, hold 85.5 to 117.0 ps
       and 78.5 to 98.6 ps
   * - cmb_st_data, cmb_st_valid
     - 650 ps output delay
     - capture the status stream within the 650 ps of the cycle left to its
       side
     - clock-to-output 345.1 to 371.5 ps and 208.1 to 220.1 ps
   * - fb_data, fb_valid
     - valid from 300 ps before to 300 ps after the fb_clk rising edge at our
       pins
     - route fb_clk with its data so that this window holds at our pins
     - setup -77.3 to -33.3 ps and -48.6 to -27.4 ps, hold 67.9 to 116.2 ps
       and 43.9 to 72.1 ps
   * - dac0_data to dac3_data, dac_lclk
     - every data edge within +-30 ps of its lane clock's falling edge
       (missed at the required uncertainty, see Lane clocks)
     - keep each lane matched to its clock from our pins to the DAC
     - clock-to-output 317.0 to 327.3 ps and 199.8 to 209.7 ps; lane clocks
       332.3 to 353.7 ps and 208.9 to 226.8 ps
   * - core_rst_n, scan_mode, scan_en, scan_in, scan_out
     - 500 ps input or output delay
     - meet the same budget from its side
     - core_rst_n setup 91.8 to 96.2 ps and 33.1 to 44.8 ps

The feedback window
~~~~~~~~~~~~~~~~~~~

fb_data and fb_valid must be valid from 300 ps before to 300 ps after the
rising edge of fb_clk at our pins. The SS view of run 19 needs them stable
from 33.3 ps after the edge to 116.2 ps after it, since each fb_data register
has only its port buffer in front of it and its clock arrives later than
its data. With the derates and uncertainty of sign-off it needs at most
38.0 ps more setup and 16.7 ps more hold. That leaves at least 295 ps on the
early side and 167 ps on the late side of the window at SS, and 292 ps and
214 ps at FF (release 1.0, run 11: 111 ps and 265 ps at SS, with two or three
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
in run 19). In func mode the budget of scan_in[7] counts from fb_clk, because
chain 7 starts with the fb_clk flip-flops, and those of every other scan port
from core_clk. In shift mode they count from scan_clk, and the shift views
give them against scan_clk at our pin, nominal and over the ports of each
group (views written from run 19's database, read as above):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift mode
     - SS
     - FF
   * - core_rst_n, setup and hold
     - -76.6 to -72.2 ps, 172.9 to 199.2 ps
     - -80.1 to -68.3 ps, 136.8 to 138.2 ps
   * - scan_en, setup and hold
     - 226.4 to 252.4 ps, 285.1 to 296.6 ps
     - 116.4 to 147.5 ps, 212.3 to 219.3 ps
   * - scan_in, setup and hold
     - -286.2 to -133.9 ps, 182.0 to 336.4 ps
     - -190.0 to -82.1 ps, 116.3 to 217.6 ps
   * - scan_out, clock-to-output at 5 fF
     - 544.0 to 741.0 ps
     - 349.8 to 462.4 ps
   * - scan_clk, earliest to latest rising at the registers
     - 379.7 to 441.7 ps
     - 243.9 to 306.5 ps

scan_mode has no arcs, because it is held through the test, so the top must
set it before the first shift edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Scan chains, run 19
     - Flip-flops
     - Clock domain
   * - 0, 1, 3, 5
     - 1,035 each
     - core_clk
   * - 2, 4, 6
     - 1,036 each
     - core_clk
   * - 7
     - 1,036, the 522 fb_clk flip-flops first and then 514 core_clk flip-flops
     - fb_clk, then core_clk
   * - all
     - 8,284, every flip-flop with the 72 spare flip-flops, flushed in the
       shift simulation of the routed netlist in 1,292 cycles
     -

In run 19 shift mode meets setup and hold at SS, TT and FF. The smallest hold
slack is +6.0 ps at FF and +8.1 ps at SS, both from scan_in[4] to its first
scan flip-flop.
