First synthesis and the choice of MEM_DEPTH
===========================================

We synthesized the complete RTL at both memory depths with the flow's
settings (yosys with read_slang, hierarchical, ``ASAP7_USE_VT = LVT RVT
SLVT``, empty adder map, ABC speed script, Liberty at SS). Both runs used the
same RTL, commit 3c58a9e with the datapath and adaptation units as they stood
in the working tree, and differ only in the top parameter.

Cells by unit
-------------

Standard cells, macros and buffers included, from ``make cells`` and the
synthesis statistics.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan, depth 2
     - MEM_DEPTH = 2
     - MEM_DEPTH = 1
   * - dpd_fabric
     - 30,000
     - 35,228
     - 21,712
   * - dpd_basis (both)
     - 8,000
     - 12,634
     - 12,634
   * - dpd_adapt
     - 11,000
     - 24,471
     - 21,185
   * - dpd_csr
     - 2,500
     - 5,946
     - 5,365
   * - dpd_fb_rx
     - 1,300
     - 2,925
     - 2,925
   * - dpd_capture
     - 1,100
     - 2,694
     - 2,498
   * - dpd_input and dpd_output
     - 1,200
     - 347
     - 347
   * - total
     - about 55,000
     - 84,262
     - 66,703

The standard-cell area at MEM_DEPTH 1 is 8,986 um2 (15,866 um2 with the seven
macros), close to the plan's estimate of 9,000 um2. The count is far above
the plan because the speed-mapped arithmetic uses many small cells: the area
agrees, the number of cells does not.

Decision
--------

- Placed instances grow over the synthesized count with buffering and
  repair, so MEM_DEPTH 2 would place near 90,000 instances and MEM_DEPTH 1
  near 70,000. MEM_DEPTH 1 comes nearest the specification's 50,000, and we
  set it as the default of ``kawarau_dpd``.
- Nothing was padded or cut. At MEM_DEPTH 1 each sample has taps at delays 0
  and 1, so N = 4 complex coefficients, and a Jacobian field is 24 bits.
- The adaptation unit and the CSR are twice their plan. The ring, the
  operand file and the two coefficient banks are flip-flop arrays whose size
  follows from the plan, so we did not try to shrink them by design changes.

What was not checked
--------------------

The counts are from synthesis only. The placed count of the MEM_DEPTH 1
netlist is in the placement record.
