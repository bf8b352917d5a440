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
that joins the feedback and core registers.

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
     - The lane clocks carry 8 ps uncertainty on both sides, because source
       jitter is common to a lane's data and its clock. That leaves +-22 ps in
       STA with OCV on top. The lane cells may be SLVT. The limits state this.
     - sign-off sdc and slack on dac0_data to dac3_data at SS and FF, and the
       per-lane skew table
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
       single-tone solve completes with an update bounded by the damping.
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
