# Top-level pins, sourced by the floorplan after the partitions are placed

# bank ports and lanes
# Each of these top ports connects straight to one partition pin, so it is placed on the
# same edge, layer and track as that pin: bank wires run straight west across the channel
# and lanes straight east across the bay or the spine. Tile t's bit j of a bus is bit
# t * width + j of the top's bus.
set bus_width [dict create]
foreach mterm [$tile_master getMTerms] {
  if {[regexp {^(bank_\w+|lane_\w+|scan_in|scan_out)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
set edge_ports {}
foreach inst $tiles {
  regexp {u_tile(\d+)} [$inst getName] -> t
  set origin [$inst getLocation]
  foreach mterm [$tile_master getMTerms] {
    if {![regexp {^(bank_\w+|lane_\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
      continue
    }
    set port "$bus\[[expr {$t * [dict get $bus_width $bus] + $bit}]\]"
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set width [ord::dbu_to_microns [expr {[$shape yMax] - [$shape yMin]}]]
    set y [ord::dbu_to_microns [expr {[lindex $origin 1] + ([$shape yMin] + [$shape yMax]) / 2}]]
    if {[string match bank_* $bus]} {
      set x 0
    } else {
      set x $die_width
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list 0.4 $width] -force_to_die_boundary
    lappend edge_ports $port
  }
}
puts "Pins: [llength $edge_ports] bank and lane ports level with their partition pins"

# free M4 tracks on the east edge
set taken {}
foreach port $edge_ports {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[ord::dbu_to_microns [$box xMax]] >= $die_width - 1.0} {
    lappend taken [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set taken [lsort -real $taken]

proc free_track {y taken} {
  set track 0.192
  foreach used $taken {
    if {$used > $y + 0.2} {
      break
    }
    if {abs($used - $y) < 0.2} {
      return [free_track [expr {$y + $track}] $taken]
    }
  }
  return $y
}

proc place_east_port {port y} {
  upvar die_width die_width
  place_pin -pin_name $port -layer M4 -location [list $die_width $y] \
    -pin_size {0.4 0.024} -force_to_die_boundary
}

# partition scan ports
# A partition's chains pass straight through the top, so each scan port sits on the east
# edge level with its partition pin, on the first free M4 track from that pin's height.
# The path is then the crossing of the spine or bay beside the partition.
set scan_ports {}
foreach inst $tiles {
  regexp {u_tile(\d+)} [$inst getName] -> t
  set origin_y [lindex [$inst getLocation] 1]
  foreach mterm [$tile_master getMTerms] {
    if {![regexp {^(scan_in|scan_out)\[(\d+)\]$} [$mterm getName] -> bus chain]} {
      continue
    }
    set port "$bus\[[expr {$t * [dict get $bus_width $bus] + $chain}]\]"
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set y [ord::dbu_to_microns [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]]
    set y [free_track $y $taken]
    place_east_port $port $y
    set taken [lsort -real [concat $taken [list $y]]]
    lappend scan_ports $port
  }
}
puts "Pins: [llength $scan_ports] partition scan ports level with their partition pins"

# spine ports
# Ingress, sync, status, test, clock, reset and the top's own scan chains enter on the east
# edge along the spine, on M4 tracks left free between the lanes of the tiles beside it:
# clk and rst_n at the middle, where the clock tree's root and the reset synchronizer sit,
# and the rest south to north from the spine's lower end.
set spine_middle [expr {[snap [expr {($spine_y0 + $spine_y1) / 2}] $track_grid] + 0.012}]
set clk_y [free_track $spine_middle $taken]
place_east_port clk $clk_y
set reset_y [free_track [expr {$clk_y + 2 * $track_grid}] $taken]
place_east_port rst_n $reset_y
set taken [lsort -real [concat $taken [list $clk_y $reset_y]]]

set y [expr {[snap_up $spine_y0 $track_grid] + 0.012}]
foreach pattern {ingress_valid ingress_data[*] sync_start sync_done status_error
                 tck tms tdi tdo trst_n scan_en test_mode scan_in[*] scan_out[*]} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  foreach port $names {
    if {$port in $scan_ports} {
      continue
    }
    set y [free_track $y $taken]
    place_east_port $port $y
    set y [expr {$y + $track_grid}]
  }
}
if {$y > $spine_y1} {
  error "spine ports run past the spine's north end to y = $y um"
}
