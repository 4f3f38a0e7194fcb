# Port buffers and placement regions of xseq_top, ahead of global placement

set block [ord::get_db_block]

# port buffers
# The flow applies its dont-use list only after this hook, so we apply it first.
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports

# Each port buffer joins the region beside its port: bank ports the west channel, lanes
# and partition scan ports the bay or the spine beside them, the spine's own ports the
# spine. Every other cell of
# the top joins the spine.
foreach region [$block getRegions] {
  set group([$region getName]) [odb::dbGroup_create $region [$region getName]]
}
set spine_box [lindex [[$block findRegion spine] getBoundaries] 0]

# The global placer counts only its own group's fixed cells inside a region, so without
# the SRAMs in the spine's group it took their 2,809 um2 for free space, put cells on
# them, and the legalizer piled those into the 10.6 um strip beside them: 130% in
# places beside SRAM 1, where the detailed router then met 15,500 of its 23,400
# violations (run top-route-r3). With the SRAMs in the group, the placer sees the
# strip and the gaps between them as all there is.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $group(spine) addInst $inst
  }
}
set buffers 0
foreach bterm [$block getBTerms] {
  set side spine
  if {[string match bank_* [$bterm getName]]} {
    set side west_channel
  } elseif {[regexp {^(lane|scan_in|scan_out)} [$bterm getName]]} {
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$pin yMin] < [$spine_box yMin]} {
      set side south_bay
    } elseif {[$pin yMin] > [$spine_box yMax]} {
      set side north_bay
    }
  }
  set net [$bterm getNet]
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]]} {
      $group($side) addInst $inst
      incr buffers
    }
  }
}
set logic 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[$inst getGroup] eq "NULL" && [string match CORE* $type] && $type ne "CORE_WELLTAP"} {
    $group(spine) addInst $inst
    incr logic
  }
}
puts "Regions: $buffers port buffers beside their ports, $logic cells in the spine"
