set checkpoint build/flow/7_clock.odb
source flow/lib.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set scan_controls_free 1
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc

# SRAM pin diodes
# The SRAM abstracts carry no antenna values, so check_antennas passes nets
# that break the rule in the GDS. A diode goes beside every SRAM input and
# beside every gate input that an SRAM drives. Tie nets are short and get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master net x y} {
  global diodes
  set diode [odb::dbInst_create $block $master sram_diode_$diodes]
  incr diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
        set y [expr {[$outline yMin] - 4 * $micron}]
      } else {
        set y [expr {[$outline yMax] + 1 * $micron}]
      }
      add_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y
      }
    }
  }
}
puts "SRAM pin diodes $diodes"
global_connect
detailed_placement
if {[catch {check_placement -verbose} result]} {
  error "illegal placement: $result"
}

# layers
# Metal2 and Metal3 keep more room back for the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# route
# A congested result is kept for inspection, and the stage then fails at its
# end instead of writing 7_grt.odb.
proc route_overflow {log} {
  set start [string last "Final congestion report:" $log]
  set table [string range $log $start end]
  if {$start < 0 || ![regexp {\nTotal +[^\n]*/ *(\d+)} $table line overflow]} {
    error "no congestion report in the router's output"
  }
  return [list $overflow [string range $table 0 [expr {[string first $line $table] + [string length $line]}]]]
}
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
lassign [route_overflow [utl::teeStringEnd]] overflow table
set report [open $report_dir/grt_overflow.txt w]
puts $report "overflow after first route $overflow"
puts $report $table
close $report
estimate_parasitics -global_routing

utl::redirectFileBegin $report_dir/grt_before_repair.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
utl::redirectFileEnd

# repair
# Cells that move are routed again, the rest keep their routes.
repair_design -cap_margin 20 -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -verbose

# power recovery
# Cells on paths with more than 0.3 ns of setup slack are downsized. The
# margin is kept for the slack that later ECOs need.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -recover_power 100 -setup_margin 0.3 -verbose
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
    dict incr resized "[dict get $masters $name] $master"
  }
}
set report [open $report_dir/grt_recover_power.txt w]
puts $report "from to cells"
dict for {change count} $resized {
  puts $report "$change $count"
}
close $report

repair_timing -hold -hold_margin 0.05 -verbose
set scan_enable_hold [repair_shift_hold 0.05]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# antennas
repair_antennas_keeping_tree -iterations 5 -ratio_margin 30
if {[catch {check_placement -verbose} result]} {
  error "illegal placement: $result"
}
check_antennas -report_file $report_dir/grt_antennas.txt

estimate_parasitics -global_routing
utl::redirectFileBegin $report_dir/grt_timing.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area
puts "scan_en hold at shift $scan_enable_hold"
utl::redirectFileEnd

# shift mode, as sign-off times it
read_constraints constraints/lanciano_ddc_shift.sdc 0 $shift_free_endpoints
utl::redirectFileBegin $report_dir/grt_timing_shift.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
utl::redirectFileEnd

if {$overflow > 0} {
  write_db $flow_dir/7_grt_congested.odb
  error "global route overflow $overflow"
}
write_db $flow_dir/7_grt.odb
