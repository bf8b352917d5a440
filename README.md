# Kawarau-DPD

Kawarau-DPD is the transmit digital predistorter of one channel of a 4T4R RF-sampling transceiver. It takes two complex 16-bit samples per 1.0 GHz core_clk cycle (2 GS/s) from the band combiner on the west edge, adds third- and fifth-order memory-polynomial distortion terms to the delayed linear path, and drives four 16-bit DAC lanes with forwarded lane clocks on the east edge. On command it captures a 512-cycle segment of input, feedback and basis samples into seven SRAMs, runs one damped Gauss-Newton iteration on them, and leaves the new coefficients in a shadow bank. It is implemented flat in ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/6_final.png)

The routed database of the closing run after its ECO stage (run 11): the SRAM band on the north edge, the fabric in green, the basis generators in yellow and light green, the adaptation unit in magenta, the CSR in orange, the feedback receiver in blue at the south pins, hold and repair buffers in white.

## Status

**The design is signed off.** `make signoff SIGNOFF_ARGS=--record` ran in a fresh clone of commit 846a997 with an empty build/ (run 11, runs/11-clean-signoff.rst). It built the flow and the ECO stage and ran the sign-off command, which gave **SIGNOFF PASS**: 28 checks pass in func and shift at SS, TT and FF, lock included, and frozen, antenna, rebuilt, levels, faults and record are not applicable. In the same make run every own script passed on the same routed database, as did the hand-off views' abstract check and the lane table, and the run ended with exit 0. `signoff/pending` is empty. **Release 1.0 is commit 846a997**, the commit that run 11 built and judged. `signoff run signoff/kawarau_dpd.toml --release` on the same routed database then gave SIGNOFF PASS with 29 checks passing, the figures of the run within 2% of runs/signoff.csv. The records of the run came in later commits, which change no design, constraint or flow file: signoff/power_sources.toml changes in its header line only, and runs/signoff.csv holds run 11's figures.

The RTL is frozen at commit 743bd84. The outline is 53% of the frozen RTL's routed area with its tree and hold repair in run 10 (17,015 um2), with a core margin of 1.89 um: core 146.286 um x 220.590 um, die 150.066 um x 224.370 um, die_area_um2 33,670, height over width 1.495 (the specification's outline section).

Every figure below is from run 11, commit 846a997.

| Target | Specification | Measured |
|---|---|---|
| Throughput | 2 samples per cycle | 2.000 |
| Latency, combiner pins to DAC pins | at most 15 cycles | 13 (bench at the pins); 13 on every path of the routed netlist, 14 through the memory tap (own script) |
| Iteration, trigger to shadow bank written | at most 16,000 cycles | 8,020 at loop delay 101; 8,225 at loop delay 511 (derived from the same schedule, not run) |
| Setup, func and shift, SS/TT/FF (sign-off extraction, 5% OCV) | met | +5.6 ps worst (SS, dac2_data[14]); +14.4 ps at register inputs (cmb_in_data[36]) |
| Hold, func and shift, SS/TT/FF | met | +2.3 ps worst (shift, FF, fb_data[10]); +4.7 ps in func mode (dac2_data[15] at SS) |
| DAC lane window at the pins, sign-off | +-30 ps with OCV | setup/hold slack +5.6/+4.7 ps at SS, +13.1/+11.4 ps at FF |
| DAC lane window, own table without OCV | +-30 ps at SS and FF, lane to lane 80 ps | every edge within 3.6 ps of its lane clock at SS and 3.2 ps at FF; lane to lane 3.1 ps and 4.8 ps |
| core_clk insertion, skew (own script, sign-off SPEF) | 350 ps, 80 ps | 251.0 ps, 34.7 ps at SS; 168.3 ps, 34.9 ps at FF |
| fb_clk insertion, skew | 350 ps, 80 ps | 121.7 ps, 8.2 ps at SS; 76.8 ps, 8.1 ps at FF |
| scan_clk over both trees, shift mode | 80 ps skew | 44.7 ps at SS, 34.9 ps at FF; the feedback tree's mean arrival 435.5 ps against the core tree's 412.9 ps at SS |
| Slew, capacitance, fan-out | 320 ps, Liberty, 32 (SDC) | 289 ps, 16.0 fF, 32 worst; none over |
| Static IR drop (estimate: SRAM power from Liberty and the specification's macro figures) | 3% per rail | 0.69% VDD, 0.45% VSS at 79.3 mW, sources at the assumed top M8 straps |
| DRC, LVS, routing, antenna | clean | DRC (0 violations), LVS and routing pass; antenna N/A (the kit has no antenna rules) |
| SLVT share | at most 32% of cells | 25.49% |
| Utilization | 53% within one point | 52.68% routed |
| Outline (die area, height over width) | 33,300 to 33,800 um2, 1.48 to 1.52 | 33,670 um2, 1.495 |
| Scan | 8 chains within 5%, every flip-flop | 8,211 of 8,211 flip-flops flushed on the final netlist in 1,283 shift cycles; chains of 1,026 or 1,027 flip-flops |
| Cells | about 50,000 placed | 68,194 synthesized at MEM_DEPTH 1, 69,769 placed with fill excluded, 9,838.4 um2 routed |
| Coverage | 90% lines and branches | 99.45% lines, 97.22% branches |
| Mutants | 85% all, 70% control | 29 of 30, 18 of 20; the survivors are proved equivalent (tests/mutants) |

The per-lane table (runs/lane_skew.csv, written by `make lane-table` from scripts/lane_skew.tcl) gives each lane's data edges against its lane clock's matching edge at the pins, without OCV:

| Corner | Lane | Data minus clock (ps) | Lane clock arrival (ps) |
|---|---|---|---|
| SS | 0 | -2.5 to -0.3 | 316.5 |
| SS | 1 | -3.3 to +0.6 | 317.7 |
| SS | 2 | -3.6 to +2.3 | 319.7 |
| SS | 3 | -2.9 to 0.0 | 319.3 |
| FF | 0 | -1.8 to +0.1 | 198.4 |
| FF | 1 | -1.9 to +1.5 | 199.3 |
| FF | 2 | -3.2 to +1.0 | 201.5 |
| FF | 3 | -2.4 to +0.1 | 203.2 |

Closed: the specification, model, RTL and testbench; coverage and mutants in CI; the outline at 53% and at the specification's die area and aspect; the floorplan, grid, both clock trees and the scan clock balance between them; eight scan chains within 0.1% of each other; the lane window with OCV at SS, TT and FF; setup, hold, slew, capacitance and fan-out in both modes at all three corners; routing, DRC, LVS, IR drop and the logic checks; the ECO stage, which repaired the closing run's last hold and slew misses and routed only the changed nets; the hand-off views (`make handoff`), their abstract check (within 0.13 ps of flat timing at SS, TT and FF, and seen to fail on a moved pin, a deleted pin and a changed arc of run 11's views), the integration notes (doc/integration.rst) and the per-lane table (runs/lane_skew.csv, made by `make lane-table`).

Open, and known weaknesses:

- Lane hold at SS is +4.7 ps, just under the 5 ps on each side of the window that the closure aimed for; the window is met.
- The Liberty views are func-only and nominal (no OCV derates or uncertainty), and VDD and VSS are not pg_pin groups. doc/integration.rst gives the margins that flat timing adds.
- The top's M8 strap pitch (21.6 um), and with it the IR drop sources, is assumed until the chip grid is known.
- The Liberty views of release 1.0 give the block an area of 16,714.9 um2 (its cells and macros), not the die's 33,670.3 um2, so with them the area must be taken from the LEF. Since release 1.0 the hand-off writes the die's area and the abstract check holds it. This was built and checked on run 11's database, and the check failed on release 1.0's SS view.
- Two or three buffers, the first a hold buffer (hold10888 at fb_data[10], for example), stand in front of each fb_data register. With them the feedback window's early-side margin at SS is 111 ps, against 311 ps in run 08. The window is met, and doc/integration.rst gives the figures. The first buffer came from the tree stage's hold repair (it is in 4_1_cts and not in 3_place) and the second, on some bits, from the ECO stage. The paths that asked for them were not read.
- The lane table's header says "with local changes", because `make signoff` writes signoff/power_sources.toml and runs/signoff.csv before the table.

The figures that rest on the SRAMs' typical-only Liberty view are estimates: power, IR drop and every path that touches an SRAM.

## Tools

The project needs, on the machine:

- `signoff`, the sign-off command, which judges every check; only its SIGNOFF PASS counts as signed off
- OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenROAD and Yosys (with read_slang)
- Verilator 5, Icarus Verilog 13 (the four-state reset check and the scan shift simulation), KLayout with its Python module in `$PYTHON_EXE` (layout pictures), Python 3 (model and vector generator)

## Test command

```
make ci
```

It runs `signoff run signoff/kawarau_dpd.toml --only lock,design,bench,coverage,mutants` beside the flow through placement (`make place`, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), then `make check-floorplan` (the floorplan and scan targets) and `signoff run --early` on the placed database. `.ci/run` checks the tools and calls it.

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

Other make targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `cells`, `timing`, `check-floorplan`, `clock-checks`, `early`, `function`, `reset-xcheck`, `mutant-proofs`, `picture`, `power-sources`, `own-checks`, `own-check-faults`, `handoff` (views in build/handoff), `abstract-check`, `abstract-check-faults`, `lane-table`, and `signoff`, which rebuilds everything from a clean checkout through the ECO stage and runs the sign-off command, the own checks, the hand-off views with their check and the lane table. Build results go to `build/`.
