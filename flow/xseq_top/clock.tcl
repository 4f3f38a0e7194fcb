# After the clock tree: SRAMs on the register tree, the partitions' own tree balanced to
# the top's registers, port budgets against the tree's mean arrival, then repair

source flow/xseq_top/regions.tcl
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
# ORFS sources this file inside a procedure, so what the procedures share is global.
set ::block $block
set ::buffer_master $buffer_master
set ::repeater_length [ord::microns_to_dbu 80.0]

# Trees along the spine
# The tree builder's H-tree splits its region across x and y in turn, and on the spine,
# a column about 14 times as tall as it is wide, it stopped after one level. Each of its
# two first-level buffers then drove 13 leaf buffers spread over half the spine, with
# up to 261 ps of slew at SS (run top-eco-5), and its tck root stood 122 um from the
# port. For each clock port, its buffers between the port and the leaf buffers are
# therefore replaced by a binary tree along the column: each node stands at the middle
# of its span, its two children at the middles of the halves, and the spans are halved
# until they are at most 48 um tall. Every sink is then the same number of nodes from
# the port, and every edge of a level is as long as the others. The root stands at the
# port, and edges over 80 um get evenly spaced repeaters.
set spine [lmap edge [[odb::dbStringProperty_find $block region_spine] getValue] {ord::microns_to_dbu $edge}]
set ::column_x [expr {([lindex $spine 0] + [lindex $spine 2]) / 2}]

proc column_buffer {prefix x y} {
  set index [incr ::column_buffers($prefix)]
  set inst [odb::dbInst_create $::block $::buffer_master clkbuf_${prefix}_[expr {$index - 1}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block clknet_${prefix}_[expr {$index - 1}]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# A node fed from a net at (x, y), and the nodes or sinks below it
proc column_node {prefix net x y lo hi depth points} {
  set node_y [expr {($lo + $hi) / 2}]
  set length [expr {abs($::column_x - $x) + abs($node_y - $y)}]
  set count [expr {($length + $::repeater_length - 1) / $::repeater_length - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set repeater [column_buffer $prefix [expr {$x + ($::column_x - $x) * $step / ($count + 1)}] \
                    [expr {$y + ($node_y - $y) * $step / ($count + 1)}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  set node [column_buffer $prefix $::column_x $node_y]
  [$node findITerm A] connect $net
  set out [[$node findITerm Y] getNet]
  if {$depth == 0} {
    foreach point $points {
      [lindex $point 0] connect $out
    }
    return
  }
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point 2] < $node_y} {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  foreach {part_lo part_hi part} [list $lo $node_y $low $node_y $hi $high] {
    if {[llength $part]} {
      column_node $prefix $out $::column_x $node_y $part_lo $part_hi [expr {$depth - 1}] $part
    }
  }
}

proc column_tree {port prefix} {
  set block $::block
  set port_net [[$block findBTerm $port] getNet]

  # the tree builder's buffers above its leaf buffers, and the sinks below them
  set upper {}
  set ends {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {([string match "BUF*" [[$inst getMaster] getName]] && ![string match "clkbuf_leaf_*" $name])
          || [string match "clkload*" $name]} {
        lappend upper $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend ends $iterm
        # Repeaters that placement's repair put on a leaf's net reach sinks far from the
        # leaf (tck reached two scan registers 300 um away); those sinks join the column.
        if {[string match "clkbuf_leaf_*" $name]} {
          foreach load [[[$inst findITerm Y] getNet] getITerms] {
            set repeater [$load getInst]
            if {[$load getIoType] eq "INPUT" && [string match "BUF*" [[$repeater getMaster] getName]]} {
              lappend upper $repeater
              if {[[$repeater findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$repeater findITerm Y] getNet]
              }
            }
          }
        }
      }
    }
  }
  if {[llength $ends] == 0} {
    utl::error FLW 955 "No sinks below the tree of $port."
  }
  set points {}
  foreach iterm $ends {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    $iterm disconnect
  }
  set upper_nets {}
  foreach inst $upper {
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend upper_nets $out
    }
    odb::dbInst_destroy $inst
  }
  foreach net $upper_nets {
    odb::dbNet_destroy $net
  }

  set ys [lmap point $points {lindex $point 2}]
  set lo [tcl::mathfunc::min {*}$ys]
  set hi [expr {[tcl::mathfunc::max {*}$ys] + 1}]
  set depth 0
  while {$hi - $lo > [ord::microns_to_dbu 48.0] * (1 << $depth)} {
    incr depth
  }
  set ::column_buffers($prefix) 0
  lassign [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] port_box
  set root [column_buffer $prefix [expr {[$port_box xMin] - [ord::microns_to_dbu 3.0]}] [$port_box yMin]]
  [$root findITerm A] connect $port_net
  column_node $prefix [[$root findITerm Y] getNet] {*}[$root getLocation] $lo $hi $depth $points
  utl::info FLW 956 [format "%s: replaced the tree builder's %d buffers above the leaves with %d along the spine, %d levels, for %d sinks over %.1f um." \
    $port [llength $upper] $::column_buffers($prefix) [expr {$depth + 1}] [llength $points] [ord::dbu_to_microns [expr {$hi - $lo}]]]
}

column_tree clk register
column_tree tck test
legalize_in_regions

# SRAMs
# Each SRAM's clock pin joins the net of the nearest leaf buffer of the register tree.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*_clk*" [$inst getName]]} continue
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

# partitions
# The partitions' clock pins sit in one column, so their tree is a balanced binary
# tree of buffers along the column, a node midway between its two halves, and edges
# longer than 80 um get evenly spaced repeaters. Its root is at the clock port.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xseq_tile"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  lappend tile_pins [list $pin $x $y]
}
set tile_pins [lsort -integer -index 2 $tile_pins]
set ::trunk_x [expr {[lindex $tile_pins 0 1] + [ord::microns_to_dbu 2.0]}]
set ::tile_buffers 0

proc tile_buffer {x y} {
  global block buffer_master tile_buffers
  set inst [odb::dbInst_create $block $buffer_master clkbuf_tile_$tile_buffers]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_tile_$tile_buffers]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  incr tile_buffers
  return $inst
}

# Repeaters from a driver's output net toward a point, returning the net at the point
proc tile_edge {net from_x from_y to_x to_y} {
  global repeater_length
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {($length + $repeater_length - 1) / $repeater_length - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / ($count + 1)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / ($count + 1)}]
    set repeater [tile_buffer $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  return $net
}

# A node drives its two halves, or the partition's pin at a leaf.
proc tile_node {net x y pins} {
  global trunk_x
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] pin pin_x pin_y
    set net [tile_edge $net $x $y $pin_x $pin_y]
    $pin disconnect
    $pin connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set part_y [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2}]
    set edge_net [tile_edge $net $x $y $trunk_x $part_y]
    set node [tile_buffer $trunk_x $part_y]
    [$node findITerm A] connect $edge_net
    tile_node [[$node findITerm Y] getNet] $trunk_x $part_y $part
  }
}

lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] port_box
set port_x [expr {[$port_box xMin] - [ord::microns_to_dbu 3.0]}]
set port_y [$port_box yMin]
set tile_root [tile_buffer $port_x $port_y]
[$tile_root findITerm A] connect $port_net
set tile_net [[$tile_root findITerm Y] getNet]
tile_node $tile_net $port_x $port_y $tile_pins
odb::dbNet_destroy [$block findNet tile_clk_waiting]
legalize_in_regions
utl::info FLW 954 "Built the partitions' clock tree of $::tile_buffers buffers."

# Balance
# The partitions' registers sit their own insertion delay (the view's clock tree path)
# behind their clock pins. The earlier side, the top's registers or the partitions,
# gets buffers between the clock port and its tree until both meet.
# The partitions' tree is mostly wire, whose delay hardly changes from the slow corner
# to the fast one, while a buffer's delay nearly halves. Balancing buffers set side by
# side balanced the slow corner only, and at the fast corner the partitions' registers
# came about 120 ps after the top's, which no hold repair could make up. So each
# balancing stage but the last ones drives a wire as long as a stage of the
# partitions' tree: the stages fold back and forth along the spine.
# Measured on sign-off's extraction of run release-r1, a folded stage took 40 to 52 ps
# at SS and 0.71 to 0.74 times that at FF, and a stage beside the one before 25 ps and
# 0.61 times that. What the top's branch loses more than the partitions' from SS to FF
# is lost from each bank port window (setup at SS plus hold at FF), so every stage but
# the last one or two is folded.
proc tile_insertion {{lib TOP_TILE_SLOW_LIB}} {
  set file [open $::env($lib)]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 951 "No max_clock_tree_path on the partition's clock pin in $::env($lib)."
  }
  return $value
}

# Both sides are measured as the ECO measures them (eco.tcl) and sign-off places the port
# budgets: the top's registers by sign-off's mean clock arrival, the partitions' by the
# mean arrival at their clock pins plus their view's insertion, each arrival the middle
# of its early and late path at SS.
source /opt/signoff/sdc.tcl
proc clock_gap {{corner slow}} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sum 0.0
  set pins [get_pins u_tile*/clk]
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk $corner]}]
  }
  set lib [expr {$corner eq "slow" ? "TOP_TILE_SLOW_LIB" : "TOP_TILE_FAST_LIB"}]
  set tiles [expr {[sta::time_sta_ui [expr {$sum / [llength $pins]}]] + [tile_insertion $lib]}]
  return [list [mean_clock_arrival clk $corner] $tiles]
}

# A buffer between a net and all its loads but the ones kept
proc delay_stage {net keep index} {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_balance_$index]
  set next [odb::dbNet_create $block clk_balance_$index]
  $next setSigType CLOCK
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT" || [[$pin getInst] getName] in $keep} continue
    $pin disconnect
    $pin connect $next
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $next
  return $stage
}

# Clock wires are estimated as M6. With the platform's clock wire (51 ohm/um) the tree
# stage balanced both sides to within 8 ps, and on sign-off's extraction of the routed
# block the top's registers came 55 ps before the partitions' (run release-r1), which
# the ECO closed with three stages beside each other. On that run's tree-stage database
# the estimate puts the top's registers 1.6 ps before the partitions' with the
# platform's wire, 23 ps with M4's, 26 ps with M5's and 33 ps with M6's.
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
lassign [clock_gap] top tiles
utl::info FLW 952 [format "Top registers at %.1f ps, partition registers at %.1f ps before balancing." $top $tiles]
# The top's registers are balanced to TOP_CLOCK_LEAD ps after the partitions' at SS,
# on the extraction of the routed block: the estimate here aims TOP_CLOCK_ESTIMATE_OFFSET
# ps later. The lead leaves the partitions early for their bank responses, to be
# moved later by the ECO's last step (config.mk).
set lead [expr {$::env(TOP_CLOCK_LEAD) + $::env(TOP_CLOCK_ESTIMATE_OFFSET)}]
set side_net $port_net
set keep [expr {$top < $tiles + $lead ? [$tile_root getName] : [list]}]
if {$top >= $tiles + $lead} {
  set side_net $tile_net
}
# Each new stage comes after the earlier ones, between them and the tree. While the
# gap is more than about one folded stage's delay (45 ps), each new stage
# stands one repeater length (80 um) along the spine from the one before, alternately
# away from the port and back; the last few stand beside the one before them. The first
# stands beside the port, which would otherwise drive the first fold's 80 um: at the
# sign-off's port driver that net reached 93 ps of slew at SS.
set fold [expr {min($::repeater_length, [[$block getCoreArea] yMax] - $port_y - [ord::microns_to_dbu 10.0])}]
set stage_x [expr {$port_x - [ord::microns_to_dbu 1.0]}]
set early [expr {$top < $tiles + $lead}]
set folded 0
for {set index 0} {$index < 16 && ($top < $tiles + $lead) == $early && abs($tiles + $lead - $top) > 8.0} {incr index} {
  set stage [delay_stage $side_net $keep $index]
  set side_net [[$stage findITerm Y] getNet]
  set keep {}
  set wire_stage [expr {abs($tiles + $lead - $top) > 45.0}]
  if {$wire_stage && $index > 0} {
    incr folded
  }
  set y [expr {$folded % 2 ? $port_y + $fold : $port_y}]
  $stage setLocation $stage_x $y
  $stage setPlacementStatus PLACED
  set stage_x [expr {$stage_x - [ord::microns_to_dbu 0.54]}]
  lassign [clock_gap] top tiles
}
legalize_in_regions
lassign [clock_gap] top tiles
utl::info FLW 953 [format "Top registers at %.1f ps, partition registers at %.1f ps after $index balancing stages, $folded of them folded." $top $tiles]
lassign [clock_gap fast] top tiles
utl::info FLW 957 [format "At FF: top registers at %.1f ps, partition registers at %.1f ps." $top $tiles]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Port registers off the mean
# Sign-off holds every register at a top port to within 44 ps of the port registers'
# mean arrival. A chain's last flop, at scan_out, sat on a short branch near the root,
# 63 ps early (run top-route-r4). Each ungated port register more than 20 ps off the
# mean moves to the leaf within 30 um whose registers' mean arrival is nearest it.
set held {clk tck rst_n trst_n scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $held} {
    lappend inputs $port
  }
}
proc clock_pin_arrival {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no CLK pin on [get_full_name $cell]"
}
set clk_registers [all_registers -clock clk -cells]
set port_arrivals [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
                [get_fanout -from $inputs -endpoints_only -only_cells -flat]] {
  if {[lsearch -exact $clk_registers $cell] >= 0 &&
      [get_property $cell ref_name] ni {xseq_tile fakeram_256x64}} {
    dict set port_arrivals [sta::sta_to_db_inst $cell] [clock_pin_arrival $cell]
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]
# Candidate nets: the register tree's leaves for a free register, and for a gated one the
# other copies of its gate, which share its enables.
set candidates {}
foreach cell [concat [get_cells clkbuf_leaf_*_clk*] [get_cells -filter "ref_name =~ ICG*" *]] {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"
        && ![string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set out [[$inst findITerm GCLK] getNet]
    set kind "[[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]"
  } else {
    set out [[$inst findITerm Y] getNet]
    set kind free
  }
  lassign [$inst getLocation] x y
  lappend candidates [list $out $kind $x $y [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set moved 0
set reach [ord::microns_to_dbu 30.0]
dict for {inst arrival} $port_arrivals {
  if {abs($arrival - $port_mean) <= 20.0} continue
  set name [$inst getName]
  set pin [$inst findITerm CLK]
  set driver [[[$pin getNet] getFirstOutput] getInst]
  if {[string match "ICG*" [[$driver getMaster] getName]]} {
    set kind "[[$driver findITerm ENA] getNet] [[$driver findITerm SE] getNet]"
  } else {
    set kind free
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach candidate $candidates {
    lassign $candidate net net_kind net_x net_y net_arrival
    if {$net_kind ne $kind || abs($net_x - $x) + abs($net_y - $y) > $reach} continue
    if {$best eq {} || abs($net_arrival - $port_mean) < abs([lindex $best 1] - $port_mean)} {
      set best [list $net $net_arrival]
    }
  }
  if {$best eq {} || abs([lindex $best 1] - $port_mean) > abs($arrival - $port_mean) - 5.0} {
    utl::warn FLW 964 [format "Port register %s is %.1f ps off the mean with no better leaf or gate copy within reach." $name [expr {$arrival - $port_mean}]]
    continue
  }
  $pin disconnect
  $pin connect [lindex $best 0]
  incr moved
  utl::info FLW 962 [format "Port register %s moved from %.1f to about %.1f ps, mean %.1f ps." $name $arrival [lindex $best 1] $port_mean]
}
utl::info FLW 965 "[dict size $port_arrivals] port registers, $moved moved to another leaf or gate copy."
estimate_parasitics -placement

# Every path into a partition needs about 60 ps of hold delay, because the two trees
# share only the clock port. The platform bars the hold buffers (HB*xp67), which give
# that in one cell where BUFx2 needs three.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
legalize_in_regions
check_placement -verbose
