include = ["signoff/katydidon.limits.toml", "signoff/katydidon_design.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
