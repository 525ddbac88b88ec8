set checkpoint build/flow/6_final.odb
source flow/lib.tcl
set views build/views
file mkdir $views

# abstract, netlist, GDS
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$top.v
file copy -force $flow_dir/6_final.gds $views/$top.gds

# parasitics
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/$top.spef

# constraints of the functional mode, with the tree built
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc
write_sdc -no_timestamp $views/${top}_func.sdc
