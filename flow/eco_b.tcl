set checkpoint [expr {[info exists ::env(ECO_B_INPUT)] ? $::env(ECO_B_INPUT) : "build/eco_a/flow/6_final.odb"}]
set rounding_source [expr {[info exists ::env(ECO_B_SOURCE)] ? $::env(ECO_B_SOURCE) : "build/eco_ab/src/rtl/halfband2_rounding.sv build/eco_ab/src/rtl/halfband2.sv"}]
source flow/lib.tcl
set flow_dir [expr {[info exists ::env(ECO_B_OUT)] ? $::env(ECO_B_OUT) : "build/eco_ab/flow"}]
set report_dir $flow_dir/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set scan_controls_free 1
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc

# extraction and timing summary, as in the base ECO
set handle [open flow/eco.tcl]
set eco_script [read $handle]
close $handle
foreach name {extract clock_pins_over sram_output_loads summary} {
  if {![regexp "\nproc $name \{.*?\n\}\n" $eco_script definition]} {
    error "flow/eco.tcl has no proc $name"
  }
  eval $definition
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
set clock_slew_limit 0.150

# A database without wires (one after the tree stage) gets placement
# estimates and stops once the new cells are legal, to check the netlist.
set routed [design_is_routed]
proc parasitics {name} {
  global routed
  if {$routed} { extract $name } else { estimate_parasitics -placement }
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# rounding logic
# The patched halfband2 is cut at its registers and sample_data, and the
# cone between them is mapped alone.
set logic_dir $flow_dir/eco_b_logic
set ::env(ECO_B_LOGIC_OUT) $logic_dir
set ::env(ECO_B_SOURCE) $rounding_source
set ::env(TMPDIR) /tmp
exec -ignorestderr yosys -q -l $flow_dir/eco_b_logic.log -c flow/eco_b_logic.tcl > /dev/null

set cell_type [dict create]
set cell_pins [dict create]
set handle [open $logic_dir/rounding.v]
set inst ""
while {[gets $handle line] >= 0} {
  if {[regexp {^  (sg13g2_\w+) (\S+) +\($} $line -> type name]} {
    set inst $name
    dict set cell_type $inst $type
    dict set cell_pins $inst {}
  } elseif {$inst ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim $net]
    if {[string index $net 0] eq "\\"} { set net [string range $net 1 end] }
    if {[regexp {^[0-9]+'} $net]} { error "constant $net on $inst/$pin" }
    dict lappend cell_pins $inst $pin $net
  } elseif {$line eq "  );"} {
    set inst ""
  } elseif {[regexp {^\s*assign } $line]} {
    error "$logic_dir/rounding.v: assign statements are not expected ($line)"
  }
}
close $handle
puts "rounding logic: [dict size $cell_type] cells"

# registers and sample_data
# The inputs are the halfband2 registers (a port sample_i[3].q is the Q of
# u_halfband2.sample_i\[3\]$_DFFE_PP_) and the outputs the sample_data bits,
# whose nets in the database are the Q nets of the sample registers.
proc sequential {type} {
  return [regexp {^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|RM_IHPSG13_)} $type]
}
proc is_output {type pin} {
  global db
  return [expr {[[[$db findMaster $type] findMTerm $pin] getIoType] eq "OUTPUT"}]
}
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_halfband2.* $name] || ![sequential [[$inst getMaster] getName]]} continue
  regsub {\$.*$} [string range $name 12 end] {} plain
  dict set register_of [string map {\\[ [ \\] ]} $plain] $inst
}
set signal_of [dict create]
set outputs [dict create]
set registers {}
dict for {inst pins} $cell_pins {
  foreach {pin net} $pins {
    if {[is_output [dict get $cell_type $inst] $pin]} {
      if {[regexp {^sample_data\[\d+\]$} $net]} { dict set outputs $net 1 }
    } elseif {[regexp {^(.*)\.q$} $net -> register]} {
      if {![dict exists $register_of $register]} { error "no register u_halfband2.$register in the database" }
      set reg [dict get $register_of $register]
      dict set signal_of $net [[$reg findITerm Q] getNet]
      if {$reg ni $registers} { lappend registers $reg }
    }
  }
}
if {[dict size $outputs] != 32} { error "the rounding drives [dict size $outputs] sample_data bits, not 32" }

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set old_net_of [dict create]
foreach bit [dict keys $outputs] {
  set net [$block findNet [escaped $bit]]
  if {$net eq "NULL"} { error "no net $bit in the database" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] ni $registers} { error "$bit is not driven by a halfband2 output register" }
  dict set old_net_of $bit $net
}

# timing of the output registers
set register_names [lmap reg $registers {string map {\\[ [ \\] ]} [$reg getName]}]
proc output_paths {} {
  global register_names
  set sta_registers [lmap cell [get_cells u_halfband2.*] {
    expr {[get_full_name $cell] in $register_names ? $cell : [continue]}
  }]
  if {[llength $sta_registers] != [llength $register_names]} {
    error "[llength $sta_registers] of [llength $register_names] output registers found in the timing graph"
  }
  set lines {}
  foreach {corner check delay} {slow setup max fast hold min} {
    set paths [find_timing_paths -from $sta_registers -path_delay $delay -scenes $corner -group_path_count 3 -sort_by_slack]
    set slacks [lmap path $paths {format %.3f [get_property $path slack]}]
    lappend lines "$check slack $corner, from the halfband2 output registers: [join $slacks {, }]"
    foreach path [lrange $paths 0 0] {
      lappend lines "  worst to [get_full_name [get_property $path endpoint]]"
    }
  }
  return $lines
}

# base
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
remove_fillers
parasitics eco_b_before
set before [summary "ECO A, before ECO B"]
set output_before [output_paths]
puts $before
puts [join $output_before \n]

array set master_of {}
array set location_of {}
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set location_of([$inst getName]) [$inst getLocation]
}
if {$routed} { global_route -start_incremental }

# netlist edits
# Every net keeps the list of its pins from before its first change, so that
# only nets whose pins differ at the end are routed again.
set touched_nets [dict create]
proc pin_list {net} {
  set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc touch {net} {
  global touched_nets
  if {![dict exists $touched_nets [$net getName]]} { dict set touched_nets [$net getName] [pin_list $net] }
}
proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

set new_insts {}
set cell_index 0
set net_index 0
foreach bit [dict keys $outputs] {
  regexp {\[(\d+)\]} $bit -> index
  dict set signal_of $bit [odb::dbNet_create $block eco_b_sample_data_$index]
}
foreach name [lsort -dictionary [dict keys $cell_type]] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell_type $name]] eco_b_$cell_index]
  incr cell_index
  lappend new_insts $inst
  foreach {pin net} [dict get $cell_pins $name] {
    if {![dict exists $signal_of $net]} {
      dict set signal_of $net [odb::dbNet_create $block eco_b_net_$net_index]
      incr net_index
    }
    connect [$inst findITerm $pin] [dict get $signal_of $net]
  }
}

# sample_data loads
# A Q net of a sample register also feeds the register's own hold mux and
# a scan input. The rest are the sample_data loads, some behind buffers and
# hold delay cells. A repeater whose loads all read sample_data moves as a
# whole and keeps its delay. One that also feeds a scan input stays, and
# only its sample_data loads move.
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc feeds_register {inst register depth} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {$load eq $register && [[$iterm getMTerm] getName] eq "D"} { return 1 }
      if {$depth > 0 && ![sequential [[$load getMaster] getName]] && [feeds_register $load $register [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
proc sort_loads {net register} {
  set stays 0
  set moves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match eco_b_* [$inst getName]]} continue
    if {[repeater $inst]} {
      lassign [sort_loads [[$inst findITerm X] getNet] $register] inner_stays inner_moves
      if {$inner_stays} {
        set stays 1
        lappend moves {*}$inner_moves
      } else {
        lappend moves $iterm
      }
    } elseif {$pin in {SCD SCE CLK RESET_B} || [feeds_register $inst $register 3]} {
      set stays 1
    } else {
      lappend moves $iterm
    }
  }
  return [list $stays $moves]
}

set moved_loads 0
set emptied {}
foreach bit [lsort -dictionary [dict keys $outputs]] {
  set old [dict get $old_net_of $bit]
  set register [[$old getFirstOutput] getInst]
  lassign [sort_loads $old $register] stays moves
  if {![llength $moves]} { error "$bit has no load outside halfband2" }
  foreach iterm $moves {
    set from [$iterm getNet]
    connect $iterm [dict get $signal_of $bit]
    incr moved_loads
    if {$from ne $old} { lappend emptied $from }
  }
}

# Repeaters left without loads go.
set removed_repeaters 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] != 1} continue
  set inst [[$net getFirstOutput] getInst]
  touch [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_repeaters
}
puts "sample_data loads moved $moved_loads, repeaters removed $removed_repeaters"

# placement
# Each new cell settles at the mean of the cells that it connects, the
# registers and loads staying where they are.
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] $inst }
array set planned {}
set sum_x 0.0
set sum_y 0.0
foreach reg $registers {
  lassign [$reg getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
foreach inst $new_insts {
  set planned([$inst getName]) [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
}
array set neighbours {}
foreach inst $new_insts {
  set neighbours([$inst getName]) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend neighbours([$inst getName]) [$other getInst] }
    }
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other $neighbours([$inst getName]) {
      if {[dict exists $new_names [$other getName]]} {
        lassign $planned([$other getName]) x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} { set planned([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_insts {
  lassign $planned([$inst getName]) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect

# legalize
proc legalize {movable} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $movable || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {[catch {check_placement -verbose} result]} {
    error "illegal placement: $result"
  }
}
legalize $new_insts

# repair of the changed nets
# Capacitance and slew are repaired on the nets whose pins changed and on
# their cells only. Every other net and cell is dont_touch meanwhile, so a
# miss that ECO A already had stays in the report and nothing outside ECO B
# changes.
proc eco_nets {} {
  global block touched_nets
  set nets [dict create]
  dict for {name pins} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ($pins eq "resized" || $pins ne [pin_list $net])} { dict set nets $name 1 }
  }
  return $nets
}
proc snapshot {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}
proc changed_since {masters} {
  global block touched_nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $touched_nets [$net getName]]} { dict set touched_nets [$net getName] resized }
    }
  }
  return $changed
}
proc repair_eco_design {} {
  global block
  set masters [snapshot]
  set nets [eco_nets]
  set held {}
  set cells [dict create]
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]]} {
      foreach iterm [$net getITerms] { dict set cells [[$iterm getInst] getName] 1 }
      continue
    }
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  # As in the base ECO: with no wire estimate here (EST-0027) repair_design
  # sizes for wire load models, so its new buffers start at sg13g2_buf_2.
  set_dont_use sg13g2_buf_1
  repair_design -cap_margin 30 -slew_margin 20
  unset_dont_use sg13g2_buf_1
  foreach object $held { $object setDoNotTouch 0 }
  return [changed_since $masters]
}

# hold
# The sample_data loads that moved alone lost the hold delay cells in front
# of them. repair_timing -hold is not used: with the rest dont_touch it stops
# at the first miss that ECO A left, and let free it puts delay cells inside
# the rounding logic, where they also delay the long paths to the history
# registers (2.2 ns on one bit). A delay cell goes in front of the moved load
# on each short path instead, one per round, until the paths through moved
# loads meet the margin.
set hold_index 0
proc repair_eco_hold {margin estimate} {
  global block hold_index micron
  set masters [snapshot]
  for {set round 0} {$round < 4} {incr round} {
    set loads [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || ![$db_pin isInputSignal]} continue
        set net [$db_pin getNet]
        if {$net ne "NULL" && [regexp {^eco_b_(sample_data|hold_net)_} [$net getName]]} {
          dict set loads [get_full_name $pin] $pin
          break
        }
      }
    }
    if {![dict size $loads]} break
    dict for {name pin} $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_b_hold_$hold_index -net_name eco_b_hold_net_$hold_index
      incr hold_index
    }
    puts "hold round $round: [dict size $loads] delay cells"
    if {$estimate} { estimate_parasitics -placement }
  }
  return [changed_since $masters]
}

# Before routing, the changed nets are judged with the hold margin of the
# base's repair at global route. The old nets keep their extracted values
# and the new ones have none, which errs on the safe side for hold. Placement
# estimates are for a database without wires only: once they are made, the
# repair after the extraction stops with EST-0104, and a parasitics source
# set back by hand crashed repair_design.
if {!$routed} { estimate_parasitics -placement }
set repaired [concat [repair_eco_design] [repair_eco_hold 0.05 [expr {!$routed}]]]
puts "cells new or resized by the repair before routing: [llength $repaired]"
if {[llength $repaired]} {
  legalize $repaired
  global_connect
}

if {!$routed} {
  write_db $flow_dir/eco_b_placed.odb
  write_verilog -remove_cells $fill_masters $flow_dir/eco_b_placed.v
  puts [summary "after ECO B, placed"]
  puts [join [output_paths] \n]
  exit
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_b.rpt

# route
# Read back from the database, the router's own wires at SRAM pins and ports
# are off the track grid, and an incremental detailed route stops on them
# with DRT-1010 or leaves about 280,000 markers (see the base ECO). Every
# signal and clock wire therefore goes, and the detailed router starts again
# from the guides, which are new for the changed nets only.
proc detailed_route_all {round} {
  global block report_dir flow_dir
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $report_dir/eco_b_drc_$round.rpt -output_maze $flow_dir/eco_b_maze.log \
    -drc_report_iter_step 5 -verbose 1
  if {[repair_antennas_keeping_tree]} {
    detailed_route -output_drc $report_dir/eco_b_drc_$round.rpt -output_maze $flow_dir/eco_b_maze.log -verbose 1
  }
  check_antennas -report_file $report_dir/eco_b_antennas_$round.txt
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
}

# fill and views
# They are written after each routing and before its extraction, which drops
# the router's patches from the wires in memory (write_final_outputs in
# flow/lib.tcl). A second round takes the fill out again first.
set rerouted [dict size [eco_nets]]
detailed_route_all 1
write_final_outputs
# The extraction keeps the base's name, which the own checks read.
extract 8_eco_after
set after [summary "after ECO B, routed"]
puts $after

# A miss on the changed nets that the extraction shows costs another round.
remove_fillers
global_route -start_incremental
set repaired [concat [repair_eco_design] [repair_eco_hold 0.03 0]]
puts "cells new or resized by the repair after routing: [llength $repaired]"
if {[llength $repaired]} {
  legalize $repaired
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_b_2.rpt
  set rerouted [dict size [eco_nets]]
  detailed_route_all 2
  write_final_outputs
  extract 8_eco_after
  set after [summary "after ECO B, repaired and routed again"]
  puts $after
} else {
  # the outputs of the first round stand
  global_route -end_incremental
}
set output_after [output_paths]
puts [join $output_after \n]

# The chains are those of the input.
set chains [file dirname $checkpoint]/scan_chains.txt
if {[file exists $chains]} { file copy -force $chains $flow_dir/scan_chains.txt }

# report
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} continue
  dict set present $name 1
  if {![info exists master_of($name)]} {
    incr added
    continue
  }
  if {$master_of($name) ne $master} { incr resized }
  if {$location_of($name) ne [$inst getLocation]} { incr moved }
}
set removed 0
foreach name [array names master_of] {
  if {$master_of($name) ni $fill_masters && ![dict exists $present $name]} { incr removed }
}
set report [open $report_dir/eco_b.txt w]
puts $report "ECO B, round half to even at the halfband2 output"
puts $report [format "%-34s %6d" "cells added" $added]
puts $report [format "%-34s %6d" "cells removed" $removed]
puts $report [format "%-34s %6d" "cells resized" $resized]
puts $report [format "%-34s %6d" "cells moved" $moved]
puts $report [format "%-34s %6d" "nets rerouted (new guides)" $rerouted]
puts $report [format "%-34s %6d" "rounding cells" [dict size $cell_type]]
puts $report [format "%-34s %6d" "sample_data loads moved" $moved_loads]
puts $report ""
puts $report $before
puts $report [join $output_before \n]
puts $report ""
puts $report $after
puts $report [join $output_after \n]
close $report
if {$added > 150 || $moved > 300} {
  error "ECO B exceeds its budget: $added cells added, $moved moved"
}
