set checkpoint [expr {[info exists ::env(ECO_A_INPUT)] ? $::env(ECO_A_INPUT) : "build/flow/6_final.odb"}]
set patched_netlist [expr {[info exists ::env(ECO_A_NETLIST)] ? $::env(ECO_A_NETLIST) : "build/eco_a/synth/lanciano_ddc.v"}]
set base_chains [expr {[info exists ::env(ECO_A_CHAINS)] ? $::env(ECO_A_CHAINS) : "build/flow/scan_chains.txt"}]
source flow/lib.tcl
set flow_dir [expr {[info exists ::env(ECO_A_OUT)] ? $::env(ECO_A_OUT) : "build/eco_a/flow"}]
set report_dir $flow_dir/reports
file mkdir $report_dir
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set scan_controls_free 1
set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc

# extraction and timing summary
# The procs are taken from the base ECO, so both stages extract and judge
# the routing the same way.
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

# base
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
remove_fillers
extract eco_a_before
set before [summary "base, before ECO A"]
puts $before

array set master_of {}
array set location_of {}
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set location_of([$inst getName]) [$inst getLocation]
}
global_route -start_incremental

# patched netlist
# Names are turned into the database's form: an escaped Verilog name loses
# its backslash and keeps its brackets escaped.
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
  }
  return $name
}
proc verilog_name {name} {
  return "\\[string map {\\[ [ \\] ]} $name] "
}
proc read_netlist {path prefix} {
  upvar #0 ${prefix}_type cell_type ${prefix}_pins cell_pins
  array unset cell_type
  array unset cell_pins
  set handle [open $path]
  set inst ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^  (sg13g2_\w+|RM_IHPSG13_\w+) (\S+) +\($} $line -> type name]} {
      set inst [db_name $name]
      set cell_type($inst) $type
      set cell_pins($inst) {}
    } elseif {$inst ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
      set net [string trim $net]
      if {[regexp {^\{(.*)\}$} $net -> bits]} {
        set bits [split $bits ,]
        set width [llength $bits]
        foreach bit $bits {
          incr width -1
          lappend cell_pins($inst) "$pin\[$width\]" [db_name [string trim $bit]]
        }
      } elseif {$net ne ""} {
        lappend cell_pins($inst) $pin [db_name $net]
      }
    } elseif {$line eq "  );"} {
      set inst ""
    } elseif {[regexp {^\s*assign } $line]} {
      error "$path: assign statements are not expected ($line)"
    }
  }
  close $handle
}
proc sequential {type} {
  return [regexp {^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|RM_IHPSG13_)} $type]
}
proc is_output {type pin} {
  global db
  set mterm [[$db findMaster $type] findMTerm $pin]
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}
proc index_netlist {prefix} {
  upvar #0 ${prefix}_type cell_type ${prefix}_pins cell_pins ${prefix}_driver driver ${prefix}_loads loads
  array unset driver
  array unset loads
  foreach inst [array names cell_type] {
    foreach {pin net} $cell_pins($inst) {
      if {[is_output $cell_type($inst) $pin]} {
        set driver($net) [list $inst $pin]
      } else {
        lappend loads($net) [list $inst $pin]
      }
    }
  }
}
read_netlist $patched_netlist patched
index_netlist patched

# registers of the patch
# The patch adds the persistence field in control, its broadcast copy and
# one copy per table bus stage, the field latched in the trigger and the
# count of violating frames. A register whose next state changes is one
# whose input cone reaches one of these.
set new_patterns {
  u_control.persistence* u_control.broadcast_persistence* u_control.g_bus_stage*.cfg_persistence_out*
  u_trigger.persistence* u_trigger.violation_count*
}
set new_registers {}
foreach inst [lsort [array names patched_type]] {
  if {![sequential $patched_type($inst)]} continue
  foreach pattern $new_patterns {
    if {[string match $pattern $inst]} {
      if {[$block findInst $inst] ne "NULL"} { error "$inst of the patch is in the base already" }
      lappend new_registers $inst
      break
    }
  }
}

set changed_registers {}
set stack {}
foreach inst $new_registers {
  foreach {pin net} $patched_pins($inst) {
    if {[is_output $patched_type($inst) $pin]} { lappend stack $net }
  }
}
set seen [dict create]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen $net] || ![info exists patched_loads($net)]} continue
  dict set seen $net 1
  foreach load $patched_loads($net) {
    lassign $load inst pin
    if {[sequential $patched_type($inst)]} {
      if {$inst ni $new_registers && $inst ni $changed_registers} { lappend changed_registers $inst }
      continue
    }
    foreach {other next} $patched_pins($inst) {
      if {[is_output $patched_type($inst) $other]} { lappend stack $next }
    }
  }
}
set changed_registers [lsort $changed_registers]
puts "new registers [llength $new_registers], changed registers [llength $changed_registers]: $changed_registers"
foreach inst $changed_registers {
  if {[$block findInst $inst] eq "NULL"} { error "changed register $inst is not in the base" }
}

# cones
# The data cones of the new and changed registers are cut at registers,
# ports and named nets that the base has with the same meaning, then mapped
# again on their own for area. Alone, they lose the logic that synthesis
# shared with other registers (the capture window check in the write enable,
# for one), which takes the copy from about 190 cells to about 70.
array set tainted {}
proc tainted {net} {
  global patched_driver patched_type patched_pins tainted new_registers
  if {[info exists tainted($net)]} { return $tainted($net) }
  set value 0
  if {[info exists patched_driver($net)]} {
    set inst [lindex $patched_driver($net) 0]
    if {[sequential $patched_type($inst)]} {
      set value [expr {$inst in $new_registers}]
    } else {
      foreach {pin input} $patched_pins($inst) {
        if {![is_output $patched_type($inst) $pin] && [tainted $input]} { set value 1 }
      }
    }
  }
  set tainted($net) $value
  return $value
}
set cone_cells [dict create]
set cone_inputs [dict create]
proc collect_cone {net} {
  global patched_driver patched_type patched_pins cone_cells cone_inputs block
  if {![info exists patched_driver($net)]} { dict set cone_inputs $net 1; return }
  set inst [lindex $patched_driver($net) 0]
  set type $patched_type($inst)
  if {[sequential $type] || ([regexp {^[^_]} $net] && ![tainted $net] && [$block findNet $net] ne "NULL")} {
    dict set cone_inputs $net 1
    return
  }
  if {[dict exists $cone_cells $inst]} return
  dict set cone_cells $inst 1
  foreach {pin input} $patched_pins($inst) {
    if {![is_output $type $pin]} { collect_cone $input }
  }
}
set cone_outputs [dict create]
foreach inst [concat $new_registers $changed_registers] {
  foreach {pin net} $patched_pins($inst) {
    if {$pin ne "D"} continue
    collect_cone $net
    if {![dict exists $cone_inputs $net]} { dict set cone_outputs $net 1 }
  }
}
set handle [open $flow_dir/eco_a_cones.v w]
set ports [concat [dict keys $cone_inputs] [dict keys $cone_outputs]]
puts $handle "module eco_a_cones ([join [lmap net $ports {verilog_name $net}] {, }]);"
foreach net [dict keys $cone_inputs] { puts $handle "  input [verilog_name $net];" }
foreach net [dict keys $cone_outputs] { puts $handle "  output [verilog_name $net];" }
set wires [dict create]
dict for {inst _} $cone_cells {
  foreach {pin net} $patched_pins($inst) {
    if {![dict exists $cone_inputs $net] && ![dict exists $cone_outputs $net]} { dict set wires $net 1 }
  }
}
foreach net [dict keys $wires] { puts $handle "  wire [verilog_name $net];" }
dict for {inst _} $cone_cells {
  set connections [lmap {pin net} $patched_pins($inst) {format ".%s(%s)" $pin [verilog_name $net]}]
  puts $handle "  $patched_type($inst) [verilog_name $inst] ([join $connections {, }]);"
}
puts $handle "endmodule"
close $handle
puts "cones: [dict size $cone_cells] cells, [dict size $cone_inputs] inputs, [dict size $cone_outputs] outputs"

# area mapping of the cones, with the dont-use list of synthesis
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  append dont_use_args " -dont_use $cell"
}
set yosys_script [join [list \
  "read_liberty -ignore_miss_func $stdcell_lib" \
  "read_verilog $flow_dir/eco_a_cones.v" \
  "hierarchy -top eco_a_cones" "flatten" "delete t:\$scopeinfo" "opt_clean" \
  "abc -script +strash;fraig;dc2;dch,-f;map,-a;topo -liberty $stdcell_lib$dont_use_args" \
  "opt_clean -purge" \
  "write_verilog -noattr -noexpr -nohex -nodec $flow_dir/eco_a_cones_mapped.v"] "; "]
exec -ignorestderr yosys -q -l $flow_dir/eco_a_cones.log -p $yosys_script > /dev/null
read_netlist $flow_dir/eco_a_cones_mapped.v mapped
index_netlist mapped
puts "cones after mapping: [array size mapped_type] cells"

# new registers
# Each is the scan twin of its patched master, as in the scan replacement.
# Every net keeps the list of its pins from before its first change, so that
# only nets whose pins differ at the end are routed again.
set new_insts {}
set net_index 0
set touched_nets [dict create]
proc pin_list {net} {
  set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc touch {net} {
  global touched_nets
  if {![dict exists $touched_nets [$net getName]]} { dict set touched_nets [$net getName] [pin_list $net] }
}
proc new_net {name} {
  global block net_index
  if {$name eq "" || [$block findNet $name] ne "NULL"} {
    set name eco_a_net_$net_index
    incr net_index
  }
  return [odb::dbNet_create $block $name]
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}
foreach name $new_registers {
  if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $patched_type($name) -> q_only size]} {
    error "$name is a $patched_type($name), which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q_only}_$size] $name]
  lappend new_insts $inst
  foreach {pin net} $patched_pins($name) {
    if {$pin in {Q Q_N}} { connect $inst $pin [new_net $net] }
  }
}

# signals of the base
# A cone input is the output of a register (new or old), a port or a named
# net of the base. The root net is taken here; a nearer net of the same
# buffer tree replaces it once the new cells are placed.
proc base_net {net} {
  global patched_driver patched_type block
  if {[info exists patched_driver($net)]} {
    lassign $patched_driver($net) inst pin
    if {[sequential $patched_type($inst)]} {
      set base_inst [$block findInst $inst]
      if {$base_inst eq "NULL"} { error "cone input $net comes from $inst, which is not in the database" }
      set result [[$base_inst findITerm $pin] getNet]
      if {$result eq "NULL"} { error "$inst/$pin has no net" }
      return $result
    }
  }
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} { return [$bterm getNet] }
  set result [$block findNet $net]
  if {$result eq "NULL"} { error "cone input $net is not in the database" }
  return $result
}

# cone cells
set cell_index 0
set signal_of [dict create]
foreach net [dict keys $cone_inputs] { dict set signal_of $net [base_net $net] }
foreach name [lsort [array names mapped_type]] {
  set inst [odb::dbInst_create $block [$db findMaster $mapped_type($name)] eco_a_$cell_index]
  incr cell_index
  lappend new_insts $inst
  foreach {pin net} $mapped_pins($name) {
    if {![dict exists $signal_of $net]} { dict set signal_of $net [new_net ""] }
    connect $inst $pin [dict get $signal_of $net]
  }
}
foreach net [dict keys $cone_outputs] {
  if {![info exists mapped_driver($net)]} { error "cone output $net is undriven after mapping" }
}

# register inputs
# The old data nets of the changed registers lose their load here, and the
# logic that fed only them goes.
set old_data_nets {}
foreach name [concat $new_registers $changed_registers] {
  set inst [$block findInst $name]
  foreach {pin net} $patched_pins($name) {
    if {$pin ne "D" && $pin ne "RESET_B"} continue
    set old [[$inst findITerm $pin] getNet]
    if {$pin eq "RESET_B" && $name in $changed_registers} continue
    set signal [expr {[dict exists $signal_of $net] ? [dict get $signal_of $net] : [base_net $net]}]
    if {$old ne "NULL" && $old ne $signal} { lappend old_data_nets $old }
    connect $inst $pin $signal
  }
}

proc remove_unloaded {net} {
  global block removed_count
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
  }
  if {$driver eq "" || [sequential [[$driver getMaster] getName]]} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_count
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}
set removed_count 0
foreach net $old_data_nets { remove_unloaded $net }
puts "logic removed with the old data nets: $removed_count cells"

# placement
# A new register goes to the mean of the old cells that it reaches through
# new logic, and one that reaches none (the middle bus stages) to the mean of
# the new registers it reaches. The new logic then settles between the cells
# it connects. Clock, reset and scan pins and nets of more than 64 pins do
# not pull.
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] $inst }
array set neighbours {}
foreach inst $new_insts {
  set neighbours([$inst getName]) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [[$other getMTerm] getName] ni {CLK RESET_B SCD SCE}} { lappend neighbours([$inst getName]) $owner }
    }
  }
}
proc is_new_register {inst} {
  global new_registers
  return [expr {[$inst getName] in $new_registers}]
}
proc mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
array set planned {}
array set register_links {}
foreach name $new_registers {
  set anchors {}
  set links {}
  set queue [list [$block findInst $name]]
  set visited [dict create $name 1]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach owner $neighbours([$inst getName]) {
      set owner_name [$owner getName]
      if {[dict exists $visited $owner_name]} continue
      dict set visited $owner_name 1
      if {![dict exists $new_names $owner_name]} {
        lappend anchors [$owner getLocation]
      } elseif {[is_new_register $owner]} {
        lappend links $owner_name
      } else {
        lappend queue $owner
      }
    }
  }
  set register_links($name) $links
  if {[llength $anchors]} { set planned($name) [mean $anchors] }
}
for {set round 0} {$round < 50} {incr round} {
  foreach name $new_registers {
    if {[info exists planned($name)] && $round == 0} { set fixed($name) 1 }
    if {[info exists fixed($name)]} continue
    set points {}
    foreach link $register_links($name) {
      if {[info exists planned($link)]} { lappend points $planned($link) }
    }
    if {[llength $points]} { set planned($name) [mean $points] }
  }
}
foreach name $new_registers {
  if {![info exists planned($name)]} { error "no place found for $name" }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    if {[is_new_register $inst]} continue
    set points {}
    foreach owner $neighbours([$inst getName]) {
      set owner_name [$owner getName]
      if {![dict exists $new_names $owner_name]} {
        lappend points [$owner getLocation]
      } elseif {[info exists planned($owner_name)]} {
        lappend points $planned($owner_name)
      }
    }
    if {[llength $points]} { set planned([$inst getName]) [mean $points] }
  }
}
foreach inst $new_insts {
  lassign $planned([$inst getName]) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# nearest net of a buffer tree
# A reset tree also runs through delay cells, which power recovery put in
# place of some of its buffers, so a RESET_B pin follows those too. A data
# pin stays ahead of them, since they hold the base's hold repair.
proc tree_nets {net {through_delay_cells 0}} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {!([string match sg13g2_buf_* $master] || ($through_delay_cells && [string match sg13g2_dlygate* $master]))} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}
proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] ix iy
    set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
  return $best
}
# A pin joins the nearest net of the tree that has a load to spare under the
# fanout limit of eight, or the nearest net if none has. Joined to the root,
# the fourteen new RESET_B pins had put the reset's first net over the limit,
# and repair_design's buffer on it cost the reset path to the clock gates
# 1.2 ns at slow.
proc net_loads {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}
set moved_to_tree 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[string match eco_a_* [$net getName]]} continue
    set pin [[$iterm getMTerm] getName]
    set best $net
    set best_distance [net_distance $net $x $y]
    set best_spare ""
    set best_spare_distance 1e18
    foreach candidate [tree_nets $net [expr {$pin eq "RESET_B"}]] {
      set distance [net_distance $candidate $x $y]
      if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
      # the pin is counted already on the net that it is on
      set room [expr {$candidate eq $net ? 8 : 7}]
      if {$distance < $best_spare_distance && [net_loads $candidate] <= $room} {
        set best_spare $candidate
        set best_spare_distance $distance
      }
    }
    if {$best_spare ne ""} { set best $best_spare }
    if {$best ne $net} { connect $inst [[$iterm getMTerm] getName] $best; incr moved_to_tree }
  }
}
puts "inputs moved to a nearer net of their buffer tree: $moved_to_tree"

# clock leaves
# A new register joins the nearest leaf net of its clock that has fewer than
# eight sinks, because the fanout limit of eight binds the clock tree too. A
# leaf drives registers only, so nets that also feed buffers or an SRAM tap
# are passed over. No clock buffer is added.
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set sinks 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
        incr branches
      } elseif {[$master isBlock]} {
        incr branches
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && $branches == 0 && $i > 0} { lappend leaves [list $net $sinks] }
  }
  return $leaves
}
array set leaves_of {}
set clock_joins {}
foreach name $new_registers {
  set inst [$block findInst $name]
  foreach {pin net} $patched_pins($name) { if {$pin eq "CLK"} { set clock $net } }
  set root [base_net $clock]
  if {![info exists leaves_of($clock)]} { set leaves_of($clock) [clock_leaves $root] }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves_of($clock) {
    lassign $leaf net sinks
    if {$sinks >= 8} continue
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} {
    if {[llength $leaves_of($clock)]} { error "no leaf of $clock has room for $name" }
    # a database without a clock tree, before CTS
    set best $root
    set best_distance 0
  }
  connect $inst CLK $best
  set leaves_of($clock) [lmap leaf $leaves_of($clock) {
    expr {[lindex $leaf 0] eq $best ? [list $best [expr {[lindex $leaf 1] + 1}]] : $leaf}
  }]
  lappend clock_joins [format "%-72s %-28s %6.1f um" $name [$best getName] [expr {$best_distance / double($micron)}]]
}

# scan chains
# Each new register goes into a chain of its clock right after the nearest
# chain register that is not the last of its chain, so scan_out keeps its
# driver. The scan enable comes from the nearest net of the scan_en tree
# with a load to spare under the fanout limit of 8, since the tree is
# dont_touch and no repair would split a net over it.
array set members {}
array set chain_clock {}
set handle [open $base_chains]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain clock position flop
  if {![info exists members($chain)]} { set members($chain) {} }
  if {$position != [llength $members($chain)]} {
    error "$base_chains: chain $chain position $position out of order"
  }
  lappend members($chain) $flop
  set chain_clock($chain) $clock
}
close $handle

set scan_root [[$block findBTerm scan_en] getNet]
set scan_tree [tree_nets $scan_root]
set scan_joins {}
foreach name $new_registers {
  set inst [$block findInst $name]
  foreach {pin net} $patched_pins($name) { if {$pin eq "CLK"} { set clock $net } }
  if {[$block findBTerm $clock] eq "NULL"} { error "$name is clocked by $clock, not by a port" }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach chain [array names members] {
    if {$chain_clock($chain) ne $clock} continue
    foreach flop [lrange $members($chain) 0 end-1] {
      lassign [[$block findInst $flop] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} { set best [list $chain $flop]; set best_distance $distance }
    }
  }
  lassign $best chain flop
  set index [lsearch -exact $members($chain) $flop]
  set next [$block findInst [lindex $members($chain) $index+1]]
  set shift_net [[$next findITerm SCD] getNet]
  connect $inst SCD $shift_net
  connect $next SCD [[$inst findITerm Q] getNet]
  set members($chain) [linsert $members($chain) $index+1 $name]
  lappend scan_joins [format "chain %s after %-64s %6.1f um" $chain $flop [expr {$best_distance / double($micron)}]]

  set best $scan_root
  set best_distance [net_distance $scan_root $x $y]
  foreach net $scan_tree {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= 8} continue
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  # The tree's nets are dont_touch, which bars any new connection: the flag
  # is lifted for this join alone and set back as it was.
  set held_flag [$best isDoNotTouch]
  $best setDoNotTouch 0
  connect $inst SCE $best
  $best setDoNotTouch $held_flag
}
# chain balance
# The new registers join the chain beside them, which leaves the chains of a
# clock uneven, and the floorplan and scan check allows them to differ by one
# flop at most. The chains are stitched in strips along x, so flops are
# handed across the border between neighbouring strips until each chain has
# its share: a flop near the border leaves its chain and joins the next one
# after that chain's nearest member. No cell moves; only scan-in nets change.
# A flop whose scan output reaches the next flop through a buffer, and the
# first and last flop of a chain, stay where they are.
proc chain_index {chain flop} {
  global members
  set index [lsearch -exact $members($chain) $flop]
  if {$index < 0} { error "$flop is not in chain $chain" }
  return $index
}
proc hand_over {from to} {
  global members block micron
  # the 80 flops of each chain nearest the border
  set from_x {}
  foreach flop [lrange $members($from) 1 end-1] {
    set inst [$block findInst $flop]
    set next [$block findInst [lindex $members($from) [chain_index $from $flop]+1]]
    if {[[$next findITerm SCD] getNet] ne [[$inst findITerm Q] getNet]} continue
    lappend from_x [list $flop {*}[$inst getLocation]]
  }
  set to_x {}
  foreach flop [lrange $members($to) 0 end-1] {
    lappend to_x [list $flop {*}[[$block findInst $flop] getLocation]]
  }
  set from_median [lindex [lsort -integer -index 1 $from_x] [expr {[llength $from_x] / 2}] 1]
  set to_median [lindex [lsort -integer -index 1 $to_x] [expr {[llength $to_x] / 2}] 1]
  if {$from_median < $to_median} {
    set from_x [lrange [lsort -integer -decreasing -index 1 $from_x] 0 79]
    set to_x [lrange [lsort -integer -index 1 $to_x] 0 79]
  } else {
    set from_x [lrange [lsort -integer -index 1 $from_x] 0 79]
    set to_x [lrange [lsort -integer -decreasing -index 1 $to_x] 0 79]
  }
  set best ""
  set best_distance 1e18
  foreach a $from_x {
    lassign $a flop x y
    foreach b $to_x {
      lassign $b other ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} { set best [list $flop $other]; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "no flop of chain $from can join chain $to" }
  lassign $best flop after
  # out of its chain: the next flop takes this flop's scan input
  set inst [$block findInst $flop]
  set index [chain_index $from $flop]
  set next [$block findInst [lindex $members($from) $index+1]]
  connect $next SCD [[$inst findITerm SCD] getNet]
  set members($from) [lreplace $members($from) $index $index]
  # into the other chain, after its nearest member
  set index [chain_index $to $after]
  set next [$block findInst [lindex $members($to) $index+1]]
  connect $inst SCD [[$next findITerm SCD] getNet]
  connect $next SCD [[$inst findITerm Q] getNet]
  set members($to) [linsert $members($to) $index+1 $flop]
  return [format "chain %s to %s: %-64s after %-64s %6.1f um" $from $to $flop $after [expr {$best_distance / double($micron)}]]
}
set balance_moves {}
foreach clock [lsort -unique [lmap chain [array names members] {set chain_clock($chain)}]] {
  set order {}
  foreach chain [array names members] {
    if {$chain_clock($chain) ne $clock} continue
    set xs [lsort -integer [lmap flop $members($chain) {lindex [[$block findInst $flop] getLocation] 0}]]
    lappend order [list $chain [lindex $xs [expr {[llength $xs] / 2}]]]
  }
  set order [lmap item [lsort -integer -index 1 $order] {lindex $item 0}]
  set total 0
  foreach chain $order { incr total [llength $members($chain)] }
  set count [llength $order]
  set share [expr {$total / $count}]
  # the longest chains keep the odd flops
  set by_length [lsort -integer -decreasing -index 1 [lmap chain $order {list $chain [llength $members($chain)]}]]
  foreach chain $order { set target($chain) $share }
  foreach item [lrange $by_length 0 [expr {$total % $count - 1}]] { incr target([lindex $item 0]) }
  set carry 0
  for {set i 0} {$i < $count - 1} {incr i} {
    set chain [lindex $order $i]
    set next_chain [lindex $order $i+1]
    incr carry [expr {[llength $members($chain)] - $target($chain)}]
    set flow($i) $carry
  }
  for {set i 0} {$i < $count - 1} {incr i} {
    set chain [lindex $order $i]
    set next_chain [lindex $order $i+1]
    for {set k 0} {$k < abs($flow($i))} {incr k} {
      if {$flow($i) > 0} {
        lappend balance_moves [hand_over $chain $next_chain]
      } else {
        lappend balance_moves [hand_over $next_chain $chain]
      }
    }
  }
  set lengths [lmap chain $order {llength $members($chain)}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains of $clock still uneven after balancing: $lengths"
  }
  puts "chains of $clock in strip order $order: $lengths, [llength $balance_moves] flops handed over so far"
}

set handle [open $flow_dir/scan_chains.txt w]
foreach chain [lsort -integer [array names members]] {
  set position 0
  foreach flop $members($chain) {
    puts $handle "$chain\t$chain_clock($chain)\t$position\t$flop"
    incr position
  }
}
close $handle
global_connect

# legalize
# Only the new cells move. The cells that were placed are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose} result]} {
  error "illegal placement: $result"
}

# route
# Global routing runs again on the nets whose pins changed alone, and every
# other guide is kept. Read back from the database, the router's own wires
# at SRAM pins and ports are off the track grid: an incremental detailed
# route stops on them with DRT-1010, and with those nets routed again too it
# left 280,730 markers after its first pass. Every signal and clock wire
# therefore goes, and the detailed router starts again from the guides, as
# in the base ECO.
proc detailed_route_all {round} {
  global block report_dir flow_dir
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $report_dir/eco_a_drc_$round.rpt -output_maze $flow_dir/eco_a_maze.log \
    -drc_report_iter_step 5 -verbose 1
}
proc route_touched {round} {
  global block touched_nets report_dir flow_dir
  set count 0
  dict for {name pins} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$pins ne "resized" && $pins eq [pin_list $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_a_$round.rpt
  detailed_route_all $round
  if {[repair_antennas_keeping_tree]} {
    detailed_route -output_drc $report_dir/eco_a_drc_$round.rpt -output_maze $flow_dir/eco_a_maze.log -verbose 1
  }
  check_antennas -report_file $report_dir/eco_a_antennas_$round.txt
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  return $count
}

# fill and views
# They are written after each routing and before its extraction, which drops
# the router's patches from the wires in memory (write_final_outputs in
# flow/lib.tcl). A second round takes the fill out again first.
set rerouted [route_touched 1]
write_final_outputs
# The extraction keeps the base's name, which the own checks read.
extract 8_eco_after
set after [summary "after ECO A, routed"]
puts $after

# repair
# Hold, capacitance and slew misses on the extracted routing are repaired as
# in the base ECO, but only on the nets that the ECO changed and their cells:
# every other net and cell is dont_touch meanwhile, so a miss that the base
# already had stays in the report and nothing outside the ECO changes. Nets
# of new and resized cells are then routed again.
remove_fillers
array set master_before_repair {}
foreach inst [$block getInsts] { set master_before_repair([$inst getName]) [[$inst getMaster] getName] }
set eco_nets [dict create]
dict for {name pins} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ($pins eq "resized" || $pins ne [pin_list $net])} { dict set eco_nets $name 1 }
}
set held {}
set eco_cells [dict create]
foreach net [$block getNets] {
  if {[dict exists $eco_nets [$net getName]]} {
    foreach iterm [$net getITerms] { dict set eco_cells [[$iterm getInst] getName] 1 }
    continue
  }
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[dict exists $eco_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set touched_nets [dict create]
global_route -start_incremental
# As in the base ECO: with no wire estimate here (EST-0027) repair_design
# sizes for wire load models, so its new buffers start at sg13g2_buf_2.
set_dont_use sg13g2_buf_1
repair_design -cap_margin 30 -slew_margin 20
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin 0.03 -verbose
foreach object $held { $object setDoNotTouch 0 }
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before_repair($name)] || $master_before_repair($name) ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
puts "cells new or resized by the repair: [llength $repaired]"
if {[llength $repaired]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $repaired || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched_nets [[$iterm getNet] getName] resized }
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {[catch {check_placement -verbose} result]} {
    error "illegal placement after repair: $result"
  }
  global_connect
  incr rerouted [route_touched 2]
  write_final_outputs
  extract 8_eco_after
  set after [summary "after ECO A, repaired and routed"]
  puts $after
} else {
  # the outputs of the first round stand
  global_route -end_incremental
}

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
set report [open $report_dir/eco_a.txt w]
puts $report "ECO A, trigger persistence"
puts $report [format "%-34s %6d" "registers added" [llength $new_registers]]
puts $report [format "%-34s %6d" "registers changed" [llength $changed_registers]]
puts $report [format "%-34s %6d" "cells added" $added]
puts $report [format "%-34s %6d" "cells removed" $removed]
puts $report [format "%-34s %6d" "cells resized" $resized]
puts $report [format "%-34s %6d" "cells moved" $moved]
puts $report [format "%-34s %6d" "nets rerouted (new guides)" $rerouted]
puts $report [format "%-34s %6d" "flops handed between chains" [llength $balance_moves]]
puts $report "\nchanged registers"
foreach name $changed_registers { puts $report "  $name" }
puts $report "\nclock leaves of the new registers"
puts $report [join $clock_joins \n]
puts $report "\nscan chain insertions"
puts $report [join $scan_joins \n]
puts $report "\nscan chain balance, [llength $balance_moves] flops handed to a neighbouring chain"
if {[llength $balance_moves]} { puts $report [join $balance_moves \n] }
puts $report ""
puts $report $before
puts $report ""
puts $report $after
close $report
if {$added > 150 || $moved > 300} {
  error "ECO A exceeds its budget: $added cells added, $moved moved"
}
