# Kawarau-DPD

Kawarau-DPD is the transmit digital predistorter of one channel of a 4T4R RF-sampling transceiver. It takes two complex 16-bit samples per 1.0 GHz core_clk cycle (2 GS/s) from the band combiner on the west edge, adds third- and fifth-order memory-polynomial distortion terms to the delayed linear path, and drives four 16-bit DAC lanes with forwarded lane clocks on the east edge. On command it captures a 512-cycle segment of input, feedback and basis samples into seven SRAMs, runs one damped Gauss-Newton iteration on them, and leaves the new coefficients in a shadow bank. It is implemented flat in ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/6_final.png)

The routed database of run 08 before its ECO stage: the SRAM band on the north edge, the fabric in green, the basis generators in yellow and light green, the adaptation unit in magenta, the CSR in orange, the feedback receiver in blue at the south pins, hold and repair buffers in white.

## Status

**The design is not signed off.** The first whole sign-off run (run 08, commit 1932992, on the routed database that `make final` builds) passed 26 of its checks and failed slack and electrical; its figures are recorded in runs/signoff.csv. The misses stand in `signoff/pending` with their figures. `make signoff` on the same database (commit 789c3fd) then gave **SIGNOFF OPEN**: 27 checks pass, record among them, slack and electrical are open, and every own check passes. The ECO stage meant to answer the slack and slew misses (`make eco`) does not finish yet; see Open below.

The RTL is frozen at commit 743bd84. The outline follows from it: core 151.524 um x 227.880 um, die 153.684 um x 230.040 um, die_area_um2 35,353.5 (see the specification's section on the outline).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2 samples per cycle | 2.000 | 08, 1932992 |
| Latency, combiner pins to DAC pins | at most 15 cycles | 13 (bench at the pins); 13 on every path of the routed netlist, 14 through the memory tap (own script) | 08, 1932992 |
| Iteration, trigger to shadow bank written | at most 16,000 cycles | 8,020 at loop delay 101; 8,225 at loop delay 511 (derived from the same schedule, not run) | 08, 1932992 |
| Setup, func, SS/TT/FF (sign-off extraction, 5% OCV) | met | **-0.5 ps** at SS on one endpoint; met at TT and FF | 08, 1932992 |
| Hold, func, SS/TT/FF | met | met (lane pins +11.2 ps at SS) | 08, 1932992 |
| Hold, shift | met | **-62.2 ps** at FF, feedback-to-core paths | 08, 1932992 |
| DAC lane window at the pins, sign-off | +-30 ps with OCV | **-3.2 ps** of setup slack at SS on 20 of 105 pins; met at TT and FF | 08, 1932992 |
| DAC lane window, own table without OCV | +-30 ps at SS and FF | 10.8 ps at SS, 8.7 ps at FF; lane to lane 5.0 ps, 4.1 ps | 08, 1932992 |
| core_clk insertion, skew (own script, sign-off SPEF) | 350 ps, 80 ps | 249.8 ps, 40.3 ps at SS; 166.7 ps, 34.6 ps at FF | 08, 1932992 |
| fb_clk insertion, skew | 350 ps, 80 ps | 123.7 ps, 5.6 ps at SS; 77.4 ps, 6.3 ps at FF | 08, 1932992 |
| Slew | 320 ps | **356 ps** at FF on 46 loads of one u_basis0 net | 08, 1932992 |
| Static IR drop (estimate: SRAM power from Liberty and the specification's macro figures) | 3% per rail | 0.44% VDD, 0.64% VSS at 80.0 mW, sources at the assumed top M8 straps | 08, 1932992 |
| DRC, LVS, routing, antenna | clean | DRC, LVS and routing pass; antenna N/A (the kit has no antenna rules) | 08, 1932992 |
| SLVT share | at most 32% of cells | 23.86% | 08, 1932992 |
| Utilization | 53% | 50.28% routed; 50.20% after the tree | 08, 1932992 |
| Scan | 8 chains, every flip-flop | 8,211 of 8,211 flip-flops flushed on the routed netlist; chains 0 to 6 at 1,098 to 1,099, **chain 7 at 522** | 08, 1932992 |
| Cells | about 50,000 placed | 68,194 synthesized, 74,487 routed at MEM_DEPTH 1 (10,188 um2) | 08, 1932992 |
| Coverage | 90% lines and branches | pass (sign-off coverage check) | 08, 1932992 |
| Mutants | 26 of 30, 14 of 20 | pass; the three survivors are proved equivalent (tests/mutants) | 08, 1932992 |

Closed: the specification, model, RTL and testbench; coverage and mutants in CI; the floorplan, grid (run 07), scan chains and both clock trees; routing, fill and GDS; the whole sign-off run in func and shift at SS, TT and FF; the project's own checks on the routed database (all pass) and on bad inputs (`make own-check-faults`, each seen to fail); lock, design, bench, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions and goals pass.

Open, each in `signoff/pending`:

- Setup at SS (-0.5 ps), the lane window at SS (-3.2 ps), shift-mode hold (-62.2 ps) and the slew miss. `make eco` is meant to repair them on the routed database (a delay chain on the feedback mux's scan_clk input and hold repair in shift mode, slew repair, RVT lane clock port buffers, a full detailed route), but it does not finish yet. Its tries: hold buffers at the feedback-to-core endpoints alone cost the core's FIFO read path 31.6 ps of setup; routing only the changed nets stopped with DRT-1231; the last try left 33 nets unrouted. `make signoff` therefore judges the flow's own final database, and the ECO database can be judged with `-D layout=build/flow-eco`.
- Scan balance: chain 7 (fb_clk registers only) holds 522 flip-flops against about 1,098, so "balanced within 5%" and "chain 7 on fb_clk" cannot both hold.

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

Other make targets: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `cells`, `timing`, `check-floorplan`, `clock-checks`, `early`, `function`, `reset-xcheck`, `mutant-proofs`, `picture`, `power-sources`, `own-checks`, `own-check-faults`, and `signoff`, which rebuilds everything from a clean checkout to GDS and runs the sign-off command and the own checks. Build results go to `build/`.
