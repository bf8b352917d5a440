# Kawarau-DPD

Kawarau-DPD is the transmit digital predistorter of one channel of a 4T4R RF-sampling transceiver. It takes two complex 16-bit samples per 1.0 GHz core_clk cycle (2 GS/s) from the band combiner on the west edge, adds third- and fifth-order memory-polynomial distortion terms to the delayed linear path, and drives four 16-bit DAC lanes with forwarded lane clocks on the east edge. On command it captures a 512-cycle segment of input, feedback and basis samples into seven SRAMs, runs one damped Gauss-Newton iteration on them, and leaves the new coefficients in a shadow bank. It is implemented flat in ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/6_final.png)

The routed database of the closing run after its ECO stage (run 10): the SRAM band on the north edge, the fabric in green, the basis generators in yellow and light green, the adaptation unit in magenta, the CSR in orange, the feedback receiver in blue at the south pins, hold and repair buffers in white.

## Status

**The design is not signed off**, because one own script misses. The sign-off command gives **SIGNOFF PASS** on the closing run's routed database (run 10): 27 checks pass in func and shift at SS, TT and FF, and lock, frozen, antenna, rebuilt, levels, faults and record are not applicable (lock only because that run's clone stood outside the project folder). Every own script passes on the same database except utilization, **52.00% against 53% within one point**, which stands in `signoff/pending`.

The closing run (run 10) built everything from a fresh clone of commit 9d161b8 with an empty build/ and ran `make signoff SIGNOFF_ARGS=--record`: flow, ECO stage and sign-off. That first verdict was SIGNOFF FAIL on two entries of our own configuration, not the design: scan_out[7] was still timed against fb_clk after chain 7 was refilled with core_clk registers, and the lane window's pending row had nothing left under it. Commit 9e5ddfe corrects both, and the sign-off command ran again with --record on the same routed database, which gave the PASS above (runs/10-closing.rst). A single `make signoff` from a clean checkout of 9e5ddfe or later has not been run. The figures below come from that database.

The RTL is frozen at commit 743bd84. The outline is 53% of the frozen RTL's placed area with its tree in run 08: core 147.798 um x 221.400 um, die 149.958 um x 223.560 um, die_area_um2 33,525, height over width 1.491 (the specification's outline section).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2 samples per cycle | 2.000 | 10, 9d161b8 |
| Latency, combiner pins to DAC pins | at most 15 cycles | 13 (bench at the pins); 13 on every path of the routed netlist, 14 through the memory tap (own script) | 10, 9d161b8 |
| Iteration, trigger to shadow bank written | at most 16,000 cycles | 8,020 at loop delay 101; 8,225 at loop delay 511 (derived from the same schedule, not run) | 10, 9d161b8 |
| Setup, func and shift, SS/TT/FF (sign-off extraction, 5% OCV) | met | +5.0 ps worst (SS, dac0_data[2]) | 10, 9d161b8 |
| Hold, func and shift, SS/TT/FF | met | +5.0 ps worst | 10, 9d161b8 |
| DAC lane window at the pins, sign-off | +-30 ps with OCV | setup/hold slack +5.0/+5.4 ps at SS, +12.1/+12.7 ps at FF | 10, 9d161b8 |
| DAC lane window, own table without OCV | +-30 ps at SS and FF, lane to lane 80 ps | every edge within 3.4 ps of its lane clock at SS and 2.6 ps at FF; lane to lane 3.1 ps and 2.9 ps | 10, 9d161b8 |
| core_clk insertion, skew (own script, sign-off SPEF) | 350 ps, 80 ps | 275.4 ps, 57.8 ps at SS; 187.5 ps, 53.2 ps at FF | 10, 9d161b8 |
| fb_clk insertion, skew | 350 ps, 80 ps | 117.7 ps, 5.9 ps at SS; 73.8 ps, 5.8 ps at FF | 10, 9d161b8 |
| scan_clk over both trees, shift mode | 80 ps skew | 57.8 ps at SS, 53.2 ps at FF; the feedback tree's mean arrival 444.4 ps against the core tree's 428.5 ps at SS (run 08: 133.7 ps and 99.6 ps of skew) | 10, 9d161b8 |
| Slew, capacitance, fan-out | 320 ps, Liberty, 32 (SDC) | 281 ps, 16.0 fF, 32 worst; none over | 10, 9d161b8 |
| Static IR drop (estimate: SRAM power from Liberty and the specification's macro figures) | 3% per rail | 0.73% VDD, 0.47% VSS at 79.4 mW, sources at the assumed top M8 straps | 10, 9d161b8 |
| DRC, LVS, routing, antenna | clean | DRC (0 violations), LVS and routing pass; antenna N/A (the kit has no antenna rules) | 10, 9d161b8 |
| SLVT share | at most 32% of cells | 25.44% | 10, 9d161b8 |
| Utilization | 53% | **52.00% routed (51.999%), just outside 53% within one point** | 10, 9d161b8 |
| Outline (die area, height over width) | 33,300 to 33,800 um2, 1.48 to 1.52 | 33,525 um2, 1.491 | 10, 9d161b8 |
| Scan | 8 chains within 5%, every flip-flop | 8,211 of 8,211 flip-flops flushed on the final netlist in 1,283 shift cycles; chains of 1,026 or 1,027 flip-flops | 10, 9d161b8 |
| Cells | about 50,000 placed | 68,194 synthesized at MEM_DEPTH 1, 9,852.7 um2 routed | 10, 9d161b8 |
| Coverage | 90% lines and branches | 99.45% lines, 97.22% branches | 10, 9d161b8 |
| Mutants | 85% all, 70% control | 29 of 30, 18 of 20; the survivors are proved equivalent (tests/mutants) | 10, 9d161b8 |

Closed: the specification, model, RTL and testbench; coverage and mutants in CI; the outline at the specification's die area and aspect; the floorplan, grid, both clock trees and the scan clock balance between them; eight scan chains within 0.1% of each other; the lane window, centred at SS and FF with at least 5 ps of sign-off slack on both sides; setup, hold, slew, capacitance and fan-out in both modes at all three corners; routing, DRC, LVS, IR drop and the logic checks; the ECO stage, which repaired the closing run's last hold and slew misses and routed only the changed nets; the hand-off views (`make handoff`), their abstract check (within 0.05 ps of flat timing at SS, TT and FF) and the per-lane table (runs/lane_skew.csv, made by `make lane-table`).

Open:

- Utilization is 52.00% (51.999%) against 53% within one point. The outline's area counted run 08's 7,545 scan link hold buffers, and the tree stage now leaves out about 5,000 of them. The specification's die area of at least 33,300 um2 allows at most 52.2%, so the outline limit and the 53% target cannot both be met with the present hold repair. It stands in `signoff/pending`.
- Release 1.0 has not been made, and doc/integration.rst still quotes run 08's figures.

The figures that rest on the SRAMs' typical-only Liberty view are estimates.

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
