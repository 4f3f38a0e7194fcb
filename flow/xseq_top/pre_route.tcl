# Before global routing: more of the upper layers for the spine's middle
# Every descriptor link and SRAM read crosses the spine's middle beside SRAM 1, where
# M1 to M4 are blocked, the strip beside it is 10 um wide and only M7 runs over the
# partitions. The upper layers keep no reserve: at 10% global routing left about 20
# edges over there (run top-clock-folded).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0

# Slew, capacitance and fanout repair on placement parasitics, ahead of the flow's own
# repair after global routing: with a few gcell edges over around SRAM 1, the flow's
# incremental global routing after its repair ran for over 20 minutes without an end,
# twice (run top-clock-port). The repair here leaves that one less to do.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
