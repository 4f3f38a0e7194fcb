# Netlist with supply pins, for LVS and gate-level simulation

read_db $::env(HANDOFF_ODB)

# As in sign-off's export, cells with no signal pin (taps, fillers and decaps) are left out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT)
utl::info FLW 998 "Netlist with supply pins, without [join $physical {, }]."
