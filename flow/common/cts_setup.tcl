# Clock wires on the level's top layer
# The platform estimates clock nets at 51 ohm/um, while the tree is routed on
# the top layer at about 19. Left alone, the builder inserts too many levels.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
