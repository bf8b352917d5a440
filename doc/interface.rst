Kawarau-DPD interface
=====================

Kawarau-DPD is seen from outside through four groups of ports: the combiner
stream on the west edge, the DAC lanes on the east edge, the feedback link on
the south edge, and reset and scan on the north edge. The combiner stream
carries both the samples and the configuration words of the host, and the read
responses return on the status stream beside it. What is seen at the ports and
registers is given here, once, fully enough to verify the block from its
ports. The arithmetic and the internal sequences behind it are in
:doc:`datapath`, :doc:`adaptation` and :doc:`control`.

Cycle numbers below count core_clk cycles at the pins. A word "in cycle c" is
on the pins during cycle c and sampled at the rising edge that ends it.

Ports
-----

West edge, combiner
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 22 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Contents
   * - core_clk
     - in
     - 1
     -
     - 1.0 ns period
     - main clock
   * - cmb_in_data
     - in
     - 64
     - core_clk
     - 650 ps input delay
     - sample pair or configuration word
   * - cmb_in_valid
     - in
     - 1
     - core_clk
     - 650 ps input delay
     - the cycle carries a word
   * - cmb_in_flag
     - in
     - 1
     - core_clk
     - 650 ps input delay
     - 1 for a configuration word
   * - cmb_st_data
     - out
     - 32
     - core_clk
     - 650 ps output delay
     - read response, meaningful only with cmb_st_valid
   * - cmb_st_valid
     - out
     - 1
     - core_clk
     - 650 ps output delay
     - a response is on cmb_st_data in this cycle

East edge, DAC
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 22 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Contents
   * - dac0_data
     - out
     - 16
     - dac_lclk[0]
     - see the lane window below
     - I of phase 0
   * - dac1_data
     - out
     - 16
     - dac_lclk[1]
     - see the lane window below
     - Q of phase 0
   * - dac2_data
     - out
     - 16
     - dac_lclk[2]
     - see the lane window below
     - I of phase 1
   * - dac3_data
     - out
     - 16
     - dac_lclk[3]
     - see the lane window below
     - Q of phase 1
   * - dac_lclk
     - out
     - 4
     -
     - forwarded clocks
     - lane clock N for dacN_data, inverted core_clk, low while scan_mode is 1

The lanes are single data rate. Data launches on the core_clk rising edge, and
each lane clock is core_clk inverted, so the DAC samples on the lane clock's
rising edge in the middle of the bit.

- Lane window: at the pins, every edge of dacN_data lies within +-30 ps of the
  falling edge of dac_lclk[N], at SS and at FF.
- Lane to lane: up to 80 ps, absorbed by the DAC's FIFO.

South edge, feedback
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 22 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Contents
   * - fb_clk
     - in
     - 1
     -
     - 1.0 ns period
     - forwarded by the observation ADC, mesochronous with core_clk
   * - fb_data
     - in
     - 56
     - fb_clk
     - valid from 300 ps before to 300 ps after the fb_clk rising edge at the
       pins
     - two complex feedback samples
   * - fb_valid
     - in
     - 1
     - fb_clk
     - as fb_data
     - the word on fb_data is valid

North edge, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 22 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Contents
   * - core_rst_n
     - in
     - 1
     - core_clk
     - 500 ps input delay
     - synchronous reset, active low
   * - scan_clk
     - in
     - 1
     -
     - 10 ns period
     - shift clock
   * - scan_mode
     - in
     - 1
     - scan_clk
     - 500 ps input delay
     - 1 selects scan_clk on both trees and holds the lane clocks low
   * - scan_en
     - in
     - 1
     - scan_clk
     - 500 ps input delay
     - shift enable, also drives every clock gate's test enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - 500 ps input delay
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - 500 ps output delay
     - chain outputs

Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 6 hold the core_clk
registers and chain 7 the fb_clk registers. In the RTL scan_in is unread and
scan_out is tied low, and the chains are stitched after synthesis. In func
mode scan_mode and scan_en are 0, and in shift mode both are 1.

Lane mapping
~~~~~~~~~~~~

Phase 0 is the earlier sample of a pair. Input and DAC samples are Q1.15,
feedback samples are Q1.13, and complex values are packed with I in the low
half.

.. list-table::
   :header-rows: 1

   * - Part
     - cmb_in_data
     - DAC lane
     - fb_data
   * - I of phase 0
     - [15:0]
     - dac0_data with dac_lclk[0]
     - [13:0]
   * - Q of phase 0
     - [31:16]
     - dac1_data with dac_lclk[1]
     - [27:14]
   * - I of phase 1
     - [47:32]
     - dac2_data with dac_lclk[2]
     - [41:28]
   * - Q of phase 1
     - [63:48]
     - dac3_data with dac_lclk[3]
     - [55:42]

Sample stream
-------------

.. list-table::
   :header-rows: 1

   * - cmb_in_valid
     - cmb_in_flag
     - The cycle carries
   * - 1
     - 0
     - a sample pair
   * - 1
     - 1
     - a configuration word
   * - 0
     - any
     - nothing (idle)

- Every cycle enters the datapath, and the pair that enters in cycle c leaves on
  the DAC lanes in cycle c + 13. The latency is fixed. The block takes two
  samples every cycle and never stalls, so the combiner sees no back-pressure.
- An idle cycle and a configuration cycle enter as a zero pair. Only that
  cycle's own linear samples and its own new basis values are zero. The memory
  taps still hold the basis values of the MEM_DEPTH samples before it, so the
  DAC lanes carry the distortion terms of those samples for it, and zero only
  when those samples or their memory-tap coefficients are zero.
- The output for sample n is z(n) = x(n) plus the distortion of samples n to
  n - MEM_DEPTH, saturated to 16 bits. Phase 1 of a cycle uses phase 0 of the
  same cycle as its delay-1 sample. The exact formats are in :doc:`datapath`.

Configuration words
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - opcode
   * - [59:48]
     - reserved, sent as 0 and ignored
   * - [47:32]
     - address, 16 bits, one 32-bit register per address
   * - [31:0]
     - write data

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Opcode
     - Name
     - Effect
   * - 1
     - WRITE
     - writes the data to the address
   * - 2
     - READ
     - returns one response word on the status stream
   * - 3
     - TRIGGER
     - starts a capture and one iteration, ignoring address and data
   * - 4
     - SWAP
     - makes the shadow bank active, ignoring address and data
   * - 0, 5 to 15
     - none
     - sets BAD_COMMAND and has no other effect

Words take effect one per cycle in the order in which they arrive, and every
word sees the effect of all the words before it. A READ that follows a WRITE
to the same address returns the new value, and a word that follows an accepted
TRIGGER sees BUSY set.

A word is rejected with BAD_COMMAND, and has no other effect, when it has an
unknown opcode, names an unmapped address, writes a read-only address, or
writes PA_GAIN below its range. A
READ that sets BAD_COMMAND is still answered, with 0. A word that is both
malformed and sent while BUSY sets BAD_COMMAND only.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 28

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - ID
     - RO
     - see below
     - 0x4B44_0000 \| MEM_DEPTH << 8 \| DIST_WIDTH
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - feedback reset
   * - 0x0002
     - STATUS
     - RO, W1C on bits 12:8
     - 0
     - state, sticky flags, failure cause, FIFO fill
   * - 0x0003
     - LOOP_DELAY
     - RW
     - 0
     - loop delay in samples
   * - 0x0004
     - PA_GAIN
     - RW
     - 0x0000_4000
     - PA linear gain G
   * - 0x0005
     - DAMPING
     - RW
     - 0x0000_0100
     - damping fraction
   * - 0x0006
     - ITERATION_CYCLES
     - RO
     - 0
     - length of the last iteration
   * - 0x0010 + k, k < N
     - SHADOW_COEF k
     - RW
     - 0
     - coefficient k of the shadow bank
   * - 0x0020 + k, k < N
     - ACTIVE_COEF k
     - RO
     - 0
     - coefficient k of the active bank
   * - 0x8000 \| mem << 12 \| row << 2 \| slice
     - SRAM word
     - RO
     - not reset
     - 32-bit slice of one SRAM row

Every other address is unmapped: 0x0007 to 0x000F, 0x0010 + N to 0x001F,
0x0020 + N to 0x7FFF, and in the SRAM space mem = 7, a nonzero bit 11 or 10,
and slices 2 and 3 of the 64-bit memories. Unused bits of a register read as 0
and ignore writes.

ID reads 0x4B44_020C at MEM_DEPTH = 2 and 0x4B44_010C at MEM_DEPTH = 1
(DIST_WIDTH = 12 in bits 7:0, MEM_DEPTH in bits 15:8).

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - FB_RESET
     - RW
     - 0
     - while 1, the feedback domain is held in reset and the link is down

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - Bits
     - Name
     - Kind
     - Meaning
   * - 0
     - BUSY
     - RO
     - a capture or iteration is running, from the cycle after an accepted
       TRIGGER until READY or FAILED is set
   * - 1
     - READY
     - RO
     - the shadow bank holds a complete new update. Set when an iteration
       ends well, cleared by an accepted SWAP or TRIGGER and by core reset.
   * - 2
     - FAILED
     - RO
     - the last iteration failed. Cleared by an accepted TRIGGER and by core
       reset.
   * - 3
     - ACTIVE_BANK
     - RO
     - the active coefficient bank, 0 after reset, toggled by each accepted SWAP
   * - 4
     - LINK_UP
     - RO
     - the feedback link is up and the core reads one FIFO word every cycle
   * - 8
     - SLIP
     - sticky, W1C
     - the synchronized FIFO fill left 2 to 6 while the link was up. A slow or
       stopped fb_clk and a step of three or more missing fb_clk edges set it.
   * - 9
     - OVERFLOW
     - sticky, W1C
     - the FIFO filled up while the link was up. A fast fb_clk sets it.
   * - 10
     - UNDERFLOW
     - sticky, W1C
     - the core read an empty FIFO. A stopped fb_clk sets it together with
       SLIP. A slow fb_clk does not, because the link is reset at a fill of 1.
   * - 11
     - REFUSED
     - sticky, W1C
     - a command was refused because BUSY was set
   * - 12
     - BAD_COMMAND
     - sticky, W1C
     - unknown opcode, unmapped address, a write to a read-only address, or a
       write to PA_GAIN below its range
   * - 18:16
     - FAIL_CAUSE
     - RO
     - cause of the last failure, 0 while FAILED is 0
   * - 27:24
     - FILL_AT_TRIGGER
     - RO
     - synchronized FIFO fill (0 to 8) sampled at the last accepted TRIGGER.
       It is 4 with the link up and fb_clk at its rate, 3 or 5 after a drift
       or step of one word, and 2 after two missing fb_clk edges.

.. list-table::
   :header-rows: 1

   * - FAIL_CAUSE
     - Meaning
   * - 0
     - none
   * - 1
     - capture: link down at the trigger or during the capture, slip, overflow,
       underflow, feedback reset, or a feedback word with fb_valid = 0 among the
       captured words
   * - 2
     - no signal: the largest Gram diagonal entry is zero, found before the
       solve
   * - 3
     - a pivot of the solve fell below the floor (half the damping)

A write to STATUS clears each sticky bit whose data bit is 1 and ignores all
other data bits. It is never refused.

LOOP_DELAY, PA_GAIN, DAMPING, ITERATION_CYCLES
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Register
     - Bits
     - Format
     - Meaning
   * - LOOP_DELAY
     - 8:0
     - unsigned, 0 to 511
     - D, the delay in samples from an input sample to its feedback sample
   * - PA_GAIN
     - 15:0
     - unsigned Q2.14, 0x1000 to 0xFFFF
     - G, the PA linear gain that the error former divides by (0x4000 is 1.0,
       0x1000 is 0.25). A WRITE of bits 15:0 below 0x1000 is refused with
       BAD_COMMAND and leaves the register unchanged.
   * - DAMPING
     - 15:0
     - unsigned Q0.16
     - fraction of the largest Gram diagonal entry added as damping (0x0100
       is 1/256)
   * - ITERATION_CYCLES
     - 15:0
     - unsigned
     - cycles from the TRIGGER word on the pins to the last shadow-bank write
       of the last iteration, or to its failure

The capture and the iteration use LOOP_DELAY, PA_GAIN and DAMPING as they
stand at the trigger, since writes to them are refused while BUSY.

Coefficient banks
~~~~~~~~~~~~~~~~~

There are two banks of N complex coefficients. Each coefficient is
{Q[31:16], I[15:0]}, both parts signed Q2.14. SHADOW_COEF k reads and writes
the bank that is not active, and ACTIVE_COEF k reads the active one. Only
distortion coefficients exist, and the linear path has unit gain. Both banks
are zero after reset, so the block starts as a straight delay.

Coefficient k multiplies basis term o at tap delay m, with
k = o x (MEM_DEPTH + 1) + m (o = 0 for b3, 1 for b5):

.. list-table::
   :header-rows: 1

   * - k
     - MEM_DEPTH = 2
     - MEM_DEPTH = 1
   * - 0
     - b3, delay 0
     - b3, delay 0
   * - 1
     - b3, delay 1
     - b3, delay 1
   * - 2
     - b3, delay 2
     - b5, delay 0
   * - 3
     - b5, delay 0
     - b5, delay 1
   * - 4
     - b5, delay 1
     -
   * - 5
     - b5, delay 2
     -

SRAM readback
~~~~~~~~~~~~~

The address 0x8000 | mem << 12 | row << 2 | slice returns bits
[32 x slice + 31 : 32 x slice] of row ``row`` (0 to 255) of memory ``mem``.
Readback is served only while BUSY is 0. The contents are those of the last
capture, and they survive a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 70

   * - mem
     - Memory
     - Slices
     - Row contents
   * - 0
     - cap_in0
     - 0, 1
     - row t: the input pair of segment cycle t (0 to 255), packed as
       cmb_in_data
   * - 1
     - cap_in1
     - 0, 1
     - row t: the input pair of segment cycle 256 + t
   * - 2
     - cap_fb0
     - 0, 1
     - row t: the aligned feedback pair of segment cycle t, packed as fb_data in
       bits 55:0, bits 63:56 zero
   * - 3
     - cap_fb1
     - 0, 1
     - row t: the aligned feedback pair of segment cycle 256 + t
   * - 4
     - jac0
     - 0 to 3
     - bits 127:0 of Jacobian row r
   * - 5
     - jac1
     - 0 to 3
     - bits 255:128 of Jacobian row r
   * - 6
     - jac2
     - 0 to 3
     - bits 383:256 of Jacobian row r

Capture
-------

The segment is the 512 cycles on cmb_in right after the cycle of an accepted
TRIGGER word. Segment cycle 0 is the cycle after the TRIGGER word. Idle and
configuration cycles inside the segment are captured as zero pairs.

- Input. Segment cycle t goes to cap_in0 row t for t < 256 and to cap_in1
  row t - 256 otherwise.
- Jacobian. Row r (0 to 255) belongs to the even segment cycle 2r and is
  written at address r of jac0, jac1 and jac2, which hold bits 127:0, 255:128
  and 383:256. With JW = 384 / (4N) (16 at MEM_DEPTH = 2, 24 at
  MEM_DEPTH = 1), field f = p x N + k holds, for phase p of that cycle and its
  sample n, the Jacobian copy of b_o(n - m) (o and m from k). Its I part is at
  bits [2 x JW x f + JW - 1 : 2 x JW x f] and its Q part in the next JW bits,
  both Q1.15 saturated to +-(2^15 - 1) and sign-extended from 16 bits. At
  MEM_DEPTH = 2 field f is exactly slice f mod 4 of memory 4 + f div 4.
- Delays reaching before the segment take the basis values of the TRIGGER
  cycle, which is a zero pair, so for MEM_DEPTH up to 2 they are zero in
  row 0.
- Feedback. Feedback word w is the FIFO word that reaches the capture unit w
  cycles after segment cycle 0's input pair does. Its phase 0 is feedback
  sample 2w and its phase 1 sample 2w + 1. With D from LOOP_DELAY, input sample
  n is paired with feedback sample n + D, so the aligned pair of segment
  cycle t holds samples 2t + D and 2t + 1 + D. For odd D it takes phase 1 of one
  word and phase 0 of the next.
- The latency from the fb_data pins through the FIFO to the capture unit is not
  fixed. It changes by a cycle with each word that fb_clk drifts or steps while
  the link is up, and can change by a cycle after each reset of either domain.
  FILL_AT_TRIGGER reports the fill for diagnosis and does not give the
  latency, which the host identifies from the captured contents. The host
  measures the loop delay again after any reset. Alignment finer than one
  sample is done outside the block.
- The capture fails (FAIL_CAUSE 1) when the link is down at the trigger or goes
  down during the capture, on a slip, overflow or underflow, on a feedback
  reset, and when any feedback word used for an aligned pair has fb_valid = 0.
  The memories then hold whatever was written before the failure.

Iteration
---------

After the capture the block forms e(n) = y(n) / G - x(n), builds the damped
Gram matrix and gradient over the 512 samples of the 256 even cycles, solves
for the update, and writes c_new = c_active - delta into the shadow bank, N
words. READY is then set. On any failure the shadow bank is left unchanged and
FAILED is set with its cause. The formats, the damping and the pivot floor are
in :doc:`adaptation`. A single tone gives a rank-1 Gram matrix. Damped, its
solve completes with an update bounded by the damping while the damping d
stays above the rounding of the accumulated Gram matrix. At DAMPING = 0x0100
a tone completes down to about -21 dBFS, and a weaker one can fail with
FAIL_CAUSE 3. Where DAMPING x (diag_max >> s) rounds to 0, d is 0 and the
pivot floor 1 AU, so a singular Gram matrix fails with FAIL_CAUSE 3. At
DAMPING = 0x0100 this happens for input below about -32 dBFS rms, where the
fifth-order terms are already zero and the Gram matrix is singular. An
all-zero capture fails with FAIL_CAUSE 2.

Status stream
-------------

- Every READ gets exactly one response, on cmb_st_data with cmb_st_valid = 1,
  exactly 8 cycles after it: a READ on the pins in cycle c is answered on the
  pins in cycle c + 8.
- Responses come in the order of the READs. Back-to-back READs get
  back-to-back responses.
- cmb_st_valid is 0 in every other cycle, including during core reset.
- The response holds the register or SRAM slice as seen after every earlier
  word. Bits that change by themselves (BUSY, READY, FAILED, LINK_UP and the
  sticky FIFO flags) are sampled once, between the READ and its response.

Commands
--------

TRIGGER
~~~~~~~

While BUSY is 0 a TRIGGER is accepted. In the cycle after it BUSY is set,
READY and FAILED are cleared, FAIL_CAUSE reads 0, and FILL_AT_TRIGGER holds
the fill at the trigger. The capture and the iteration then run, and the
iteration ends with READY or FAILED, at which point BUSY is cleared and
ITERATION_CYCLES is updated.

SWAP
~~~~

While BUSY is 0 a SWAP is always accepted. It exchanges the active and
shadow banks, toggles ACTIVE_BANK and clears READY. It copies nothing, so the
new shadow bank holds the coefficients that were active before. In the
datapath all taps of both phases change together between two consecutive
sample pairs. For a SWAP on the pins in cycle c, the first pair on the new
bank is the pair on the pins in cycle c - 5, which leaves on the DAC lanes in
cycle c + 8.

Resets
------

A core reset resets both clock domains, because it also raises the feedback
reset request. The feedback domain can be reset alone. No port accepts a
transfer while the logic behind it is in reset, and the first cycle after each
reset accepts one.

Core reset
~~~~~~~~~~

core_rst_n is sampled at the rising edge of core_clk. One cycle low is enough.

- The input register takes the pin reset directly. A word in a cycle at whose
  edge core_rst_n is low is dropped: a configuration word has no effect and
  gets no response, and a sample becomes a zero pair.
- The logic behind the input register is reset one cycle later. Every register
  takes its reset value, both coefficient banks become zero with bank 0
  active, STATUS and ITERATION_CYCLES become 0, and a running capture or
  iteration is abandoned without FAILED.
- READs that have not been answered are dropped. A response due in the first
  cycle after the first edge with core_rst_n low may still appear, and none
  appears after it until the responses to READs sent after the reset.
- The feedback domain is reset with it, through the request described below,
  so LINK_UP is 0 until the link is up again.
- The datapath registers have no reset. Pairs already in the pipeline still
  leave on the DAC lanes at their latency, with distortion terms from either
  coefficient state. With c the first cycle at whose edge core_rst_n is low,
  the lanes carry the linear path alone from cycle c + 13 on, which is zero
  for the pairs that entered during reset.
- The SRAM contents are kept.
- The first cycle at whose edge core_rst_n is high accepts a word, sample or
  configuration. A READ in that cycle is answered 8 cycles later.

Feedback reset
~~~~~~~~~~~~~~

The feedback domain is reset by a level request from the core, which is raised
by core reset, by CONTROL.FB_RESET = 1, and when the link goes down by
itself. The core holds the request until the feedback domain
acknowledges it, so a one-cycle core reset, a FB_RESET written 1 and then 0,
and an fb_clk that starts late all still reset the feedback domain completely.

- While the feedback domain is in reset, fb_data and fb_valid are not taken,
  the FIFO is empty, and the core's read side is held in reset with LINK_UP at
  0.
- From the first fb_clk cycle after the feedback domain leaves reset, every
  fb_clk cycle writes the word on the pins into the FIFO, whatever fb_valid
  is. fb_valid is stored beside the data.
- The core waits until the synchronized fill reaches 4, then reads one word
  every cycle, and LINK_UP is set. The time from the end of the request to
  LINK_UP depends on the synchronizers and is not fixed. While fb_clk runs at
  its rate, a READ of STATUS on the pins 17 or more cycles after the WRITE of
  CONTROL.FB_RESET = 0, or after the end of a core reset (the first cycle at
  whose edge core_rst_n is high), shows LINK_UP at 1 unless the link has gone
  down again.
- The link goes down by itself on an overflow, on an underflow, and when the
  fill is outside 2 to 6 in two cycles in a row. From the fill of 4 at which
  the link comes up, a slow fb_clk or a step of three or more missing fb_clk
  edges leaves the fill below the window for good, and a step of up to two
  missing edges leaves it inside, with no event. Once fb_clk runs at its rate
  the link comes up again with no host action, at a fill of 4. The FIFO
  latency can then differ from before (Host rules).
- A feedback reset alone fails a running capture (FAIL_CAUSE 1). An iteration
  whose capture has finished goes on. The sample path, the registers, the
  coefficient banks and the status stream are not affected, and the sticky
  flags keep their values.
- While fb_clk is stopped the reset cannot be acknowledged, and LINK_UP stays
  0. When fb_clk runs again the link comes up with no host action.

Where requests meet
-------------------

Only one word arrives per cycle, so two host commands never meet. The table
gives the outcome wherever a host word meets the block's own work on one
address or resource, and where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - WRITE to SHADOW_COEF while the solver owns the shadow bank (BUSY)
     - refused: the bank is unchanged and REFUSED is set
   * - SWAP during a capture, an iteration or its shadow-bank write
     - refused: ACTIVE_BANK and both banks are unchanged, REFUSED is set
   * - TRIGGER while a capture or iteration runs
     - refused: the running one goes on, FILL_AT_TRIGGER is unchanged, REFUSED
       is set
   * - WRITE to LOOP_DELAY, PA_GAIN or DAMPING while BUSY
     - refused, REFUSED is set, and the running iteration keeps the values of
       its trigger
   * - READ of an SRAM while BUSY (capture writing, adaptation reading)
     - answered with 0 after 8 cycles, REFUSED is set, the capture and the
       adaptation are not disturbed
   * - READ of SHADOW_COEF while the solver writes the shadow bank
     - answered normally with the bank as it stands. The order is free, so each
       coefficient reads either its old or its new value.
   * - READ of any other register while BUSY
     - answered normally
   * - READ of STATUS while LINK_UP, a FIFO flag or the end of an iteration
       changes it
     - the order is free, and the response shows each such bit either before
       or after its change. A READ in the cycle right after a WRITE of
       CONTROL.FB_RESET = 1 still shows LINK_UP as it was, and READs from the
       second cycle after it show 0 until the link is up again.
   * - back-to-back READs
     - back-to-back responses, each 8 cycles after its READ, in order
   * - SWAP followed by a WRITE to SHADOW_COEF
     - taken in stream order: the WRITE goes to the bank that the SWAP has just
       made the shadow bank
   * - the solver's own shadow-bank write and a host word in the same cycle
     - cannot collide, because host writes to the bank are refused while BUSY
   * - WRITE to CONTROL while BUSY
     - accepted. FB_RESET = 1 during the capture fails it with FAIL_CAUSE 1,
       and later in the iteration it has no effect on the iteration.
   * - WRITE to STATUS (W1C) while BUSY
     - accepted
   * - W1C of a sticky bit in the cycle its event sets it again
     - the bit stays set
   * - TRIGGER while LINK_UP is 0
     - accepted, and the iteration fails at once with FAIL_CAUSE 1 without
       waiting for the segment. The shadow bank is unchanged.
   * - TRIGGER while READY (an update not yet swapped)
     - accepted: READY is cleared and the new iteration overwrites the shadow
       bank
   * - SWAP while READY is 0
     - accepted: the banks are exchanged all the same
   * - a word in the cycle in which BUSY falls
     - READY or FAILED is set no later than BUSY falls, so a word that finds
       BUSY at 0 after a trigger also finds READY or FAILED set, and it is
       treated as arriving while not BUSY
   * - a gap in fb_valid outside the captured words
     - no effect: the FIFO is written every fb_clk cycle, so the alignment is
       unchanged
   * - a gap in fb_valid among the captured words
     - the capture fails with FAIL_CAUSE 1
   * - a slip, overflow, underflow or link down during a capture
     - the capture fails with FAIL_CAUSE 1 and the sticky flag is set
   * - a zero pair (idle or configuration cycle) with nonzero memory-tap
       coefficients
     - the DAC output for it is not forced to zero, because the earlier
       samples still contribute through the memory taps (see the sample
       stream)
   * - configuration words inside a capture segment
     - captured as zero pairs, and a READ there is answered normally
   * - core reset during a capture or iteration
     - everything is abandoned, both banks become zero, and READY and FAILED
       read 0

Host rules
----------

- Send a TRIGGER only with LINK_UP at 1, and measure the loop delay again after
  any reset of either domain. After SLIP, OVERFLOW or UNDERFLOW the link may
  have reset itself, so the loop delay is measured again then as well.
- Write PA_GAIN from 0x1000 to 0xFFFF (G from 0.25 to just under 4). A lower
  gain is refused, since the error former cannot divide by it.
- Keep DAMPING nonzero. A damping of zero leaves a pivot floor of zero, which
  cannot catch a singular Gram matrix.
- Poll STATUS for READY or FAILED after a TRIGGER. The iteration takes at most
  16,000 cycles.
