include = ["signoff/lanciano_ddc.limits.toml", "signoff/power_sources.toml", "signoff/lanciano_ddc.common.toml", "signoff/lanciano_ddc.decks.toml"]
design = "build/eco_a/design.json"
patience = 4

[files]
synth = "build/eco_a/synth/lanciano_ddc.v"
odb = "build/eco_a/flow/6_final.odb"
gds = "build/eco_a/flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_control.*persistence*", "u_trigger.persistence*", "u_trigger.violation_count*"]
reason = "the 14 new flops of trigger persistence (the field, its broadcast and bus stages, its copy in the trigger and the violation count) join existing clock leaves of the base tree"

[[extra_bench]]
top = "lanciano_ddc_tb"
files = ["build/eco_a/src/tb/lanciano_ddc_tb_pkg.sv", "build/eco_a/src/tb/lanciano_ddc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=persistence"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
