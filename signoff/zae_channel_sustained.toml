# Channel partition on the sustained workload, for the power and ir checks alone. The database, netlist,
# extraction and port loads are those of signoff/zae_channel.toml, so only the workload differs from it.
include = ["signoff/zae_channel.limits.toml", "signoff/zae_channel_sources.toml"]
design = "designs/zae_channel.json"
name = "zae_channel_sustained"

[files]
synth = "build/zae_channel/results/asap7/zae_channel/base/1_2_yosys.v"
odb = "build/zae_channel/results/asap7/zae_channel/base/6_final.odb"
gds = "build/zae_channel/results/asap7/zae_channel/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/zae_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zae_channel_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zae_channel_capture.sdc"]

[power]
workload = "test=sustained"

# Port drivers and loads as in signoff/zae_channel.toml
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
