set checkpoint build/flow/7_grt.odb
source flow/lib.tcl

set scan_controls_free 1
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc

# route
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1

# antennas
# A diode placed after routing costs another pass of the router.
if {[repair_antennas_keeping_tree]} {
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/maze.log -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.txt

write_db $flow_dir/8_route.odb

if {![design_is_routed]} {
  error "unrouted nets remain"
}
