include = ["signoff/lanciano_ddc.limits.toml", "signoff/power_sources.toml", "signoff/lanciano_ddc.common.toml"]
design = "design.json"
patience = 4

# The kit's extra DRC rules with the main ones, on the GDS that the flow hands
# over. The release configurations leave the extra rules out, so they run
# here, once for each database, with -D flow=build/eco_a/flow or
# -D flow=build/eco_ab/flow for an ECO's.
[vars]
flow = "build/flow"

[files]
synth = "build/flow/synth/lanciano_ddc.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[decks]
extra_rules = true
