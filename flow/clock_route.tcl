set checkpoint build/flow/6_cts.odb
source flow/lib.tcl
source flow/clock_taps.tcl

# This stage stopped with "Invalid method" after pin access on 8 threads, on
# one tree of the power recovery, and passed on 4.
set_thread_count 4
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set scan_controls_free 1
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc

# Clock moves on global-route parasitics
# This is a stage of its own because repair_design stops with EST-0104 in a
# session in which clock pins have been moved after a global route. Each
# round routes the whole block again, which takes about 6 s.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# critical-net ordering is left off because its estimate on the unfinished
# routes misses almost every pin (EST-0026) after the first route of a session
proc route_all {} {
  global_route -congestion_iterations 50 -allow_congestion -critical_nets_percentage 0
}
pin_access
route_all
estimate_parasitics -global_routing

# leaf balancing on global-route parasitics, as at the tree stage
set balance_before [insertion_table]
set balance_moves {}
for {set round 1} {$round <= 3} {incr round} {
  set spreads [slow_spreads]
  set ::balance_undo {}
  set round_moves [balance_leaves $block 0.08 [expr {400 * $micron}] 60]
  if {![llength $round_moves]} break
  route_all
  estimate_parasitics -global_routing
  if {[spread_widened $spreads [slow_spreads]]} {
    undo_balance
    route_all
    estimate_parasitics -global_routing
    lappend balance_moves "round $round: [llength $round_moves] moves taken back"
    break
  }
  lappend balance_moves {*}$round_moves
}
set balance_after [insertion_table]

# SRAM clock taps on global-route parasitics
# The tree stage aims the taps on placement estimates, which read the
# register arrivals later than extraction does. A tap whose lead is more than
# 0.15 ns off the 1.0 ns aim at slow, or outside 0.35 to 0.65 ns at fast,
# moves to the net nearest both aims on these parasitics, and its nets are
# routed again. The aim counts the delay
# from the old net's driver to the macro's clock pin, gate and wire, once
# more on the new net, and later passes correct what that misses. The first
# pass looks for nets within 600 um of the pin; at the east end of the
# history no net that near is early enough, so later passes look 1.2 mm out.
set lead 1.0
set lead_window 0.15
set fast_lead_aim 0.5
set fast_band_low 0.35
set fast_band_high 0.65
set taps {}
set tap_moves {}
foreach sram [sram_sinks $block] {
  lassign $sram inst inputs clocks moved
  lappend taps [list $inst [pin_registers $inputs] $clocks [[[lindex $moved 0] getNet] getName]]
}
set taps_before [lead_table $taps]
set pass 0
foreach reach_um {600 1200 1200} {
  incr pass
  set reach [expr {$reach_um * $micron}]
  set taps {}
  foreach sram [sram_sinks $block] {
    lassign $sram inst inputs clocks moved
    set registers [pin_registers $inputs]
    set tap [[lindex $moved 0] getNet]
    if {![llength $registers]} {
      lappend taps [list $inst $registers $clocks [$tap getName]]
      continue
    }
    set slow_lead [sram_lead $registers [lindex $clocks 0]]
    set fast_lead [sram_lead $registers [lindex $clocks 0] min]
    if {abs($slow_lead - $lead) > $lead_window || $fast_lead < $fast_band_low || $fast_lead > $fast_band_high} {
      set offset [expr {[pin_arrival [lindex $clocks 0]] - [net_arrival $tap]}]
      set fast_offset [expr {[pin_arrival [lindex $clocks 0] min] - [net_arrival $tap min]}]
      set target [expr {[mean [lmap register $registers {pin_arrival [$register findITerm CLK]}]] - $lead - $offset}]
      set fast_target [expr {[mean [lmap register $registers {pin_arrival [$register findITerm CLK] min}]] - $fast_lead_aim - $fast_offset}]
      set new_tap [best_tap [tree_root $tap] $moved $target $reach $fast_target]
      if {$new_tap ne $tap} {
        foreach iterm $moved {
          $iterm disconnect
          $iterm connect $new_tap
        }
        lappend tap_moves "pass $pass: [$inst getName] [$tap getName] -> [$new_tap getName]"
        set tap $new_tap
      }
    }
    lappend taps [list $inst $registers $clocks [$tap getName]]
  }
  route_all
  estimate_parasitics -global_routing
}

set report [open $report_dir/grt_clock.txt w]
puts $report "clock arrivals before leaf balancing\n$balance_before"
puts $report "leaf balancing moves [llength $balance_moves]\n[join $balance_moves \n]"
puts $report "clock arrivals after leaf balancing\n$balance_after"
puts $report "SRAM leads before\n$taps_before"
puts $report "SRAM tap moves\n[join $tap_moves \n]"
puts $report "SRAM leads after\n[lead_table $taps]"
puts $report [insertion_table]
close $report

# The global routes go, so that the next stage routes every net afresh.
foreach net [$block getNets] {
  $net clearGuides
}
write_db $flow_dir/7_clock.odb
