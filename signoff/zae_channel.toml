include = "signoff/zae_channel.limits.toml"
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
workload = "test=virus"
