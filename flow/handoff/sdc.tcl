source flow/handoff/libraries.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The port budgets count from the register nearest the mean clock arrival, which the
# mode's SDC finds on the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
