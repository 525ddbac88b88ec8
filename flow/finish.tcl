set checkpoint build/flow/8_eco.odb
source flow/lib.tcl

# fill
# Plain filler only, because decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement -verbose} result]} {
  error "illegal placement: $result"
}

# views
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/6_final.v

# GDS
exec klayout -zz -r flow/stream.py -rd def_file=$flow_dir/6_final.def -rd gds_file=$flow_dir/6_final.gds \
  -rd top_name=$top >@ stdout 2>@ stderr
