# Ezhou-XSEQ top (xseq_top): the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the 16,000-cell estimate
cells = 32000

# 3% per rail at 1.25 times peak power, shared 0.5% partition and 2.5% top;
# sign-off measures at peak power, so each share is divided by 1.25
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# test clock, asynchronous to the core clock in both modes
[[timing.clock]]
name = "tck"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

# bank port: the tile memory's decode and access take the rest of the cycle
[[timing.port]]
name = ["bank_req_*"]
modes = ["func"]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["bank_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.578]

# exchange lanes
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# exchange ingress
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# sixteen 64-bit words every cycle at 1.125 GHz: 1.15 Tb/s
[[goal]]
figure = "bench_lane_gbps"
min = 1150

# outline at RTL freeze: the column of eight partitions with 2.28 um channels, the west
# port channel, the spine at 54% utilization and the east port strip, 91.584 by 962.496 um
[[goal]]
figure = "die_area_um2"
max = 88150
