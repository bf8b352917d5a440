# EXTRACTED TIMING
# The flow reads the extracted parasitics once for all corners, which leaves the fast
# corner's hold a few ps off, so each corner reads them again on its own.
foreach name [sta::scenes] {
    read_spef -corner $name $::env(RESULTS_DIR)/6_final.spef
}
source flow/stage_report.tcl
