Runs 17 to 19: release 1.2
==========================

Release 1.2 holds the feedback link's own reset on a lasting slip, the
refusal of a PA_GAIN below 0x1000, the lane clocks with the Targets' 30 ps of
setup uncertainty and the SDFHx4 lane registers (run 16). Each run was
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the project.
Runs 18 and 19 changed only the ECO stage, so their build/ began from a copy of
run 17's flow folder, whose stages the content hashes then kept; each reran the
ECO stage and everything after it.

Release 1.2 is commit d4bf18c, run 19. It is **not signed off**: the sign-off
command gave SIGNOFF FAIL on the lane window alone, and the same under the
release bars.

The two design fixes
--------------------

Both were mended in the RTL before run 17, each with a bench run that failed on
the release 1.1 RTL and passed on the mended one.

- The feedback link left UP only on an overflow or an underflow. A step of
  three missing fb_clk edges, or fb_clk 1% slow until SLIP showed, left a
  synchronized fill of 1, which is neither, so the link stayed up, SLIP fired
  in every cycle and every capture failed with FAIL_CAUSE 1 until a host
  FB_RESET. The link now goes down when the fill is outside the slip window in
  two cycles in a row, and comes up again at a fill of 4 (rtl/dpd_fb_rx.sv).
  test=link_slip on the release 1.1 RTL:

  .. code-block:: text

     ERROR cycle 9067: three missing fb_clk edges: STATUS reads 0x04000112, expected 0x00000012 under mask 0x0000ffff
     ERROR cycle 9100: after three missing fb_clk edges: TRIGGER ends with STATUS 0x01010114, expected READY
     BENCH FAIL: test link_slip, 9 errors

- The divider saturated its quotient for every PA_GAIN up to 0x1000, so R was
  about 4.0 and the error former used G = 0.25 for any gain from 1 to 0x1000.
  A WRITE of PA_GAIN below 0x1000 is now refused with BAD_COMMAND and leaves
  the register unchanged (rtl/dpd_csr.sv); the saturation covers 0x1000 alone.
  test=pa_gain_range on the release 1.1 RTL:

  .. code-block:: text

     ERROR cycle 61: PA_GAIN after a WRITE of 0x00000c00: 0x0004 reads 0x00000c00, expected 0x00004000
     ERROR cycle 71: WRITE of 0x00000c00 to PA_GAIN: STATUS reads 0x00000010, expected 0x00001000 under mask 0x00001f00
     BENCH FAIL: test pa_gain_range, 9 errors

  Three existing cases wrote a gain below 0x1000 (the low_gain vector case,
  the register walk of test=registers and one write of the gating bench's
  readback_all); each now writes an accepted gain or expects the refusal, and
  their vectors were regenerated. The divider's saturation no longer changes
  an output that the bench reaches, so its reset mutant survives (survivor 16);
  make mutant-proofs proves it equivalent.

Both bench runs pass on run 19's netlist in sign-off's gate-level simulation.

Run 17: clock-pin slew at TT
----------------------------

Commit 0b3061f, from an empty build/. The flow stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - 67,245 cells synthesized (release 1.1 67,139); the rest as run 15
   * - tree
     - two lane cells set beside their port buffers, SDFHx4 lane registers,
       34 register gates and seven SRAM gates hung; 1,962, 915 and 15 hold
       buffers in the three repairs
   * - global route
     - no overflow; 150 hold buffers
   * - detailed route
     - 0 violations in 26 minutes, peak 25.3 GB
   * - ECO
     - 45 shift-mode cells, 334 hold buffers; 379 cells added, 1,884 nets
       routed again in 15.2 minutes, 0 violations

Sign-off gave SIGNOFF FAIL with two checks failing:

.. code-block:: text

   fail output_setup/func/SS: -0.002166 ns (at least 0), u_output/lane_q[55]$_DFF_P_/QN to dac3_data[7]; 45 of 105 endpoints miss
   fail output_hold/func/SS: -0.004214 ns (at least 0), u_output/lane_q[25]$_DFF_P_/QN to dac1_data[9]; 63 of 105 endpoints miss
   fail output_setup/func/TT: -0.003112 ns (at least 0), u_output/lane_q[58]$_DFF_P_/QN to dac3_data[10]
   fail output_setup/func/FF: -0.003327 ns (at least 0), u_output/lane_q[58]$_DFF_P_/QN to dac3_data[10]
   fail slew/func/TT: 69.362 ps (at most 60), u_csr/coef_active[90]$_SDFFE_PN0P_/CLK; 12 of 8284 pins over

The lane misses are those that run 16 foresaw. The slew is new: the 32
flip-flops of u_csr/g_bank[2].u_active_gate (ICGx8DC) lie in a 19 x 19 um box
with 16.3 fF of wire, and their pins saw up to 69.4 ps at TT and 77.1 ps at SS
on sign-off's extraction. The other register gates read 53.1 ps at TT at most.
The placement of the CSR changed with its new refusal logic. The ECO session
times SS and FF only, so commit 7af998a splits a register gate whose
flip-flops see more than 55 ps at SS: a twin with the same clock, enable and
test enable takes the half of its flip-flops farther from it.

Run 18: a hold miss from the split
----------------------------------

Commit 7af998a. The ECO split three gates (g_bank[2] active 76.9 ps,
g_bank[2] shadow 62.9 ps and g_bank[1] shadow 58.0 ps at SS), 16 of 32
flip-flops each, and the clock-pin slew passed (44.2 ps at TT). Sign-off then
read one new miss besides the lane window:

.. code-block:: text

   fail hold/func/FF: -0.000921 ns (at least 0), u_csr/shadow_bank[49]$_SDFFE_PN0P_/QN to u_csr/coef_active[48]$_SDFFE_PN0P_/SI

The ECO had repaired that link to its 8 ps margin. A net whose pins change
loses its extraction in the ECO session, and the leaf nets that feed the twins
serve the capturing gate as well, so the capture clock reached
coef_active[48] earlier in the session than on the routed database (3.9 ps at
FF, read on run 17's database after the same split). Commit d4bf18c gives every
flip-flop clock pin below those leaf nets 30 ps of hold uncertainty in place of
8 ps during the ECO's repair, and takes it off again.

Run 19: release 1.2
-------------------

Commit d4bf18c. The ECO split the same three gates, 242 clock pins took the
wider uncertainty, and it added 667 cells (45 shift-mode, 619 hold buffers,
three gates), routed 2,401 nets in 15.7 minutes with 0 violations.

Sign-off gave **SIGNOFF FAIL**, 27 checks passing, with only the lane window
failing (the four items of run 17, with the same figures). The twenty
violated endpoints listed in each report are all dac0_data to dac3_data.
``signoff run --release`` on the same database and the recorded figures gave
SIGNOFF FAIL, 28 checks passing with record 22 of 22, failing on the same lane
items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (release 1.1, lane clocks at 8 ps)
     - Run 19 (release 1.2, lane clocks at 30 ps)
   * - setup, worst / away from the lanes (SS)
     - +5.2 ps / +9.6 ps
     - -2.2 ps (dac3_data[7]) / +32.6 ps
   * - hold, worst / away from the lanes
     - +5.8 ps / +5.9 ps (FF)
     - -4.2 ps (SS, dac1_data[9]) / +6.7 ps (FF)
   * - lane window, setup / hold at SS
     - +5.2 / +5.8 ps
     - -2.2 / -4.2 ps
   * - lane window, setup / hold at FF
     - +11.9 / +13.0 ps
     - -3.3 / +6.7 ps
   * - lane table, data minus clock at SS / FF (no OCV)
     - -2.9 to +3.2 / -1.8 to +2.8 ps
     - -13.9 to -9.9 / -8.4 to -3.3 ps
   * - clock-pin slew at TT
     - 51.2 ps
     - 44.2 ps
   * - power, workload window (estimate)
     - 58.87 mW
     - 59.02 mW
   * - IR drop VDD / VSS (estimate)
     - 0.35% / 0.34%
     - 0.35% / 0.30%
   * - standard cells routed (no taps, fill or decaps)
     - not counted
     - 70,217
   * - utilization / SLVT share
     - 52.82% / 28.01%
     - 52.84% / 27.61%

The own checks, own tests and hand-off passed in the same make run: the reset
x-check, the scan shift (8,284 flip-flops in 1,292 cycles), the SLVT share,
the utilization, the latency (13 and 14), the clock skew (core_clk 261.9 ps
and 42.4 ps at SS, fb_clk 144.7 ps and 29.6 ps), the lane table (lane to lane
8.3 ps at SS, 6.9 ps at FF), the SRAM clock check, the gating bench (18 runs),
the scramble test (20 runs, link_slip added), the adaptation power (72.44 mW,
IR 0.37% and 0.31%, estimates), the hand-off views with the abstract check in
all six modes and corners (within 0.09 ps), the lane table and the spare list
(747 cells). The lane table passes, since it judges the nominal edges against
+-30 ps without OCV or uncertainty.

Open after run 19
-----------------

- The lane window at the required uncertainty, listed in signoff/pending
  (three attempts in run 16).
- The split gates' hold is repaired on estimated clock arrivals with a wide
  margin, not on an extraction; run 19's sign-off is what shows it met.
- The ECO session leaves the twin and leaf nets without extraction, and the
  cause of the large slew on one 32-flip-flop gate (its wire against that of
  the other banks) was not read from the routes.
