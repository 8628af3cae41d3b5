include = ["signoff/csch.limits.toml", "signoff/csch.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/csch/1_synth.v"
odb = "build/csch/6_final.odb"
gds = "build/csch/6_final.gds"
