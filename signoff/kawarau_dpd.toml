include = "signoff/kawarau_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/kawarau_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kawarau_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/kawarau_dpd/base/6_final.gds"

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
name = ["core_clk", "fb_clk", "cmb_in_*", "cmb_st_*", "fb_data*", "fb_valid", "dac*_data*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flops and stitched into chains after synthesis"
