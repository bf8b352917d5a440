Kawarau-DPD specification
=========================

Kawarau-DPD is the transmit digital predistorter of one channel of our 4T4R
RF-sampling transceiver for small-cell radio units. The transceiver carries
four of them. Each takes two complex samples per 1.0 GHz core_clk cycle
(2 GS/s) from the band combiner, adds third- and fifth-order memory-polynomial
distortion terms to the delayed linear path, and drives four 16-bit DAC lanes
with forwarded lane clocks. On command it captures one 512-cycle segment of
input, feedback and basis samples into seven SRAMs, runs one damped
Gauss-Newton iteration on them, and leaves the new coefficients in a shadow
bank that the host makes active with a swap.

The block is implemented flat, as one level called ``kawarau_dpd``, in ASAP7
with OpenROAD-flow-scripts and our own floorplan, power grid, clock and repair
scripts. It is about 50,000 cells plus seven SRAM macros.

Where it sits
-------------

- West: the band combiner, which sums both carriers at 2 GS/s. It sends
  samples and in-band configuration words and receives read responses on a
  status stream.
- East: the digital front end of the RF DAC, which takes four 16-bit lanes,
  each with its own forwarded clock, and absorbs the skew between lanes in its
  FIFO.
- South: the observation ADC, which forwards fb_clk with its feedback samples.
- North: the synchronous reset and the scan ports from the top.

Every port, register and stream is specified in :doc:`interface`.

Normal operation
----------------

- Every cycle in which the combiner sends a sample pair, the pair enters the
  datapath. The basis generator forms the distortion terms of each phase, the
  product fabric multiplies them by the active coefficients across both phases
  and all tap delays, and the rounded sum is added to the delayed linear path
  with saturation. The pair leaves on the DAC lanes at a fixed latency, and the
  path never stalls. The formats and stages are in
  :doc:`datapath`.
- Idle and configuration cycles enter the datapath as zero sample pairs.
- To adapt, the host sends a trigger. The block captures the next 512 cycles of
  input, the Jacobian rows from the basis generator and the feedback aligned by
  the configured loop delay, then computes one damped Gauss-Newton update and
  writes it into the shadow bank. The status register then shows READY, and
  the host sends a swap, which makes the update active on one sample-pair
  boundary. The formats and the sequence are in :doc:`adaptation`.
- Register behaviour, the reset handshake, the feedback link and the capture
  sequence are in :doc:`control`.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 30 26

   * - Clock
     - Source
     - Period
     - Relation
     - Reaches
   * - core_clk
     - port core_clk, west
     - 1.0 ns
     - main clock
     - every core register, the SRAMs, the lane registers
   * - fb_clk
     - port fb_clk, south, forwarded by the observation ADC
     - 1.0 ns
     - mesochronous with core_clk, timed as asynchronous
     - feedback pin registers and the FIFO write side
   * - dac_lclk0 to dac_lclk3
     - generated on the ports dac_lclk[3:0], east
     - 1.0 ns
     - inverted core_clk, synchronous, func mode only
     - the DAC, one per lane
   * - scan_clk
     - port scan_clk, north
     - 10 ns
     - shift mode only, through both clock multiplexers
     - every register

Both input clocks pass a clock multiplexer (``dpd_clock_mux``) before their
trees, so that scan_mode can select scan_clk. Because fb_clk is mesochronous,
the feedback FIFO is an elastic buffer whose fill is held near half full, not
a rate-matching FIFO.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Core tree
     - Feedback tree
     - Lane clocks
   * - func
     - 0
     - 0
     - core_clk
     - fb_clk
     - inverted core_clk
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
     - held low

The block has full scan. After synthesis our own script replaces every
flip-flop by a scan flip-flop (SDFH), and the chains are stitched by placement
into eight chains of 1,026 or 1,027 flip-flops in release 1.0. From release
1.1 on the spare flip-flops join them (`Spare cells`_). Chain 7 starts with the
522 fb_clk registers at the south edge and is filled up with the southmost
core_clk registers, and chains 0 to 6 share the other core_clk registers. SDFH
has only QN, so a chain of odd length inverts. The clock gates
(``dpd_clock_gate``, ICG cells) gate the capture and adaptation units when they
are idle and, from release 1.1 on, each SRAM clock outside its accesses and the
registers that load only on a configuration word, a coefficient write or a
FIFO word (`Clock gates`_). Every gate's SE pin is driven by scan_en, so every
gate is open in shift mode.

In shift mode both trees carry scan_clk. The feedback tree is built for fb_clk
and is about 100 ps shorter than the core tree, so the tree stage puts a chain
of SLVT buffers on the scan_clk input of the feedback clock multiplexer. The
chain is sized from the gap between the two trees' mean scan_clk arrivals,
measured at SS and FF with and without a trial chain, so that the errors at the
two corners are equal and opposite. The functional crossings, which are live in
scan capture, and the domain boundary in chain 7 are then timed in shift mode
with no exception, and hold repair in shift mode takes what is left. No lockup
latch is needed.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 42 12

   * - Unit
     - Module
     - Clock
     - Function
     - Cells, planned at MEM_DEPTH = 2
   * - Input stage
     - dpd_input
     - core_clk
     - registers the west pins, separates samples from configuration words
     - 800
   * - Configuration and status
     - dpd_csr
     - core_clk
     - register map, both coefficient banks, read responses
     - 2,500
   * - Basis generator, two instances
     - dpd_basis
     - core_clk
     - envelope powers and the two basis terms of each phase
     - 8,000 for both
   * - Product fabric
     - dpd_fabric
     - core_clk
     - tap delay lines across both phases, coefficient products, tap sum,
       saturating add to the linear path
     - 30,000
   * - Output stage
     - dpd_output
     - core_clk
     - lane registers and the four lane-clock cells
     - 400
   * - Feedback receive
     - dpd_fb_rx
     - fb_clk, core_clk
     - pin registers, reset handshake, 8-entry asynchronous FIFO with Gray
       pointers used as an elastic buffer
     - 1,300
   * - Capture
     - dpd_capture
     - core_clk
     - trigger, loop-delay alignment, port multiplexers and writes of the
       seven SRAMs
     - 1,100
   * - Adaptation
     - dpd_adapt
     - core_clk
     - error former, complex MAC, Gram and gradient accumulators, damping,
       sequenced solve, shadow-bank write
     - 11,000
   * - Wrappers
     - dpd_sram_256x64, dpd_sram_256x128, dpd_clock_gate, dpd_clock_mux,
       dpd_sync, dpd_lane_clock
     -
     - the only places where kit cells and macros appear
     -

The planned total is 55,100 cells at synthesis. The adaptation unit is the
only control-heavy unit. Everything else is a pipeline.

Sizing parameter
----------------

MEM_DEPTH is the largest tap delay of the memory polynomial, in samples. At
MEM_DEPTH = 2 every sample has taps at delays 0, 1 and 2, so every output
sample uses N = 2 x 3 = 6 complex coefficients (b3 and b5 at three delays). At
MEM_DEPTH = 1, N = 4.

We choose MEM_DEPTH from the first synthesis at full size. It is set to 1 or 2,
whichever comes nearest 50,000 placed instances (standard cells without taps
and fill). DIST_WIDTH, the width of the distortion terms, is 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis, MEM_DEPTH = 2
     - 84,262
   * - cells at synthesis, MEM_DEPTH = 1
     - 66,703 (8,986 um2 of standard cells)
   * - cells placed, MEM_DEPTH = 1
     - 65,377, taps not counted
   * - MEM_DEPTH chosen
     - 1

Both depths lie above 50,000, and MEM_DEPTH = 1 lies nearest, so it is the
default of ``kawarau_dpd``. The area agrees with the plan's 9,000 um2, the count
does not, because the speed-mapped arithmetic uses many small cells. The
first-synthesis record in runs/ gives the counts by unit.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 18 34 14 14

   * - Instances
     - Macro
     - Contents
     - Writer
     - Readers
   * - u_cap_in0, u_cap_in1
     - fakeram_256x64
     - predistorter input, segment cycles 0 to 255 and 256 to 511
     - capture
     - adaptation, readback
   * - u_cap_fb0, u_cap_fb1
     - fakeram_256x64
     - aligned feedback words, same split, 56 of 64 bits used
     - capture
     - adaptation, readback
   * - u_jac0, u_jac1, u_jac2
     - fakeram_256x128
     - one 384-bit Jacobian row per even segment cycle
     - capture, from the basis generators
     - adaptation, readback

The capture unit holds the port multiplexers of all seven memories and
registers every SRAM input pin. The capture writes during a capture, the
adaptation reads during the iteration, and the host reads back over the status
stream while neither runs. Readback is also how the macros are tested in
production, since there is no memory BIST. The row layouts are in
:doc:`interface`.

Floorplan
---------

The core is a 3:2 rectangle, taller north to south than it is wide, at 53%
utilization including the macros. The samples flow west to east through the
middle of the core, and the SRAMs form a band along the north edge.

::

                                    north pins east of the band: core_rst_n, scan_*
    +---------+----+---------+---------+----+---------+----+---------+------------+
    | cap_in0 |    |         |         |    |         |    | cap_fb0 |            |
    |        p| ch |p  jac0  |  jac1  p| ch |p  jac2  | ch |p        |            |  84 um
    | cap_in1 |    |         |         |    |         |    | cap_fb1 |            |
    +---------+----+---------+---------+----+---------+----+---------+            |
    |   capture and Jacobian row staging       |   adaptation                     |
  W +-----------------------------------------------------------------------------+  E
    | input  | basis phase 0  | coefficient products    | tap sum and sat   | out |
    | csr    | basis phase 1  |                         |                   |lanes|
    +-----------------------------------------------------------------------------+
    |                   feedback receive and FIFO                                 |
    +-----------------------------------------------------------------------------+
                            south: fb_clk, fb_data, fb_valid

    |<-------------------- macro band, 125.6 um -------------------->|
    |<---------------------------- core, about 150 um --------------------------->|
    p = SRAM pin edge (M4), ch = pin channel of at least 14 um

- The combiner pins sit on the west edge at the height of the input stage, and
  the input and status registers sit right at those pins.
- The DAC pins sit on the east edge at the height of the output lanes. Each
  lane's 16 data pins sit beside its lane clock pin.
- The feedback pins sit on the south edge, with the feedback pin registers and
  the FIFO write side right behind them.
- The macros are flush with the north edge, and all their pins are on one
  vertical edge on M4. cap_in faces jac0 across the first channel, jac0 and
  jac1 sit back to back, jac1 faces jac2 across the second channel, and
  cap_fb faces the back of jac2 across the third.
- The Jacobian SRAMs sit over the basis generators, so the 384-bit row bus
  runs north into the channels and does not cross the multiplier array.
- The adaptation unit sits under the east half of the band, between the
  Jacobian and feedback capture SRAMs that it reads.
- The FIFO output crosses the core northward to the feedback capture SRAMs
  through two register stages.
- Pins are placed by script per edge and group, and macros by query with
  place_macro, not by the stock macro placer. No pin sits over a macro.

Clocking
--------

- core_clk enters on the west edge and passes ``u_core_clock_mux`` before the
  tree. The tree is capped at 350 ps insertion delay and 80 ps skew. The SRAM
  clock pins hang on the register tree behind their clock gates, not on a
  separate macro tree.
- fb_clk enters on the south edge and passes ``u_fb_clock_mux``. Its tree
  serves only the feedback pin registers and the FIFO write side beside the
  south pins, so we plan its insertion delay near 100 ps. The same caps apply.
- Each lane clock is made by one forwarding cell (a NOR2 that inverts
  core_clk and is held low when scan_mode is 1) and a delay cell matched to
  the clock-to-output delay of the lane registers. Both are driven from the
  same leaf clock net as that lane's 16 output registers. All four lanes use
  the same cells.
- The crossings from fb_clk to core_clk are the FIFO's Gray pointers and the
  reset and status flags, each through ``dpd_sync``. The FIFO words themselves
  are qualified by the synchronized pointers.
- Every flip-flop has a synchronous reset or none. core_rst_n is synchronous
  to core_clk. The feedback domain is reset by a level request from the core
  with an acknowledge, as described in :doc:`control`.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``dpd_clock_gate`` written in the RTL (one ICGx2 cell,
which the tree stage sizes to ICGx8DC at an SRAM and at a register cluster;
ICGx5p33DC at a cluster of 29 to 32 flip-flops gave a clock-pin slew of 63.8 ps
at TT in run 14, over the kit's 60 ps), and its test enable is scan_en, so every gate is open in shift mode. The
capture and adaptation units each have one gate for the whole unit, open while
the unit works (:doc:`control`). Besides these, each SRAM clock pin is gated,
and so are the registers that load only on a configuration word, a
coefficient write of the adaptation or a FIFO word write:

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 7 29 12

   * - Unit
     - Registers (gate instances)
     - Flip-flops per gate
     - Gates
     - Enable
     - Test enable
   * - dpd_sram_256x64, dpd_sram_256x128
     - the macro's clk pin (u_clock_gate in each of the seven wrappers)
     - none
     - 7
     - ce, which is the capture unit's enable_q register
     - scan_en
   * - dpd_csr
     - fb_reset, loop_delay, active_bank_index (u_control_gate)
     - 11
     - 1
     - reset, or any configuration word (cfg_valid)
     - scan_en
   * - dpd_csr
     - pa_gain, damping (u_setting_gate)
     - 32
     - 1
     - reset, or any configuration word
     - scan_en
   * - dpd_csr
     - shadow_bank[k] (g_bank[k].u_shadow_gate)
     - 32
     - 4
     - reset, any configuration word, or coef_we
     - scan_en
   * - dpd_csr
     - active_bank[k] (g_bank[k].u_active_gate)
     - 32
     - 4
     - reset, or any configuration word
     - scan_en
   * - dpd_fabric
     - weight_real_q[k] and weight_imaginary_q[k]
       (g_weight[k].u_real_gate and u_imaginary_gate)
     - 18
     - 8
     - coef_loaded, the active bank's enable one cycle later
     - scan_en
   * - dpd_fb_rx
     - storage word w, bits 28 to 0 and 56 to 29
       (g_word[w].u_low_gate and u_high_gate)
     - 29 and 28
     - 16
     - word w is written in this fb_clk cycle, or feedback_in_reset
     - scan_en

Each SRAM's clock pin against its port registers, from ``make sram-clock``
(scripts/sram_clock.tcl) on run 19's final database (release 1.2) with
sign-off's SS extraction, arrivals in ps midway between early and late timing
(estimates, since the macros have a typical view only):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin
     - Input registers (mean)
     - Pin minus inputs
     - Pin minus outputs
     - Enable setup, hold
   * - u_cap_in0
     - 260.4
     - 233.8
     - 26.6
     - 23.9
     - 537.4, 255.3
   * - u_cap_in1
     - 251.3
     - 233.8
     - 17.5
     - 14.9
     - 635.3, 177.8
   * - u_cap_fb0
     - 255.1
     - 245.4
     - 9.7
     - 27.4
     - 560.9, 244.5
   * - u_cap_fb1
     - 250.5
     - 245.3
     - 5.2
     - 22.9
     - 548.5, 258.0
   * - u_jac0
     - 261.3
     - 238.3
     - 23.0
     - 28.6
     - 558.1, 239.7
   * - u_jac1
     - 245.5
     - 235.2
     - 10.3
     - 14.0
     - 594.3, 220.9
   * - u_jac2
     - 244.9
     - 237.6
     - 7.3
     - 16.4
     - 642.0, 175.1

At FF the pins lie 7.7 to 31.6 ps after their input registers, the enable
hold is at least 71.4 ps, and min_period leaves 843 ps at both corners. In
run 11, without the gates, the pins lay 3.8 to 12.6 ps (SS) and 11.6 to
18.8 ps (FF) after their input registers, so the gates move the latest pins
up to 14 ps later at SS; sign-off hold and setup on the SRAM paths pass in run
19.

The register gates hold 899 flip-flops in 34 gates: 299 in the CSR, 144 in
the fabric and 456 in the FIFO. The ECO stage splits a gate whose flip-flops see
more than 55 ps of clock slew at SS, since the kit allows 60 ps at TT, into two
gates with the same clock, enable and test enable. In run 19 three CSR bank
gates were split, so the layout holds 37 register gates. The rules below keep them correct and let the
tree treat each of them as a leaf.

- A register gate drives flip-flops only, and never more than 32.
- Each enable is a register output or a shallow decode of registers, because
  the gate's clock pin is earlier than the clock of the registers that launch
  its enable. The CSR gates therefore open on every configuration word without
  decoding it, and the registers keep their own load conditions.
- Every register gate's enable includes its unit's reset, because the gated
  registers have a synchronous reset or none, and a register with a
  synchronous reset must see the clock edges while the reset is asserted. The
  weight registers, which have no reset, take the cleared bank through
  coef_loaded.
- The weight registers copy the active bank. coef_loaded is the enable of the
  active bank's gates registered once in the fabric, beside the gates, so the
  weights load in the cycle after every cycle that can change the bank and
  never keep the old one.
- The FIFO word gates are also open during the feedback reset, when every word
  takes the pins. No word written then is read, because the read side starts
  again only after the acknowledge has fallen.
- An SRAM gate is open exactly on the macro's access edges, so no edge reaches
  a macro with ce low. Between accesses rd_out holds its last word, which the
  ungated macro left undefined, and every reader still takes rd_out only in
  the cycle after the access.
- Registers that load in other cycles as well, such as the read-back words
  and the response pipeline of the CSR, stay on the ungated clock.

Power grid
----------

- Rails on M1 and M2, straps on M5, M6 and M7. Nothing is drawn on M8 or M9,
  which carry the top's grid.
- The supply pins are the M7 straps, which any top pitch can reach with vias.
  Signals also stay on M7 and below.
- The SRAM supply pins on M4 are reached by M5 straps in a macro grid.
- The strap pitches are set in the power grid script from the IR budget below.

Spare cells
-----------

From release 1.1 on the base layers carry spare cells, so that a later fix can
be made in the metal layers alone. The spares stand in islands spread over the
core, each with the cells for one small fix of any of the usual kinds, and
close enough together that every placed cell has an island within 20 um.
``flow/spare_cells.tcl`` creates them after global placement and before the
scan chains are stitched.

Mix
~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Use in a fix
   * - NAND2x1 (RVT)
     - 2
     - a missing term of an enable or decode, an AND with an inverter
   * - NOR2x1 (RVT)
     - 2
     - an OR term, a NOR of two flags
   * - INVx1 (RVT)
     - 3
     - a wrong polarity, a mux's inverted select, the output of an AND or OR
   * - BUFx2 (RVT)
     - 1
     - drive on a long new wire
   * - AOI21x1, OAI21x1 (RVT)
     - 1 each
     - a term under an enable in one cell
   * - XOR2x2 (RVT)
     - 1
     - a conditional inversion, such as a sign or rounding bit
   * - AO22x1 (RVT)
     - 1
     - a two-input mux, with one of the inverters
   * - SDFHx1 (LVT)
     - 2
     - a new register, such as an enable or flag delayed by one cycle
   * - ICGx1 (LVT)
     - 1
     - an enable for new registers, or a replacement clock gate
   * - TIELOx1 (LVT)
     - 2
     - the ties of the spares' inputs

The kit has no MUX2, so the AO22 with an inverter serves as the spare mux. The
gates are RVT, the netlist's main flavour, and the flip-flops and the clock
gate are LVT like the netlist's registers and clock gates. A metal-only fix
can't change a flavour, since the threshold implants are base layers.

Count
~~~~~

An island is sized from the fixes that a metal-only change to this block is
likely to need, not from the area. Most of them lie in the units' control: the
CSR's decode and write enables, the sequencing of capture and adaptation, the
FIFO flags and the enables of the clock gates. A few lie in the datapath's bit
handling (a sign, saturation or rounding bit). An island holds one of each of
these typical fixes at once:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells
   * - a control bit (a missing or inverted term of an enable)
     - NAND2 and INV, or AOI21 or OAI21
   * - a mux select
     - AO22 and INV
   * - an inversion
     - INV, or XOR2 where it is conditional
   * - a register (a delayed enable and its data, say)
     - two SDFH, with the ICG where they load on an enable

A BUF for drive and a second NAND2 and NOR2 for any other small function
complete the island: twelve gates, the clock gate, two flip-flops and two tie
cells, 17 cells in 7.992 um of row or 2.158 um².

The number of islands follows from their reach. We cut the core into a lattice
whose cells have a half diagonal of at most 18 um, which leaves 2 um for an
island to move to a free spot. A lattice cell outside the pin channels that
global placement leaves empty gets no island.

.. list-table::
   :header-rows: 1

   * - Area
     - Size (um)
     - Lattice
     - Half diagonal (um)
     - Islands
   * - below the SRAM band
     - 146.3 x 136.0
     - 7 x 5
     - 17.2
     - 33 in release 1.1, two lattice cells being empty
   * - each pin channel
     - 14.0 x 84.6
     - 1 x 3
     - 15.7
     - 3 in each, without flip-flops
   * - east of the band
     - 20.6 x 84.6
     - 1 x 3
     - 17.5
     - 3

Release 1.1's closing run (run 15, commit 65c8f50; run 14 placed the same) placed 45 islands with
747 cells, 72 of them flip-flops, in 90.5 um²: 33 below the SRAM band, three
in each of the three pin channels and three east of the band. That is 0.28%
of the core. Every unit had an island within 18.4 um of each of its cells
(u_basis0 the farthest; flow log FLW-0926). A placement trial on release
1.0's database had given 44 islands with 730 cells. runs/spare_cells.csv lists
every spare instance of the closing run with its cell and location.

Islands
~~~~~~~

- Each island stands at the free 2.16 um bin with the least placed area within
  2 um of its lattice point, and the search widens by a bin at a time where
  none is free. A bin is free if rows span it and no hard blockage touches it.
  The island is four rows of cells, which detailed placement legalizes.
- The pin channels always get their islands, since the tree stage fills them
  with the SRAM clock gates and hold buffers. Their islands hold no
  flip-flops, because no register sits in a channel, so the tree has no leaf
  there, and a flip-flop would pull one up to 70 um in. A register fix at an
  SRAM pin takes the flip-flops of the island at the channel's mouth.
- The script reports each unit's farthest placed cell from an island and
  stops the flow if one lies beyond 20 um.

Ties and dont_touch
~~~~~~~~~~~~~~~~~~~

- Each island has two TIELOx1. One ties the 24 inputs of the gates, the other
  the clock gate's CLK, ENA and SE and the flip-flops' D pins. Both stay under
  the SDC's fan-out limit of 32. The outputs of the gates and the clock gate
  are open.
- The gates, the clock gate and the tie cells are dont_touch, so that
  optimization neither removes nor resizes them. global_connect skips a
  dont_touch cell (ODB-0383), so the flow frees every held cell around the
  global_connect after chain stitching, which gives each spare its VDD and
  VSS. Later global_connect calls find them connected. The placement check's
  global_connect frees none, so a spare left without supplies fails there.
- A fix frees a spare before it connects it.
- The spare clock gate is tied and held like the gates, so it adds no clock
  sink and draws no power. A fix that uses it moves its clock pin onto a leaf
  of the core tree, and the clock pins of the flip-flops it gates onto its
  output, so the tree's skew check must be run again for that fix.

Flip-flops on the chains
~~~~~~~~~~~~~~~~~~~~~~~~

- Each spare flip-flop has D tied, CLK on clk, the free-running core clock, so
  that the tree builder hangs it on its nearest free-running leaf, and SE on
  the scan enable net of the nearest scan flip-flop. They are not dont_touch,
  since a held flip-flop stops the tree builder and the chain stitching.
- Chain stitching takes them with the other core_clk flip-flops, so full scan
  holds. In the placement trial the eight chains held 8,281 flip-flops,
  1,035 or 1,036 each.
- A fix that uses a spare flip-flop changes neither the tree nor the chains,
  and its QN goes on driving the next SI.
- No spare flip-flop is on fb_clk, so a register fix in the feedback domain
  has none at hand.

Names and list
~~~~~~~~~~~~~~

- Instances are named by island and kind, such as ``spare_07_nand2_1``,
  ``spare_07_flop_0``, ``spare_07_icg`` and ``spare_07_tie_gates``. The tie
  nets are ``spare_07_low_gates`` and ``spare_07_low_clocked``.
- ``runs/spare_cells.csv`` lists every spare's instance, cell and location in
  um. ``make spare-list`` writes it with ``scripts/spare_list.tcl`` from the
  final database, and its first line names the script, the database and the
  commit built.
- The layout picture draws the spare cells in red.

Main sizes and margins
----------------------

Sample formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits per part
   * - input sample, DAC output
     - Q1.15
     - 16
   * - feedback sample
     - Q1.13
     - 14
   * - basis terms in the fabric (DIST_WIDTH = 12)
     - Q1.11
     - 12
   * - coefficients in both banks
     - Q2.14, of which the fabric uses the 12 most significant bits
     - 16
   * - Jacobian copies and errors
     - Q1.15, saturated to +-(2^15 - 1)
     - 16
   * - Jacobian field in an SRAM row
     - the 16-bit copy, sign-extended
     - 384 / (4N)
   * - Gram and gradient accumulators
     - integer, 27 complex entries
     - 40

- A Jacobian row holds both phases of one cycle, N complex values each, so
  2 x N x 2 parts x JW = 384 bits. That gives JW = 384 / (4 x 6) = 16 at
  MEM_DEPTH = 2 and 384 / (4 x 4) = 24 at MEM_DEPTH = 1. The row is exactly
  three 128-bit words.
- Accumulator headroom. A product of two 16-bit complex values saturated to
  +-(2^15 - 1) is at most 2 x (2^15 - 1)^2, which is below 2^31. Shifted
  right by 2 bits it is below 2^29, and 512 of them stay below 2^38, half of
  the 40-bit signed range. Without the shift, full-scale input would wrap.
- The full formats, with every rounding, are in :doc:`datapath` and
  :doc:`adaptation`. The bit-exact model fixes them.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Cycles
   * - input register
     - dpd_input
     - 1
   * - envelope squares
     - dpd_basis
     - 2
   * - e4 and b3
     - dpd_basis
     - 2
   * - b5
     - dpd_basis
     - 2
   * - coefficient products
     - dpd_fabric
     - 2
   * - tap sum
     - dpd_fabric
     - 2
   * - saturating add
     - dpd_fabric
     - 1
   * - output register
     - dpd_output
     - 1
   * - total, combiner pins to DAC pins
     -
     - 13

The specification's limit is 15 cycles, so 2 cycles are left for wire stages
should the floorplan need them. None is planned. The linear path is delayed
to match, and the latency is fixed at 13 whatever the traffic.

Iteration cycle budget
~~~~~~~~~~~~~~~~~~~~~~

Worst case at MEM_DEPTH = 2, from the trigger to the last shadow-bank write:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input capture, 512 cycles
     - 512
   * - feedback capture ends after the loop delay, at most 511 samples
     - 256
   * - reciprocal of the PA linear gain, during the capture
     - 0
   * - Gram and gradient, 256 rows x 2 phases x (21 + 6) MAC operations
     - 13,824
   * - damping added to the 6 diagonal entries
     - 6
   * - LDL^H solve with forward and back substitution, 6 reciprocals on the
       sequential divider
     - 800 at most
   * - pipeline fill and bank write
     - 50
   * - total
     - 15,448

The specification's limit is 16,000 cycles, which leaves 552 cycles (3.5%).
The error former is sequential and uses the 27 MAC cycles of each sample, so it
adds no cycles. At MEM_DEPTH = 1 the Gram step shrinks to 256 x 2 x (10 + 4)
= 7,168 cycles.

Outline
~~~~~~~

Placed area grows over the synthesized area through the scan flip-flops, the
clock tree, hold buffers on about 700 SRAM inputs, and the taps. We size the
core as:

    core = (1.15 x scan-netlist cell area + taps + macros) / 0.53

- Macros: 4 x 16.72 um x 42 um + 3 x 16.72 um x 84 um = 2,809.0 + 4,213.4 =
  7,022.4 um².
- Standard cells: 9,000 um² at synthesis (estimate).
- Taps: about 200 um² (837 rows of 0.27 um, about 8 TAPCELL cells of
  0.029 um² per row at a 25 um tap distance, end caps included).
- With the synthesized area in place of the scan netlist, the formula gives
  (1.15 x 9,000 + 200 + 7,022) / 0.53 = 33,155 um².
- We plan 150 um by 226 um (33,900 um², 3:2). Solved backwards, it holds a
  scan netlist of (0.53 x 33,900 - 7,022 - 200) / 1.15 = 9,343 um², which
  leaves 343 um² for the growth of the flip-flops under scan (SDFHx1 at
  0.3645 um² against DFFHQNx1 at 0.2916 um², so about 4,700 flip-flops).
- Outside the macros the cells then fill (17,967 - 7,022) / (33,900 - 7,022)
  = 41% of the area, which leaves room for the buffers in the channels.

These figures are estimates. They are replaced by a trial placement of the
frozen RTL with the clock tree and hold repair, and the outline is fixed at RTL
freeze from that placement.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 743bd84, the last change being the packed
accumulator ring that the rtl check called for. A later RTL change needs a
reason from a report, a review finding or a failing test.

The outline is fixed from a placement and routing of the frozen RTL with its
clock tree and hold repair. The first one (run 08) took 17,361 um² of cells,
taps and macros. Run 10, whose tree stage repairs scan link hold at 5 ps
instead of 20 ps, left out about 5,000 of run 08's hold buffers and took
17,015 um², which ``flow/outline.mk`` holds as the frozen placed area. At 53%
this gives a core of 32,104 um². The floorplan takes the width of a 3:2 core of
that area on the site grid, and the row count nearest to 3:2 that keeps the
north edge, and with it the SRAM pins, on an M4 track, more rows on a tie.

The specification's limits hold the die area between 33,300 and 33,800 um² and
the height over width between 1.48 and 1.52. These were set around run 08's
area with a core margin of 1.08 um, which around the smaller core would give a
die of about 32,900 um². The core margin is therefore 1.89 um on every side
(35 sites, 7 rows), which puts the die inside both limits. With this margin the
north edge lies on an M4 track for 1 mod 8 rows, and 817 rows (812.7 at 3:2)
are taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 146.286 um x 220.590 um (2,709 sites, 817 rows)
   * - core area
     - 32,269 um², of which the frozen placed area fills 52.7%
   * - die width
     - 150.066 um
   * - die height
     - 224.370 um
   * - die_area_um2
     - 33,670.3
   * - die height over width
     - 1.495

The 1.15 growth factor of the formula above overestimated the growth (measured
1.065), so run 08's core of 151.524 um x 227.880 um was used to 50.3% only, and
run 10's core of 147.798 um x 221.400 um, sized from run 08's area, to 52.0%.
Our utilization check holds the routed database to 53% within one point on each
side.

The floorplan check holds the placed database, before the tree, to 51.7% within
0.9 points. From placement to the routed database after the ECO the utilization
grew by 1.33 points in run 10 (50.67% to 52.00%) and by 1.27 points in run 11
(51.41% to 52.68%), through the tree, the hold repair and the ECO. A placement
at 53% less 1.3 points therefore routes to 53%, and the tolerance is the routed
one point less the spread of that growth, rounded down.

Macro band
~~~~~~~~~~

- Five macro columns (the stacked cap_in pair, jac0, jac1, jac2 and the
  stacked cap_fb pair), each 16.72 um wide, and three pin channels of at least
  14 um: 5 x 16.72 + 3 x 14 = 83.6 + 42 = 125.6 um.
- Height: 2 x 42 um for a stacked 256x64 pair and 84 um for a 256x128, so the
  band is 84 um deep.
- In the 146.3 um core, 146.3 - 125.6 = 20.7 um of the width stays free for
  cells and the north pins east of cap_fb, and 220.6 - 84.6 = 136.0 um of the
  height stays below the band for the datapath.

Combiner budgets
~~~~~~~~~~~~~~~~

The 650 ps input and output delays on the west ports leave 1,000 - 650 =
350 ps, and 320 ps after the 30 ps setup uncertainty, for the wire between a
pin and its register and that register's setup time or clock-to-output delay.
The input registers of cmb_in and the output registers of cmb_st therefore sit
at the west pins with no logic in front of or behind them. The budgets count
from the mean arrival of core_clk at the port registers.

Lane window
~~~~~~~~~~~

- At the pins, every data edge of a lane must lie within +-30 ps of its lane
  clock's falling edge, at SS and FF. The DAC samples on the lane clock's rising
  edge, mid-bit.
- The lane clocks carry the uncertainty of every clock, 30 ps for setup and
  8 ps for hold. A lane's data and its clock share the tree down to the lane's
  leaf net, so STA removes the common path pessimism there, and only the two
  paths past the leaf count. Setup then needs the late data path to be no
  longer than the early clock path, and hold needs the early data path to be
  no more than 22 ps shorter than the late clock path.
- At SS a lane register's clock-to-output lags a bare forwarding cell by about
  50 ps (LVT), which alone breaks the window. The delay cell in each lane-clock
  path is matched to that clock-to-output, with the same cells in all four
  lanes.
- Every stage past the leaf loses 15 to 17% of its delay between early and
  late timing at SS, from the 5% derates on delays and slews and the spread of
  loads between bits. The shortest data path of the kit, a scan register's
  clock-to-output and its port buffer, takes about 70 ps late at SS, and the
  clock path must be at least as long, so about 22 ps of the window is lost
  before routing. The window at the required uncertainty is therefore not met
  with this output stage. With SDFHx4 lane registers, run 19 gives setup
  -2.2 ps and hold -4.2 ps at SS, and setup -3.3 ps at FF, at worst.
- The lane registers (SDFHx4), their buffers and the lane-clock cells may be
  SLVT.
- Each lane register and its data inverter stand within 5 um of the bit's
  port buffer, so that every bit of a lane has the same short path to its
  pin. Before the tree is built, the flow sets any that placement pulled
  farther away beside the buffer (run 13 found one 16 um away and 10 ps late).
- Lane to lane, 80 ps is allowed and absorbed by the DAC's FIFO. Our own
  script measures it in the per-lane skew table.

Feedback window
~~~~~~~~~~~~~~~

- fb_data and fb_valid are valid from 300 ps before to 300 ps after the
  fb_clk rising edge at the pins.
- With t_ins the fb_clk insertion delay to the pin registers and t_data the
  path from a data pin to its register:

  - setup margin = 300 ps + t_ins - t_data - setup time - 30 ps
  - hold margin = 300 ps + t_data - t_ins - hold time - 8 ps

- At the planned t_ins of about 100 ps both margins stay near 200 ps plus or
  minus the short pin path, so no delay tuning is planned. The measured
  margins are open until the routed database exists.

IR budget
~~~~~~~~~

- The specification's limit is 3% of the typical supply per rail: 3% of
  0.70 V = 21 mV on VDD and 21 mV on VSS.
- The SRAMs count at 4 mW per 256x64 and 6 mW per 256x128: 4 x 4 + 3 x 6 =
  34 mW, or about 49 mA at 0.70 V, drawn through the M5 macro grid of the
  north band.
- The standard-cell power is taken from the sustained workload on the final
  netlist with parasitics. It is open until that run.
- The sources are the points where the top's M8 straps cross our M7 straps. We
  assume the top's M8 pitch until the chip's grid is known. The drop that we
  report holds only for that assumption, and the top's own drop down to our M7
  straps adds to it, so the chip's budget is shared between the two levels.

Power
~~~~~

Sign-off measures power_mw on the final netlist with extracted parasitics, in
func mode at the typical corner, over the sustained part of test=workload
(from FIGURE workload_start_ns to FIGURE workload_end_ns) with core_clk at
1.0 ns. Each SRAM counts with its Liberty power plus its fixed figure from the
IR budget above.

Release 1.1 must reach **power_mw at most 60.0 mW** in that run and window, at
the same period and with the same SRAM figures. Release 1.0 measured 79.34 mW
in run 11, and the record of run 12 in runs/ splits that figure by class, unit
and clock sink. We derive the target from two savings:

- The seven SRAM clocks toggle in every cycle of the workload, although no
  capture or iteration runs. Each macro takes 2.69 mW of clock-pin internal
  power, so gating the seven clocks outside capture and iteration removes
  about 18.8 mW and leaves about 60.5 mW.
- The enable registers of the CSR and of the feedback FIFO are not gated. With
  the tree that drives them they hold about 1 to 2 mW more, and gating them
  must save at least 0.51 mW net of the new gates and their subtrees.

The SRAM part of both the figure and the saving rests on the typical-only
fakeram view, whose clock-pin energy is flat, so it is an estimate.

The workload runs no capture or iteration. ``make adapt-power`` therefore also
gives power and IR drop over one adaptation of test=iteration, from the TRIGGER
to the last shadow-bank write, with the same SRAM figures. It takes the second
adaptation, in which samples flow between the STATUS reads. These figures are
reported and not bounded.

Release 1.2's run 19 (commit d4bf18c) measured power_mw 59.02 mW in the
workload window and 72.44 mW over the adaptation (release 1.1, run 15: 58.87
and 72.29 mW; release 1.0: 79.34 and 91.89 mW). All rest on the SRAMs'
typical-only view and are estimates.

Timing plan
-----------

- Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V), with
  extracted parasitics.
- OCV: 5% derates, early and late, on cells and nets. The SRAM macros have a
  typical view only, so they take 10%, and their figures are estimates.
- Uncertainty: 30 ps for setup and 8 ps for hold on every clock, the lane
  clocks included.
- Port budgets as in :doc:`interface`. The feedback and lane budgets are
  checked against the clock at the pins.
- The lane clocks are generated clocks on their ports with ``-invert``. The
  data is checked against the falling edge with a multicycle of 0 for setup and
  -1 for hold.
- The two lane multicycles are exceptions between core_clk and its own
  generated clock, and they are true. Each lane register launches on the
  core_clk rising edge. Its lane clock leaves the same leaf through the delay
  cell, the forwarding cell and the port buffer, and only the forwarding cell
  inverts (scan_mode is 0 in func mode), so the lane clock's falling edge is
  that same launching edge. The DAC samples on the following rising edge, half
  a period later. The checks therefore belong on the falling edge that
  coincides with the launch. Without the exceptions, setup would be checked
  against the falling edge one period later. Multicycle 0 moves it back onto
  the launching edge, and since the hold check stays one period before the
  setup edge, hold -1 moves it forward onto the same edge. The testbench
  asserts the relation in every cycle after the first reset of every run: a
  quarter period after each core_clk edge, every lane clock must be low while
  core_clk is high and high while it is low. The DAC words come straight from
  the lane registers.
- The crossings from fb_clk to core_clk are bounded by a maximum delay with the
  clock latencies ignored, and their hold checks are false paths. No crossing
  is cut with a clock group.
- func mode holds scan_mode and scan_en at 0, shift mode holds both at 1. Each
  mode is timed at both corners.
- The Gram accumulator's 40-bit add is the one single-cycle loop. The ring of
  27 entries rotates by one entry per MAC operation, so the adder reads only the
  head of the ring and no read multiplexer sits in the loop.
- Every timing exception has a written reason next to it.

SLVT share
~~~~~~~~~~

Cells are LVT and RVT, with SLVT at most 32% of the cells, which is about
16,000 of 50,000. We plan SLVT for the lane cells and otherwise only where
repair needs it, on the west input paths or the accumulator loop. Our own
script counts the share on the routed database. The measured share is open.

Verification and sign-off plan
------------------------------

This specification and the bit-exact Python model in ``model/`` come before the
RTL. The model fixes every datapath and adaptation format, and the testbench
compares the DAC lanes, the captured memories and the coefficient updates with
it.

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from this specification by
another author than the RTL. It has at most twelve runs, which take less than
40 s together. It does not reach inside the design.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - test=workload
     - sustained sample traffic with configuration words inside it, DAC lanes
       against the model, prints FIGURE samples_per_cycle and FIGURE
       latency_cycles, gives the activity for power
   * - test=registers
     - every register and field, reset values, access, BAD_COMMAND, read
       latency, back-to-back reads, SRAM readback
   * - test=iteration
     - capture and one iteration against the model, odd loop delay,
       full-scale input, prints FIGURE iteration_cycles
   * - test=resets
     - each reset alone in mid-traffic with an access in the first cycle after
       it ends, a one-cycle core reset, fb_clk starting late
   * - test=feedback
     - fb_clk phase swept through the core_clk edge, fb_valid gaps outside the
       captured words, a forced slip
   * - test=capture_faults
     - fb_clk stopped mid-capture, an invalid feedback word in the capture,
       trigger while the link is down, overflow and underflow
   * - test=link_slip
     - three missing fb_clk edges and a 1% slow fb_clk until SLIP, each
       followed by the link's own reset and a capture that succeeds, and two
       missing edges absorbed with no event
   * - test=tones
     - single tones at -6 and -20 dBFS, an all-zero capture
   * - test=collisions
     - every case of the collision table in :doc:`interface`
   * - test=pa_gain_range
     - WRITEs of PA_GAIN below and inside its range, with BUSY at 0 and 1

Each reset is tested alone in mid-traffic, with an access in the first cycle
after it ends.

Sign-off
~~~~~~~~

The installed command ``signoff`` with ``signoff/kawarau_dpd.toml`` is the
sign-off. It checks the testbench on the RTL and on both netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in both modes at
the slow and fast corners with extracted parasitics and 5% OCV, port budgets
and skew at the port registers, slew, capacitance and fanout, placement,
routing, the power grid, static IR drop, DRC and LVS. The specification's
limits are in ``signoff/kawarau_dpd.limits.toml``, and the outline joins them
at RTL freeze.

Our own scripts cover the rest:

- a scan shift simulation through every chain
- a short four-state simulation (Icarus) in which no control output is unknown
  after reset
- clock skew and insertion delay of both trees
- the per-lane skew table at SS and FF
- the latency check on the routed database
- the SLVT share
- utilization and the floorplan targets (keep-outs, pin sides, macro
  orientation, chains, routing layers), held on the placed design in CI

The block is one level, so there is no timing across levels to check. The
design is done when one run gives SIGNOFF PASS and the skew table and the
latency check pass on the same routed database. Until then every miss stands in
``signoff/pending`` with its figure. In ``make signoff`` the skew and lane
checks read the SPEF that sign-off extracted at their corner, and they fail if
it is missing or older than the database.

CI runs on every landing: ``signoff run --only lock,design,bench`` (with
mutants from the first landing whose testbench passes, and coverage from RTL
freeze), the flow through global placement, ``signoff run --early`` on the
placed database, and the floorplan check. ``make signoff`` rebuilds everything
from a clean checkout to GDS and runs the command and our scripts. It runs
outside CI.

Figures that rest on the abstract SRAM models (fakeram) are estimates.
