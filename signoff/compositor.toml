include = ["signoff/compositor.limits.toml", "signoff/compositor.common.toml"]
design = "design.json"
patience = 4

# A copy of the flow's build folder can be judged with -D flow_build=FOLDER.
[vars]
flow_build = "build/compositor"

[files]
synth = "$flow_build/1_2_yosys.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

