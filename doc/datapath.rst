Datapath
========

The datapath takes one sample pair per core_clk cycle from the combiner pins
and puts the predistorted pair on the four DAC lanes 13 cycles later. It is a
straight pipeline that never stalls. ``dpd_input`` registers the pins, two
``dpd_basis`` instances (one per phase) form the rounded sample, the envelope
powers and the basis terms, and ``dpd_fabric`` multiplies the basis terms of
both phases and their memory taps by the active coefficients and adds the
rounded distortion sum to the delayed linear path. ``dpd_output`` holds the
lane registers and the forwarded lane clocks. Every format below is fixed by
the bit-exact model ``model/datapath.py``, with which the testbench compares
every DAC word.

Formats
-------

W is DIST_WIDTH (12, and 10 to 12 are allowed). A part is the I or the Q
half of a complex value, and round(v, s) adds 2^(s-1) and shifts right
arithmetically by s.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Value
     - Format
     - Formed as
     - Range
   * - x
     - Q1.15, 16 bits
     - input part
     - full 16-bit range
   * - xr
     - Q1.(W-1), W bits
     - sat_W(round(x, 16 - W))
     - clamped only for x >= 2^15 - 2^(15-W)
   * - e2
     - unsigned, units 2^-(2W-2)
     - xr_I^2 + xr_Q^2, exact
     - at most 2^(2W-1), 2W bits
   * - e2r
     - unsigned W bits, units 2^-W
     - min(round(e2, W - 2), 2^W - 1)
     - clamped when \|xr\|^2 rounds to 1.0 or more
   * - e4r
     - unsigned W bits, units 2^-W
     - min(round(e2r^2, W), 2^W - 1)
     - at most 2^W - 2, so the clamp never acts
   * - p3, p5
     - signed 2W bits, units 2^-(2W-1)
     - xr e2r and xr e4r per part, exact
     - magnitude below 2^(2W-1)
   * - b3, b5
     - Q1.(W-1), W bits
     - sat_W(round(p, W))
     - -2^(W-1) + 1 to 2^(W-1) - 1, so the clamp never acts
   * - b3j, b5j
     - Q1.15, 16 bits
     - satsym16(round(p, 2W - 16))
     - -32760 to 32744 at W = 12, so the clamp never acts
   * - cW
     - Q2.(W-2), W bits
     - c[15:16-W] of each 16-bit Q2.14 part, truncated
     - full W-bit range
   * - d
     - signed, units 2^-(2W-3)
     - sum over k of cW_k b_o(n - m), complex, exact
     - magnitude at most 2N 2^(2W-2)
   * - dr
     - Q1.(W-1), W bits
     - sat_W(round(d, W - 2))
     - clamped for large sums
   * - z
     - Q1.15, 16 bits
     - sat16(x + dr 2^(16-W))
     - clamped at full scale

The units follow from the products. xr has units 2^-(W-1), so its square has
2^-(2W-2), and a right shift by W - 2 leaves e2r in units of 2^-W, where
2^W - 1 stands just below 1.0. The same holds for e4r after the shift by W.
A product of xr and an envelope power has units 2^-(2W-1). Shifted by W it
is back in the format of xr, and shifted by 2W - 16 it is Q1.15 for the
Jacobian. cW has units 2^-(W-2), so cW b has units 2^-(2W-3), and the shift
by W - 2 returns dr to the format of xr. Multiplied by 2^(16-W), dr lines up
with the 16-bit linear sample.

Three clamps of the model can never act for W from 10 to 12, and the RTL
leaves them out:

- e2r^2 is at most (2^W - 1)^2, which rounds to 2^W - 2.
- \|p3\| is at most 2^(W-1) (2^W - 1), and after the rounding add this stays
  inside the W-bit range of b3, and inside +-(2^15 - 1) for b3j. The same
  bound holds for p5, since e4r < 2^W.

Full-scale input (I = Q = -1) gives xr = -2^(W-1), e2r clamped to 2^W - 1,
e4r = 2^W - 2, b3 = b5 = -2^(W-1) + 1, b3j = -32760 and b5j = -32752 at
W = 12.

Register stages
---------------

A pair on the pins in cycle c is in the register of stage s during cycle
c + s. The fabric's stage 1 takes the basis of the pair together with the
coefficient bank on its coef port, so the bank on that port in cycle c + 7
is the one used for the pair.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Unit
     - Register holds
   * - 1
     - dpd_input
     - the pins. x_pair is zero unless the cycle carried a sample.
   * - 2
     - dpd_basis
     - xr as Booth digits, and xr_I^2 and xr_Q^2
   * - 3
     - dpd_basis
     - e2r
   * - 4
     - dpd_basis
     - e2r^2 and p3, each as a sum row and a carry row
   * - 5
     - dpd_basis
     - e4r, b3 and b3j
   * - 6
     - dpd_basis
     - p5 as a sum row and a carry row
   * - 7
     - dpd_basis
     - b5 and b5j, with b3, b3j and x delayed to match
   * - 8
     - dpd_fabric
     - the taps of this cycle and the previous one, and the Booth digits of
       the bank
   * - 9
     - dpd_fabric
     - the real and imaginary part of every coefficient product, as sum and
       carry rows
   * - 10
     - dpd_fabric
     - the tap sum with the rounding constant, per phase and part, as sum and
       carry rows
   * - 11
     - dpd_fabric
     - dr
   * - 12
     - dpd_fabric
     - z
   * - 13
     - dpd_output
     - the lane words, which drive the DAC pins

The linear sample travels beside the basis terms through stages 2 to 11 (in
``dpd_basis`` as x_out, then in the fabric), so the latency from the
combiner pins to the DAC pins is exactly 13 cycles for every pair. Two of the
specification's 15 cycles are left for wire stages. The basis outputs of
stage 7 (x_out, b3_jac and b5_jac of both instances) also feed the capture
unit, so a Jacobian row and its input pair leave the basis generators
together.

Every multiplier is split across two stages. Its partial products are
reduced to a sum row and a carry row by rows of full adders, and that pair is
registered. The carry-propagate add follows in the next stage together with
the rounding constant, so no stage holds a multiplier and a wide adder in
series. The squarer of stage 2 is the exception. It ends in its own
carry-propagate add, because the sum of both squares, its rounding and the
clamp take all of stage 3.

- The squares use the folded form, which needs about half the partial
  products of a multiplier. The squarer of stage 2 takes the upper W bits u
  of x in ones' complement magnitude m, and the rounding enters as a
  correction row, so no incrementer sits in front of it. With
  t = sign(u) XOR increment, xr^2 = m^2 + t (2m + 1).
- xr is Booth-coded (radix 4) once in stage 2, and these digits multiply
  e2r in stage 4 and e4r in stage 6 (12 x 13 bits at W = 12).
- The bank is kept as Booth digits of cI and cQ, formed from the coef port
  on the way into the stage 8 register. Each complex product takes four
  W x W Booth products. The real part cI bI - cQ bQ (with the digits of cQ
  negated) and the imaginary part cI bQ + cQ bI each go through one tree of
  full adders.
- The rows of all taps of one phase and part, with the rounding constant
  2^(W-3) of dr, are reduced to one sum and carry pair in stage 10, and the
  carry-propagate add and the saturation to W bits follow in stage 11.

All rows of the fabric are taken modulo 2^S, with S = 2W + ceil(log2 N) + 1
(28 at MEM_DEPTH = 2), which holds the distortion sum, so the pairs of
different stages can be added without sign extension. At MEM_DEPTH = 2 the
fabric forms 48 Booth products, and the two basis generators form 8 Booth
products and 6 folded squares.

Size and timing
~~~~~~~~~~~~~~~

We synthesized each unit alone with yosys as the flow maps it (no adder
cells, the ABC speed script, LVT at SS), and ran OpenROAD's repair_design
and repair_timing on the netlist without placement, with a 1.0 ns clock,
30 ps of uncertainty and the flip-flops before scan replacement. The slack
is the worst setup slack inside the unit, with 150 ps of input delay on the
basis generator's x (the input register and its AND gate). These figures are
estimates: wires, scan flip-flops, the clock tree and OCV are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - MEM_DEPTH
     - Cells
     - Flip-flops
     - Area (um^2)
     - Worst slack (ps)
   * - dpd_input
     - any
     - 204
     - 66
     - 30
     - not run
   * - dpd_basis, one instance
     - any
     - 6,025
     - 824
     - 818
     - 175
   * - dpd_fabric
     - 2
     - 31,055
     - 2,160
     - 4,438
     - 251
   * - dpd_fabric
     - 1
     - 20,503
     - 1,640
     - 2,975
     - 290
   * - dpd_output
     - any
     - 72
     - 64
     - 24
     - not run

The worst paths end at the product registers of stage 9 in the fabric and at
the squares of stage 2 in the basis generator. The whole datapath comes to
about 43,400 cells at MEM_DEPTH = 2 and 32,800 at MEM_DEPTH = 1, against the
plan's 39,200 at MEM_DEPTH = 2.

Taps across phases
------------------

Phase 0 of cycle t is sample n = 2t and phase 1 is n = 2t + 1. The tap at
delay m of a phase uses the basis of sample n - m, which is in this cycle or
in the one before:

.. list-table::
   :header-rows: 1

   * - Phase
     - Delay 0
     - Delay 1
     - Delay 2
   * - 0
     - phase 0, cycle t
     - phase 1, cycle t - 1
     - phase 0, cycle t - 1
   * - 1
     - phase 1, cycle t
     - phase 0, cycle t
     - phase 1, cycle t - 1

The fabric therefore keeps one cycle of history of both phases (phase 1 only
at MEM_DEPTH = 1). Coefficient k = o (MEM_DEPTH + 1) + m belongs to order o
(0 for b3, 1 for b5) and delay m, and both phases use the same coefficient
for the same k.

Zero and configuration cycles
-----------------------------

A cycle with cmb_in_valid low, with cmb_in_flag high, or with core_rst_n low
at its clock edge enters the pipeline as a zero pair. Its own linear samples
and basis terms are zero, but its taps at delays 1 to MEM_DEPTH still carry
the earlier samples, so its DAC words are the distortion of those samples alone.
A run of zero pairs clears the history after one cycle, and from the second
zero pair on the DAC words are zero. The input register's valid and flag
bits take the pin reset directly, and no other datapath register has a
reset. After power-up the registers hold unknown values, so with the first
clock edge at the end of cycle 0 the DAC words follow the model from cycle 14
on.

Swap point
----------

The fabric loads the whole bank into its stage 8 register in the same cycle
as the taps, so every tap of both phases switches to a new bank between two
consecutive pairs. The bank on the coef port in cycle T is used for the pair
on the pins in cycle T - 7, including that pair's taps into the previous
cycle. ``dpd_csr`` exchanges the banks at the end of cycle c + 1 for a SWAP on
the pins in cycle c, so the first pair on the new bank is the one on the pins
in cycle c - 5, and it reaches the DAC lanes in cycle c + 8.

Lane clocks
-----------

Each ``dpd_lane_clock`` is a delay cell (u_delay, HB2xp67) followed by the
forwarding NOR2 (u_forward, NOR2x1), whose second input is scan_mode, so the
lane clock is the inverted core_clk and is held low in shift mode. The delay
cell stands for the clock-to-output delay of the lane register, which a bare
NOR2 would lead by about 46 ps at SS. We measured the paths with OpenSTA on
the kit's LVT Liberty, unplaced, with a 4 fF load:

.. list-table::
   :header-rows: 1

   * - Path
     - SS (ps)
     - FF (ps)
   * - SDFHx1 clock to QN
     - 73.7
     - 38.0
   * - NOR2x1 alone, falling output
     - 27.2
     - 16.6
   * - HB2xp67 and NOR2x1, falling output
     - 66.1
     - 37.4

The flow must keep both cells and place them next to the lane registers,
since the delay cell is only matched while the two paths share a leaf of the
clock tree.

Model
-----

``model/datapath.py`` gives the basis of one sample (``basis_sample``), the
fabric output of one pair from the basis of its cycle and the previous one
(``fabric_pair``), the Jacobian row of a cycle (``jacobian_row``) and the
cycle model ``Datapath``. Its ``enter`` takes valid, flag, data, the bank in
force for that pair and the pin reset of one cycle, and returns the lane words
that the pair gives 13 cycles later. ``step`` takes the same and returns the
lane words on the DAC pins in the same cycle.
