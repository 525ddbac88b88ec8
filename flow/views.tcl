set checkpoint [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/flow/6_final.odb"}]
source flow/lib.tcl
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views/base"}]
file mkdir $views

# abstract, netlist, GDS
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$top.v
file copy -force [file rootname $checkpoint].gds $views/$top.gds

# parasitics
# The kit's rules are nominal, so typ takes them as extracted and slow and
# fast scale the capacitance by 1.12 and 0.88, as sign-off does. Each
# adjust_rc scales the extracted values.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/${top}_typ.spef
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $views/${top}_slow.spef
adjust_rc -gndc_factor 0.88 -cc_factor 0.88
write_spef $views/${top}_fast.spef
