include = "signoff/zae_top.limits.toml"
design = "designs/zae_top.json"

[files]
synth = "build/zae_top/results/asap7/zae_top/base/1_2_yosys.v"
odb = "build/zae_top/results/asap7/zae_top/base/6_final.odb"
gds = "build/zae_top/results/asap7/zae_top/base/6_final.gds"

# corrected behavioural model: the shipped one ORs writes into the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
