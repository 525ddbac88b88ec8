set checkpoint build/flow/8_eco.odb
source flow/lib.tcl

# fill, views and GDS (flow/lib.tcl)
write_final_outputs
