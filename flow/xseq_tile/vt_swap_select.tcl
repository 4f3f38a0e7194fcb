# The capture registers to swap to SLVT, chosen on the flow's extraction of the routed
# partition (see vt_swap.tcl). Writes their names, one a line, to vt_swap.txt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/vt_swap.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max

set names {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(TILE_VT_SWAP_MARGIN)] {
  set pin [get_property $path endpoint]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  # flip-flops only: clock gates are SLVT already
  if {![regexp {^(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_(L|R)$} $master]} continue
  puts [format "vt swap: %s (%s) ends a path with %.2f ps at SS" [$inst getName] $master \
    [get_property $path slack]]
  lappend names [$inst getName]
}
set handle [open $::env(OBJECTS_DIR)/vt_swap.txt w]
puts $handle [join [lsort -unique $names] "\n"]
close $handle
