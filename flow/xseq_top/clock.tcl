# After the clock tree: SRAMs on the register tree, port budgets against the tree's mean
# arrival, then repair

# Each SRAM's clock pin joins the net of the nearest leaf buffer of the register tree.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} continue
  set box [$inst getBBox]
  lappend leaves [list [[$inst findITerm Y] getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set waiting [$block findNet sram_clk_waiting]
foreach pin [$waiting getITerms] {
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < 0 || $d < $distance} {
      set nearest $net
      set distance $d
    }
  }
  $pin disconnect
  $pin connect $nearest
  utl::info FLW 950 "[[$pin getInst] getName] clocked from [$nearest getName], [ord::dbu_to_microns $distance] um away."
}
odb::dbNet_destroy $waiting

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
