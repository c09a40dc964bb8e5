# the feed points come from scripts/power_sources.py --partition (make channel-power-sources)
include = ["signoff/zae_channel.limits.toml", "signoff/zae_channel_sources.toml"]
design = "designs/zae_channel.json"

[files]
synth = "build/zae_channel/results/asap7/zae_channel/base/1_2_yosys.v"
odb = "build/zae_channel/results/asap7/zae_channel/base/6_final.odb"
gds = "build/zae_channel/results/asap7/zae_channel/base/6_final.gds"

# corrected behavioural model: the shipped one ORs writes into the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The mode table holds test_mode high in shift and capture, but the partition needs it nowhere: its resets are
# synchronous and its clock gates open on scan_en. The port stays for the top's test controller.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no partition logic reads test_mode: resets are synchronous and the clock gates open on scan_en, so the port only keeps the partition's test interface whole"

[[mode]]
name = "func"
sdc = ["constraints/zae_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zae_channel_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zae_channel_capture.sdc"]

# Crossings between clk and ring_clk, all in the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack_clk", "u_ring_node.ring_req"]
reason = "acknowledge and request of the four-phase handshake, each through a zae_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_hold", "u_ring_node.response_hold"]
reason = "request and response words of the four-phase handshake: each is held from a cycle before its strobe rises until the handshake ends, and the other side takes it in the cycle in which its synchronized req or ack is first seen. The request word loads only while req and the synchronized ack are both low, and a raised req is never withdrawn by ring_rst_n"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the clk side's reset state, taken into ring_clk through a zae_sync pair. Together with ring_rst_n it clears the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.armed"]
reason = "the clk side's armed level, low from its reset until it sees req low, taken into ring_clk through a zae_sync pair. req rises only while the synchronized level is high, and a request that finds it low ends with an error reply"

[power]
workload = "test=virus"

# Port budgets: every partition port is registered inside, so the outside
# takes 40% of the clock period in func and capture and 40% of the 10 ns shift
# and ring periods.
[[timing.port]]
name = ["bc_*", "fl_*", "ev_*", "cpl_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bc_*", "fl_*", "ev_*", "cpl_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The ring carries one request at a time, and a node sends its response only once its
# handshake is idle again, so a request never finds the node busy. After ring_rst_n the
# clk side drops its acknowledge within three ring cycles, well inside the reset and the
# settle time before the next request.
[[coverage.exclude]]
module = "zae_ring_node"
text = ["end else if (refuse) begin", "if (refuse) begin"]
reason = "refusal of a request that finds the node busy; the one-request rule of the ring and the reset settle time leave the node idle whenever a request arrives"
