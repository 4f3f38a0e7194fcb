# Ezhou-XSEQ partition (xseq_tile): the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the 26,000-cell estimate
cells = 52000

# 3% per rail at 1.25 times peak power, shared 0.5% partition and 2.5% top;
# sign-off measures at peak power, so each share is divided by 1.25
[limits]
ir_drop_pct = 0.4

# signals on M1 to M6; supply pins on M7 for the top's M8 straps
[routing]
top_layer = "M6"
top_supply_layer = "M7"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# core clock, scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# two 64-bit words every cycle at 1.125 GHz: 1/8 of 1.15 Tb/s
[[goal]]
figure = "bench_lane_gbps"
min = 143.75

# outline at RTL freeze: 2:1 at 58% utilization of the placed area, 58.86 by 117.72 um
[[goal]]
figure = "die_area_um2"
max = 6930
