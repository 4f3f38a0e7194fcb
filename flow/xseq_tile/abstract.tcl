# Hand-off views of xseq_tile from the final database: the abstract LEF, and the Liberty
# view of the one corner loaded (CORNERS), each corner in a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc flow/xseq_tile/views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model counts a source latency into the model
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/xseq_tile_$corner.lib
# The top's floorplan follows the LEF, so an unchanged LEF keeps its file and date.
set lef $::env(RESULTS_DIR)/xseq_tile.lef
write_abstract_lef -bloat_occupied_layers $lef.new
if {[file exists $lef] && [exec cat $lef] eq [exec cat $lef.new]} {
  file delete $lef.new
} else {
  file rename -force $lef.new $lef
}
