# Kawarau-DPD

Kawarau-DPD is the transmit digital predistorter of one channel of a 4T4R RF-sampling transceiver. It takes two complex 16-bit samples per 1.0 GHz core_clk cycle (2 GS/s) from the band combiner on the west edge, adds third- and fifth-order memory-polynomial distortion terms to the delayed linear path, and drives four 16-bit DAC lanes with forwarded lane clocks on the east edge. On command it captures a 512-cycle segment of input, feedback and basis samples into seven SRAMs, runs one damped Gauss-Newton iteration on them, and leaves the new coefficients in a shadow bank. It is implemented flat in ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/6_final.png)

The routed database of run 19 after its ECO stage (commit d4bf18c): the SRAM band on the north edge, the fabric in green, the basis generators in yellow and light green, the adaptation unit in magenta, the CSR in orange, the feedback receiver in blue at the south pins, hold and repair buffers in white, and the 45 spare-cell islands in red.

## Status

**Release 1.2 (commit d4bf18c, run 19) is not signed off.** The sign-off command gave SIGNOFF FAIL on one check, slack, and there only on the DAC lane pins: with the 30 ps of setup uncertainty that the specification's Targets give every clock, the lane clocks included, the lane window misses setup by 2.2 ps at SS (dac3_data[7]), 3.1 ps at TT and 3.3 ps at FF (dac3_data[10]), and hold by 4.2 ps at SS (dac1_data[9]). Three lane-cell attempts at the tree stage (run 16) showed that the data and clock paths past a lane's leaf net lose about 22 ps between early and late timing with the 5% derates, which is all that the 60 ps window leaves once 38 ps of uncertainty are taken. Both misses stand in signoff/pending. The other 27 checks passed, the 60 mW power goal among them (59.02 mW). `signoff run signoff/kawarau_dpd.toml --release` on the same database and the recorded figures gave SIGNOFF FAIL on the same lane items, with the other 28 checks passing (record 22 of 22).

Release 1.2 resets the feedback link by itself when its fill stays outside the slip window, refuses a PA_GAIN below 0x1000 with BAD_COMMAND, times the lane clocks with 30 ps of setup uncertainty and puts SDFHx4 lane registers in place of SDFHx1. Run 19 is `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit d4bf18c, whose build/ began from the flow stages of run 17 (commit 0b3061f, with the same inputs to every stage before the ECO); the ECO stage and everything after it ran in the make run (runs/17-release-1-2.rst). Release 1.1 (commit 65c8f50, run 15) was signed off under the earlier limits, in which the lane clocks carried 8 ps of setup uncertainty; with 30 ps its worst lane setup slack of +5.2 ps at SS becomes about -16.8 ps. Release 1.0 (commit 846a997, run 11) stays buildable at its commit.

The figures below are from run 19, commit d4bf18c, unless a row names another run. runs/signoff.csv holds run 19's figures.

| Target | Specification | Run 19 (release 1.2) |
|---|---|---|
| Throughput | 2 samples per cycle | 2.000 |
| Latency, combiner pins to DAC pins | at most 15 cycles | 13 (bench at the pins) |
| Iteration, trigger to shadow bank written | at most 16,000 cycles | 8,019 at loop delay 101 (ITERATION_CYCLES) |
| Setup, func and shift, SS/TT/FF (sign-off extraction, 5% OCV) | met | **missed at the lane pins**: -2.2 ps at SS (dac3_data[7]), -3.1 ps at TT, -3.3 ps at FF (dac3_data[10]); +32.6 ps at SS elsewhere (u_adapt) |
| Hold, func and shift, SS/TT/FF | met | **missed at the lane pins**: -4.2 ps at SS (dac1_data[9]); +2.8 ps at TT and +6.7 ps at FF there; +6.7 ps elsewhere (func, FF); +8.1 ps at SS and +6.0 ps at FF in shift mode |
| DAC lane window at the pins, sign-off | +-30 ps with OCV, 30 ps setup and 8 ps hold uncertainty | **missed**: setup/hold slack -2.2/-4.2 ps at SS, -3.3/+6.7 ps at FF (pending) |
| Clock-pin slew at TT (sign-off) | 60 ps (kit) | 44.2 ps, 0 of 8,284 pins over (run 17 69.4 ps, before the ECO split three register gates) |
| Port registers against the mean arrival (sign-off) | 50 ps; 500 ps for scan_clk | 23.9 ps core_clk, 19.3 ps fb_clk at SS; 23.4 ps scan_clk |
| Power, test=workload window, TT (estimate: SRAM figures) | at most 60.0 mW | 59.02 mW (macros 34.90, combinational 11.38, sequential 8.15, clock 4.59; leakage 1.24 within them) |
| Static IR drop (estimate) | 3% per rail | 0.35% VDD, 0.30% VSS at 59.0 mW, sources at the assumed top M8 straps |
| Slew, capacitance, fan-out | 320 ps, Liberty, 32 (SDC) | 290 ps, 18.1 fF, 32 worst; none over |
| DRC, LVS, routing, antenna | clean | DRC, LVS and routing pass; antenna N/A (the kit has no antenna rules) |
| Outline (die area, height over width) | 33,300 to 33,800 um2, 1.48 to 1.52 | 33,670 um2, 1.495 (unchanged) |
| Spare cells | islands within about 20 um of every unit's cells | 45 islands, 747 cells (72 scan flip-flops on the chains) |
| SLVT share | at most 32% of cells | 27.61% (own script) |
| Utilization | 53% within one point | 52.84% routed (own script) |
| Scan | 8 chains within 5%, every flip-flop | 8,284 of 8,284 flip-flops, spares included, flushed on the final netlist in 1,292 shift cycles (own script) |
| Latency on the routed netlist (own script) | at most 15 cycles | 13 registers on every path, 14 through the memory tap |
| Clock skew (own script, sign-off extraction) | 350 ps latest, 80 ps skew | core_clk 261.9 ps, 42.4 ps; fb_clk 144.7 ps, 29.6 ps at SS; scan_clk over both trees 42.4 ps (SS), 48.4 ps (FF) |
| Lane table (own script, nominal edges) | +-30 ps, 80 ps lane to lane | data -13.9 to -9.9 ps from its lane clock at SS and -8.4 to -3.3 ps at FF; lane to lane 8.3 ps (SS), 6.9 ps (FF) |
| Instances | about 50,000 plus seven SRAMs | 70,217 standard cells routed (taps, fill and decaps left out, own script); 67,245 synthesized at MEM_DEPTH 1 |
| Coverage, mutants | 90% lines and branches; 85% all, 70% control | lines 99.5%, branches 97.3%, mutants 93.3% all and 90.0% control by the bench alone; survivors 11, 16, 91 and 94 proved equivalent (make mutant-proofs) |

In the same make run, the own checks on the same routed database with sign-off's extraction passed: the four-state reset simulation, the scan shift, the SLVT share, the utilization, the latency, the clock skew, the lane table and the SRAM clock check (make sram-clock), with the SRAM pins 5.2 to 26.6 ps after their input registers at SS. The clock gates' own bench passed its 18 runs of six cases, and the SRAM read-data scramble test its 20 runs. `make adapt-power` gave 72.44 mW over the adaptation window of test=iteration (8,413 to 16,431 ns, 8,018 cycles) and an IR drop of 0.37% on VDD and 0.31% on VSS (estimates). The hand-off views were written from the same database and their abstract check passed in all six modes and corners (754 func values per corner within 0.09 ps of flat timing; VDD and VSS pg_pin groups on 246 signal pins); the lane table (runs/lane_skew.csv) and the spare list (runs/spare_cells.csv) were written from it. doc/integration.rst gives run 19's figures for the views, insertion delays, lane window, feedback window, IR drop and scan chains.

The lane table passes while sign-off fails, because the table judges each lane's nominal edges against +-30 ps, with neither the derates nor the uncertainty; sign-off judges the window with both.

Closed in release 1.2: the feedback link's own reset when its fill stays outside the slip window (test=link_slip); the PA_GAIN range of 0x1000 to 0xFFFF, below which a WRITE is refused (test=pa_gain_range); the lane clocks timed with the Targets' uncertainty; the limits copied with cells = 50,000; the routed instance count in the own checks; the clock-pin slew of one 32-flip-flop register gate (run 17), by the ECO's split of crowded gates; the interface and control notes on what the ports show around the feedback link, the damping limit and the SWAP offset; the survivor 16 proof.

Open, and known weaknesses:

- The DAC lane window at the required uncertainty (pending, see above). The best structure timed in run 16, a lane register driving its pin with no port buffer, left 1.8 ps of setup and hold together before routing; it drops the port buffer that sign-off asks for.
- The routed instance count, 70,217 standard cells, is 40% over the requirement's "about 50,000" at MEM_DEPTH 1; the synthesized count lies within the limits' bar of 1.5 times 50,000.
- The ECO splits a crowded register gate and repairs the hold below it on estimated clock arrivals with 30 ps of hold uncertainty, since the ECO session has no extraction for the changed clock nets; sign-off on the routed database is what shows those paths met. Why one 32-flip-flop gate saw 69.4 ps where the other banks saw at most 53 ps was not read from its routes.
- A damped single tone completes only while the damping stays above the Gram matrix's rounding, down to about -21 dBFS at DAMPING = 0x0100 (interface, Iteration); no bench run reaches the failing level.
- A FB_RESET written 1 about three cycles or less after the link state machine left REQUEST meets a stale acknowledge, so the request is a one-cycle pulse that the fb_clk synchronizer can miss; the simulated cases came up within the documented bound.
- The spare clock gate of each island is tied and held, so using it later moves clock pins onto a leaf and needs the skew check again (doc/design_review.rst, P12). No spare flip-flop is on fb_clk (P11).
- The tree stage adds about 1,960 + 915 hold buffers against 1,537 + 690 in release 1.0; the paths that asked for them were not read one by one.
- FIFO words are written during the feedback reset, since the FIFO gates' enable includes feedback_in_reset; a fault that drops that term is not caught by the Icarus reset simulation.
- The shift-mode views are written with scan_en free, since OpenSTA passes no edge through a clock gate whose SE is held at 1.
- The own clock checks decide a sign-off SPEF's age by the file dates.
- The ECO stage's content hash leaves out the Makefile's ECO settings (margins, the split's slew and uncertainty), so a change to those alone does not rerun it.
- The top's M8 strap pitch (21.6 um), and with it the IR drop sources, is assumed until the chip grid is known.

The figures that rest on the SRAMs' typical-only Liberty view are estimates: power, IR drop and every path that touches an SRAM.


## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 846a997 | 11 (runs/11-clean-signoff.rst) | SIGNOFF PASS, setup +5.6 ps, hold +2.3 ps, power 79.34 mW | first signed-off release |
| 1.1 candidate | 8105a5e | 14 (runs/14-release-1-1.rst) | SIGNOFF FAIL on clock-pin slew at TT (63.8 ps); setup +7.1 ps, hold +5.7 ps, power 58.88 mW | not released |
| 1.1 | 65c8f50 | 15 (runs/15-release-1-1-signoff.rst) | SIGNOFF PASS, setup +5.2 ps, hold +5.8 ps, power 58.87 mW; --release PASS | clock gates on the seven SRAMs and on 34 register clusters (ICGx8DC), tree without dummy loads, 45 spare-cell islands, feedback shift-mode hold at its cause, ECO timing on matching parasitics, hand-off views with supplies and a shift mode, lane bits at their pins |
| 1.2 | d4bf18c | 19 (runs/17-release-1-2.rst) | SIGNOFF FAIL on the lane window at 30 ps setup uncertainty (setup -3.3 ps, hold -4.2 ps); every other check passes, power 59.02 mW; --release FAIL on the same items | feedback link resets itself on a lasting slip, PA_GAIN below 0x1000 refused, lane clocks with the Targets' uncertainty, SDFHx4 lane registers, crowded register gates split in the ECO; not signed off |

Release 1.0 stays buildable at its commit. Release 1.1 was judged against the limits of its time with the power goal added. Release 1.2 is judged against the present limits (lane clocks with 30 ps of setup uncertainty, cells = 50,000) and is handed over as not signed off, with its misses on the pending list.

## Tools

The project needs, on the machine:

- `signoff`, the sign-off command, which judges every check; only its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD and Yosys (with read_slang)
- Verilator 5, Icarus Verilog 13 (the four-state reset check and the scan shift simulation), KLayout with its Python module in `$PYTHON_EXE` (layout pictures), Python 3 (model and vector generator)

## Test command

```
make ci
```

It runs `signoff run signoff/kawarau_dpd.toml --only lock,design,bench,coverage,mutants` beside the flow through placement (`make place`, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), then `make check-floorplan` (the floorplan and scan targets), `signoff run --early` on the placed database, the clock gates' own bench (`make gating-tests`) and the SRAM read-data scramble test (`make sram-scramble-tests`). `.ci/run` checks the tools and calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, datapath, control, adaptation, integration notes, review table |
| rtl/ | SystemVerilog, one module per file, top `kawarau_dpd` |
| model/ | bit-exact Python model of the datapath, the capture and one iteration |
| tb/ | self-checking testbench, vector generator and generated vectors |
| constraints/ | func and shift SDC |
| flow/ | flow settings and hooks (floorplan, pins, macros, grid, scan, placement checks, clock trees, ECO) |
| scripts/ | the project's own checks and reports |
| tests/ | four-state reset and scan shift benches, mutant proofs, bad inputs for the own checks |
| mk/ | make targets for sign-off, the own checks and their bad inputs |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | the run table, one record per run that decided something, layout pictures |

Other make targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `cells`, `timing`, `check-floorplan`, `clock-checks`, `early`, `function`, `reset-xcheck`, `mutant-proofs`, `gating-tests` and `gating-tests-faults` (the clock gates' own bench and its faults), `sram-scramble-tests` and `sram-scramble-tests-faults` (an SRAM model that scrambles read data after its read cycle), `adapt-power` (power and IR drop over one adaptation), `picture`, `power-sources`, `own-checks`, `own-clock-checks`, `sram-clock` (each SRAM clock pin against its port registers), `own-check-faults`, `handoff` (views in build/handoff), `abstract-check`, `abstract-check-faults`, `lane-table`, `spare-list` (runs/spare_cells.csv), and `signoff`, which rebuilds everything from a clean checkout through the ECO stage and runs the sign-off command, the own checks and tests, the adaptation power, the hand-off views with their check, the lane table and the spare list. Build results go to `build/`.
