# Bad placed top for the floorplan check's own failing case: a partition off its pitch,
# another flipped, a lane pin on the west edge, an SRAM mirrored, the RVT logic swapped
# to SLVT, one scan chain cut, a clock gate's test enable open and a gate in a bay
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The macros are FIRM, and only a PLACED instance can move.
proc unlock {name} {
  set inst [$::block findInst $name]
  $inst setPlacementStatus PLACED
  return $inst
}

# partition off pitch, by one track step
set inst [unlock u_tile3]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + round(0.192 * $dbu)}]
$inst setPlacementStatus FIRM
puts "moved u_tile3 north by 0.192 um"

# flipped partition
set inst [unlock u_tile5]
lassign [$inst getLocation] x y
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "flipped u_tile5 to MX"

# lane pin on the west edge
set bterm [$block findBTerm {lane_data[5]}]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set layer [$box getTechLayer]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
  }
}
puts "moved lane_data\[5\] to the west edge"

# mirrored SRAM, pins facing east
set inst [unlock u_sram2.u_macro]
lassign [$inst getLocation] x y
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "mirrored u_sram2 to MY"

# SLVT-heavy mix
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped RVT cells to SLVT"

# cut chain: one flop's scan input left open
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [string match "u_desc_distributor.*" [$inst getName]]} {
    [$inst findITerm SI] disconnect
    puts "disconnected [$inst getName]/SI"
    break
  }
}

# open test enable
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    puts "disconnected [$inst getName]/SE"
    break
  }
}

# a logic gate in the middle of the north bay
set bay [lmap edge [[odb::dbStringProperty_find $block region_north_bay] getValue] {expr {round($edge * $dbu)}}]
foreach inst [$block getInsts] {
  if {[string match "NAND2*" [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([lindex $bay 0] + [lindex $bay 2]) / 2}] [expr {([lindex $bay 1] + [lindex $bay 3]) / 2}]
    puts "moved [$inst getName] into the north bay"
    break
  }
}

write_db $::env(TOP_BAD_ODB)
