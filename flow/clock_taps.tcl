proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_arrival {iterm {type max}} {
  return [get_property [get_pins [$iterm getName]] arrival_${type}_rise]
}

# SRAM clock sinks
# Each entry is the SRAM, its data and control inputs, its clock pins, and the
# pins that move when its tap changes. An SRAM alone behind a clock gate moves
# by the gate's clock pin.
proc sram_sinks {block} {
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clocks {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [string match *BIST* $pin] || [string match *DLY* $pin]} continue
      if {[string match *_CLK $pin]} {
        lappend clocks $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getName]
      }
    }
    set net [[lindex $clocks 0] getNet]
    set gate [driver_of $net]
    set moved $clocks
    set pins 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} { incr pins }
    }
    if {$gate ne "NULL" && [string match sg13g2_slgcp_* [[[$gate getInst] getMaster] getName]] \
      && $pins == [llength $clocks] + 1} {
      set moved [list [[$gate getInst] findITerm CLK]]
    }
    lappend srams [list $inst $inputs $clocks $moved]
  }
  return $srams
}

# registers that drive an SRAM's inputs
proc pin_registers {inputs} {
  set registers {}
  foreach cell [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells -flat] {
    set register [sta::sta_to_db_inst $cell]
    if {[[$register getMaster] isBlock] || [$register findITerm CLK] eq "NULL"} continue
    lappend registers $register
  }
  return $registers
}

# buffered nets below a root, and the root above a tree net
proc subtree {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc net_arrival {net {type max}} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 0.0 }
  return [get_property [get_pins [$driver getName]] arrival_${type}_rise]
}
proc net_distance {net iterm} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set pin [$iterm getBBox]
  return [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2 \
    + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
}

# tap choice
# The tap is the buffered net below the root whose arrival is nearest to the
# target, among the nets driven within reach of the moving pin. With a fast
# target too, the distance from each target counts against the width of its
# lead band (0.6 ns at slow, 0.4 ns at fast). A net with no room left under
# the fanout limit of 8 is passed over.
proc best_tap {root moved target reach {fast_target ""}} {
  set best {}
  set tap $root
  foreach net [subtree $root] {
    set loads [llength [$net getITerms]]
    foreach iterm $moved {
      if {[$iterm getNet] eq $net} { incr loads -1 }
    }
    if {$loads + [llength $moved] > 8} continue
    set distance [net_distance $net [lindex $moved 0]]
    if {$distance > $reach} {
      set score [expr {1e6 + $distance}]
    } elseif {$fast_target eq ""} {
      set score [expr {abs([net_arrival $net] - $target)}]
    } else {
      set score [expr {abs([net_arrival $net] - $target) / 0.6 + abs([net_arrival $net min] - $fast_target) / 0.4}]
    }
    if {$best eq "" || $score < $best} {
      set best $score
      set tap $net
    }
  }
  return $tap
}

proc sram_lead {registers clock {type max}} {
  return [expr {[mean [lmap register $registers {pin_arrival [$register findITerm CLK] $type}]] - [pin_arrival $clock $type]}]
}

proc lead_table {taps} {
  set lines [list [format "%-56s %-40s %5s %8s %8s" sram tap regs "slow" "fast"]]
  foreach entry $taps {
    lassign $entry inst registers clocks tap
    if {![llength $registers]} continue
    lappend lines [format "%-56s %-40s %5d %8.2f %8.2f" [$inst getName] $tap [llength $registers] \
      [sram_lead $registers [lindex $clocks 0] max] [sram_lead $registers [lindex $clocks 0] min]]
  }
  return [join $lines \n]
}

# insertion delay and skew
# Flop clock pins only, at the slow corner (late) and the fast one (early).
proc insertion_table {} {
  set lines [list [format "%-8s %-5s %8s %8s %8s %8s" clock corner min mean max spread]]
  foreach clock {clk clk_acq} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin }
    }
    foreach {corner type} {slow max fast min} {
      set values [lmap pin $pins {get_property $pin arrival_${type}_rise}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "%-8s %-5s %8.2f %8.2f %8.2f %8.2f" $clock $corner $low [mean $values] $high [expr {$high - $low}]]
    }
  }
  return [join $lines \n]
}

# leaf balancing
# A unit is a leaf buffer of an ungated tree or a clock gate with registers
# below it, and it moves by its clock input. Each unit whose registers arrive
# more than the window off the mean of all registers of its clock moves to
# the net in reach whose arrival makes up the difference. The units furthest
# off go first, at most limit of them a round, and a net takes at most one
# new unit a round, so that each round can be measured before the next. A net
# below the unit itself is never a candidate, nor is a net with registers
# on it, so that leaves never hang below other leaves.
proc register_pins {net} {
  set pins {}
  foreach tree_net [subtree $net] {
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} continue
      lappend pins $iterm
    }
  }
  return $pins
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]
      && ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_units {block} {
  set units {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set input [$inst findITerm CLK]
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [$inst findITerm A]
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      if {![llength [register_loads $output]]} continue
      set root [tree_root [$input getNet]]
      if {[driver_of $root] ne "NULL"} continue
    } else {
      continue
    }
    if {[$input getNet] eq "NULL" || $output eq "NULL"} continue
    set pins [register_pins $output]
    if {![llength $pins]} continue
    lappend units [list $inst $input $output $pins]
  }
  return $units
}

proc balance_leaves {block window reach limit} {
  set moves {}
  set units [clock_units $block]
  set groups {}
  foreach unit $units {
    lassign $unit inst input output pins
    dict lappend groups [[tree_root [$input getNet]] getName] $unit
  }
  dict for {clock members} $groups {
    set all {}
    foreach unit $members {
      foreach pin [lindex $unit 3] { lappend all [pin_arrival $pin] }
    }
    set aim [mean $all]
    set ranked {}
    foreach unit $members {
      set late [expr {[mean [lmap pin [lindex $unit 3] {pin_arrival $pin}]] - $aim}]
      if {abs($late) > $window} { lappend ranked [list $late $unit] }
    }
    set taken {}
    foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $ranked {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 [expr {$limit - 1}]] {
      lassign $entry size late unit
      lassign $unit inst input output pins
      set net [$input getNet]
      set below [subtree $output]
      set target [expr {[pin_arrival $input] - $late}]
      set best {}
      set tap $net
      foreach candidate [subtree [tree_root $net]] {
        if {[lsearch -exact $below $candidate] >= 0 || [lsearch -exact $taken $candidate] >= 0} continue
        if {[llength [register_loads $candidate]]} continue
        set loads [llength [$candidate getITerms]]
        if {$candidate eq $net} { incr loads -1 }
        if {$loads + 1 > 8} continue
        set distance [net_distance $candidate $input]
        if {$distance > $reach} continue
        set score [expr {abs([net_arrival $candidate] - $target)}]
        if {$best eq "" || $score < $best} {
          set best $score
          set tap $candidate
        }
      }
      if {$tap ne $net && abs([net_arrival $tap] - $target) < abs([pin_arrival $input] - $target)} {
        lappend ::balance_undo [list $input $net]
        $input disconnect
        $input connect $tap
        lappend taken $tap
        lappend moves [format "%s %+.3f %s -> %s" [$inst getName] $late [$net getName] [$tap getName]]
      }
    }
  }
  return $moves
}

# A round's moves ignore the wire from the new net to the unit and the load
# that they add to it. Under sg13g2_buf_8 branches that can widen the spread
# that the round meant to narrow, so such a round is taken back.
proc slow_spreads {} {
  set spreads {}
  foreach clock {clk clk_acq} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend values [get_property $pin arrival_max_rise] }
    }
    lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  return $spreads
}

proc spread_widened {before after} {
  foreach old $before new $after {
    if {$new > $old + 0.01} { return 1 }
  }
  return 0
}

proc undo_balance {} {
  foreach entry [lreverse $::balance_undo] {
    lassign $entry input net
    $input disconnect
    $input connect $net
  }
  set ::balance_undo {}
}
