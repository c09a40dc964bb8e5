# Top on the sustained workload, for the power and ir checks alone. The database, netlist, extraction and
# port loads are those of signoff/zae_top.toml. Each partition copy counts with the 26.30 mW of the partition's
# own sustained run (signoff/zae_channel_sustained.toml): a run of the power and ir checks alone records no GDS,
# so sign-off cannot find it as the partition's own run.
include = ["signoff/zae_top.limits.toml", "signoff/zae_top_sources.toml"]
design = "designs/zae_top.json"
name = "zae_top_sustained"
patience = 2

[files]
synth = "build/zae_top/results/asap7/zae_top/base/1_2_yosys.v"
odb = "build/zae_top/results/asap7/zae_top/base/6_final.odb"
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
workload = "test=sustained"
macro_mw.zae_channel = 26.3025
