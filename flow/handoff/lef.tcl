# Abstract of xseq_top for the chip

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]

# M9 straps of each supply net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# bump landings
# Each bump's pad (16 um, as in bumps.tcl) lands on the M9 straps of its net whose
# centre lines it covers, as sign-off feeds them, and the length of each strap under
# the pad becomes a pin shape. The database's own
# supply pins give way to them in memory only, and the database is not written.
set pad [ord::microns_to_dbu 16.0]
set channel [open $::env(HANDOFF_BUMPS)]
gets $channel
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
set bumps 0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] net x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set landed 0
  foreach strap $straps($net) {
    lassign $strap x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set bottom [expr {max($y0, $y - $pad / 2)}]
    set top [expr {min($y1, $y + $pad / 2)}]
    if {abs($centre - $x) > $pad / 2 || $bottom >= $top} continue
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $bpin $m9 $x0 $bottom $x1 $top
    $bpin setPlacementStatus FIRM
    incr landed
  }
  if {$landed == 0} {
    utl::error FLW 990 "The $net bump at ($x, $y) lands on no M9 strap of its net."
  }
  incr bumps
}
close $channel
if {$bumps == 0} {
  utl::error FLW 991 "$::env(HANDOFF_BUMPS) holds no bump."
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

# signal pins by edge and layer
set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        utl::error FLW 992 "Pin [$bterm getName] does not reach the block's edge."
      }
      dict incr sides "$side [[$box getTechLayer] getName]"
    }
  }
}
dict for {key count} $sides {
  puts "Signal pins: $key $count"
}

# The LEF read back must hold every pin, the outline and an obstruction on each metal
# layer.
read_lef -library $::env(HANDOFF_OUT)
set master [[ord::get_db] findMaster xseq_top]
if {$master eq "NULL"} {
  utl::error FLW 993 "The LEF has no macro xseq_top."
}
set pins [llength [$master getMTerms]]
if {$pins != [llength [$block getBTerms]]} {
  utl::error FLW 994 "The LEF holds $pins pins of [llength [$block getBTerms]]."
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  utl::error FLW 995 "The LEF's outline differs from the die."
}
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    utl::error FLW 996 "The LEF has no obstruction on $layer."
  }
}
set supply_shapes [llength [concat {*}[lmap net {VDD VSS} {
  concat {*}[lmap pin [[$master findMTerm $net] getMPins] { $pin getGeometry }]
}]]]
utl::info FLW 997 "LEF: $pins pins, $supply_shapes supply pin shapes on M9 at $bumps bumps, obstructions on M1 to M9."
