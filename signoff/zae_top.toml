# The supply feed points follow the floorplan: make top-power-sources writes them from the partition outline
include = ["signoff/zae_top.limits.toml", "signoff/zae_top_sources.toml"]
design = "designs/zae_top.json"

# Eight partitions flat in the GDS and the extraction: give every tool twice its time
patience = 2

[files]
synth = "build/zae_top/results/asap7/zae_top/base/1_2_yosys.v"
odb = "build/zae_top/results/asap7/zae_top/base/6_final.odb"
gds = "build/zae_top/results/asap7/zae_top/base/6_final.gds"

# corrected behavioural model: the shipped one ORs writes into the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the channel partition, hardened once and placed eight times
[[macro]]
name = "zae_channel"
lef = "build/zae_channel/abstract/zae_channel.lef"
gds = "build/zae_channel/results/asap7/zae_channel/base/6_final.gds"
lib = { slow = "build/zae_channel/abstract/zae_channel_slow.lib", typical = "build/zae_channel/abstract/zae_channel_typ.lib", fast = "build/zae_channel/abstract/zae_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Fixed fields of the DRAM write port
[[allow]]
what = "constant_output"
names = ["dram_awlen", "dram_awsize", "dram_awburst", "dram_wstrb"]
reason = "every chunk goes out as one INCR burst of 64 beats of 32 bytes with every byte written, so awlen is always 63, awsize 5, awburst 1 (INCR) and wstrb all ones"

[[allow]]
what = "constant_output"
names = ["dram_awaddr[0]", "dram_awaddr[1]", "dram_awaddr[2]", "dram_awaddr[3]", "dram_awaddr[4]", "dram_awaddr[5]", "dram_awaddr[6]", "dram_awaddr[7]", "dram_awaddr[8]", "dram_awaddr[9]", "dram_awaddr[10]"]
reason = "a chunk's address is {DRAM_BASE, channel, slot, offset[23:11], 11'b0}: chunks are 2 KiB and start on a 2 KiB boundary, so awaddr[10:0] is always 0"

# Only bresp[1] tells a write error
[[allow]]
what = "unread_input"
names = ["dram_bresp[0]"]
reason = "a response with bresp[1] set marks the zone of bid with a write error, and SLVERR and DECERR have the same outcome. The port issues no exclusive access, so EXOKAY never comes and bit 0 decides nothing"

[[mode]]
name = "func"
sdc = ["constraints/zae_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zae_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zae_top_capture.sdc"]

# Resets into their own clocks
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core_sync.meta"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only the zae_sync pair in clk, whose output feeds only the column and top reset registers in clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync.u_ring_sync.meta"]
modes = ["func"]
reason = "ring_rst_n is asynchronous and enters only the zae_sync pair in ring_clk, whose output feeds only the column and top reset registers in ring_clk"

# Resets in scan capture
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset_sync.u_core_sync.meta", "u_reset_sync.u_ring_sync.meta"]
modes = ["capture"]
reason = "test_mode bypasses neither synchronizer and scan_en is 0 in capture, so each reset reaches only the first stage of its own zae_sync pair, as in func"

# Register ring handshake between ring_clk and clk. The ring port registers
# go by their chain_out nets in the netlist.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_root.request", "u_ring_root.ack", "u_ring_root.armed"]
reason = "the request level of the four-phase handshake into clk, and its acknowledge and the clk side's armed level (low while clk is in reset) into ring_clk, each through a zae_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.chain_out_write", "u_ring_root.chain_out_addr", "u_ring_root.chain_out_data"]
reason = "the ring port registers load a request's write bit, address and data only while the handshake is idle on both sides (request low and the synchronized acknowledge low), two ring_clk cycles before the request rises, and hold them until the handshake ends; a ring reset never withdraws a raised request. The clk side reads them only in an access that it starts on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_root.answer_data", "u_ring_root.answer_error"]
reason = "the clk side writes its answer at the edge at which ack rises and changes it only for the next request. The ring side loads the response from it only in the state that it enters on seeing the synchronized ack"

# Scan inputs outside shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel_*.scan_in"]
modes = ["func", "capture"]
reason = "scan_en is 0 in func and capture, so the partitions' scan flops take their functional inputs and nothing captures scan_in. The path stops at the partition pins only because the abstract hides the scan mux, and the partition's own crossing search, with scan_en held at 0, finds no register behind scan_in"

[power]
workload = "test=virus"

# The ring carries one request at a time, and a node sends its response only once its
# handshake is idle again, so a request never finds the node busy. After ring_rst_n the
# clk side drops its acknowledge within three ring cycles, well inside the reset and the
# settle time before the next request.
[[coverage.exclude]]
module = "zae_ring_node"
text = ["end else if (refuse) begin", "if (refuse) begin"]
reason = "refusal of a request that finds the node busy; the one-request rule of the ring and the reset settle time leave the node idle whenever a request arrives"

[[coverage.exclude]]
module = "zae_ring_root"
text = ["default: ;"]
reason = "every top register that a write can change outside the map has its own case item; map writes take the other branch and the rest are refused before this case"
