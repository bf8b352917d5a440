# OUTLINE
# Fixed at RTL freeze: the frozen RTL's routed area with its clock tree, cells, taps and
# macros over the target utilization gives the core, as a 3:2 rectangle. The area is
# run 10's, after the two-pass hold repair had left out most of the scan link buffers.
# Left empty, the floorplan estimates the core from the synthesized cell area instead.
export FROZEN_PLACED_AREA_UM2 = 17015

# The margin keeps the die within the specification's die area around the 53% core.
export CORE_MARGIN_UM = 1.89
