set checkpoint build/flow/5_dpl.odb
source flow/lib.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set scan_controls_free 1
read_constraints constraints/lanciano_ddc_func.sdc

# SRAM clock pins
# The SRAM clock pins leave the net before the tree is built and join it
# afterwards a few levels up, so that they lead their pin registers. Left on
# the net, they get a macro tree of their own with no fixed relation to the
# registers. A table SRAM behind a clock gate of its own is moved by the gate's
# clock pin instead. They stay off the tree while the arrivals are measured,
# because on the port net they would slow the whole tree.
source flow/clock_taps.tcl
set srams {}
foreach sram [sram_sinks $block] {
  lassign $sram inst inputs clocks moved
  lappend srams [list $inst $inputs $clocks $moved [[[lindex $moved 0] getNet] getName]]
  foreach iterm $moved {
    $iterm disconnect
  }
}

# clock tree
# The fanout limit of 8 binds clocks too. Leaves take at most 6 sinks, so
# that a flop added by an ECO can join an existing leaf near it. Left to
# itself the builder uses sg13g2_buf_16 throughout, which puts a third of the
# block's power in the tree. A leaf of 6 sinks within 60 um is driven by
# sg13g2_buf_4. Leaves of sg13g2_buf_2, or branches of sg13g2_buf_8, save
# another 2 to 5 mW, but their slow edges cost 0.4 ns of setup at clk and ten
# times the hold buffers, and the SRAM taps then widen the skew.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf balancing
# On this 5:1 strip the builder leaves some upper-level nets over 1 mm long
# in the east half of the register tree, and the leaves at their far ends
# arrive up to 0.9 ns after the others. Gated branches add up to 0.3 ns.
# Leaves and gates that are off the mean move to nets in reach, a few at a
# time, with new estimates after each round.
puts "clock arrivals before balancing\n[insertion_table]"
set balance_moves {}
for {set round 1} {$round <= 6} {incr round} {
  set spreads [slow_spreads]
  set ::balance_undo {}
  set moves [balance_leaves $block 0.08 [expr {400 * $micron}] 60]
  estimate_parasitics -placement
  if {[spread_widened $spreads [slow_spreads]]} {
    undo_balance
    estimate_parasitics -placement
    puts "balancing round $round: [llength $moves] moves taken back\n[insertion_table]"
    break
  }
  lappend balance_moves {*}$moves
  puts "balancing round $round: [llength $moves] moves\n[insertion_table]"
  if {![llength $moves]} break
}

# SRAM clock taps
# Each moving pin goes to the buffered net below its old root whose arrival is
# nearest to the lead ahead of its pin registers' mean. At the west end no
# net in reach may be that early, so the lead there falls short and hold
# repair makes up the rest. Nets behind a clock gate are not candidates. The
# taps are aimed again at global route, on its parasitics.
set lead 1.0
set reach [expr {600 * $micron}]
set taps {}
foreach sram $srams {
  lassign $sram inst inputs clocks moved root
  set registers [pin_registers $inputs]
  set tap [$block findNet $root]
  if {[llength $registers]} {
    set offset 0.0
    if {$moved ne $clocks} {
      [lindex $moved 0] connect $tap
      set offset [expr {[pin_arrival [lindex $clocks 0]] - [pin_arrival [lindex $moved 0]]}]
      [lindex $moved 0] disconnect
    }
    set arrivals [lmap register $registers {pin_arrival [$register findITerm CLK]}]
    set target [expr {[mean $arrivals] - $lead - $offset}]
    set tap [best_tap $tap $moved $target $reach]
  }
  foreach iterm $moved {
    $iterm connect $tap
  }
  lappend taps [list $inst $registers $clocks [$tap getName]]
}

# The SDC is read again now that every sink is on the tree, and sets
# propagated clocks and the port budgets against the tree's mean arrival.
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc
estimate_parasitics -placement

puts [lead_table $taps]

puts [insertion_table]

utl::redirectFileBegin $report_dir/cts_tree.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
utl::redirectFileEnd

# timing repair
# Setup is repaired at the slow corner and hold at both, with a small hold
# margin for the extraction that follows routing.
repair_timing -setup -verbose
array set existing {}
foreach inst [$block getInsts] {
  set existing([$inst getName]) 1
}
repair_timing -hold -hold_margin 0.03 -verbose

# shift-mode hold (flow/lib.tcl)
set scan_enable_hold [repair_shift_hold 0.03]

# hold cells at the SRAM inputs
set sram_inputs {}
foreach sram $srams {
  lappend sram_inputs {*}[lindex $sram 1]
}
set hold_cells 0
foreach cell [get_fanin -to [get_pins $sram_inputs] -only_cells -flat] {
  if {![info exists existing([get_full_name $cell])] && ![info exists existing([[sta::sta_to_db_inst $cell] getName])]} {
    incr hold_cells
  }
}

# legalize
detailed_placement
if {[catch {check_placement -verbose} result]} {
  error "illegal placement: $result"
}
estimate_parasitics -placement

utl::redirectFileBegin $report_dir/cts_timing.txt
puts "hold cells at SRAM inputs $hold_cells"
puts "leaf balancing moves [llength $balance_moves]"
puts "scan_en hold at shift $scan_enable_hold"
puts [lead_table $taps]
puts [insertion_table]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
utl::redirectFileEnd

write_db $flow_dir/6_cts.odb
