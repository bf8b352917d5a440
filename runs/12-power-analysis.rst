Run 12: power of release 1.0
============================

Release 1.0 takes 79.34 mW in sign-off's workload window (run 11, commit
846a997, test=workload from 205 to 8,396 ns, func mode, typical corner). Two
thirds of it is the seven SRAMs: the fixed figures of the limits (34.0 mW) and
19.73 mW from their Liberty, of which 18.83 mW is clock-pin internal power. Each
macro takes 2.69 mW on its clock pin, which is the view's 1.345 pJ on each edge
at 1 GHz, because its clock toggles in every cycle of the workload although no
capture or iteration runs. Gating these seven clocks is therefore the main lever
of release 1.1, and the specification's power target of 60.0 mW is derived from
the tables below.

The breakdown is made by scripts/power_breakdown.py from run 11's
power/instances.tsv (the sign-off folder build/signoff/kawarau_dpd of the clean
clone) and the report.json beside it:

::

    scripts/power_breakdown.py <run 11 sign-off folder>/power/instances.tsv --run "Run 11 (846a997)"

The tsv gives each instance's cell and its internal, switching, leakage and
total power, but no connectivity. The script therefore takes clock-network
cells by name (the tree builder's clkbuf, clkload and delaybuf cells, the ICGs
and our own clock leaves, multiplexers and lane clock cells), and it fails
unless every class, the leakage and the total lie within 0.01 mW of the
report. On run 11 they agree within 0.0001 mW. It also fails on a missing file,
a missing column or a line that it cannot read. On a copy of run 11's table cut
at 4,000,000 bytes it stopped with exit 1:

::

    FAIL power_breakdown: signoff/kawarau_dpd/power/instances.tsv line 37288: 1 fields, the header has 6

Workload window (run 11)
------------------------

The tables below are the script's output, unchanged.

Run 11 (846a997): kawarau_dpd/power/instances.tsv of sign-off kawarau_dpd (signoff 1.6d, verdict PASS, database sha256 f6b2dc879f0e), 79.34 mW on the run test=workload, mode func, corner TT; activity is counted from 205 to 8396 ns of the run's 8981.

By class
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - mW (this script)
     - mW (report.json)
     - Difference
   * - macro
     - 7
     - 53.732
     - 53.732
     - +0.0000
   * - macro, from the SRAMs' Liberty
     - 7
     - 19.732
     - 
     - 
   * - macro, fixed figures of the limits
     - 7
     - 34.000
     - 
     - 
   * - combinational
     - 60,567
     - 11.208
     - 11.208
     - -0.0000
   * - sequential
     - 8,211
     - 8.904
     - 8.904
     - +0.0000
   * - clock
     - 991
     - 5.490
     - 5.490
     - +0.0000
   * - leakage
     - 
     - 1.211
     - 1.211
     - +0.0000
   * - total
     - 69,776
     - 79.335
     - 79.335
     - -0.0000

Leakage is part of every class above and is not added again in the total.
Fill, decap and tap cells are left out of the counts; they draw no power here.

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Internal mW
     - pJ per edge at 1 ns
     - Switching mW
     - Leakage mW
     - Fixed mW
   * - u_cap_fb0/u_ram
     - fakeram_256x64
     - 2.690
     - 1.345
     - 0.000
     - 0.129
     - 4.0
   * - u_cap_fb1/u_ram
     - fakeram_256x64
     - 2.690
     - 1.345
     - 0.000
     - 0.129
     - 4.0
   * - u_cap_in0/u_ram
     - fakeram_256x64
     - 2.690
     - 1.345
     - 0.000
     - 0.129
     - 4.0
   * - u_cap_in1/u_ram
     - fakeram_256x64
     - 2.690
     - 1.345
     - 0.000
     - 0.129
     - 4.0
   * - u_jac0/u_ram
     - fakeram_256x128
     - 2.690
     - 1.345
     - 0.000
     - 0.129
     - 6.0
   * - u_jac1/u_ram
     - fakeram_256x128
     - 2.690
     - 1.345
     - 0.000
     - 0.129
     - 6.0
   * - u_jac2/u_ram
     - fakeram_256x128
     - 2.690
     - 1.345
     - 0.000
     - 0.129
     - 6.0

By unit
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - Flip-flops
     - Flip-flop mW
     - Enable flip-flops
     - Enable flip-flop mW
     - Enable, not gated
     - ICGs
     - Type not in name
   * - u_fabric
     - 21,281
     - 8.491
     - 1,640
     - 3.019
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - top level
     - 3,856
     - 5.974
     - 1
     - 0.001
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_basis1
     - 6,255
     - 3.786
     - 826
     - 1.776
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_basis0
     - 6,254
     - 3.697
     - 826
     - 1.747
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_jac1
     - 181
     - 2.819
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_jac0
     - 127
     - 2.819
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_cap_in0
     - 48
     - 2.819
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_cap_fb0
     - 56
     - 2.819
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_jac2
     - 69
     - 2.819
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_cap_in1
     - 43
     - 2.819
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_cap_fb1
     - 47
     - 2.819
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_csr
     - 4,910
     - 1.515
     - 852
     - 1.094
     - 592
     - 0.744
     - 592
     - 0
     - 0
   * - u_fb_rx
     - 2,741
     - 1.475
     - 606
     - 0.957
     - 518
     - 0.721
     - 518
     - 0
     - 0
   * - u_input
     - 206
     - 0.302
     - 66
     - 0.139
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_output
     - 136
     - 0.179
     - 64
     - 0.154
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_adapt
     - 20,892
     - 0.098
     - 2,881
     - 0.009
     - 864
     - 0.003
     - unknown
     - 1
     - 1
   * - u_capture
     - 2,668
     - 0.069
     - 449
     - 0.009
     - 398
     - 0.001
     - unknown
     - 1
     - 0
   * - u_core_clock_mux
     - 3
     - 0.011
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - u_fb_clock_mux
     - 3
     - 0.004
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - 0
     - 0
   * - SRAM fixed figures
     - 
     - 34.000
     - 
     - 
     - 
     - 
     - 
     - 
     - 

A flip-flop is an enable flip-flop when synthesis named it after an enable type
($_DFFE_, $_SDFFE_, $_SDFFCE_, $_DFFSRE_, $_ALDFFE_); the multiplexer that holds it
is part of the combinational class. The tsv has no connectivity, so it cannot tell
which clock a flip-flop takes. An enable flip-flop counts as not gated when its unit
holds no ICG, which assumes that every gate sits in the unit whose registers it clocks.
In a unit with an ICG the split is unknown.

By clock sink group
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - Internal, no switching power
     - Leakage only
   * - SRAM clock pins (internal power of the macros)
     - 7
     - 18.830
     - 
     - 
   * - flip-flops, u_fabric
     - 1,640
     - 3.019
     - 
     - 
   * - flip-flops, u_basis1
     - 826
     - 1.776
     - 
     - 
   * - flip-flops, u_basis0
     - 826
     - 1.747
     - 
     - 
   * - flip-flops, u_csr
     - 852
     - 1.094
     - 
     - 
   * - flip-flops, u_fb_rx
     - 606
     - 0.957
     - 
     - 
   * - flip-flops, u_output
     - 64
     - 0.154
     - 
     - 
   * - flip-flops, u_input
     - 66
     - 0.139
     - 
     - 
   * - flip-flops, u_capture
     - 449
     - 0.009
     - 
     - 
   * - flip-flops, u_adapt
     - 2,881
     - 0.009
     - 
     - 
   * - flip-flops, top level
     - 1
     - 0.001
     - 
     - 
   * - clock buffers (clkbuf)
     - 546
     - 5.016
     - 0
     - 212
   * - dummy loads (clkload)
     - 415
     - 0.218
     - 244
     - 171
   * - other clock cells (SRAM and lane leaves, multiplexers, delay buffers)
     - 28
     - 0.256
     - 0
     - 2
   * - ICGs
     - 2
     - 0.001
     - 2
     - 0
   * - hold buffers
     - 2,745
     - 0.210
     - 
     - 

Flip-flop power is the whole cell's, data pins included. A clock buffer or
inverter with internal power and no switching power drives no load; an ICG
with the same stayed closed. A clock cell with leakage only never toggled.

Checks of the figures
---------------------

The release 1.1 plan rests on the figures below. Each was compared with the
script's output on run 11.

.. list-table::
   :header-rows: 1

   * - Figure
     - As quoted
     - Script, run 11
   * - power_mw
     - 79.34 mW
     - 79.335 mW
   * - macro class
     - 53.73 mW = 34.0 mW fixed + 19.73 mW Liberty
     - 53.732 = 34.000 + 19.732 mW
   * - clock-pin internal power of each SRAM
     - 2.69 mW, 1.345 pJ on each edge at 1 GHz
     - 2.690 mW and 1.345 pJ on each of the seven
   * - leakage of each SRAM
     - 0.13 mW
     - 0.129 mW
   * - combinational, sequential, clock, leakage
     - 11.21, 8.90, 5.49, 1.21 mW
     - 11.208, 8.904, 5.490, 1.211 mW
   * - flip-flops of u_fabric
     - 1,640, 3.02 mW
     - 1,640, 3.019 mW
   * - flip-flops of u_basis0 and u_basis1
     - 826 each, 1.75 and 1.78 mW
     - 826 each, 1.747 and 1.776 mW
   * - flip-flops of u_csr
     - 852, 1.09 mW, 432 enable flip-flops not gated
     - 852, 1.094 mW, **592** enable flip-flops not gated
   * - flip-flops of u_fb_rx
     - 606, 0.96 mW, 518 FIFO storage enable flip-flops
     - 606, 0.957 mW, 518 enable flip-flops, **456** of them FIFO storage
   * - flip-flops of u_capture and u_adapt
     - gated, 0.01 mW each
     - 0.009 mW each, one ICG in each unit
   * - ICG cells
     - 2
     - 2
   * - clock buffers and dummy loads
     - 961, 5.23 mW
     - 546 + 415 = 961, 5.016 + 0.218 = 5.234 mW
   * - hold buffers
     - 2,745, 0.21 mW
     - 2,745, 0.210 mW
   * - saving from gating the seven SRAM clocks
     - about 18.8 mW
     - 18.830 mW

Two counts differ. The 432 enable flip-flops of u_csr leave out the 160 whose
synthesized type is $_SDFFCE_ (a synchronous reset that acts only under the
enable): the 128 bits of the active bank and 32 bits of the shadow bank. They
load only on a swap or a bank write as well, so 592 is the count to gate. In
u_fb_rx the 518 enable flip-flops are the 456 FIFO storage bits plus fb_word
(56), the read pointer (4), fb_word_valid and request.

The enable flip-flops of u_csr and u_fb_rx take 0.744 and 0.721 mW, together
1.47 mW without their tree, which supports the 1 to 2 mW that the
specification gives for them. Without the SRAM clock pins the workload would
take 79.34 - 18.83 = 60.51 mW, so the register gates must save at least
0.51 mW net.

Of the 415 dummy loads, 244 toggle with no switching power, so their outputs
drive nothing, and 171 never toggle in this window. All 415 toggle in the
adaptation window below, so the 171 hang on the gated trees. No clock buffer
toggles without a load.

Adaptation window
-----------------

The workload runs no capture or iteration, so a second sign-off configuration,
signoff/kawarau_dpd_adapt.toml, takes its power window from an adaptation of
test=iteration. It includes the limits and the power sources of the main
configuration, so the SRAM figures are the same. We take the second adaptation
(scenario delay100), which reads STATUS every eighth cycle and takes samples in
the others, as in operation. The first (delay101) reads STATUS in every cycle,
so no sample enters the datapath during its iteration. A first run over it
(199 to 8,218 ns) gave 79.14 mW with the fabric and basis generators at
5.08 mW, against 15.97 mW in the workload.

The bench prints no time for the trigger or the shadow-bank write, and
sign-off's window takes either a time or a FIGURE that the run prints. We
therefore find both in the RTL simulation. scripts/adapt_window.sh runs the
bench's iteration test in Verilator with the kit's models and a probe bound to
dpd_csr, which prints the edge at which the CSR takes each TRIGGER and the edge
of each adaptation's last shadow-bank write. For the second adaptation these
are 8,413.5 ns and 16,430.5 ns. The window runs from the falling edge before the
first to the falling edge after the second, 8,413.0 to 16,431.0 ns (8,018
cycles). The configuration holds these two numbers, and the script fails when
the simulation gives others. With from_ns set to 8400.0 in a copy of the
configuration it stopped with exit 1:

::

    FAIL adapt_window: <copy> gives 8400.0 to 16431.0 ns, the RTL simulation 8413.0 to 16431.0 ns

The script gave the same times on the RTL of 846a997. On the final netlist the
power run's own log shows the same schedule (scenario delay100:
ITERATION_CYCLES 8018) and the same run length, 41,168 ns.

``make adapt-power ADAPT_LAYOUT=<run 11's build/flow-eco>`` on run 11's routed
database ran the window check, then ``signoff run signoff/kawarau_dpd_adapt.toml
--only power,ir -j 2 --out build/signoff/adapt``, then the script on its tsv:

::

    PASS adapt_window: signoff/kawarau_dpd_adapt.toml window 8413.0 to 16431.0 ns
    PASS  power        5 of 5 items passed, 359 s
            note: activity is counted from 8413 to 16431 ns of the run's 41168
    PASS  ir           2 of 2 items passed, 691 s
    figures: power_mw=91.892

    drop/VDD  0.69186 % (at most 3), 4.84 mV at u_cap_fb0_clock_leaf_buffer (108.162, 222.48)
    drop/VSS  0.45114 % (at most 3), 3.16 mV at u_jac1_clock_leaf_buffer (68.688, 222.21)

The script split both windows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload, 205 to 8,396 ns
     - Adaptation, 8,413 to 16,431 ns
   * - power_mw
     - 79.34 mW
     - 91.89 mW
   * - energy in the window
     - 649.8 nJ in 8,191 ns
     - 736.8 nJ in 8,018 ns
   * - macro (of it SRAM clock pins)
     - 53.73 mW (18.83 mW)
     - 53.81 mW (18.84 mW)
   * - combinational
     - 11.21 mW
     - 15.50 mW
   * - sequential
     - 8.90 mW
     - 14.13 mW
   * - clock
     - 5.49 mW
     - 8.46 mW
   * - leakage
     - 1.21 mW
     - 1.17 mW
   * - u_adapt (its flip-flops)
     - 0.10 mW (0.01 mW)
     - 8.84 mW (4.93 mW)
   * - u_capture
     - 0.07 mW
     - 0.21 mW
   * - u_fabric, u_basis0 and u_basis1
     - 15.97 mW
     - 16.30 mW
   * - clock buffers, dummy loads
     - 5.02 mW, 0.22 mW
     - 7.86 mW, 0.34 mW
   * - hold buffers
     - 0.21 mW
     - 0.34 mW
   * - static IR drop, VDD and VSS
     - 0.69% (4.84 mV), 0.45% (3.15 mV)
     - 0.69% (4.84 mV), 0.45% (3.16 mV)

An adaptation takes 12.6 mW more than the workload. The gate of u_adapt is
open for the whole window, so the unit takes 8.8 mW and its tree another
2.8 mW, while the datapath takes about what it takes in the workload. The SRAM
clock pins take the same 18.8 mW in both windows, since release 1.0 does not
gate them. The worst static drop lies at the SRAM band in both windows, where
the macro figures dominate, so it hardly moves.

The run used ``make -f Makefile -f mk/adapt_power.mk adapt-power``, because the
Makefile did not include mk/adapt_power.mk yet. That reads the same files in
the same order as ``include mk/adapt_power.mk`` after the Makefile's other
includes.

Estimates
---------

The SRAM figures rest on the typical-only fakeram views. Both sizes carry the
same flat 1.345 pJ on each clock edge and 128.9 uW of leakage, and the 34.0 mW
are the specification's assumed figures. power_mw, the macro class, the SRAM
clock-pin power and its saving, and both IR drops are therefore estimates. The
activity comes from a simulation without cell delays, so glitch power is left
out of both windows.

Left open or unchecked
----------------------

- The class split follows instance names, because the tsv has no
  connectivity. It agrees with the report on run 11 and on the adaptation run,
  and the script fails when it does not.
- The tsv cannot tell which clock a flip-flop takes. An enable flip-flop is
  counted as not gated only in a unit that holds no ICG; for u_adapt and
  u_capture the split is unknown.
- The [[goal]] on power_mw in signoff/kawarau_dpd.toml was read by ``signoff
  validate`` only. The goals check was not run; on release 1.0's database it
  would fail, since 79.34 mW is over 60.0 mW.
- The adaptation window covers one scenario. The first adaptation was
  measured once (79.14 mW, see above), the other three were not.
