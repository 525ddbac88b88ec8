set checkpoint [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/flow/8_eco_after.spef"}]
set cell_report [expr {[info exists ::env(CHECK_CELLS)] ? $::env(CHECK_CELLS) : "build/flow/synth/cells.txt"}]
source flow/lib.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/lanciano_ddc_func.sdc
# the ECO stage's extraction, scaled for each corner as sign-off scales it
foreach corner {slow fast} {
  set file [regsub {\.spef$} $spef _$corner.spef]
  if {![file exists $file]} { error "no parasitics: $file" }
  read_spef -corner $corner $file
}

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc arrival {pin type} {
  return [get_property $pin arrival_${type}_rise]
}

# targets
# Each from the specification, section Clocking and size.
set planned_cells [expr {[info exists ::env(PLANNED_CELLS)] ? $::env(PLANNED_CELLS) : 42000}]
set cell_tolerance 0.10
set skew_fraction 0.10
set insertion_fraction 0.50
set lead_slow {0.7 1.3}
set lead_fast {0.3 0.7}
set sram_delay_budget 650

# cell count
set handle [open $cell_report]
set text [read $handle]
close $handle
if {![regexp -line {^cells, buffers and ties aside +(\d+)$} $text line cells]} {
  error "no cell count in $cell_report"
}
set deviation [expr {double($cells) / $planned_cells - 1.0}]
verdict [expr {abs($deviation) <= $cell_tolerance}] \
  [format "logic cells %d against the planned %d (%+.1f%%, within %.0f%%)" $cells $planned_cells \
    [expr {100 * $deviation}] [expr {100 * $cell_tolerance}]]

# skew and insertion delay
# Register clock pins only (SRAM clock pins lead on purpose), gated
# branches included. Slow is the late arrival, fast the early one.
foreach clock {clk clk_acq} {
  set period [get_property [get_clocks $clock] period]
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin }
  }
  if {![llength $pins]} { error "no register clock pins on $clock" }
  foreach {corner type} {slow max fast min} {
    set values [lmap pin $pins {arrival $pin $type}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set insertion [mean $values]
    verdict [expr {$high - $low <= $skew_fraction * $period}] \
      [format "%s %s skew %.3f ns over %d registers (at most %.3f)" $clock $corner [expr {$high - $low}] \
        [llength $pins] [expr {$skew_fraction * $period}]]
    verdict [expr {$insertion <= $insertion_fraction * $period}] \
      [format "%s %s insertion delay %.3f ns mean, %.3f to %.3f (mean at most %.3f)" $clock $corner \
        $insertion $low $high [expr {$insertion_fraction * $period}]]
  }
}

# macro clock lead
# Lead is the mean clock arrival at the registers that drive an SRAM's
# inputs, less the arrival at the SRAM's clock pin.
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin ""
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match *BIST* $pin] || [string match *DLY* $pin]} continue
    if {[string match A_CLK $pin]} {
      set clock_pin [get_pins [$iterm getName]]
    } elseif {[$iterm isInputSignal] && ![string match *_CLK $pin]} {
      lappend inputs [$iterm getName]
    }
  }
  if {$clock_pin eq ""} { error "no A_CLK on [$inst getName]" }
  lappend sram_inputs {*}$inputs
  set registers {}
  foreach cell [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells -flat] {
    set register [sta::sta_to_db_inst $cell]
    if {[[$register getMaster] isBlock] || [$register findITerm CLK] eq "NULL"} continue
    lappend registers [get_pins [$register getName]/CLK]
  }
  if {![llength $registers]} { error "no pin registers found for [$inst getName]" }
  foreach {corner type band} [list slow max $lead_slow fast min $lead_fast] {
    set lead [expr {[mean [lmap pin $registers {arrival $pin $type}]] - [arrival $clock_pin $type]}]
    lassign $band low high
    verdict [expr {$lead >= $low && $lead <= $high}] \
      [format "%s lead %s %.3f ns over %d registers (%.1f to %.1f)" [$inst getName] $corner $lead \
        [llength $registers] $low $high]
  }
}

# delay cells at the SRAM inputs
# Cells that the flow's hold repair inserted, found by their names, in the
# fan-in of every SRAM input up to its registers.
set delay_cells 0
foreach cell [get_fanin -to [get_pins $sram_inputs] -only_cells -flat] {
  if {[regexp {^(hold|eco_hold)} [get_full_name $cell]]} { incr delay_cells }
}
verdict [expr {$delay_cells <= $sram_delay_budget}] \
  "delay cells at the SRAM inputs $delay_cells (at most $sram_delay_budget)"

if {$failures} {
  puts "own checks: $failures failed"
  exit 1
}
puts "own checks: all passed"
