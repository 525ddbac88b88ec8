# A chain must not end on a synchronizer stage other than the last, because
# its output would then drive the scan_out port besides the next stage.
# Every stage of a synchronizer and of a reset synchronizer is kept off the
# chain ends.
set sync_stages {*sync*stage* u_reset_*stage*}
set chain_count_clk 7
set scan_step $::env(SCAN_STEP)

if {$scan_step eq "replace"} {
  set netlist build/flow/synth/lanciano_ddc.v
} else {
  set checkpoint build/flow/4_gpl.odb
}
source flow/lib.tcl
set block [ord::get_db_block]
set db [ord::get_db]

if {$scan_step eq "replace"} {

  # scan flops
  # Each flop is rebuilt as its scan twin under the same name. OpenROAD's own
  # scan_replace crashes once the grid exists, and swapMaster refuses masters
  # with extra pins.
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $master -> q_only size]} continue
    set twin [$db findMaster sg13g2_sdfrbp${q_only}_$size]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  }
  puts "scan flops: $replaced"
  if {$replaced == 0} {
    error "no flop was replaced"
  }

  write_db $flow_dir/1_scan.odb
  exit
}

# clock domain
# Walk from a clock pin back through clock gates and buffers to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# flops by clock
set flops(clk) {}
set flops(clk_acq) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "[$inst getName] is clocked from '$port', not from clk or clk_acq"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $x $y $inst]
}

# chain order
# Flops go in columns of equal count from west to east, and each column is
# walked in strips from north to south, alternating direction in x.
set strip [expr {20 * [$block getDbUnitsPerMicron]}]
proc serpentine {members strip} {
  set order {}
  set strips [dict create]
  foreach member $members {
    lassign $member x y inst
    dict lappend strips [expr {-int($y / $strip)}] $member
  }
  set forward 1
  foreach key [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 0 [dict get $strips $key]]
    if {!$forward} { set row [lreverse $row] }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

set chains {}
set sorted [lsort -real -index 0 $flops(clk)]
set total [llength $sorted]
for {set chain 0} {$chain < $chain_count_clk} {incr chain} {
  set first [expr {$chain * $total / $chain_count_clk}]
  set last [expr {($chain + 1) * $total / $chain_count_clk - 1}]
  lappend chains [list clk [serpentine [lrange $sorted $first $last] $strip]]
}
lappend chains [list clk_acq [serpentine $flops(clk_acq) $strip]]

# chain ends
proc is_sync_stage {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set ordered {}
foreach entry $chains {
  lassign $entry clock members
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [is_sync_stage [[lindex $members $last 2] getName] $sync_stages]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain on $clock holds only synchronizer stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  lappend ordered [list $clock $members]
}

# stitch
set buffer_master [$db findMaster sg13g2_buf_1]
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc place_near_pin {block inst bterm} {
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# Remove a driver whose output no longer has a load, and the buffers and tie
# cell that fed only it.
proc remove_unloaded {inst} {
  while {$inst ne ""} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} { return }
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    if {$output ne ""} { odb::dbNet_destroy $output }
    set inst ""
    if {$input ne "" && [llength [$input getBTerms]] == 0} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
    }
  }
}

set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach entry $ordered {
  lassign $entry clock members
  puts "chain $index on $clock: [llength $members] flops"

  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$in_buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm X] connect $previous
  place_near_pin $block $in_buffer $in_bterm

  set position 0
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst Q]
    puts $report "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }

  # scan_out was tied low until now, so its old driver goes
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_unloaded $old
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  place_near_pin $block $out_buffer $out_bterm
  incr index
}
close $report

# scan enable tree
# Any buffers that placement put on scan_en go, and the enable is rebuilt
# as a tree by location: the sinks are split in
# halves across the longer side of their box until groups of at most 7 are
# left, a buffer goes at each group's centre, and the buffers are grouped the
# same way, level by level, up to one buffer at the port. Every net keeps one
# load free below the Liberty fanout limit of 8, so that a register added by
# an ECO can join the nearest net of the tree.
set tree_fanout 7
set scan_port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $scan_port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend old_buffers $inst
      lappend old_nets $output
      lappend pending $output
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $old_buffers] placement buffers removed, [llength $sinks] sinks"

proc split_points {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {([llength $points] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * $size}]
  return [concat [split_points [lrange $sorted 0 $half-1] $size] [split_points [lrange $sorted $half end] $size]]
}

# A centre inside a macro moves to the nearest free side of it.
set micron [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc free_spot {x y} {
  global macro_boxes micron
  foreach box $macro_boxes {
    set x0 [expr {[$box xMin] - 5 * $micron}]
    set y0 [expr {[$box yMin] - 5 * $micron}]
    set x1 [expr {[$box xMax] + 5 * $micron}]
    set y1 [expr {[$box yMax] + 5 * $micron}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $sides 0] distance x y
  }
  return [list $x $y]
}

# Buffer sizes by the estimated load at slow: pins plus three quarters of
# the star wiring from the buffer, at 0.194 fF/um.
set buffer_sizes {1 35 2 70 4 140 8 280 16 1e9}
set tree_buffers {}
set tree_nets {}
proc place_buffer {name x y points} {
  global db block micron buffer_sizes tree_buffers tree_nets
  lassign [free_spot $x $y] x y
  set load 0.0
  foreach point $points {
    lassign $point px py iterm pin_cap
    set load [expr {$load + $pin_cap + 0.75 * 0.194 * (abs($px - $x) + abs($py - $y)) / $micron}]
  }
  foreach {size limit} $buffer_sizes {
    if {$load <= $limit} break
  }
  set master [$db findMaster sg13g2_buf_$size]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend tree_buffers $inst
  lappend tree_nets $net
  return [list $x $y [$inst findITerm A] [dict get {1 2.1 2 2.5 4 3.5 8 8.0 16 15.9} $size]]
}

# A load more than 800 um from its group's centre gets a repeater halfway,
# because the upper levels span the strip.
set reach [expr {800 * $micron}]
set level_points {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend level_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm 3.0]
}
set level 0
while {1} {
  set next_points {}
  set index 0
  foreach group [split_points $level_points $tree_fanout] {
    set cx [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set loads {}
    set repeat 0
    foreach point $group {
      lassign $point x y
      while {abs($x - $cx) + abs($y - $cy) > $reach && $repeat < 16} {
        set point [place_buffer scan_en_tree_${level}_${index}_$repeat [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}] [list $point]]
        lassign $point x y
        incr repeat
      }
      lappend loads $point
    }
    lappend next_points [place_buffer scan_en_tree_${level}_$index $cx $cy $loads]
    incr index
  }
  incr level
  set level_points $next_points
  if {[llength $level_points] == 1} break
}
[lindex $level_points 0 2] connect $scan_port_net

# every scan path constrained
set scan_controls_free 1
read_constraints constraints/lanciano_ddc_func.sdc

# tree limits
# Every load pin of the tree must see under 0.75 ns at slow on placement
# estimates, well inside the Liberty limit of 2.51 ns, because no later
# repair mends it. A driver is made one size larger where it does not, up to
# three times.
set slew_target 0.75
estimate_parasitics -placement
for {set round 0} {$round <= 3} {incr round} {
  set slow_nets {}
  set tree_slew 0.0
  foreach net $tree_nets {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_target} { lappend slow_nets [list $net $worst] }
    set tree_slew [expr {max($tree_slew, $worst)}]
  }
  if {![llength $slow_nets] || $round == 3} break
  foreach entry $slow_nets {
    set driver [[lindex $entry 0] getFirstOutput]
    set inst [$driver getInst]
    regexp {_(\d+)$} [[$inst getMaster] getName] -> size
    if {$size == 16} continue
    $inst swapMaster [$db findMaster sg13g2_buf_[expr {$size * 2}]]
  }
  estimate_parasitics -placement
}
if {[llength $slow_nets]} {
  error "[llength $slow_nets] scan_en tree nets over $slew_target ns, first [[lindex $slow_nets 0 0] getName]"
}
utl::redirectStringBegin
report_check_types -max_capacitance -max_fanout -violators
set violators [utl::redirectStringEnd]
if {[regexp {scan_en_tree_[^ \n]*} $violators name]} {
  error "scan_en tree over its capacitance or fanout limit at $name"
}
# Repair must leave the tree as built. global_connect skips dont_touch
# cells, so the buffers get their supply pins first.
global_connect
foreach object [concat $tree_buffers $tree_nets [list $scan_port_net]] {
  $object setDoNotTouch 1
}

set counts {}
foreach inst $tree_buffers {
  dict incr counts [[$inst getMaster] getName]
}
puts "scan_en tree: [llength $tree_buffers] buffers in $level levels, [join [lmap {master count} $counts {list $master $count}] {, }]"
puts "scan_en tree: worst slew at slow [format %.3f $tree_slew] ns"

write_db $flow_dir/4_scan.odb
