# Top on the virus run with the supply grid of flow/top rebuilt on a copy of its final database, signal wires kept
# (make ir-trial IR_TRIAL_KEEP_WIRES=1 IR_TRIAL_NAME=top_wired), for the power and ir checks alone. The netlist and
# port loads are those of signoff/zae_top.toml. Each partition copy counts with the 27.96 mW of the partition's own
# virus run, since a database of the trial has no sign-off run of its own to find.
include = ["signoff/zae_top.limits.toml", "signoff/zae_top_sources.toml"]
design = "designs/zae_top.json"
name = "zae_top_grid_trial"
patience = 2

[files]
synth = "build/zae_top/results/asap7/zae_top/base/1_2_yosys.v"
odb = "build/checks/ir_trial/top_wired/grid.odb"
gds = "build/zae_top/results/asap7/zae_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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

[[mode]]
name = "func"
sdc = ["constraints/zae_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zae_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zae_top_capture.sdc"]

[power]
workload = "test=virus"
macro_mw.zae_channel = 27.9647
