# After detailed routing, before fill: the last setup misses mended by threshold voltage
# An SLVT cell has the footprint and pins of its LVT and RVT twins, so swapping the
# capture register of a near-critical path to SLVT needs no new wire. Sign-off read the
# routed partition about 5 ps worse than the flow's own extraction, so every register
# that ends a path within TILE_VT_SWAP_MARGIN (ps) of zero at SS, on the flow's
# extraction, becomes SLVT (run tile-route-r5).
# Extraction rewrites the routed wires in memory, so the registers are chosen in a
# session of their own (vt_swap_select.tcl) and only swapped here.

set vt_list $::env(OBJECTS_DIR)/vt_swap.txt
file delete $vt_list
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(TILE_DIR_ABS)/vt_swap_select.tcl >@ stdout 2>@ stderr
if {![file exists $vt_list]} {
  error "vt swap: the selection wrote no list"
}
set handle [open $vt_list]
set names [split [string trim [read $handle]] "\n"]
close $handle

set vt_db [ord::get_db]
set vt_block [ord::get_db_block]
set swapped 0
foreach name $names {
  if {$name eq ""} continue
  set inst [$vt_block findInst $name]
  if {$inst eq "NULL"} {
    error "vt swap: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    error "vt swap: $name is a $master"
  }
  set twin [$vt_db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "vt swap: no SLVT twin of $master"
  }
  $inst swapMaster $twin
  puts "vt swap: $name $master -> [$twin getName]"
  incr swapped
}
puts "vt swap: $swapped registers swapped to SLVT"
