# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, well above the M5 that the tree is routed on (19 ohm/um).
# The higher figure makes the tree builder add levels and insertion delay that routing never shows.
set_wire_rc -clock -layer M5
