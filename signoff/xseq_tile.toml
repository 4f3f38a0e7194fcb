include = "signoff/xseq_tile.limits.toml"
design = "designs/xseq_tile.json"
patience = 3

# The flow variant whose results are judged: base, or a trial (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/xseq_tile/results/asap7/xseq_tile/$variant/1_2_yosys.v"
odb = "build/xseq_tile/results/asap7/xseq_tile/$variant/6_final.odb"
gds = "build/xseq_tile/results/asap7/xseq_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/xseq_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xseq_tile/shift.sdc"]

# The partition's own port budgets, derived from the top's in the plan (Port
# budgets): the bank port leaves about 190 ps inside the partition, the lanes
# about 277 ps, and the links to the top's flops share the cycle with its channel.
[[timing.port]]
name = ["desc_*", "tile_idle", "status_error", "underrun_count*", "reject_count*",
        "scan_in*", "scan_out*", "scan_en", "test_mode", "bank_*", "lane_*", "clk"]
modes = ["func"]
input_ns = [0.0, 0.561]
output_ns = [0.0, 0.561]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["bank_req_*", "bank_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.671]
output_ns = [0.0, 0.671]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 0.611]

# The slot broadcast and the reset take 350 ps inside the partition and leave the
# top 444 ps.
[[timing.port]]
name = ["slot_count*", "slot_active", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.511]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.973]
output_ns = [0.0, 5.973]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Descriptor bits 127:118 are reserved (Ezhou-XSEQ interface, section Descriptor)
# and never stored. The partition's reset is synchronous, and the bypass that
# test_mode selects sits in the top's reset synchronizer, so the port is not read here.
[[allow]]
what = "unread_input"
names = ["desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "test_mode"]
reason = "reserved descriptor bits 127:118, and test_mode, which only the top's reset synchronizer reads"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, and the RTL ties scan_out low until then"

[power]
workload = "test=workload"
