# Clock gates split by location ahead of the clock tree
#
# A gate that clocks a hundred registers across the block needs a tree of its own below
# it, so its clock pin must be clocked that much earlier than the registers, and its
# enable loses the difference. Each gate is copied until every copy clocks at most
# limit registers that lie close together, and every copy is placed among its registers.
# The copies share the gate's clock, enable and test enable, so the function is unchanged.

proc clock_gate_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Halves along the wider side of the group, until each has at most limit sinks
proc clock_gate_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]

  # The first half takes a whole number of groups, so that the groups come out even.
  set groups [expr {([llength $iterms] + $limit - 1) / $limit}]
  set first [expr {(($groups + 1) / 2) * [llength $iterms] / $groups}]
  return [concat [clock_gate_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [clock_gate_groups [lrange $sorted $first end] $limit]]
}

proc split_clock_gates {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "No clock gate cell $master_name in the libraries."
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set copies 0
  foreach gate $gates {
    $gate swapMaster $master
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    set groups [clock_gate_groups $sinks $limit]

    # The gate keeps the first group, and each other group gets a copy on a net of its own.
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      $copy setLocation {*}[clock_gate_center $group]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 941 "Split [llength $gates] clock gates into [expr {[llength $gates] + $copies}] of at most $limit registers each, on $master_name."
}

# Registers that the tree builder left on a branch net among its buffers get a buffer
# of their own, so that their clock slew is that of a leaf.
proc buffer_branch_registers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [[$iterm getInst] getMaster]
      if {[string match "BUF*" [$sink getName]] || [string match "ICG*" [$sink getName]]} {
        incr buffers
      } elseif {[$sink isSequential]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0} continue
    foreach iterm $registers {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $master "clkbuf_branch_$moved"]
      set leaf [odb::dbNet_create $block "clknet_branch_$moved"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 942 "Gave $moved registers on branch nets a leaf buffer of their own."
}
