# Slice clock tree settings, before the tree is built

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# (19 ohm/um), so the builder would otherwise buffer it for a slower wire.
set_wire_rc -clock -layer M5
