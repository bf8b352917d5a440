Integration notes
=================

Kawarau-DPD is hardened flat as one macro, ``kawarau_dpd``, and the transceiver
top places four of them, one per transmit channel. Each sits with the band
combiner to its west, the RF DAC's digital front end to its east and the
observation ADC's feedback link to its south. Reset and scan come from the
north. These notes say what the top receives with the block and what it must
provide. The ports and their behaviour are specified in :doc:`interface`.

Figures marked open are not measured yet. They are filled in from the routed
database that the hand-off is built from.

Hand-off views
--------------

The Makefile builds every view from the routed database. None of them is kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - View
     - Contents
     - Status
   * - GDS
     - the full layout, macros included
     - open
   * - LEF
     - abstract with pins, obstructions on M1 to M7, and the M7 supply straps as
       pins
     - open
   * - Liberty abstract
     - timing model at SS and FF, each written in its own session from an SDC
       without the port driving cell
     - open
   * - netlist
     - final netlist with scan flip-flops and stitched chains
     - open
   * - SPEF
     - extracted parasitics of the final layout, per corner
     - open
   * - SDC
     - func and shift modes, with the lane clocks as generated clocks on their
       ports and the lane window as output delays against them
     - open
   * - per-lane skew table
     - for each lane at SS and FF, the earliest and latest data edge against
       the lane clock's falling edge at the pins, and the skew between lanes
     - open

Timing in these views rests on the abstract SRAM models (fakeram), so the
figures near the memories are estimates.

Physical
--------

- Outline: a 3:2 rectangle with the long edges east and west, planned at about
  150 um by 226 um. The outline is fixed at RTL freeze from a trial placement,
  and the figure is open until then.
- The seven SRAMs form a band along the north edge. The north pins sit where
  the band leaves the edge free.
- Signals and clocks are routed on M1 to M7. M8 and M9 are left free for the
  top, which may route over the block there.
- The supply pins (VDD and VSS) are the block's M7 straps. The top's M8 straps
  must cross them and drop vias onto them.
- We assume a pitch for the top's M8 straps, and the IR drop of the block is
  computed with sources where those straps cross our M7 straps. The assumed
  pitch is the one in the power grid script and the sign-off configuration.
  It stays an assumption until the chip's grid is known. If the top's pitch is
  wider, our IR figure no longer holds.
- The IR-drop limit of the block is 3% of the typical supply per rail, counted
  from our M7 straps down. The top's own drop to our straps adds to it, so the
  top keeps its part of the chip's budget separately.

Clocks to provide
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Clock
     - Pin
     - Frequency
     - The top provides
   * - core_clk
     - west
     - 1.0 GHz
     - the clock from its tree. Our own tree is capped at 350 ps insertion delay
       and 80 ps skew. The measured insertion delay is open.
   * - fb_clk
     - south
     - 1.0 GHz
     - the clock forwarded by the observation ADC, routed with fb_data and
       fb_valid so that they stay centered on it at our pins. It is
       mesochronous with core_clk, and no phase relation is needed.
   * - scan_clk
     - north
     - 100 MHz
     - the tester clock, used only while scan_mode is 1

The lane clocks dac_lclk[3:0] are outputs. The top routes each lane's 16 data
bits and its clock as one matched group to the DAC. Our window of +-30 ps holds
at our pins, and the mismatch of the top's route comes on top of it. The skew
between lanes (80 ps) is absorbed by the DAC's FIFO.

Port budgets
------------

The combiner and reset budgets count from the mean arrival of core_clk at our
port registers, so the top balances its tree to the combiner's flops against
our insertion delay. The feedback and lane budgets count from the clock at our
pins. Every port is timed with a BUFx4 driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Ports
     - Our budget
     - The top must
   * - cmb_in_data, cmb_in_valid, cmb_in_flag
     - 650 ps input delay
     - deliver the combiner's data within 650 ps of the core_clk edge
   * - cmb_st_data, cmb_st_valid
     - 650 ps output delay
     - capture the status stream with 650 ps of the cycle left for its side
   * - dac0_data to dac3_data, dac_lclk
     - every data edge within +-30 ps of its lane clock's falling edge, at SS
       and FF
     - keep each lane matched to its clock from our pins to the DAC
   * - fb_data, fb_valid
     - valid from 300 ps before to 300 ps after the fb_clk rising edge at our
       pins
     - route fb_clk with its data so that this window holds at our pins
   * - core_rst_n, scan_mode, scan_en, scan_in, scan_out
     - 500 ps input or output delay
     - meet the same budget from its side

Reset
-----

- core_rst_n is the only reset. It is synchronous to core_clk and active low,
  and one cycle low is enough for the logic.
- After power-up the datapath registers, which have no reset, carry unknown
  values until zero pairs have filled the pipeline. Keep core_rst_n low for at
  least 13 core_clk cycles, and keep the DAC from using the lanes until then.
- fb_clk need not run during reset. The feedback domain is reset as soon as
  fb_clk runs, and LINK_UP shows when the link is up.
- After reset the host waits for LINK_UP, measures the loop delay, and then
  writes PA_GAIN, DAMPING and LOOP_DELAY before the first trigger.

Scan
----

- In functional operation the top holds scan_mode and scan_en at 0.
- For shift, the top sets scan_mode and scan_en to 1 and runs scan_clk at up
  to 100 MHz. Both clock trees then carry scan_clk, and the lane clocks are held
  low, so the DAC must ignore the lanes during test.
- There are eight chains, from scan_in[i] to scan_out[i]. Chains 0 to 6 hold
  the core_clk registers and chain 7 the fb_clk registers. The chain lengths
  are open until scan insertion.
- Scan leaves every register in an arbitrary state, so the top applies
  core_rst_n after a test before functional use.
- The SRAMs have no BIST. They are tested through the capture and the
  readback addresses over the status stream.

Open figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - MEM_DEPTH and cell count
     - MEM_DEPTH = 2, 55,100 cells at synthesis
     - open
   * - outline
     - about 150 um by 226 um
     - open
   * - core_clk insertion delay and skew
     - at most 350 ps and 80 ps
     - open
   * - fb_clk insertion delay
     - about 100 ps
     - open
   * - per-lane skew at SS and FF
     - within +-30 ps
     - open
   * - latency, combiner pins to DAC pins
     - 13 cycles, at most 15
     - open
   * - SLVT share
     - at most 32%
     - open
   * - power on the sustained workload
     - SRAMs 34 mW, cells not estimated
     - open
   * - static IR drop per rail
     - at most 3%
     - open
   * - assumed top M8 pitch
     - set in the power grid script
     - open, until the chip's grid is known
   * - scan chain lengths
     - balanced within 5%
     - open
   * - scan capture timing
     - only shift is a timed mode
     - not checked
