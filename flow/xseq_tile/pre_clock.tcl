# Before the clock tree: clock wire parasitics and clock gates split by location

# The platform estimates clock wires at 51 ohm/um, while M4 to M6, where the tree is
# routed, have 12 to 20 ohm/um. At 51 ohm/um the tree builder plans deeper trees than
# the routed clock needs. M5 stands for the three layers.
set_wire_rc -clock -layer M5

source flow/lib/clock_gates.tcl
split_clock_gates $::env(TILE_CLOCK_GATE_SINKS) $::env(TILE_CLOCK_GATE_CELL)

# The copies load the enable and scan enable nets further.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
