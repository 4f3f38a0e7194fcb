# Before the clock tree: clock wire parasitics, clock gates split by location, and the
# SRAMs' clock pins held off the tree

# The platform estimates clock wires at 51 ohm/um, while M4 to M7, where the tree is
# routed, have 12 to 20 ohm/um. M5 stands for them.
set_wire_rc -clock -layer M5

source flow/lib/clock_gates.tcl
source flow/xseq_top/regions.tcl
split_clock_gates $::env(TOP_CLOCK_GATE_SINKS) $::env(TOP_CLOCK_GATE_CELL)

# Gate copies by span
# A copy of 16 registers can still reach far where its registers follow port data along
# the spine: one copy of the snapshot gate had registers 35 um above and 45 um below it,
# and reached three of them with 61.8 ps of clock slew at TT, over sign-off's 60 (run
# top-eco-3). A copy whose registers spread over more than TOP_CLOCK_GATE_SPAN um in
# either direction is halved across its wider side until none does.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc span_groups {iterms span} {
  lassign [sink_span $iterms] width height
  if {[llength $iterms] < 2 || max($width, $height) <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [span_groups [lrange $sorted $half end] $span]]
}

set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(TOP_CLOCK_GATE_SPAN)]
set wide_copies 0
foreach gate [$block getInsts] {
  if {![string match "ICG*" [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue
  set groups [span_groups $sinks $span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_w$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_w$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr wide_copies
    }
    $copy setLocation {*}[clock_gate_center $group]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 966 "Added $wide_copies gate copies so that no copy's registers spread over $::env(TOP_CLOCK_GATE_SPAN) um."

# Test enables of the gate copies
# A gate's copies take their enables from the gate's own nets, so the enable tree's leaf
# that fed a split gate now reaches across the spine: on the snapshot gate's 14 copies
# SE saw 692 ps of slew (run top-route-r4). Each leaf's sinks are grouped again by
# height, as the tree groups them, and each group after the first gets a leaf of its own
# on the nearest trunk buffer. Fed from the first leaf's trunk, four such leaves saw up
# to 486 ps (run top-route-r5).
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_span [ord::microns_to_dbu 40.0]
set trunks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(\w+)_tree_(trunk_\d+|port)$} [$inst getName] -> port]} {
    lassign [$inst getLocation] x y
    dict lappend trunks $port [list [[$inst findITerm Y] getNet] $x $y]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+)_tree_leaf_\d+$} [$inst getName] -> port]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set groups {}
  set current {}
  foreach sink [lsort -integer -index 1 $sinks] {
    if {[llength $current] == 20 ||
        ([llength $current] && [lindex $sink 1] - [lindex $current 0 1] > $leaf_span)} {
      lappend groups $current
      set current {}
    }
    lappend current $sink
  }
  lappend groups $current
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_split_$added"
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set feed {}
    foreach trunk [dict get $trunks $port] {
      lassign $trunk trunk_net trunk_x trunk_y
      set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
      if {$feed eq {} || $distance < [lindex $feed 1]} {
        set feed [list $trunk_net $distance]
      }
    }
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$leaf findITerm A] connect [lindex $feed 0]
    [$leaf findITerm Y] connect $net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    incr added
  }
}
utl::info FLW 961 "Gave $added groups of enable sinks behind split clock gates a leaf buffer of their own."
legalize_in_regions

# The tree builder puts SRAMs and partitions on one macro tree, which clocks the SRAMs
# far from the registers they talk to and the partitions' registers far from the top's.
# Their clock pins wait on nets of their own: the SRAMs join the register tree and the
# partitions get a tree of their own once the register tree is built (clock.tcl).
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
