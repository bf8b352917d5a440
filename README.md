# Kawarau-DPD

Kawarau-DPD is the transmit digital predistorter of one channel of a 4T4R RF-sampling transceiver. It takes two complex 16-bit samples per 1.0 GHz core_clk cycle (2 GS/s) from the band combiner on the west edge, adds third- and fifth-order memory-polynomial distortion terms to the delayed linear path, and drives four 16-bit DAC lanes with forwarded lane clocks on the east edge. On command it captures a 512-cycle segment of input, feedback and basis samples into seven SRAMs, runs one damped Gauss-Newton iteration on them, and leaves the new coefficients in a shadow bank. It is implemented flat in ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/6_final.png)

The routed database of run 15 after its ECO stage (commit 65c8f50): the SRAM band on the north edge, the fabric in green, the basis generators in yellow and light green, the adaptation unit in magenta, the CSR in orange, the feedback receiver in blue at the south pins, hold and repair buffers in white, and the 45 spare-cell islands in red.

## Status

**Release 1.1 (commit 65c8f50, run 15) is signed off: SIGNOFF PASS, with power_mw 58.87 mW against the target of 60.0 mW.** `signoff run signoff/kawarau_dpd.toml --release` on the same database then gave SIGNOFF PASS under the release bars (29 checks, the recorded figures among them, nothing pending). Release 1.1 gates the SRAM and register clocks for power and puts spare cells into the base layers for metal-only ECOs. Run 15 is `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 65c8f50 with an empty build/ (runs/15-release-1-1-signoff.rst). Release 1.0 (commit 846a997, run 11) stays the reference and buildable at its commit.

The figures below are from run 15, commit 65c8f50, unless a row names another run. runs/signoff.csv holds run 15's figures.

| Target | Specification | Run 15 (release 1.1) |
|---|---|---|
| Throughput | 2 samples per cycle | 2.000 |
| Latency, combiner pins to DAC pins | at most 15 cycles | 13 (bench at the pins) |
| Iteration, trigger to shadow bank written | at most 16,000 cycles | 8,019 at loop delay 101 (ITERATION_CYCLES) |
| Setup, func and shift, SS/TT/FF (sign-off extraction, 5% OCV) | met | +5.2 ps worst (SS, dac1_data[5]); +9.6 ps at register inputs (SS, cmb_in_data[43]) |
| Hold, func and shift, SS/TT/FF | met | +5.8 ps worst (func, SS, dac2_data[5]); +5.9 ps at register inputs (FF); +15.1 ps at SS and +5.9 ps at FF in shift mode |
| DAC lane window at the pins, sign-off | +-30 ps with OCV | setup/hold slack +5.2/+5.8 ps at SS, +11.9/+13.0 ps at FF (release 1.0: +5.6/+4.7 and +13.1/+11.4) |
| Clock-pin slew at TT (sign-off) | 60 ps (kit) | 51.2 ps, 0 of 8,284 pins over (run 14: 63.8 ps) |
| Port registers against the mean arrival (sign-off) | 50 ps; 500 ps for scan_clk | 11.4 ps core_clk, 14.5 ps fb_clk at SS; 17.6 ps scan_clk |
| Power, test=workload window, TT (estimate: SRAM figures) | at most 60.0 mW | 58.87 mW (macros 34.90, combinational 11.37, sequential 8.02, clock 4.58; leakage 1.24 within them); release 1.0 79.34 mW |
| Static IR drop (estimate) | 3% per rail | 0.35% VDD, 0.34% VSS at 58.9 mW, sources at the assumed top M8 straps |
| Slew, capacitance, fan-out | 320 ps, Liberty, 32 (SDC) | 284 ps, 15.4 fF, 32 worst; none over |
| DRC, LVS, routing, antenna | clean | DRC, LVS and routing pass; antenna N/A (the kit has no antenna rules) |
| Outline (die area, height over width) | 33,300 to 33,800 um2, 1.48 to 1.52 | 33,670 um2, 1.495 (unchanged) |
| Spare cells | islands within about 20 um of every unit's cells | 45 islands, 747 cells (72 scan flip-flops on the chains), 90.5 um2; every unit within 18.4 um |
| SLVT share | at most 32% of cells | 28.01% (own script) |
| Utilization | 53% within one point | 52.82% routed (own script) |
| Scan | 8 chains within 5%, every flip-flop | 8,284 of 8,284 flip-flops, spares included, flushed on the final netlist in 1,292 shift cycles (own script); chains of 1,035 or 1,036 |
| Latency on the routed netlist (own script) | at most 15 cycles | 13 registers on every path, 14 through the memory tap |
| Clock skew (own script, sign-off extraction) | 350 ps latest, 80 ps skew | core_clk 264.0 ps, 44.3 ps; fb_clk 143.9 ps, 27.0 ps at SS; scan_clk over both trees 44.3 ps (SS), 47.6 ps (FF) |
| Lane table (own script) | +-30 ps, 80 ps lane to lane | every edge within 3.2 ps of its lane clock at SS and 2.8 ps at FF; lane to lane 5.4 ps (SS), 8.2 ps (FF) |
| Cells | about 50,000 placed | 67,139 synthesized at MEM_DEPTH 1; 9,880.7 um2 routed |
| Coverage, mutants | 90% lines and branches; 85% all, 70% control | lines 99.5%, branches 97.3%, mutants 96.7% all and 90.0% control by the bench alone; survivors 11, 91 and 94 proved equivalent (make mutant-proofs) |

In the same make run, the own checks on the same routed database with sign-off's extraction passed: the four-state reset simulation, the scan shift, the SLVT share, the utilization, the latency, the clock skew, the lane table and the SRAM clock check (make sram-clock), with the SRAM pins 3.4 to 29.9 ps after their input registers at SS (specification, clock gates). The clock gates' own bench passed its 18 runs of six cases, and the SRAM read-data scramble test its 18 runs. `make adapt-power` gave 72.29 mW over the adaptation window of test=iteration (8,413 to 16,431 ns, 8,018 cycles; release 1.0: 91.89 mW), of which 1.98 mW from the SRAMs' Liberty, and an IR drop of 0.37% on VDD and 0.34% on VSS (estimates). The hand-off views were written from the same database and their abstract check passed in all six modes and corners (248 LEF pins; 754 func and 746 shift values per corner within 0.49 ps of flat timing; VDD and VSS pg_pin groups on 246 signal pins); the lane table (runs/lane_skew.csv) and the spare list (runs/spare_cells.csv, 747 cells, scripts/spare_list.tcl) were written from it. doc/integration.rst gives run 15's figures for the views, insertion delays, lane window, feedback window, IR drop and scan chains.

Closed in release 1.1, by run 15 unless named: the power analysis of release 1.0 (runs/12-power-analysis.rst) and the 60 mW goal in signoff/kawarau_dpd.toml; the SRAM clock gates in the place of the SRAM leaf buffers, the 34 register gates (ICGx8DC, after run 14's clock-pin slew at TT with ICGx5p33DC) and the tree without dummy loads; the spare-cell islands and their list (runs/spare_cells.csv); the feedback inputs' shift-mode hold at its cause (the shift SDC's 300 ps hold after the strobe), after which each of the 56 fb_data registers has only its port buffer in front of it (run 14), against two or three buffers in release 1.0; the lane window's hold at SS above 5 ps, after a lane register that placement had pulled 16 um from its pin (run 13) was set beside its port buffer; a missing sign-off SPEF fails make signoff's clock checks (seen on a bad input, make own-check-faults); the ECO stage's timing on parasitics that match its netlist (0 STA-1651 warnings, run 14); the hand-off views with VDD and VSS pg_pin groups, shift-mode views at SS, TT and FF, and headers that state the margins left to the integrator; run records without machine paths.

Open, and known weaknesses:

- The spare clock gate of each island is tied and held, so using it later moves clock pins onto a leaf and needs the skew check again (doc/design_review.rst, P12). No spare flip-flop is on fb_clk (P11).
- The tree stage adds 2,054 + 1,014 hold buffers against 1,537 + 690 in release 1.0; the paths that asked for them were not read one by one, so their cause is not known.
- The core_clk skew (44.3 ps at SS) and the fb_clk skew (27.0 ps) are higher than release 1.0's (34.7 and 8.2 ps), likely from the gates in the place of leaf buffers (not read path by path); both are within 80 ps.
- Lane 0's clock is fed from another leaf net than lanes 1 to 3 (about 5 ps apart at SS at the pins; lane to lane allows 80 ps).
- FIFO words are written during the feedback reset, since the FIFO gates' enable includes feedback_in_reset; a fault that drops that term is not caught by the Icarus reset simulation.
- The shift-mode views are written with scan_en free, since OpenSTA passes no edge through a clock gate whose SE is held at 1.
- The own clock checks decide a sign-off SPEF's age by the file dates.
- The ECO routing takes about 45 minutes, 1,070 of its 1,750 nets only for a pin across a routing window edge.
- The top's M8 strap pitch (21.6 um), and with it the IR drop sources, is assumed until the chip grid is known.

The figures that rest on the SRAMs' typical-only Liberty view are estimates: power, IR drop and every path that touches an SRAM.


## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 846a997 | 11 (runs/11-clean-signoff.rst) | SIGNOFF PASS, setup +5.6 ps, hold +2.3 ps, power 79.34 mW | first signed-off release |
| 1.1 candidate | 8105a5e | 14 (runs/14-release-1-1.rst) | SIGNOFF FAIL on clock-pin slew at TT (63.8 ps); setup +7.1 ps, hold +5.7 ps, power 58.88 mW | not released |
| 1.1 | 65c8f50 | 15 (runs/15-release-1-1-signoff.rst) | SIGNOFF PASS, setup +5.2 ps, hold +5.8 ps, power 58.87 mW; --release PASS | clock gates on the seven SRAMs and on 34 register clusters (ICGx8DC), tree without dummy loads, 45 spare-cell islands, feedback shift-mode hold at its cause, ECO timing on matching parasitics, hand-off views with supplies and a shift mode, lane bits at their pins |

Release 1.0 stays buildable at its commit. Release 1.1 is judged against the same limits with the power goal added, and it is released only with SIGNOFF PASS.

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
