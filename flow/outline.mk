# OUTLINE
# Left empty, the floorplan sizes the core from the synthesized cell area as the design
# review's outline finding (R9) says. The width below is that figure for the frozen RTL,
# so that the outline no longer follows synthesis. The height follows from ASPECT_RATIO.
export CORE_WIDTH_UM = 151.524
