include = "signoff/xseq_top.limits.toml"
design = "design.json"
patience = 4

# The flow variant whose results are judged: eco, the ECO on the flow's final database,
# or another (-D variant=NAME)
[vars]
variant = "eco"

[files]
synth = "build/xseq_top/results/asap7/xseq_top/$variant/1_2_yosys.v"
odb = "build/xseq_top/results/asap7/xseq_top/$variant/6_final.odb"
gds = "build/xseq_top/results/asap7/xseq_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/xseq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xseq_top/shift.sdc"]

# the kit's model ORs writes; this one replaces the word and can hold a bit stuck
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# The partition, hardened once and placed eight times
[[macro]]
name = "xseq_tile"
lef = "build/xseq_tile/results/asap7/xseq_tile/base/xseq_tile.lef"
gds = "build/xseq_tile/results/asap7/xseq_tile/base/6_final.gds"
lib = { slow = "build/xseq_tile/results/asap7/xseq_tile/base/xseq_tile_slow.lib", typical = "build/xseq_tile/results/asap7/xseq_tile/base/xseq_tile_typical.lib", fast = "build/xseq_tile/results/asap7/xseq_tile/base/xseq_tile_fast.lib" }

# Every other port, in both modes: scan data in the functional mode is the loosest
# budget (0.266 ns), and the test port runs on tck with 20 and 10 ns.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["sync_start", "sync_done", "status_error"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed databases, and the RTL ties scan_out low until then"

[power]
workload = "test=workload"

# Crossings between clk and tck, and the asynchronous inputs (see func.sdc)
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.snapshot_done", "u_tap.snapshot_request", "u_tap.start_ack", "u_tap.start_request", "u_tap.status_ack", "u_tap.status_flag"]
reason = "one-bit request and acknowledge levels of the BIST start, the status snapshot and the BIST status, each into a two-flop xseq_sync of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_hold"]
to = ["u_tap.status_tck"]
reason = "the BIST status is held in clk while status_flag moves, and tck loads it only once the synchronized flag differs from status_ack"

[[crossing]]
scheme = "qualified"
from = ["u_tap.snapshot"]
to = ["u_tap.dr_shift"]
reason = "the status snapshot is held in clk after snapshot_done moves, and the STATUS data register captures it only while the synchronized snapshot_done equals the request (snapshot_ready)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.sync_first", "u_reset_sync.sync_second"]
reason = "the core reset asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the test access port asynchronously and is released while tck is stopped, so no flop of the port loads near the release"
