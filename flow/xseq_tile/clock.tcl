# After the clock tree: port budgets against the tree's mean arrival, then repair

source flow/lib/clock_gates.tcl
buffer_branch_registers BUFx4f_ASAP7_75t_L
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
