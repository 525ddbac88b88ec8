include = ["signoff/lanciano_ddc.limits.toml", "signoff/power_sources.toml", "signoff/lanciano_ddc.common.toml", "signoff/lanciano_ddc.decks.toml"]
design = "build/eco_ab/design.json"
patience = 4

[files]
synth = "build/eco_ab/synth/lanciano_ddc.v"
odb = "build/eco_ab/flow/6_final.odb"
gds = "build/eco_ab/flow/6_final.gds"

[frozen]
start = "build/eco_a/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

[[extra_bench]]
top = "lanciano_ddc_tb"
files = ["build/eco_ab/src/tb/lanciano_ddc_tb_pkg.sv", "build/eco_ab/src/tb/lanciano_ddc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=persistence", "+test=rounding"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
