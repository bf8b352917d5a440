Design review
=============

The plan of Kawarau-DPD was reviewed before any design work, from the
requirements and the plan alone, by reviewers who had no part in it. Concrete
cases were worked through it step by step: ordinary operation, limits with
errors and mode changes, and the budgets. Every finding below was shown with
its failing case, every one was accepted, and the specification carries its
fix. None was answered by relaxing a requirement. Later work that changes the
architecture gets the same review. R12 to R14 come from such a review of the
frozen outline, the scan clock balance of the two trees and the scan chain
that joins the feedback and core registers. The power recovery and spare
cells of release 1.1 were reviewed the same way, in the last section.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the loop delay counted in cycles, an odd delay in samples cannot be
       aligned. At 101 samples every input sample meets the feedback sample one
       before or after its own, which for a 250 MHz tone at 2 GS/s is an error
       of -2.3 dBc, far above the distortion being fitted.
     - high
     - Loop delay in samples (0 to 511). For an odd delay the capture pairs
       phase 1 of one feedback word with phase 0 of the next. The iteration
       budget stays at 15,448 cycles.
     - test=iteration (odd loop delay against the model)
   * - R2
     - A FIFO read gated on the synchronized pointers can lose one cycle for
       good when fb_clk drifts through the synchronizer's aperture, which
       shifts the loop delay by two samples without notice.
     - medium
     - Elastic buffer: reading starts at a synchronized fill of 4 and goes on
       every cycle. A fill outside 2 to 6 sets the sticky SLIP bit and fails
       the capture. The loop delay is measured again after any reset.
     - test=feedback (fb_clk phase swept through the core_clk edge, forced
       slip)
   * - R3
     - A one-cycle core_rst_n pulse can fall between two fb_clk edges, and an
       fb_clk that starts after reset leaves the feedback domain never reset,
       with its pointers at power-up values (X in four-state simulation).
     - high
     - The core holds a level reset request until the feedback domain
       acknowledges it through a synchronizer, reads only after the
       acknowledge has fallen, raises the request again whenever the link is
       down, and shows LINK_UP.
     - test=resets (one-cycle core reset in mid-traffic, late fb_clk) and the
       four-state reset simulation
   * - R4
     - A FIFO overflow or underflow, or an fb_clk that stops during a capture,
       ended in a READY update built on stale or shifted words, or in a hang,
       with no error.
     - medium
     - Sticky OVERFLOW, UNDERFLOW and SLIP bits fail the capture. A trigger
       while the link is down fails at once. The FIFO fill at the trigger is
       reported.
     - test=capture_faults (fb_clk stopped mid-capture: FAILED, shadow bank
       unchanged)
   * - R5
     - At full-scale input (I = Q = -1) every b5 product is 2^31, and 512 of
       them reach 2^40, which wraps a 40-bit signed accumulator and gives a
       zero pivot.
     - medium
     - Every product is shifted right by 2 bits before it is accumulated, and
       the errors and Jacobian copies saturate at +-(2^15 - 1). The model
       fixes every format.
     - test=iteration (full-scale input, exact agreement with the model, no
       wrap)
   * - R6
     - A single tone gives a rank-1 Gram matrix. With the damping added before
       the normalizing shift, a small damping vanishes and a large one stalls
       adaptation at low levels, and the divider meets zero or negative pivots.
     - high
     - The damping is added after the shift, as a configured fraction of the
       largest diagonal entry. A pivot below the floor ends the iteration with
       FAILED and no shadow-bank write. The floor was later set to half the
       damping (C2).
     - test=tones (single tones at -6 and -20 dBFS)
   * - R7
     - At SS a lane register's clock-to-output lags a bare NOR2 forwarding cell
       by about 50 ps in LVT, so the +-30 ps lane window fails before OCV is
       applied.
     - medium
     - A delay cell matched to the register's clock-to-output in every
       lane-clock path, with the same cells in all four lanes.
     - per-lane skew table at SS and FF on the routed database, and sign-off
       slack on dac0_data to dac3_data
   * - R8
     - With the 30 ps setup uncertainty on the lane clocks the timed window is
       [-22, 0] ps, and with 5% OCV on about 110 ps of unshared path no lane
       clock delay meets both sides in LVT.
     - high
     - None within this output stage. The lane clocks carry the Targets' 30 ps
       and 8 ps like every clock. SLVT lane cells and SDFHx4 lane registers
       shorten the paths past the leaf, but both paths still lose about 22 ps
       between early and late timing, and the window is missed: setup -2.2 ps
       and hold -4.2 ps at SS in run 19. It stays on the pending list.
     - sign-off slack on dac0_data to dac3_data at SS, TT and FF, the per-lane
       skew table, and the three attempts timed at the tree stage in run 16
   * - R9
     - Sizing the outline from the synthesized area gives 57 to 64%
       utilization once scan, the clock tree, hold buffers and taps are placed,
       against 53%.
     - medium
     - Core = (1.15 x scan-netlist cell area + taps + macros) / 0.53, about
       150 um by 226 um, confirmed by a trial placement with the clock tree
       before the outline is frozen.
     - utilization from our own script on the routed database
   * - R10
     - The feedback capture SRAMs had no pin channel in the macro band, so
       their 278 pins and the hold buffers on them had nowhere to go.
     - medium
     - A third channel of at least 14 um on the pin side of cap_fb. The band
       is 125.6 um wide.
     - floorplan check in CI (channels, keep-outs, pin sides) and global route
       with no overflow
   * - R11
     - Straps drawn on M8 and M9 would collide with the top's grid, which owns
       those layers.
     - medium
     - The block's grid stops at M7, whose straps are the supply pins. The
       power sources sit where the assumed top M8 straps cross them. The
       limits set the top supply layer to M7.
     - sign-off grid, routing and ir checks with the stated sources
   * - R12
     - With the outline at 53%, a row count rounded up until the north edge
       lies on an M4 track gave 828 rows and a die of 33,849 um², over the
       outline's 33,800. A macro flush with the north edge has its pins on the
       M4 tracks only when the row count is 4 mod 8, and 821 rows, the nearest
       to 3:2, put every band macro 0.018 um above the core edge or its pins
       off track.
     - low
     - The floorplan takes the row count nearest to 3:2 that keeps the band on
       the tracks: 820 rows, a core of 147.798 x 221.400 um and a die of
       33,525 um² at a height over width of 1.491 in run 10. The outline from
       run 10's area, with a 1.89 um margin, takes more rows on a tie (817
       rows) to keep the die's height over width near 3:2.
     - floorplan check in CI (macros flush and inside the core) and the
       sign-off goals die_area_um2 and die_aspect_ratio
   * - R13
     - One delay on the scan_clk leg cannot cancel the gap between the trees at
       both corners. The gap scales by 1.40 from SS to FF, since wire delay
       does not follow the corner, and kit delay cells by 2.0 to 2.2. Sized at
       FF, the feedback registers end up 72 ps late at SS, and the core to
       feedback crossings (reset request, read pointer) then miss hold by
       about 34 ps, in the direction that the plan did not repair.
     - medium
     - The tree stage sizes the chain so that the errors at SS and FF are equal
       and opposite, from the gaps measured with and without a trial chain.
       Hold repair in shift mode covers every endpoint, so both directions of
       the crossings.
     - own clock check in shift mode (scan_clk insertion delay to each tree at
       SS and FF) and sign-off hold in shift mode
   * - R14
     - With only QN on SDFHx1, a chain inverts only when its length is odd.
       8,211 flip-flops in eight balanced chains give 1,026 or 1,027 each, so
       some chains invert and others do not, and a test that expects every
       chain to invert fails.
     - low
     - None needed in the design. The scan shift simulation finds each chain's
       length as the delay at which scan_out repeats scan_in, inverted when
       that delay is odd.
     - scan shift simulation through all eight chains on the final netlist

Further cases
-------------

Five more cases came up when the plan was read against the interfaces while
they were fixed, and while the units were tested. They are handled the same
way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - If fb_valid were the FIFO write enable, a one-cycle gap in fb_valid
       would drop one word. The fill would stay within 2 to 6, so no slip is
       flagged, and the feedback alignment would shift by two samples.
     - medium
     - The FIFO is written in every fb_clk cycle, with fb_valid stored as a
       57th bit. An invalid word among the captured ones fails the capture.
     - test=feedback (gap outside the capture, alignment unchanged) and
       test=capture_faults (gap inside, FAILED with cause 1)
   * - C2
     - A pivot floor equal to the damping cannot detect a singular Gram matrix,
       since every damped pivot is at least the damping in exact arithmetic and
       only rounding decides the outcome. An all-zero capture gives a largest
       diagonal of zero, a damping of zero and a division by zero.
     - high
     - The floor is half the damping, as a rounding guard only. A largest
       diagonal of zero fails the iteration before the solve. A damped
       single-tone solve completes with an update bounded by the damping
       while the damping stays above the Gram matrix's rounding, down to
       about -21 dBFS at DAMPING = 0x0100. Below that a tone can fail with
       FAIL_CAUSE 3, which no bench run reaches.
     - test=tones (single tones, all-zero capture)
   * - C3
     - A swap during the shadow-bank write would make a mix of old and new
       coefficients active.
     - medium
     - From the trigger until READY or FAILED, swaps and coefficient writes
       are refused and set the REFUSED status bit.
     - test=collisions
   * - C4
     - A zero input sample does not give a zero DAC output when the memory-tap
       coefficients are nonzero, as the plan promised.
     - low
     - An idle or configuration cycle zeroes only its own linear sample and its
       own basis values. Earlier samples still contribute through the memory
       taps. The promise of a zero output is withdrawn.
     - test=workload (configuration words inside the traffic, DAC lanes
       against the model)
   * - C5
     - The core's view of the FIFO fill lags the true occupancy by the two
       synchronizer stages, so a synchronized fill of 4 means about 6 words in
       the 8-entry FIFO. With fb_clk 2% fast, words were overwritten while the
       synchronized fill still read 6, which lies inside the slip window, and
       no flag was raised.
     - medium
     - A synchronized fill of 6 or more counts as OVERFLOW, which fails a
       capture and takes the link down. The start fill of 4 and the slip
       window of 2 to 6 stay. A drift of one word either way raises nothing.
     - test=capture_faults (OVERFLOW) and the feedback receiver's unit run
       with fb_clk 2% fast and slow

Release 1.1
-----------

Release 1.1 gates the clocks of the seven SRAMs and of the registers that load
only on a configuration word, a coefficient write or a FIFO word, and it puts
spare cells into the base layers. Its plan was reviewed twice by reading, for
what breaks at limits, errors and mode changes once these clocks are gated.
P1 to P5 come from the review of the first version of these changes, and the
plan carries their fixes. P6 to P13 come from a second review of the changed
plan and of the design as built so far, worked against run 11 (its timing,
its power by instance and its placement) and the kit's Liberty. Where the
design took another fix than the one proposed, the row says what was done and
why. A figure that release 1.1 has not measured yet is covered by release
1.1's closing run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate that opens only on a write or a swap misses the edge that
       matters. The fabric's weight registers copy the active bank in every
       cycle, so a gate opened on the accepted swap clocks them at the same
       edge as the bank, and they keep the old bank. A register with only a
       synchronous reset never sees the reset through a gate that opens only
       on a write, so a configuration bit that powers up at 1 stays there.
     - high
     - Every register gate's enable includes its unit's reset. The weights'
       gates open on coef_loaded, the active bank's enable registered once in
       the fabric, so the weights load in the cycle after every cycle that can
       change the bank.
     - gating bench cases swap_pair and reset_no_swap (make gating-tests),
       which must fail on weights one cycle late and on DAMPING kept through a
       reset (make gating-tests-faults), and the four-state reset simulation
       of the gated registers
   * - P2
     - One gate per group of SRAMs adds 40 to 60 ps at SS in front of the SRAM
       clock pins, which were already the latest sinks. That costs skew
       margin, hold on about 700 SRAM inputs in the 14 um channels and
       read-path setup. The tree builder also clones no gates.
     - high
     - Seven gates, one in each SRAM wrapper (u_clock_gate), each in the place
       of that macro's leaf buffer. The enable is the macro's registered chip
       enable, so the gate is open exactly on the access edges and no edge
       reaches a macro with ce low. The register gates are written in the RTL,
       one per cluster of at most 32 flip-flops, and placed by the tree stage.
       The SRAM gate's cell is chosen in P6.
     - gating bench case sram_readback, which must fail on a gate one cycle
       late (make gating-tests-faults), and the own skew check and sign-off
       setup and hold at SS and FF in release 1.1's closing run
   * - P3
     - Word gates on the feedback FIFO add a buffer level behind each gate
       (fan-out limit 32) on most fb_clk registers. That moves the fb_clk and
       scan_clk arrival on which the shift-mode hold at fb_data (+2.3 ps) and
       the buffers in front of the fb_data registers depend.
     - medium
     - Half-word gates of 29 and 28 flip-flops (g_word[w].u_low_gate and
       u_high_gate), each in the place of a leaf buffer, with no added level
       (P9). The fb_data buffers and the scan clock balance are judged after
       the gating lands.
     - own skew check in shift mode and sign-off hold in shift mode at FF, in
       release 1.1's closing run
   * - P4
     - The power window holds no capture or iteration, so a gate held open for
       a whole adaptation scores the same saving, and the IR drop check never
       sees an adaptation. The SRAM saving rests on the typical-only view's
       flat clock-pin energy. The target also needs at least 0.51 mW net from
       the register gates.
     - medium
     - Per-access SRAM gating as in P2. ``make adapt-power`` gives power and
       IR drop over one adaptation, from the trigger to the last shadow-bank
       write, with the same SRAM figures. The SRAM part of the saving is
       labelled an estimate, and the specification's power section budgets
       the register gates.
     - run 12's power record with both windows (release 1.0: 79.34 and
       91.89 mW), and sign-off power and ir and make adapt-power in release
       1.1's closing run
   * - P5
     - dont_touch spare flip-flops stop the tree builder and are skipped by
       global_connect, which leaves their supplies open. Spare flip-flops off
       the chains break full scan, and spare flip-flops that are not clock
       sinks change the tree when a later fix uses one.
     - medium
     - flow/spare_cells.tcl creates the spares after global placement and
       before chain stitching. The spare flip-flops are on the chains with D
       tied and CLK on the core clock, without dont_touch. Only the gates, the
       clock gate and the tie cells are held, and they are freed around the
       global_connect after stitching. The count follows the expected fixes
       (specification, spare cells).
     - sign-off structure, equiv and lvs, the scan shift simulation, the
       utilization check and the spare list (make spare-list), in release
       1.1's closing run
   * - P6
     - A gate in the place of a leaf buffer keeps the level but not the delay.
       At an SRAM clock pin (25.5 fF) ICGx2 takes 68 ps at SS against the
       replaced BUFx12f's 25 ps, so the macro pins arrive about 43 ps later at
       SS and 20 ps later at FF. In run 11 the worst SRAM input hold is
       +8.7 ps at FF and 499 of the 694 SRAM inputs have less than 46 ps, so
       hold repair would put a few hundred buffers into the channels.
     - high
     - The gate cell is chosen by its delay at the pin load. The tree stage
       makes each SRAM gate an ICGx8DC and stands it beside the pin. At that
       load it takes 27 ps at SS against the buffer's 25 ps (SRAM_GATE_CELL in
       flow/backend.mk). Each SRAM pin's latency against its port registers
       is to be compared with run 11 from release 1.1's closing run.
     - own skew check at SS and FF (every SRAM clock pin), sign-off hold on the
       SRAM inputs at FF and the count of hold buffers in the channels, in
       release 1.1's closing run
   * - P7
     - The mutant proofs model the clock gate as open
       (tests/mutants/clock_gate_open.sv, GCLK = CLK), so the enable is never
       read. A proof made this way would show any mutant of a gate enable
       equivalent, such as coef_loaded made combinational (P1's late weights)
       or the reset term dropped from a CSR enable. With the FIFO storage
       loading in every cycle, the reference itself would be wrong.
     - medium
     - None in the present proofs. Survivors 11, 91 and 94 lie in the
       adaptation unit, whose logic the new gates do not enter, so no proof
       reads a new enable. The proof of survivor 16 models the adaptation
       unit's clock gate (tests/mutants/clock_gate_latch.sv). The rule is
       adopted for any later proof: a
       proof of gated logic models the gate, so that a register loads at an
       edge only if the enable was high in the low phase before it, and a
       mutant of a gate enable is never closed with the open model.
     - make mutant-proofs. Mutants of the new enables are judged by sign-off's
       mutant check, which runs the gating bench as an extra bench.
   * - P8
     - Holding the SRAM read data removes the check that every reader takes q
       only in the cycle after the access. In release 1.0 the fakeram model
       made rd_out unknown at the next edge with ce low, and the bench's
       random values failed a late reader. With the gate that edge never
       reaches the macro, so sample_pair, feedback_pair and entry in the
       adaptation unit could load several cycles late, and the CSR's
       slice_word one stage late, with no bench or mutant difference.
     - medium
     - :doc:`control` states that rd_out is valid only in the cycle after the
       access and that no reader may rely on it holding. An own test runs the
       iteration and the read-back with an SRAM model that scrambles q one
       cycle after each access.
     - SRAM read-data scramble test (make sram-scramble-tests)
   * - P9
     - The FIFO gates move the fb_clk arrival on which the shift-mode hold
       rests. In run 11 all 522 fb_clk sinks sit at depth 3. With the 456
       storage flip-flops taken off the net while the tree is built, the tree
       is built for 66 sinks, shallower and sized for other loads, and the 16
       gates (5.94 fF of clock input each) then hang on its upper nets. The
       pin registers' arrival, and with it the +2.3 ps shift hold at fb_data
       at FF, changes by an amount not known.
     - medium
     - The tree is built for every sink, though not with the gates as sinks
       as proposed. A register gate's flip-flops join the tree while it is
       built, so the feedback tree is built for all 522 flip-flops as in
       release 1.0. Each gate then takes the place of the leaf buffer that
       drove most of its flip-flops, fed from the same net and placed at
       their middle, and a leaf buffer left without a load is removed
       (flow/clock_tree.tcl, flow/post_clock_tree.tcl). The pin registers'
       fb_clk and scan_clk arrival is to be compared with run 11 (121.7 ps at
       SS, 76.8 ps at FF) before the fb_data buffers are judged.
     - own skew check in func and shift at SS and FF, sign-off shift hold at
       fb_data at FF and the feedback window margins, in release 1.1's
       closing run
   * - P10
     - The plan's two gate rules, read as written, break three cases. A shadow
       bank that takes the active bank's enable one cycle later loses the old
       active bank on a swap. A delay flop with a reset stores 0 at the reset
       edge, so the weights keep the bank from before the reset. The core-side
       reset of dpd_fb_rx is a core_clk flop, which in an fb_clk gate enable
       would be an unsynchronized crossing into the gate's latch.
     - medium
     - The RTL avoids all three, and the specification's clock gate table
       gives each enable as built. Only the weights take a delayed enable,
       through coef_loaded, which has no reset. Both banks' gates open on
       every configuration word, so a swap exchanges them at one edge. The
       FIFO gates take feedback_in_reset from the fb_clk side.
     - gating bench cases swap_pair and reset_no_swap, sign-off crossings and
       the four-state reset simulation
   * - P11
     - Spare flip-flops clocked from the nearest leaf need not be on the
       free-running core clock. Of run 11's 8,211 flip-flops only 3,916 stay
       on it in release 1.1, and in the south band the nearest flip-flop is
       mostly behind a gate or on fb_clk. No spare flip-flop is on fb_clk at
       the feedback pins.
     - low
     - Every spare flip-flop's CLK is on clk, the free-running core clock, so
       it hangs on a free-running leaf (flow/spare_cells.tcl). No fb_clk
       spare is added, and that stays open.
     - the spare list (make spare-list), which gives each spare's cell and
       location but not its clock net
   * - P12
     - The spare clock gate is covered by neither rule. Tied low and held like
       a combinational spare, it adds a clock sink to the tree when a later
       fix uses it, and it moves the clock pins of the flip-flops it gates off
       their leaf, which is the case that P5 fixed for the spare flip-flops.
       The proposal was to hang its CLK on a free-running leaf now.
     - low
     - None. The spare clock gate stays tied and held (flow/spare_cells.tcl),
       because tied it adds no sink and draws no power now. Using it later
       moves its clock pin onto a leaf and needs the skew check again. This
       stays open.
     - the spare list, and the own skew check of the release that uses it
   * - P13
     - The power arithmetic leaves about 1 mW of margin. Run 11's 79.34 mW
       less the seven clock pins' 18.83 mW leaves 60.51 mW, and the register
       gates and the SRAM leaf buffers take about 1.5 mW more, for about
       59.0 mW. The spare flip-flops, which are clock sinks in every cycle at
       about 1.3 uW each plus their leaf wire, were not counted against that
       margin.
     - low
     - Counted here. The 70 spare flip-flops of the placement trial take
       about 0.09 mW plus their wire, and the tree without dummy loads drops
       their 0.22 mW of run 12, so the estimate stays near 59 mW.
     - the power record of release 1.1's closing run, by class and clock sink
       group, in both windows

Run 14 (commit 8105a5e), release 1.1's first full closing run, covered the
rows as follows. The gating bench, the scramble test and the four-state reset
simulation passed in it (P1, P2, P8, P10). Sign-off hold passed at SS, TT and
FF in both modes, +7.7 ps at FF at the register inputs and +7.3 ps in shift
mode (P2, P3, P6, P9). The fb_clk port registers lie within 18.7 ps of their
mean at SS, and each fb_data register has only its port buffer in front of it
(P3, P9). Power is 58.88 mW, split by class and unit in the run's record
(P4, P13). Structure, equivalence, LVS, the scan shift of 8,284 flip-flops and
the utilization of 52.83% passed, and runs/spare_cells.csv lists the spares
(P5). Sign-off's clocks check failed on the clock-pin slew at TT behind three
register gates, which no row foresaw; the record of run 14 gives the cause.

Run 15 (commit 65c8f50), release 1.1's closing run with the register gates on
ICGx8DC, covered the same rows again and gave SIGNOFF PASS. The gating bench,
the scramble test and the four-state reset simulation passed (P1, P2, P8,
P10). Sign-off hold passed at SS, TT and FF in both modes, +5.9 ps at FF at
the register inputs and in shift mode (P2, P3, P6, P9). The fb_clk port
registers lie within 14.5 ps of their mean at SS (P3, P9). Power is 58.87 mW,
split by class and unit in the run's record (P4, P13). Structure,
equivalence, LVS, the scan shift of 8,284 flip-flops and the utilization of
52.82% passed, and runs/spare_cells.csv lists the spares of this run (P5).
The clock-pin slew at TT is 51.2 ps against the kit's 60 ps.

Run 19 (commit d4bf18c), release 1.2, covered the same rows with the lane
clocks at 30 ps of setup uncertainty. The gating bench, the scramble test and
the four-state reset simulation passed (P1, P2, P8, P10). Sign-off hold passed
away from the lane pins at SS, TT and FF in both modes, +6.7 ps at FF at the
register inputs and +6.0 ps in shift mode (P2, P3, P6, P9). The fb_clk port
registers lie within 19.3 ps of their mean at SS (P3, P9). Power is 59.02 mW
(P4, P13). Structure, equivalence, LVS, the scan shift of 8,284 flip-flops and
the utilization of 52.84% passed, and runs/spare_cells.csv lists the spares of
this run (P5). The clock-pin slew at TT is 44.2 ps, after the ECO split three
register gates whose flip-flops had read 69.4 ps in run 17. The lane window
fails (R8).

Every finding but P12 was accepted, and P12 has its reason in the row. None
was answered by relaxing a requirement or the power target. P11 and P12 stay
open, and P7's rule holds for every later proof.

The second review also worked these cases through without a fault:

- capture during scan, since every gate is open on scan_en and every enable
  comes from a scan flip-flop
- a trigger or configuration word at a gate's enable edge
- a core reset during an SRAM read-back
- a write or swap in the first cycle after a reset, since each enable ORs the
  reset term and the command
- the enable setup of the gates at SS (the worst D-pin slack of a gated group
  in run 11 is +104 ps, on active_bank from the adaptation unit's state)
- the FIFO write-pointer decode across a feedback reset and a stopped fb_clk
- chain balance with the spares created before stitching
