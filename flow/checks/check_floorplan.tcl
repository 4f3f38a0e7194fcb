# Floorplan, scan and Vt rules of xseq_tile on its placed database

set odb_file [expr {[info exists ::env(TILE_CHECK_ODB)] ? $::env(TILE_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc item {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc is_physical {master} {
  expr {[$master getType] ne "CORE" || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]}
}

# utilization: placed cells, taps included, over the core
set tolerance 2.0
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
# The target binds the placed database, from whose cell area the outline is set. On a
# later stage (TILE_CHECK_LATER_STAGE = 1) the tree and hold buffers have been added,
# and the figure is printed only; the release build checks its placed database too.
set utilization_text [format "%.1f%% (58%% +- %.0f), %.0f um2 of cells in %.0f um2 of core" \
  $utilization $tolerance $cell_area $core_area]
if {[info exists ::env(TILE_CHECK_LATER_STAGE)] && $::env(TILE_CHECK_LATER_STAGE)} {
  puts [format "%-4s %-28s %s" INFO utilization "$utilization_text, judged at placement"]
} else {
  item utilization [expr {abs($utilization - 58.0) <= $tolerance}] $utilization_text
}

# outline
set die_ratio [expr {double([$die dy]) / [$die dx]}]
set core_ratio [expr {double([$core dy]) / [$core dx]}]
item outline [expr {abs($die_ratio - 2.0) < 0.01 && abs($core_ratio - 2.0) < 0.01}] \
  [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um (%.3f:1)" \
    [microns [$die dx]] [microns [$die dy]] $die_ratio [microns [$core dx]] [microns [$core dy]] $core_ratio]

set expected_die [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
set actual_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
item "outline settings" [expr {$expected_die eq $actual_die}] \
  "DIE_AREA $::env(DIE_AREA) against the database's [lmap value $actual_die {microns $value}]"

# keep-outs: the die margin and placement blockages hold no cell, and the corners no pin
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
item "keep-out: die margin" [expr {[llength $outside] == 0}] \
  "[llength $outside] cells outside the core [lrange $outside 0 4]"

set blocked 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr blocked
    }
  }
}
item "keep-out: blockages" [expr {$blocked == 0}] \
  "[llength [$block getBlockages]] placement blockages, $blocked cells on them"

set corner_keepout [expr {round(1.08 * $dbu)}]
set near_corner {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$box yMin] < [$die yMin] + $corner_keepout || [$box yMax] > [$die yMax] - $corner_keepout} {
      lappend near_corner [$bterm getName]
    }
  }
}
item "keep-out: corners" [expr {[llength $near_corner] == 0}] \
  "[llength $near_corner] signal pins within 1.08 um of the top or bottom edge"

# pin sides and layers
set west_ports {bank_req_* bank_rsp_*}
set east_ports {lane_* desc_* slot_* tile_idle status_error underrun_count* reject_count*
                scan_* test_mode clk rst_n}
array set pin_y {}
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set side none
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend wrong_side "$name ([llength $bpins] shapes)"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set at [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : "inside")}]
  if {$at ne $side} {
    lappend wrong_side "$name ($at, wants $side)"
  }
  set layers [lsort -unique [lmap shape [[lindex $bpins 0] getBoxes] {[$shape getTechLayer] getName}]]
  if {[llength $layers] != 1 || [lindex $layers 0] ni {M4 M6}} {
    lappend wrong_layer "$name ($layers)"
  }
  set pin_y($name) [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
item "pin sides" [expr {[llength $wrong_side] == 0}] \
  "$signal_pins signal pins, [llength $wrong_side] on the wrong side [lrange $wrong_side 0 4]"
item "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] signal pins off M4 and M6 [lrange $wrong_layer 0 4]"

# bit slices: bank word bit i and lane bit i at one height, halves on either side of
# the band, requests and descriptor pins in the band, the clock at mid-height
set core_bottom [microns [$core yMin]]
set core_height [microns [$core dy]]
set band_bottom [expr {$core_bottom + 0.35 * $core_height}]
set band_top [expr {$core_bottom + 0.65 * $core_height}]
set slice [expr {0.35 * $core_height / 32}]
set misplaced {}
for {set bit 0} {$bit < 64} {incr bit} {
  set heights {}
  for {set bank 0} {$bank < 4} {incr bank} {
    lappend heights $pin_y(bank_rsp_data\[[expr {64 * $bank + $bit}]\])
  }
  for {set lane 0} {$lane < 2} {incr lane} {
    lappend heights $pin_y(lane_data\[[expr {64 * $lane + $bit}]\])
  }
  set low [tcl::mathfunc::min {*}$heights]
  set high [tcl::mathfunc::max {*}$heights]
  set in_half [expr {$bit < 32 ? $high <= $band_bottom : $low >= $band_top}]
  if {$high - $low > $slice || !$in_half} {
    lappend misplaced "bit $bit"
  }
}
foreach name [array names pin_y] {
  if {[string match "bank_req_*" $name] || [string match "desc_*" $name] || [string match "slot_*" $name]} {
    if {$pin_y($name) < $band_bottom || $pin_y($name) > $band_top} {
      lappend misplaced $name
    }
  }
}
set middle [expr {$core_bottom + 0.5 * $core_height}]
if {abs($pin_y(clk) - $middle) > 0.5} {
  lappend misplaced "clk at $pin_y(clk) um"
}
item "pin order" [expr {[llength $misplaced] == 0}] \
  [format "slices of %.2f um, band %.1f to %.1f um, clk at %.2f um; misplaced: %s" \
    $slice $band_bottom $band_top $pin_y(clk) [lrange $misplaced 0 4]]

# routing layers
set tech [[ord::get_db] getTech]
set max_layer $::env(MAX_ROUTING_LAYER)
item "signal layer setting" [expr {$max_layer eq "M6"}] "MAX_ROUTING_LAYER $max_layer"
set max_level [[$tech findLayer M6] getRoutingLevel]
set segment_codes [lmap code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT RECT} {set odb::dbWireDecoder_$code}]
set decoder [odb::dbWireDecoder]
set high_wires 0
set wire_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code ni $segment_codes} continue
    incr wire_shapes
    if {[[$decoder getLayer] getRoutingLevel] > $max_level} {
      incr high_wires
    }
  }
}
item "signal wires" [expr {$high_wires == 0}] "$high_wires of $wire_shapes signal wire segments above M6"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers "[$net getName]:[[$shape getTechLayer] getName]"
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
item "supply pins" [expr {$supply_layers eq {VDD:M7 VSS:M7}}] "pins on $supply_layers"

# scan chains: trace each from scan_in through buffers to scan_out
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDFH*" $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

set chains $::env(TILE_SCAN_CHAINS)
set max_length $::env(TILE_SCAN_MAX_LENGTH)
set first_stage $::env(TILE_SYNC_FIRST_STAGE)
set on_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops ($loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $target"
      }
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      lappend chain_faults "chain $chain loops at [$target getName]"
      break
    }
    dict set on_chain [$target getName] $chain
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length > $max_length} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  if {$last ne "" && [regexp -- $first_stage [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
}
item "scan chains" [expr {[llength $chain_faults] == 0}] \
  "$chains chains of $lengths flops (at most $max_length) [lrange $chain_faults 0 3]"

set off_chain {}
set plain_flops {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
item "scan flops" [expr {[llength $off_chain] == 0 && [llength $plain_flops] == 0}] \
  "$flops scan flops, [llength $off_chain] off every chain, [llength $plain_flops] flops or latches without scan [lrange [concat $off_chain $plain_flops] 0 3]"

set enable_net [[$block findBTerm scan_en] getNet]
set gates 0
set open_gates {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? "" : $net}]
  while {$source ne "" && $source ne $enable_net} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      set source ""
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {$source eq ""} {
    lappend open_gates [$inst getName]
  }
}
item "clock gate test enables" [expr {[llength $open_gates] == 0}] \
  "$gates clock gates, [llength $open_gates] with SE not on scan_en [lrange $open_gates 0 3]"

# Vt mix over logic cells
array set flavours {L 0 R 0 SL 0}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
    incr logic_cells
  }
}
set slvt_share [expr {100.0 * $flavours(SL) / max($logic_cells, 1)}]
item "Vt mix" [expr {$slvt_share <= 25.0}] \
  [format "SLVT %.1f%% (at most 25%%), LVT %d, RVT %d, SLVT %d of %d logic cells" \
    $slvt_share $flavours(L) $flavours(R) $flavours(SL) $logic_cells]

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
