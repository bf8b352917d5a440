include = ["signoff/kawarau_dpd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The final database is the ECO stage's, the flow's last. -D layout=build/flow selects
# the routed database before the ECO.
[vars]
stage = "6_final"
layout = "build/flow-eco"

[files]
synth = "$layout/results/asap7/kawarau_dpd/base/1_2_yosys.v"
odb = "$layout/results/asap7/kawarau_dpd/base/$stage.odb"
gds = "$layout/results/asap7/kawarau_dpd/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SHIFT-MODE PORT BUDGETS
# The specification budgets the combiner, DAC and feedback ports in func mode
# only. In shift mode the tester drives and strobes them on scan_clk like the
# north ports, so they get the north ports' 500 ps.
[[timing.port]]
name = ["core_clk", "fb_clk", "cmb_in_*", "cmb_st_*", "dac*_data*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The feedback pins keep the hold of their functional window, 300 ps after the strobe.
[[timing.port]]
name = ["fb_data*", "fb_valid"]
modes = ["shift"]
input_ns = [0.3, 0.5]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fb_rx.request"]
reason = "level reset request from the core, held until the feedback domain acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_rx.u_request_sync.q"]
reason = "acknowledge of the feedback reset, held as long as the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_rx.write_gray", "u_fb_rx.write_binary[3]"]
reason = "Gray-coded FIFO write pointer; synthesis merges its top bit with the binary count's"

[[crossing]]
scheme = "qualified"
from = ["u_fb_rx.storage"]
reason = "FIFO words, read only under the synchronized write pointer"

# POWER
# The sustained workload at two samples per cycle, from its first sample to its last
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 1.1's target, in the same run and window (the specification, power)
[[goal]]
figure = "power_mw"
max = 60.0

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flops and stitched into chains after synthesis"

# GATING BENCH
# Cases that the release 1.1 clock gates create and the locked bench does not reach:
# the sample pair at a swap, a reset with no swap after it, writes at reset release,
# read-back of every register, the FIFO after a long gap and SRAM read-back.
[[extra_bench]]
top = "kawarau_dpd_gating_tb"
files = ["tests/gating/kawarau_dpd_gating_tb.sv"]
plusargs = ["+test=swap_pair", "+test=reset_no_swap", "+test=release_write", "+test=readback_all", "+test=fifo_gap", "+test=sram_readback"]
