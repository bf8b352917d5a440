Run 14: closing run of release 1.1
==================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 8105a5e
beside the project, with its build/ linked to an empty folder. It went through
every stage of the flow, the ECO stage, the sign-off command, the own checks,
the own tests, the adaptation power, the hand-off views with their check, the
lane table and the spare list. No file was changed and no stage was run by
hand in between. Its detailed routing was held for 27 minutes (SIGSTOP) while
run 13 finished its own, since two routes do not fit in memory together; a
held process resumes where it stopped, so this changes no result.

The sign-off command gave **SIGNOFF FAIL** on one check, clocks: the clock-pin
slew at the typical corner is 63.8 ps against the kit's 60 ps on 18 of the
8,284 flip-flops, in func and shift mode alike. Every other check passed, 27
in all, the power goal among them: **power_mw 58.88 mW**, against 79.34 mW in
run 11 and the target of 60.0 mW. Release 1.1 is therefore not signed off by
this run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - 8,212 flip-flops swapped to scan flip-flops; core 146.286 x 220.590 um;
       45 spare islands with 747 cells, 72 of them flip-flops, in 90.5 um²;
       eight chains of 1,035 or 1,036 flip-flops
   * - tree
     - 34 leaf clock gates in the place of leaf buffers, seven SRAM gates in
       the place of the SRAM leaf buffers; two lane cells (register and
       inverter of dac2_data[14]) set beside their port buffer; 2,057 + 1,031
       hold buffers (functional, scan links), against 1,537 + 690 in run 11;
       setup +0.9 ps at SS, hold +4.6 ps at FF (flow's estimate)
   * - global route
     - no overflow, 18.1% usage; setup +4.0 ps at SS, hold +5.0 ps at FF
       (estimated), 161 hold buffers
   * - detailed route
     - 0 violations in 87 minutes of routing (114 with the hold), peak
       26.0 GB
   * - final (flow's extraction)
     - setup +11.6 ps at SS, hold -2.6 ps at FF
   * - ECO
     - shift: 37 hold buffers (85 in run 11); func: 3 slew nets (3 buffers)
       and 318 hold buffers at 8 ps; 361 cells added, 1,783 nets routed
       again (1,063 of them for a pin across a routing window edge)
       0 violations in 44 minutes; setup +11.7 ps at SS, hold +7.7 ps at FF

The lane table on the flow's final database and its own SPEF, before the ECO,
gave every lane between -2.9 and +1.3 ps at SS and -1.9 and +1.4 ps at FF
(release 1.0: -3.6 to +2.3 and -3.2 to +1.5).

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 645 s
    PASS  power        5 of 5 items passed, 1552 s
    FAIL  clocks       11 of 13 items passed, 1778 s
            fail slew/func/TT: 63.805 ps (at most 60), u_csr/coef_active[2]$_SDFFE_PN0P_/CLK; 18 of 8284 pins over
            fail slew/shift/TT: 63.805 ps (at most 60), u_csr/coef_active[2]$_SDFFE_PN0P_/CLK; 18 of 8284 pins over
    PASS  ir           2 of 2 items passed, 1869 s
    PASS  drc          3 of 3 items passed, 2148 s
    PASS  mutants      2 of 2 items passed, 2236 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL kawarau_dpd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (runs/signoff.csv): setup +7.1 ps, hold +5.7 ps, power 58.876 mW, cell
area 9,883.8 um², 67,139 cells synthesized, wire 412,333 um, die 33,670.3 um².

The clock-pin slew
------------------

The clock pins over 58 ps at TT, read in OpenSTA on the ECO's final database
with sign-off's TT extraction (an own reading, not a committed script), all
hang on three of the 34 register gates, each an ICGx5p33DC at the middle of
its flip-flops:

.. list-table::
   :header-rows: 1

   * - Gate
     - Flip-flops
     - Worst clock-pin slew at TT
     - With ICGx8DC
   * - u_csr/g_bank[0].u_active_gate
     - 32
     - 63.8 ps
     - 53.9 ps
   * - u_csr/g_bank[2].u_active_gate
     - 32
     - 60.3 ps
     - under 50 ps
   * - u_fb_rx/g_word[2].u_low_gate
     - 29
     - 61.9 ps
     - 53.8 ps

The last column swaps the three gates to ICGx8DC, the SRAM gates' cell, on the
same parasitics. Three more gates reach 55.6 to 57.1 ps at ICGx5p33DC
(g_bank[1].u_active_gate, g_bank[2].u_shadow_gate, g_word[5].u_high_gate), so
the register gates' cell has too little margin for the spread of a 32-flop
cluster. The flow's repair does not see it: the SDC's limit is 320 ps and the
flow times SS and FF only. The fix, not yet run, is a larger cell for the
register gates, or the gate cell chosen by its load at the tree stage, with
the new gate's earlier clock left to hold repair and the skew checks.

Power
-----

scripts/power_breakdown.py on this run's power/instances.tsv:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 11 (mW)
     - Run 14 (mW)
   * - macro, from the SRAMs' Liberty
     - 19.732
     - 0.902
   * - macro, fixed figures of the limits
     - 34.000
     - 34.000
   * - combinational
     - 11.208
     - 11.375
   * - sequential
     - 8.904
     - 8.024
   * - clock (991 and 680 instances)
     - 5.490
     - 4.575
   * - leakage (part of the above)
     - 1.211
     - 1.240
   * - total
     - 79.335
     - 58.876

The seven SRAM clock pins draw nothing in the workload, since no access
happens in it, and each macro keeps its 0.129 mW of leakage. The CSR's
flip-flops fell from 1.09 to 0.72 mW and the FIFO's from 0.96 to 0.54 mW; the
fabric's from 3.02 to 2.86 mW. The SRAM part of the figures rests on the
typical-only fakeram view and is an estimate.

Own checks and tests
--------------------

In the same make run, on the ECO's final database with sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 11
   * - core_clk latest, skew (SS / FF)
     - 269.2, 49.3 / 184.7, 42.1 ps
     - 251.0, 34.7 / 168.3, 34.9 ps
   * - fb_clk latest, skew (SS / FF)
     - 147.6, 30.7 / 93.8, 22.9 ps
     - 121.7, 8.2 / 76.8, 8.1 ps
   * - scan_clk over both trees, skew at SS
     - 49.3 ps
     - 44.7 ps
   * - lane table, data minus lane clock (SS / FF)
     - -2.9 to +1.3 / -1.9 to +1.4 ps
     - -3.6 to +2.3 / -3.2 to +1.5 ps
   * - lane to lane (SS / FF)
     - 6.0 / 8.9 ps
     - 3.1 / 4.8 ps
   * - SRAM pins after their input registers (SS / FF)
     - 3.8 to 27.7 / 11.3 to 36.8 ps
     - 3.8 to 12.6 / 11.6 to 18.8 ps
   * - SRAM gate enable setup, hold (worst, SS / FF)
     - 549.4, 158.2 / 736.3, 67.4 ps
     - no gates
   * - SLVT share, utilization
     - 27.99%, 52.83%
     - 25.49%, 52.68%
   * - scan shift
     - 8,284 flip-flops in 1,292 cycles
     - 8,211 in 1,283
   * - latency on the routed netlist
     - 13 registers, 14 through the memory tap
     - the same

The four-state reset simulation, the gating bench (18 runs of six cases) and
the SRAM read-data scramble test (18 runs) passed as well. ``make adapt-power`` gave 72.30 mW over the adaptation window of test=iteration (8,413 to 16,431 ns, 8,018 cycles; release 1.0: 91.89 mW), of which 1.98 mW from the SRAMs' Liberty, and an IR drop of 0.37% on VDD and 0.34% on VSS (estimates). The spare list (runs/spare_cells.csv, 747 cells) was written from the same database by scripts/spare_list.tcl. The hand-off views with their abstract check and the lane table were still running in the same make run at the time of this record, so their results are not recorded here.

