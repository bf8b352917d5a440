# HOLD MARGIN
# Repair after global routing keeps the scan links' margin for every path. With the
# flow's 20 ps it put most of the scan link buffers back, and the functional paths have
# their 20 ps from the tree stage.
set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_MARGIN)
