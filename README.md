# Kawarau-DPD

Kawarau-DPD is the transmit digital predistorter of one channel of a 4T4R RF-sampling transceiver. It takes two complex 16-bit samples per 1.0 GHz core_clk cycle (2 GS/s) from the band combiner on the west edge, adds third- and fifth-order memory-polynomial distortion terms to the delayed linear path, and drives four 16-bit DAC lanes with forwarded lane clocks on the east edge. On command it captures a 512-cycle segment of input, feedback and basis samples into seven SRAMs, runs one damped Gauss-Newton iteration on them, and leaves the new coefficients in a shadow bank. It is implemented flat in ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/5_route.png)

The cells of the first routed database (run 06-route): the SRAM band on the north edge, the fabric in green, the basis generators in yellow and light green, the adaptation unit in magenta, the CSR in orange, the feedback receiver in blue at the south pins, hold and repair buffers in white.

## Status

The RTL, the model, the testbench, the constraints and the flow to a routed GDS are in place. The first routed database has two M4 spacing violations at SRAM pins and a 2 ps hold miss at FF, and the whole sign-off run has not been made on it, so **the design is not signed off**.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2 samples per cycle | 2.000 | 03-function, d2193d8 |
| Latency, combiner pins to DAC pins | at most 15 cycles | 13 (bench at the pins) | 03-function, d2193d8 |
| Iteration, trigger to shadow bank written | at most 16,000 cycles | 8,020 at loop delay 101; 8,225 at loop delay 511 (derived from the same schedule) | 03-function, d2193d8 |
| Setup at SS after placement, internal | WNS at least -50 ps | +31.7 ps | 02-placement, 98a62f0 |
| Setup at SS after global routing, all endpoints | met | +2.7 ps; hold +26.0 ps at SS, +7.3 ps at FF | 04-clock-tree, 4304d26 |
| Setup and hold after detailed routing (flow's extraction) | met | setup +18.5 ps at SS; hold +12.1 ps at SS, **-2.0 ps** at FF | 06-route |
| Router DRC | none | **2** M4 spacing markers at SRAM pins | 06-route |
| DAC lane window at the pins | +-30 ps, SS and FF | -5.6 ps at SS, +2.5 ps at FF, routed (extracted) | 06-route |
| core_clk insertion, skew | 350 ps, 80 ps | 274.6 ps, 60.4 ps at SS routed (extracted); 104.6 ps skew after the tree with estimated wires | 06-route; 04-clock-tree |
| fb_clk insertion, skew | 350 ps, 80 ps | 126.1 ps, 7.6 ps at SS routed | 06-route |
| Lane to lane | 80 ps | 5.3 ps at SS routed | 06-route |
| SLVT share | at most 32% of cells | 23.6% routed | 06-route |
| Utilization | 53% | 50.4% routed | 06-route |
| Latency on the routed netlist | at most 15 registers | 13 on every combiner-to-DAC path (own script) | 06-route |
| Cells | about 50,000 placed | 65,377 placed, 74,954 routed at MEM_DEPTH 1 (84,262 synthesized at 2) | 01-first-synthesis, 02-placement, 06-route |
| Static IR drop | 3% per rail | open; the flow's own analysis with default sources reads **9.4%** | 06-route |
| Coverage | 90% lines and branches | 99.45% lines, 97.2% branches | 03-function, d2193d8 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the three survivors are proved equivalent (tests/mutants) | 03-function, 004f3e7 |

Closed: the specification and interface documents, the bit-exact model, the RTL at full size, the testbench with every run passing, coverage and mutants, the constraints of both modes passing `signoff run --early` on the placed database, the floorplan, grid, scan swap and chains, and placed timing of every register-to-register path.

Open: the two router markers and the FF hold miss (by ECO), the scan_mode slew (618 ps against 320 ps), the IR drop, the whole sign-off run and its pending list, IR drop, the rtl check on 80 accumulator-ring registers, the RTL freeze and the frozen outline, and the hand-off views. The figures that rest on the SRAMs' typical-only Liberty view are estimates.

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
| flow/ | flow settings and hooks (floorplan, pins, macros, grid, scan, placement checks) |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | the run table, one record per run that decided something, layout pictures |

Other make targets: `synth`, `floorplan`, `place`, `cells`, `timing`, `check-floorplan`, `early`, `function`, `reset-xcheck`, `picture`. Build results go to `build/`.
