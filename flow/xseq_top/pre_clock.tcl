# Before the clock tree: clock wire parasitics, clock gates split by location, and the
# SRAMs' clock pins held off the tree

# The platform estimates clock wires at 51 ohm/um, while M4 to M7, where the tree is
# routed, have 12 to 20 ohm/um. M5 stands for them.
set_wire_rc -clock -layer M5

source flow/lib/clock_gates.tcl
split_clock_gates $::env(TOP_CLOCK_GATE_SINKS) $::env(TOP_CLOCK_GATE_CELL)
detailed_placement

# The tree builder puts SRAMs on the partitions' macro tree, which clocks them far from
# the registers they talk to. Their clock pins wait on a net of their own and join the
# register tree after it is built (clock.tcl).
set block [ord::get_db_block]
set waiting [odb::dbNet_create $block sram_clk_waiting]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect $waiting
}
