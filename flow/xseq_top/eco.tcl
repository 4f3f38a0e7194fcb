# ECO on the routed top: clock balance, slew and timing repair on extracted parasitics
#
# The flow balances the partitions' clock branch against the top's tree and repairs
# timing on estimated wires. Extracted as sign-off extracts them, the top's registers
# came 48 ps ahead of the partitions' at SS where the estimate had them 19 ps after,
# hold into the partitions missed by 27 ps at FF, and 52 drivers were over the slew
# limit that repair had not seen (run top-route-r6). This stage extracts the routed
# database with the same rules, moves the top's tree to its place against the
# partitions, repairs slew, setup and hold, and routes the block again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source flow/xseq_top/regions.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
set block [ord::get_db_block]

source flow/xseq_top/extract.tcl
extract_as_signoff $::env(RESULTS_DIR)/6_eco_in.spef
report_state "extracted"

# Only new and resized cells may move: every other cell is locked while they are
# legalized.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# clock balance
# The partitions' registers sit their timing view's clock tree path behind their clock
# pins. Short buffer stages at the root of the earlier side set the top's registers
# after them, as in the tree stage.
proc tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 970 "No max_clock_tree_path on the partition's clock pin in $lib."
  }
  return $value
}
set insertion [dict create slow [tile_insertion $::env(TOP_TILE_SLOW_LIB)] fast [tile_insertion $::env(TOP_TILE_FAST_LIB)]]

proc tile_arrival {corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set pins [get_pins u_tile*/clk]
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk $corner]}]
  }
  return [expr {[sta::time_sta_ui [expr {$sum / [llength $pins]}]] + [dict get $::insertion $corner]}]
}

# The earlier side gets a stage while the top's registers stand more than 12 ps from
# TOP_CLOCK_LEAD ps after the partitions' at SS. A short stage slows 1.8 times from FF
# to SS and the partitions' branch 1.3 times, so the corners can't both be met by the
# stages: held 8 ps after the partitions at FF too, the top stood 27 ps after them at
# SS and bank responses into partition 4 missed setup (run top-eco-2). Hold into the
# partitions at FF is mended path by path below.
proc next_stage {} {
  set slow [expr {[tile_arrival slow] + $::env(TOP_CLOCK_LEAD) - [mean_clock_arrival clk slow]}]
  if {$slow > 12.0} {
    return top
  } elseif {$slow < -12.0} {
    return tiles
  }
  return {}
}

set stages 0
utl::info FLW 971 [format "Partitions' registers at %.1f ps at SS and %.1f ps at FF, top's at %.1f and %.1f ps." \
  [tile_arrival slow] [tile_arrival fast] [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
# The top's side ends at the last balancing stage that follows the clock port, or at the
# register tree's root where the tree stage put its stages on the partitions' side.
set top_root clkbuf_register_0
set net [[$block findBTerm clk] getNet]
while 1 {
  set next {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT" && [string match clkbuf_balance_* [[$pin getInst] getName]]} {
      set next [$pin getInst]
    }
  }
  if {$next eq {}} break
  set top_root [$next getName]
  set net [[$next findITerm Y] getNet]
}
if {[$block findInst $top_root] eq "NULL"} {
  utl::error FLW 975 "No top-side clock root $top_root."
}
set tile_root clkbuf_tile_0
while {[set side [next_stage]] ne {} && $stages < 8} {
  set driver [$block findInst [expr {$side eq "top" ? $top_root : $tile_root}]]
  set net [[$driver findITerm Y] getNet]
  set stage [odb::dbInst_create $block [$driver getMaster] clkbuf_balance_eco_$stages]
  set next [odb::dbNet_create $block clk_balance_eco_$stages]
  $next setSigType CLOCK
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      $pin disconnect
      $pin connect $next
    }
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $next
  lassign [$driver getLocation] x y
  $stage setLocation [expr {$x - [ord::microns_to_dbu 0.54]}] $y
  $stage setPlacementStatus PLACED
  if {$side eq "top"} {
    set top_root [$stage getName]
  }
  incr stages
}
utl::info FLW 972 [format "%d balancing stages added; partitions' registers at %.1f ps at SS and %.1f ps at FF, top's at %.1f and %.1f ps." \
  $stages [tile_arrival slow] [tile_arrival fast] [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# The port budgets follow the tree's mean arrival, so the SDC is read again.
read_sdc $::env(TOP_SDC_FILE)
report_state "balanced"

# repair
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose -slew_margin 10 -cap_margin 10
# Paths out of the partitions are repaired with 40 ps to spare: a late derate of 1.17,
# not 1.05, on the partitions' own delays (clock to output, about 350 ps at SS). The last step
# (eco_skew.tcl) clocks the partitions later for their bank responses, and on run
# release-r1 the one path that stopped it was the partitions' tile_idle through the
# spine to the slot timer: partitions 0 and 6 kept 33.6 and 40.5 ps of setup there
# before that step and -7.8 and -0.7 ps after it, with their bank windows at -6.3 and
# -5.3 ps. The eight tile_active registers were the only ends within 60 ps of setup
# from a partition at SS.
set_timing_derate -late -cell_delay 1.17 [get_cells u_tile*]
repair_timing -setup -setup_margin 10 -verbose
unset_timing_derate
read_sdc $::env(TOP_SDC_FILE)

# The hold buffers serve hold repair alone. Allowed from the start, repair_design took
# an HB1xp67 for the one long net that it buffered, the reset into partition 7, which
# then reached the pin with 184 ps of slew and missed setup by 52 ps (run release-r2).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -verbose

# Hold misses that repair leaves (RSZ-0064) get a delay cell ahead of their endpoint
# where setup at SS has room for it. Repair left bank responses into partition 1 at
# -2.7 ps at FF with 61 ps of setup slack at SS (run top-eco-1).
# The delay cell drives weakly: at a partition's pin it gave up to 27.5 ps of slew
# against the view's 20 ps budget (135 pins, run top-eco-4). So at a partition's pin
# it goes ahead of the pin's driver, where that driver has no other load.
set mended 0
set ahead 0
set endpoints [lmap path [find_timing_paths -path_delay min -corner fast -slack_max 6.0 \
                          -group_path_count 10000 -endpoint_path_count 1] {get_property $path endpoint}]
foreach pin $endpoints {
  set setup [find_timing_paths -path_delay max -corner slow -to $pin]
  if {[llength $setup] == 0 || [get_property [lindex $setup 0] slack] < 40.0} continue
  set load $pin
  set inst [$block findInst [string map {\\ {}} [file dirname [get_full_name $pin]]]]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq "xseq_tile"} {
    set points [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0] points]
    if {[llength $points] >= 3} {
      set input [get_property [lindex $points end-2] pin]
      set output [get_property [lindex $points end-1] pin]
      if {![get_property $input is_port] && [llength [get_pins -of_objects [get_nets -of_objects $output]]] == 2} {
        set load $input
        incr ahead
      }
    }
  }
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load \
    -buffer_name hold_eco_$mended -net_name hold_eco_${mended}_net
  incr mended
}
utl::info FLW 989 "$ahead of them at partitions' pins ahead of the pin's driver."
utl::info FLW 974 "$mended hold endpoints given a delay cell."
report_state "repaired"

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
regions_restore
detailed_placement
regions_release
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing
# The detailed router does not keep a routed net's wires: started on the routed
# database with new guides for the changed nets, it met 516,000 violations at 70% of
# its first pass (run top-eco-1). So every signal net is routed again on fresh guides,
# as in the flow. The margins of the repair above stand for the change in extraction
# that this brings.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 973 "[llength $changed] cells new or resized, $rerouted nets routed again."
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
