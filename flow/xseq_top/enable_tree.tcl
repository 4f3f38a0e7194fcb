# Buffer trees of the test enables scan_en and test_mode, after global placement
#
# Sign-off's modes hold both enables constant, and so does the flow's SDC, so the flow's
# port buffering skips them and its repair leaves their nets alone: scan_en reached its
# 2,540 pins (every scan flop, clock gate and partition) on one net with 10.9 ns of
# slew. This builds each enable's tree on the global placement, with each buffer at
# the centre of what it drives, for the legalizer to place:
#   - a leaf buffer for each group of at most enable_leaf_sinks sinks, taken in order of
#     height (the spine is narrow and tall), and one beside each partition's pin;
#   - leaves in stations of at most enable_station_leaves within enable_station_span um
#     of height, each station a trunk buffer;
#   - the trunk buffers chained north and south of the port's buffer, so that no trunk
#     wire is longer than one station pitch (ASAP7's lower metals are resistive: a single
#     290 um wire to partition 0's reset pin routed to 1,021 ps of slew).
# Each buffer joins the placement region at or nearest to its seed location.
# Sourced by scan.tcl after global placement, while each placement region's group
# (made by place.tcl under the region's name) stands.

set ::enable_leaf_sinks 20
set ::enable_station_leaves 6
set ::enable_station_span 40.0
set ::enable_leaf_cell BUFx4f_ASAP7_75t_L
set ::enable_trunk_cell BUFx8_ASAP7_75t_L

proc enable_region_at {block x y} {
  set best {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set d [expr {$dx + $dy}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d [$region getName]]
    }
  }
  return [lindex $best 1]
}

# A buffer of master at (x, y) in dbu, driven by in_net, driving a new net; returns the
# new net.
proc enable_add_buffer {block master name x y in_net} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "enable tree: cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$block findGroup [enable_region_at $block $x $y]] addInst $inst
  set out [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  return $out
}

proc enable_centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 0]}]
    set sy [expr {$sy + [lindex $p 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc build_enable_tree {block port} {
  global enable_leaf_sinks enable_station_leaves enable_station_span
  global enable_leaf_cell enable_trunk_cell
  set db [ord::get_db]
  set leaf_master [$db findMaster $enable_leaf_cell]
  set trunk_master [$db findMaster $enable_trunk_cell]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]

  # sinks with their places: a partition's pin where it is, a cell where it stands
  set partition_sinks {}
  set cell_sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "enable tree: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
      }
      lappend partition_sinks [list $x $y $iterm]
    } else {
      lassign [$inst getLocation] x y
      lappend cell_sinks [list $x $y $iterm]
    }
  }
  set total [expr {[llength $partition_sinks] + [llength $cell_sinks]}]

  # leaves: groups of cells by height, and one beside each partition's pin, in the bay
  # or spine east of it
  set leaves {}
  set cell_sinks [lsort -integer -index 1 $cell_sinks]
  for {set i 0} {$i < [llength $cell_sinks]} {incr i $enable_leaf_sinks} {
    set members [lrange $cell_sinks $i [expr {$i + $enable_leaf_sinks - 1}]]
    lappend leaves [list {*}[enable_centroid $members] [lmap m $members {lindex $m 2}]]
  }
  set column_east [ord::microns_to_dbu 1.0]
  foreach sink $partition_sinks {
    lassign $sink x y iterm
    lappend leaves [list [expr {$x + $column_east}] $y [list $iterm]]
  }

  # stations: leaves in order of height, at most enable_station_leaves and
  # enable_station_span um of height each
  set span [ord::microns_to_dbu $enable_station_span]
  set stations {}
  set current {}
  foreach leaf [lsort -real -index 1 $leaves] {
    if {[llength $current] == $enable_station_leaves ||
        ([llength $current] && [lindex $leaf 1] - [lindex $current 0 1] > $span)} {
      lappend stations $current
      set current {}
    }
    lappend current $leaf
  }
  if {[llength $current]} {
    lappend stations $current
  }

  # the port's buffer, beside the port
  lassign [$bterm getFirstPinLocation] ok px py
  set spine_box [lindex [[$block findRegion spine] getBoundaries] 0]
  set px [expr {min($px, [$spine_box xMax] - [ord::microns_to_dbu 2.0])}]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  set root [enable_add_buffer $block $trunk_master ${port}_tree_port $px $py $net]

  # trunk: each station's buffer drives its leaves and the next station away from the
  # port, north and south
  set north {}
  set south {}
  foreach station $stations {
    set centre [enable_centroid [lmap leaf $station {lrange $leaf 0 1}]]
    if {[lindex $centre 1] >= $py} {
      lappend north [list {*}$centre $station]
    } else {
      lappend south [list {*}$centre $station]
    }
  }
  set south [lsort -real -decreasing -index 1 $south]
  set index 0
  set leaf_index 0
  foreach chain [list $north $south] {
    set feed $root
    foreach entry $chain {
      lassign $entry cx cy station
      set feed [enable_add_buffer $block $trunk_master ${port}_tree_trunk_$index $cx $cy $feed]
      incr index
      foreach leaf $station {
        lassign $leaf lx ly sinks
        set out [enable_add_buffer $block $leaf_master ${port}_tree_leaf_$leaf_index $lx $ly $feed]
        incr leaf_index
        foreach iterm $sinks {
          $iterm connect $out
        }
      }
    }
  }
  utl::info FLW 930 "Enable tree of $port: $total sinks on $leaf_index leaf buffers,\
    $index trunk buffers and a port buffer."
}

foreach port {scan_en test_mode} {
  build_enable_tree [ord::get_db_block] $port
}
