include = ["signoff/kawarau_dpd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# Power and IR drop over an adaptation, on the database that the main configuration
# judges. Only the power and ir checks are run with it (make adapt-power).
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

# POWER
# The second adaptation of the iteration run (loop delay 100), from the falling edge at
# which the TRIGGER word is on the pins to the falling edge after the last shadow-bank
# write. The bench prints no time for either, so scripts/adapt_window.sh finds them in
# the RTL simulation and fails when they are not the times given here.
[power]
workload = "test=iteration"
from_ns = 8413.0
to_ns = 16431.0

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flops and stitched into chains after synthesis"
