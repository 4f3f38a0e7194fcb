# Before global routing: more of the upper layers for the spine's middle
# Every descriptor link and SRAM read crosses the spine's middle beside SRAM 1, where
# M1 to M4 are blocked, the strip beside it is 10 um wide and only M7 runs over the
# partitions. The upper layers keep no reserve: at 10% global routing left about 20
# edges over there (run top-clock-folded).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0

# Slew, capacitance and fanout repair on placement parasitics, in place of the flow's
# repair after global routing: its incremental global routing ran for over 20 minutes
# without an end, three times (runs top-clock-port and top-route). Repeaters on every
# wire over 150 or 250 um put 817 to 1,378 buffers in, and lifting the functional
# mode's case analysis on scan_en and test_mode, so that their nets got buffer trees,
# 202; either way global routing then left about 150 edges over at SRAM 1's pin edge.
# So neither is done here, and the scan enable's net is left as the listed miss of
# run top-route-r2.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
