# Before global routing: more of the upper layers for the spine's middle
# Every descriptor link and SRAM read crosses the spine's middle beside SRAM 1, where
# M1 to M4 are blocked, the strip beside it is 10 um wide and only M7 runs over the
# partitions. The upper layers keep a smaller reserve than the platform's 25%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
