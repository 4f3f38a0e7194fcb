# Before the clock tree: clock wire parasitics, clock gates split by location, and the
# SRAMs' clock pins held off the tree

# The platform estimates clock wires at 51 ohm/um, while M4 to M7, where the tree is
# routed, have 12 to 20 ohm/um. M5 stands for them.
set_wire_rc -clock -layer M5

source flow/lib/clock_gates.tcl
split_clock_gates $::env(TOP_CLOCK_GATE_SINKS) $::env(TOP_CLOCK_GATE_CELL)
detailed_placement

# The tree builder puts SRAMs and partitions on one macro tree, which clocks the SRAMs
# far from the registers they talk to and the partitions' registers far from the top's.
# Their clock pins wait on nets of their own: the SRAMs join the register tree and the
# partitions get a tree of their own once the register tree is built (clock.tcl).
set block [ord::get_db_block]
set sram_waiting [odb::dbNet_create $block sram_clk_waiting]
set tile_waiting [odb::dbNet_create $block tile_clk_waiting]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set waiting $sram_waiting
  } elseif {$master eq "xseq_tile"} {
    set waiting $tile_waiting
  } else {
    continue
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect $waiting
}
