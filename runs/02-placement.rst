Placement at 1.0 GHz, MEM_DEPTH 1
=================================

``make place`` took the RTL of commit b38a1a8 through synthesis, the floorplan,
the scan swap, global placement with chain stitching, repair and detailed
placement, with the flow files of commit 98a62f0. It ran in 23 minutes on 8
threads. Timing is at SS with scan flops, clock gates, 5% OCV on cells and
nets, 30 ps setup uncertainty and parasitics estimated from placement, with
ideal clocks.

Result
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ps)
   * - u_adapt
     - 5,750
     - +31.7
   * - u_basis1, u_basis0
     - 1,652 each
     - +92.1, +104.3
   * - u_input
     - 132
     - +137.9
   * - u_csr
     - 1,704
     - +171.9
   * - cmb_st_data, cmb_st_valid
     - 33
     - +180.5
   * - u_fb_rx
     - 1,269
     - +181.1
   * - u_fabric
     - 3,280
     - +194.3
   * - u_capture and the SRAM inputs
     - 1,775
     - +258.7 and more
   * - dac0_data to dac3_data
     - 64
     - -95.3 to -108.7

- Every register-to-register path, every SRAM pin and the combiner ports meet
  1.0 GHz. The worst is the exponent-to-shift logic of the adaptation unit's
  operand aligner, with 31.7 ps to spare.
- The DAC lanes cannot be judged before the clock tree. With ideal clocks the
  lane clock's own path (delay cell, NOR2, port buffer) counts as zero, so the
  window check compares 117 to 131 ps of data delay against nothing. The lane
  window is timed after the tree, where both paths leave the same leaf.
- 65,377 standard cells are placed (taps, 5,183 of them, not counted), 25.7%
  of them SLVT. Utilization is 48.0% in a core of 151.47 um by 227.88 um,
  sized by the R9 rule from the 9,578 um2 scan netlist and 7,022 um2 of macros.
- All 8,211 flip-flops are SDFH scan flops on eight chains, 1,098 or 1,099 in
  chains 0 to 6 and 522 fb_clk registers in chain 7.

Checks
------

- The placement check (``flow/check_placement.tcl``) passed in both modes. It
  was seen to fail on a copy of func.sdc with one constraint that matches no
  port: ``[ERROR FLW-0950] 1 faults after global placement``.
- ``scripts/check_floorplan.tcl`` passed: macro orientations and band order,
  the three channels, pin sides, routing layers M2 to M7, every flip-flop a scan
  flop on scan_en. On a copy with u_jac0 turned to MY it failed three items.
- ``signoff run --early`` on this database passed lock, placement (taps),
  constrained, exceptions and sdc in both modes, once the shift-mode budget of
  the functional ports was added to the sign-off configuration. Before that,
  sdc failed with ``input_delay/shift: cmb_in_data[0] ... no [[timing.port]]
  gives input_ns``.

What was not checked
--------------------

Hold, the clock trees, routing congestion beyond one trial global route on an
earlier placement (no overflow, 15.7% track use), IR drop and DRC.
