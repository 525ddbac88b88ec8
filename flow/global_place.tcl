set checkpoint build/flow/3_pdn.odb
source flow/lib.tcl

# constraints
set scan_controls_free 1
read_constraints constraints/lanciano_ddc_func.sdc 1

# ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ECO region density
# Cell area over free area inside a box, and in a 100 um ring around it.
proc free_area {block x0 y0 x1 y1} {
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} { lappend obstacles [$blockage getBBox] }
  }
  foreach box $obstacles {
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
  }
  return $area
}
proc cell_area {block x0 y0 x1 y1} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}
proc region_density {block box} {
  lassign $box x0 y0 x1 y1
  set core [$block getCoreArea]
  set ring 100000
  set outer [list [expr {max($x0 - $ring, [$core xMin])}] [expr {max($y0 - $ring, [$core yMin])}] \
    [expr {min($x1 + $ring, [$core xMax])}] [expr {min($y1 + $ring, [$core yMax])}]]
  set inside [expr {[cell_area $block {*}$box] / [free_area $block {*}$box]}]
  set around [expr {([cell_area $block {*}$outer] - [cell_area $block {*}$box]) / ([free_area $block {*}$outer] - [free_area $block {*}$box])}]
  return [list $inside $around]
}

# first pass
# A quick wirelength-driven pass finds where the halfband2 output stage lands.
global_placement -density 0.55

# room for the ECOs
# The trigger logic around u_mask_table and the halfband2 output stage are
# placed sparser than their neighbours. The global placer ignores per-instance
# padding and the detailed placer takes a partial blockage for a hard one, so
# the timing-driven pass runs with partial blockages over both regions, and
# the blockages go afterwards. The registers at the mask table pull harder
# than those of the halfband2 output, so its region takes a denser blockage.
set block [ord::get_db_block]
set eco_boxes {}

# trigger region, 200 um into the band above the mask table's pin edge
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match *u_mask_table* [$inst getName]]} {
    set mask [$inst getBBox]
  }
}
lappend eco_boxes trigger [list [expr {[$mask xMin] - 100000}] [$mask yMax] [expr {[$mask xMax] + 100000}] [expr {[$mask yMax] + 200000}]] 70

# halfband2 output stage, the middle 80% of its registers
set xs {}
set ys {}
foreach inst [$block getInsts] {
  foreach pattern {u_halfband2.sample_* u_halfband2.guard_* u_halfband2.sticky_*} {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      break
    }
  }
}
if {[llength $xs] < 4} {
  error "[llength $xs] halfband2 output registers found"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] * 9 / 10}]
lappend eco_boxes halfband2_output [list [expr {[lindex $xs $low] - 20000}] [expr {[lindex $ys $low] - 20000}] \
  [expr {[lindex $xs $high] + 20000}] [expr {[lindex $ys $high] + 20000}]] 90

# history read registers
# Each history bank's read-data pins feed only the pin registers of the
# read mux, which stands beside the middle banks. The placer pulls those
# registers toward the mux, up to 900 um from the outer banks' pins, so that
# the pins drive long nets near their 64 fF limit. The registers go beside
# their pins, just outside the pin edge, and stay fixed through the
# timing-driven pass, which then buffers the register outputs instead.
set read_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_history.u_history_bank* [$inst getName]]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
      set y [expr {[$outline yMin] - 12000}]
    } else {
      set y [expr {[$outline yMax] + 8000}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && ![[$register getMaster] isBlock]} {
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend read_registers $register
      }
    }
  }
}
if {[llength $read_registers] != 256} {
  error "[llength $read_registers] history read registers found, 256 expected"
}

set first_pass {}
foreach {group box usable} $eco_boxes {
  lappend first_pass [region_density $block $box]
}
set eco_blockages {}
foreach {group box usable} $eco_boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $usable
  lappend eco_blockages $blockage
}
# timing-driven pass
global_placement -timing_driven -density 0.55
foreach blockage $eco_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# Density inside the box and around it, and the ratio of free area inside to
# free area around.
set report [open $report_dir/eco_regions.txt w]
puts $report [format "%-18s %-24s %7s %15s %15s %10s" region "box (um)" usable "first pass" final "free area"]
foreach {group box usable} $eco_boxes before $first_pass {
  lassign [region_density $block $box] inside around
  set corners [lmap value $box {expr {round($value / 1000.0)}}]
  puts $report [format "%-18s %-24s %6d%% %6.2f / %5.2f %6.2f / %5.2f %9.2f" $group $corners $usable {*}$before \
    $inside $around [expr {(1 - $inside) / (1 - $around)}]]
}
close $report

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/4_gpl.odb
