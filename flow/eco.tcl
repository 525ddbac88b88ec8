set checkpoint [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/flow/8_route.odb"}]
source flow/lib.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(ECO_OUT)]} {
  set flow_dir $::env(ECO_OUT)
  set report_dir $flow_dir
  file mkdir $flow_dir
}

set scan_controls_free 1
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc

# Post-route ECO
# The routed database is extracted with the kit's OpenRCX rules and the cut
# resistances of its technology LEF. Three kinds of miss found on the
# extracted routing are mended here, before fill:
# - register clock pins whose slew at the slow corner is over 150 ps get a
#   buffer of their own next to them (the tree builder left a few flops on
#   long upper-level nets);
# - capacitance and slew limits (repair_design), among them the SRAM read
#   data pins, whose Liberty limit is 64 fF;
# - hold at the fast corner (repair_timing -hold), which the repair at
#   global route judged on estimated wires.
# Only new and resized cells move; every net whose pins changed is routed
# again, the other wires stay.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global rules flow_dir
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/$name.spef

  # The rules are nominal only. Sign-off scales their capacitance by 1.12 at
  # the slow corner and by 0.88 at the fast one, and so does this stage.
  # Each adjust_rc scales the extracted values, not the last adjusted ones.
  adjust_rc -gndc_factor 1.12 -cc_factor 1.12
  write_spef $flow_dir/${name}_slow.spef
  adjust_rc -gndc_factor 0.88 -cc_factor 0.88
  write_spef $flow_dir/${name}_fast.spef
  read_spef -corner slow $flow_dir/${name}_slow.spef
  read_spef -corner fast $flow_dir/${name}_fast.spef
}

set clock_slew_limit 0.150
proc clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew $pin] }
  }
  return $over
}

proc sram_output_loads {} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      utl::redirectStringBegin
      report_net -digits 5 [[$iterm getNet] getName]
      set text [utl::redirectStringEnd]
      if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text line low dash high]} {
        error "no total capacitance for [$iterm getName]"
      }
      lappend loads [list [$iterm getName] [expr {max($low, $high eq "" ? 0 : $high) * 1000.0}]]
    }
  }
  return [lsort -real -decreasing -index 1 $loads]
}

proc summary {title} {
  global clock_slew_limit
  set lines [list "== $title"]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst 1e9
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $end slack])}]
      }
      lappend lines "$check WNS $corner [format %.3f $worst]"
    }
  }
  set hold_misses 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0.0] {
    incr hold_misses
  }
  lappend lines "hold endpoints below 0 $hold_misses"
  lappend lines "capacitance violations [sta::max_capacitance_violation_count]"
  lappend lines "slew violations [sta::max_slew_violation_count]"
  lappend lines "SRAM output pins, ten largest loads at slow (fF)"
  foreach entry [lrange [sram_output_loads] 0 9] {
    lappend lines [format "  %-64s %6.2f" {*}$entry]
  }
  set over [clock_pins_over $clock_slew_limit]
  lappend lines "clock pins over [expr {int($clock_slew_limit * 1000)}] ps at slow [llength $over]"
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lappend lines "  [lindex $entry 0] [format %.1f [expr {[lindex $entry 1] * 1000}]] ps"
  }
  return [join $lines \n]
}

extract 8_eco_before
set before [summary "routed, before the ECO"]
puts $before

# snapshot
array set master_of {}
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental

# clock pin slew
# Loads on one net that are within 40 um of each other share a buffer.
set clock_buffers 0
set groups {}
foreach entry [clock_pins_over $clock_slew_limit] {
  set iterm [sta::sta_to_db_pin [lindex $entry 2]]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] group_net gx gy pins
    if {$group_net eq [$net getName] && abs($gx - $x) + abs($gy - $y) < 40 * $micron} {
      lset groups $i [list $group_net $gx $gy [concat $pins [list [lindex $entry 2]]]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend groups [list [$net getName] $x $y [list [lindex $entry 2]]] }
}
foreach group $groups {
  lassign $group net x y pins
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
  incr clock_buffers
}
puts "clock pin buffers $clock_buffers"

# gated branches and SRAM leads on the extracted routing
# The clock stage balances on global-route parasitics. On the extracted
# routing of the first layout of 9f3c3d2 the registers behind the overlap
# buffer's clock gate (1,871 of them, the trigger_clk tree) arrived 0.61 ns
# ahead of the ungated registers at slow, which put the clk skew at 1.01 ns
# and three SRAM leads under their band. A branch that is more than 0.15 ns
# early gets delay cells at its gate's output, one at a time and measured,
# until its mean is no longer early. An SRAM whose lead then lies above 1.2 ns
# at slow gets delay cells at its clock pins while its fast lead stays at
# 0.35 ns or more.
proc clock_pin_registers {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin }
  }
  return $pins
}
proc branch_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { return $inst }
    set input "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
proc mean_arrival {pins type} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_${type}_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
proc add_delay_cell {net_name index} {
  global block micron
  set net [$block findNet $net_name]
  set loads {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads [get_pins [$iterm getName]] }
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $loads \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_clkdelay_$index -net_name eco_clkdelaynet_$index
  # insert_buffer may add a number to the names given
  return [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
}

set branches {}
foreach pin [clock_pin_registers] {
  set gate [branch_gate [sta::sta_to_db_pin $pin]]
  dict lappend branches [expr {$gate eq "" ? "" : [$gate getName]}] $pin
}
set ungated_mean [mean_arrival [dict get $branches ""] max]
set clock_delays 0
dict for {gate pins} $branches {
  if {$gate eq "" || [mean_arrival $pins max] > $ungated_mean - 0.15} continue
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  set before_delay [mean_arrival $pins max]
  while {[mean_arrival $pins max] < $ungated_mean && $clock_delays < 40} {
    set net [add_delay_cell [$net getName] $clock_delays]
    incr clock_delays
  }
  puts [format "gated branch %s: %d registers, mean %.3f to %.3f ns against %.3f" $gate [llength $pins] \
    $before_delay [mean_arrival $pins max] $ungated_mean]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match *BIST* $name] || [string match *DLY* $name]} continue
    if {[string match *_CLK $name]} {
      lappend clock_pins $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set register [sta::sta_to_db_inst $cell]
    if {[[$register getMaster] isBlock] || [$register findITerm CLK] eq "NULL"} continue
    lappend registers [get_pins [$register getName]/CLK]
  }
  if {![llength $registers] || ![llength $clock_pins]} continue
  set clock_pin [get_pins [[$inst findITerm A_CLK] getName]]
  set lead_slow [expr {[mean_arrival $registers max] - [get_property $clock_pin arrival_max_rise]}]
  set lead_fast [expr {[mean_arrival $registers min] - [get_property $clock_pin arrival_min_rise]}]
  puts [format "SRAM lead %s %.3f and %.3f ns" [$inst getName] $lead_slow $lead_fast]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set loads {}
  foreach iterm $clock_pins {
    if {[$iterm getNet] eq $clock_net} { lappend loads [get_pins [$iterm getName]] }
  }
  set box [[$inst findITerm A_CLK] getBBox]
  while {$lead_slow > 1.2 && $clock_delays < 40} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $loads \
      -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]] \
      -buffer_name eco_clkdelay_$clock_delays -net_name eco_clkdelaynet_$clock_delays
    set slow [expr {[mean_arrival $registers max] - [get_property $clock_pin arrival_max_rise]}]
    set fast [expr {[mean_arrival $registers min] - [get_property $clock_pin arrival_min_rise]}]
    set cell "NULL"
    foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
    incr clock_delays
    if {$fast < 0.35} {
      # taken back: the pins return to the cell's input net
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
      puts [format "SRAM lead %s: a delay cell would leave %.3f ns at fast, taken back" [$inst getName] $fast]
      break
    }
    set lead_slow $slow
    set lead_fast $fast
    puts [format "SRAM lead %s %.3f and %.3f ns with a delay cell" [$inst getName] $lead_slow $lead_fast]
  }
}
puts "clock delay cells $clock_delays"

# capacitance on the extracted wiring
# repair_design judges its own wire estimate, which read a 1.4 mm history data
# net under the limit where the extraction gave 380 fF on its sg13g2_buf_1
# driver. A buffer or inverter over its limit on the extracted wiring is
# therefore first given the smallest drive of its family that carries the load
# with 30% to spare. Limits in this family grow with the drive.
proc upsize_over_capacitance {} {
  set db [ord::get_db]
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin limit load]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(buf|inv)_)([0-9]+)$} $master -> family kind drive]} {
      puts "capacitance over the limit at $name/$pin ($master), left to repair_design"
      continue
    }
    foreach size {2 4 8 16} {
      if {$size > $drive && $limit * $size / $drive * 0.7 >= $load && [$db findMaster $family$size] ne "NULL"} {
        replace_cell $name $family$size
        puts "capacitance: $name $master to $family$size, [format %.3f $load] pF on a limit of $limit"
        incr count
        break
      }
    }
  }
  puts "capacitance: [set count] drivers upsized"
}

# electrical and hold repair
# Each round repairs on the extracted wiring, legalizes the new and resized
# cells only, and routes the whole block again. Routing again moves wires,
# so a second round follows when the new extraction still shows a miss.
proc repair_round {round} {
  global block master_of report_dir flow_dir
  upsize_over_capacitance
  # repair_design has no wire estimate here (EST-0027) and sizes for wire load
  # models, so its sg13g2_buf_1 on a long net came out over 300 fF once routed.
  # Its new buffers start at sg13g2_buf_2, whose limit is 600 fF.
  set_dont_use sg13g2_buf_1
  repair_design -cap_margin 30 -slew_margin 20
  unset_dont_use sg13g2_buf_1
  repair_timing -hold -hold_margin 0.03 -verbose
  repair_shift_hold 0.03

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  if {[catch {check_placement -verbose} result]} {
    error "illegal placement: $result"
  }
  global_connect

  # An incremental detailed route on the database read back from disk
  # stops with DRT-1010 (a non-orthogonal wire) on the router's own wires to
  # the SRAM pins, which are off the track grid, and with those nets routed
  # again it left 283,402 markers after its first pass. Every signal and
  # clock wire is therefore removed, and the detailed router starts again
  # from the global routes, which are kept but for the nets that changed.
  set touched_nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched_nets [$net getName] }
    }
  }
  set touched_nets [lsort -unique $touched_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_$round.rpt
  detailed_route -output_drc $report_dir/eco_drc_$round.rpt -output_maze $flow_dir/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
  if {[repair_antennas_keeping_tree]} {
    detailed_route -output_drc $report_dir/eco_drc_$round.rpt -output_maze $flow_dir/eco_maze.log -verbose 1
  }
  check_antennas -report_file $report_dir/eco_antennas.txt
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  return [list "round $round: new or resized cells [llength $touched]" \
    "round $round: nets with new or moved pins [llength $touched_nets]"]
}

# The database is written before each extraction, which drops the router's
# patches from the wires.
# Routing again can push another net over a limit, so rounds go on while the
# extraction shows a miss, up to three.
set lines [repair_round 1]
write_db $flow_dir/8_eco.odb
extract 8_eco_after
set after [summary "after the ECO, round 1"]
puts $after
set round 1
while {$round < 3 && [sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] \
  + [llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0.0]] > 0} {
  incr round
  global_route -start_incremental
  lappend lines $after {*}[repair_round $round]
  write_db $flow_dir/8_eco.odb
  extract 8_eco_after
  set after [summary "after the ECO, round $round"]
  puts $after
}

# shift mode, as sign-off times it
read_constraints constraints/lanciano_ddc_shift.sdc 0 $shift_free_endpoints
set after_shift [summary "after the ECO, shift mode"]
puts $after_shift

set report [open $report_dir/eco.txt w]
puts $report $before
puts $report "clock pin buffers $clock_buffers"
puts $report [join $lines \n]
puts $report $after
puts $report $after_shift
close $report
