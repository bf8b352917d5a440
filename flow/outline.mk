# OUTLINE
# Fixed at RTL freeze: the frozen RTL's placed area with its clock tree, cells, taps and
# macros from run 08, over the target utilization gives the core, as a 3:2 rectangle.
# Left empty, the floorplan estimates the core from the synthesized cell area instead.
export FROZEN_PLACED_AREA_UM2 = 17361
