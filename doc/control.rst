Control
=======

Four units carry the control of Kawarau-DPD. The configuration and status
unit (``dpd_csr``) takes the configuration words from the input register,
holds the register map and both coefficient banks, and returns the read
responses on the status stream. The feedback receiver (``dpd_fb_rx``)
registers the south pins on fb_clk, runs the reset handshake with the
feedback domain and reads the elastic FIFO into the core domain. The capture
unit (``dpd_capture``) aligns the feedback to the input, writes one segment
into the seven SRAMs, and owns the input pins of all seven. The top
(``kawarau_dpd``) holds the clock multiplexers and the reset registers. What
the host sees is specified in :doc:`interface`. This document gives the
timing inside the block and the choices that the interface leaves open.

Cycle numbers count core_clk cycles at the pins, as in :doc:`interface`. A
configuration word on the pins in cycle c is taken by the input register at
the end of cycle c and acted on by ``dpd_csr`` at the end of cycle c + 1, so
its effects are visible from cycle c + 2.

Configuration words
-------------------

Each word is decoded in one cycle. Its outcome depends on its opcode, its
address and on BUSY as it stands in cycle c + 1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Word
     - Outcome at the end of cycle c + 1
   * - WRITE to CONTROL or STATUS
     - always taken. STATUS clears the sticky bits whose data bit is 1.
   * - WRITE to LOOP_DELAY, PA_GAIN, DAMPING or SHADOW_COEF k
     - taken while BUSY is 0, else refused
   * - WRITE to ID, ITERATION_CYCLES, ACTIVE_COEF k or an SRAM word
     - BAD_COMMAND
   * - WRITE to PA_GAIN with data bits 15:12 at 0
     - BAD_COMMAND, whatever BUSY is, and PA_GAIN is unchanged
   * - READ of a register
     - its value in cycle c + 1 enters the response pipeline
   * - READ of an SRAM word
     - while BUSY is 0, a readback request is registered for cycle c + 2.
       While BUSY is 1, the response is 0 and REFUSED is set.
   * - TRIGGER
     - while BUSY is 0, the trigger pulse is registered for cycle c + 2
   * - SWAP
     - while BUSY is 0, the banks are exchanged
   * - unknown opcode, or WRITE or READ of an unmapped address
     - BAD_COMMAND, and a READ is answered with 0

A refused word sets REFUSED and nothing else. TRIGGER and SWAP ignore the
address and data fields, and every opcode ignores bits 59:48. A word that is
refused and malformed at once cannot occur, because the refused words are
exactly the well-formed ones that need BUSY at 0.

BUSY inside ``dpd_csr`` is the OR of the capture and adaptation busy flags and
of a running flag of its own. The running flag is set by an accepted TRIGGER
and cleared in the cycle of iter_done or iter_failed, at the same edge at
which READY or FAILED is set. A word acted on in the cycle of iter_done
therefore still sees BUSY, and the next one sees READY. The word right after a
TRIGGER word is refused, although the capture unit raises its own busy flag
only in cycle c + 3.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Behaviour inside the block
   * - CONTROL.FB_RESET
     - drives the feedback reset request directly, see below
   * - STATUS.BUSY
     - BUSY as defined above
   * - STATUS.READY, FAILED, FAIL_CAUSE
     - set at the edge of iter_done or iter_failed. An accepted TRIGGER clears
       all three, an accepted SWAP clears READY.
   * - STATUS.LINK_UP
     - the link state of ``dpd_fb_rx``, read in cycle c + 1
   * - STATUS sticky bits
     - set by the one-cycle events of ``dpd_fb_rx`` and of the decoder. An
       event in the same cycle as a write that clears it leaves the bit set.
   * - STATUS.FILL_AT_TRIGGER
     - the registered fill of ``dpd_fb_rx`` in the cycle in which the TRIGGER
       is accepted (c + 1)
   * - ITERATION_CYCLES
     - w - c, with c the cycle of the TRIGGER word on the pins and w the cycle
       in which the adaptation presents its last shadow-bank write (written at
       the end of w). After a failure it is f - c, with f the cycle of
       iter_failed. A 16-bit counter starts at 2 in cycle c + 2, which the
       iteration never lets wrap. The register changes only when the
       iteration ends.

The two banks are kept as an active register and a shadow register of N words
each. coef_active comes straight from the active register. A SWAP exchanges
the contents of the two registers at the end of cycle c + 1 and toggles
ACTIVE_BANK, so the fabric sees all N coefficients change at one edge. The
datapath model places the coefficient port 7 cycles after the pins, so the
first sample pair on the new bank is the one on the pins in cycle c - 5. The
adaptation's writes (coef_we) go to the shadow register. Host writes to it
are refused while BUSY, so the two never meet.

Status stream
-------------

Every READ enters a six-stage response pipeline at the end of cycle c + 1,
whatever its outcome, and leaves it on cmb_st_data at the end of cycle c + 7,
so the response is on the pins in cycle c + 8.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - c + 1
     - decode. The register value, or 0, is sampled. An SRAM read registers
       csr_rd_en, csr_rd_mem and csr_rd_row.
   * - c + 2
     - ``dpd_capture`` registers the request onto the SRAM pins
   * - c + 3
     - the SRAM samples the address at the end of the cycle
   * - c + 4
     - rd_out is valid. The requested 32-bit slice of that memory is
       registered into its own slice register (a 2:1 or 4:1 choice).
   * - c + 5
     - the slice register of the memory, or the register value, is chosen
       into the last data stage
   * - c + 6
     - one more stage
   * - c + 7
     - cmb_st_data and cmb_st_valid are registered at the pins. cmb_st_data
       is 0 whenever cmb_st_valid is 0.

The SRAM read data thus meet only a narrow multiplexer before a register, and
the wide choice among the seven memories happens one cycle later. The
pipeline is reset with the rest of ``dpd_csr``, so a core reset drops every
READ still in it.

Resets
------

core_rst_n is synchronous. The input register of ``dpd_input`` takes it
straight from the pin. The top registers it once for each of ``dpd_csr``,
``dpd_fb_rx``, ``dpd_capture`` and ``dpd_adapt``, so those units are reset one
cycle after the pin and the first word after a reset is still acted on. The
datapath units and the SRAMs have no reset.

A core reset alone
~~~~~~~~~~~~~~~~~~

- Every control register takes its reset value one cycle after the pin, as
  listed in :doc:`interface`, and READs in flight get no response.
- A running capture stops writing, and ``dpd_capture`` forgets it without a
  capture_done. The capture clock gate opens while the reset lasts, so every
  register behind it is reset.
- ``dpd_fb_rx`` raises its reset request, so the feedback domain is reset as
  well (below). A one-cycle reset is enough for that.

A feedback reset alone
~~~~~~~~~~~~~~~~~~~~~~

The feedback domain has no reset pin. It is reset by the request of the core
side, which is raised by a core reset, by CONTROL.FB_RESET = 1, and when the
link goes down by itself.

- The request is a core flip-flop. It passes a two-flop synchronizer on
  fb_clk, and the output of that synchronizer is at once the reset of the
  feedback domain and the acknowledge, which passes a second synchronizer
  back to the core.
- In reset the write pointer is held at 0 and the FIFO is not written. The
  pin registers keep sampling, so the first word written after the reset is
  the one on the pins at the fb_clk edge at which the synchronized request
  falls.
- The core read side is held in reset (read pointer 0, no reads, LINK_UP 0)
  from the request until the acknowledge has fallen again.
- The sample path, the registers, the banks and the status stream are not
  touched. A capture that is running fails, because the link goes down.

Feedback link
-------------

The link is a four-state machine on the core side.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - State
     - Request
     - Leaves when
   * - REQUEST
     - 1
     - the synchronized acknowledge is 1 and FB_RESET is 0
   * - RELEASE
     - 0
     - the synchronized acknowledge is 0
   * - WAIT_FILL
     - 0
     - the fill reaches 4. The first word is read in that same cycle.
   * - UP
     - 0
     - an overflow, an underflow, or a fill outside 2 to 6 in two cycles in a
       row (back to REQUEST)

A core reset or FB_RESET = 1 sends every state to REQUEST. With fb_clk
stopped the machine waits in REQUEST or RELEASE, and it comes up by itself when
fb_clk runs again. LINK_UP is the UP state.

The fill is the synchronized write pointer, converted from Gray code, minus
the read pointer, both 4 bits for the 8 entries. In UP one word is read every
cycle. The FIFO words are 57 bits, fb_valid above the 56 data bits, and the
word read in a cycle is registered with its fb_valid bit and a read flag for
``dpd_capture``. ``dpd_fb_rx`` reports the fill registered, and 0 outside
WAIT_FILL and UP.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Event
     - Condition, checked every cycle in UP
   * - SLIP
     - the fill is below 2 or above 6. In the second such cycle in a row the
       link goes down.
   * - UNDERFLOW
     - a read with a fill of 0. The link goes down.
   * - OVERFLOW
     - a fill of 6 or more. The link goes down.

Each event is a one-cycle pulse in every cycle in which its condition holds,
aligned with the word read in that cycle.

The write side runs two words ahead of the synchronized pointer, because the
synchronizer takes two core cycles. A fill of 4 therefore means about 6 words
in the FIFO, and a fill of 6 means that all 8 entries hold unread words and
the next fb_clk edge overwrites the one being read. We therefore count a fill
of 6 as an overflow, although 6 is still inside the slip window. With this
rule no overwritten word reaches the capture unit without an OVERFLOW in the
same cycle. test=feedback checks that a burst of fast fb_clk cycles sets
OVERFLOW and that the link comes up again. A drift
or step of up to one word in either direction, such as one missing fb_clk
edge, is absorbed without any event. A step of two words early, such as two
extra fb_clk edges, reaches a fill of 6 and sets OVERFLOW, which resets the
link.

The low side has no such margin. A slow fb_clk, or a step of three missing
fb_clk edges, leaves the fill at 1 once fb_clk is back at its rate, and nothing
brings it back into the window. The link therefore goes
down when the fill is outside the window in two cycles in a row, and comes up
again at a fill of 4. A single cycle outside, such as a pointer that the
synchronizer passes one cycle late, gives SLIP alone. The events by cause:

- A slow fb_clk sets SLIP, and the link goes down at a fill of 1.
- A stopped fb_clk sets SLIP at a fill of 1 and UNDERFLOW in the next cycle.
- A fast fb_clk sets OVERFLOW.
- Two missing fb_clk edges leave the fill at 2 and set nothing.

After the link's own reset the FIFO latency can differ, and the loop delay is
measured again.

Crossings
---------

Only these signals cross between fb_clk and core_clk, each through
``dpd_sync`` (two flip-flops, first_stage and second_stage, no reset).

.. list-table::
   :header-rows: 1
   :widths: 30 26 16 28

   * - Synchronizer
     - Source
     - Into
     - Kind
   * - u_fb_rx.u_request_sync
     - u_fb_rx.request
     - fb_clk
     - reset request, level
   * - u_fb_rx.u_acknowledge_sync
     - u_fb_rx.u_request_sync.second_stage
     - core_clk
     - acknowledge, level
   * - u_fb_rx.u_write_pointer_sync
     - u_fb_rx.write_gray[3:0]
     - core_clk
     - Gray write pointer

The FIFO entries (u_fb_rx.storage) are written on fb_clk and read on core_clk
into u_fb_rx.fb_word and u_fb_rx.fb_word_valid through an 8:1 multiplexer
selected by the read pointer. An entry is read only while the synchronized
write pointer shows it written, so it has been stable for at least one core
cycle.

Capture
-------

The TRIGGER word on the pins in cycle c gives the trigger pulse in cycle c + 2
(cycle P). The first pair of the segment, on the pins in cycle c + 1, leaves
the basis generators in cycle c + 8 = P + 6, called T0 here. Feedback word w
is the FIFO word that ``dpd_capture`` receives in cycle T0 + w.

- With D from LOOP_DELAY and E = ceil(D / 2), the aligned word of segment
  cycle t is built in cycle T0 + t + E. For even D it is word t + E. For odd D
  it is phase 1 of word t + E - 1, held in a register from the cycle before,
  followed by phase 0 of word t + E.
- The input pair of segment cycle t is registered for its write in cycle
  T0 + t, the aligned feedback in cycle T0 + t + E, and each write reaches the
  SRAM pins one cycle later.
- Each Jacobian field is a register loaded straight from one basis output.
  Fields of the current cycle load in the even segment cycle, fields of the
  previous cycle in the odd cycle before it (for row 0, in cycle T0 - 1, which
  carries the TRIGGER word's zero pair). Row r is on the SRAM pins in cycle
  T0 + 2r + 1.
- capture_done rises in cycle T0 + E + 513, one cycle after the SRAMs have
  taken the last write. At D = 511 that is 775 cycles after the trigger
  pulse.

The capture fails when, in any cycle from the trigger pulse until the last
feedback word is taken, the link is down, a slip, overflow or underflow pulse
arrives, FB_RESET is 1, or a feedback word that is used has no read flag or
has fb_valid at 0. A used word w is checked in cycle T0 + w, in which
``dpd_capture`` receives it. For odd D both words of a pair are checked, and
the first word used, word E - 1, is checked one cycle after it arrives,
together with word E. capture_done and capture_failed then rise in the next
cycle, and nothing more is written. A TRIGGER while the link is down gives
them in cycle P + 1. A failure on word w thus gives ITERATION_CYCLES = w + 10,
and E + 10 for word E - 1.

SRAM ownership
--------------

``dpd_capture`` registers ce, we and the address of every memory, and the
write data. Each write data pin comes straight from a register, the input and
feedback data registers each feed the pins of both of their memories, and the
Jacobian row register is the data of jac0 to jac2.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Owner
     - When
     - Requests
   * - capture
     - from the trigger to capture_done
     - writes as above
   * - adaptation
     - after capture_done, while BUSY
     - adapt_rd_en with a segment cycle (cap_in and cap_fb of that half) and a
       Jacobian row (jac0 to jac2)
   * - readback
     - only while BUSY is 0
     - csr_rd_en with one memory and row

The three never overlap. The port multiplexer still gives the capture first
place, then the adaptation, then readback. A request registered by its owner
in cycle k is on the SRAM pins in cycle k + 1 and its data are valid in cycle
k + 2. ce is 0 in every cycle without a request.

Each SRAM's clock pin is behind a gate of its own (``u_clock_gate``, a
``dpd_clock_gate`` in the SRAM wrapper, test enable on scan_en), which is
opened by the macro's registered ce. The macro is therefore clocked exactly at
the end of each cycle in which ce is 1, and no edge reaches it with ce at 0.
Between accesses rd_out holds the word of the last access. No logic may rely
on it holding. rd_out is valid only in cycle k + 2, and every reader takes it
in that cycle only.

The capture unit runs on a clock gated by ``dpd_clock_gate`` (test enable on
scan_en). The gate is open while the unit is in reset, in the trigger cycle,
while capture_busy is 1, in any cycle with an adaptation or readback request,
and while any SRAM enable register is 1, so that every request reaches the
pins and every enable returns to 0 before the gate closes. Since these enable
registers also open the SRAM gates, no SRAM gate stays open while the capture
clock is stopped.

Clock multiplexers
------------------

Both clock inputs pass ``dpd_clock_mux``, with scan_mode as the select. ASAP7
has no clock multiplexer cell, so one AO22 cell, with the select inverted once
for its other half, passes the chosen clock. The select changes only between
modes, so no glitch-free switching is needed.
