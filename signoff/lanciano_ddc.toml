include = ["signoff/lanciano_ddc.limits.toml", "signoff/power_sources.toml", "signoff/lanciano_ddc.common.toml", "signoff/lanciano_ddc.decks.toml"]
design = "design.json"
patience = 4

[vars]
database = "build/flow/6_final.odb"

[files]
synth = "build/flow/synth/lanciano_ddc.v"
odb = "$database"
gds = "build/flow/6_final.gds"
