# Power of a flow database at the typical corner, from the workload's
# activity that a sign-off run recorded (activity/activity.tcl). Pins that the
# activity does not name (cells that are new since that run) take what the
# timer propagates. Parasitics are estimated from placement or global route.
set db $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set parasitics [expr {[info exists ::env(POWER_PARASITICS)] ? $::env(POWER_PARASITICS) : "placement"}]
set out $::env(POWER_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $db
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
      read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
    }
  }
}

source $platform/setRC.tcl
foreach {layer resistance capacitance} {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

set ::clock_tree_built 1
read_sdc constraints/lanciano_ddc_func.sdc
if {$parasitics eq "global_routing"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# workload activity
namespace eval ::so {}
source $activity

# totals and groups
utl::redirectFileBegin $out
report_power
utl::redirectFileEnd

# clock tree
# Buffers and inverters from each clock port down to the sinks, their depth,
# and the half perimeter of the nets they drive, from cell origins.
set block [ord::get_db_block]
set report [open $out a]
foreach port {clk clk_acq} {
  set masters [dict create]
  set gates 0
  set depth 0
  set length 0
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net level
    set first 1
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$first} { set xmin $x; set xmax $x; set ymin $y; set ymax $y; set first 0 }
      set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
      set ymin [expr {min($ymin, $y)}]; set ymax [expr {max($ymax, $y)}]
    }
    if {!$first} { set length [expr {$length + ($xmax - $xmin) + ($ymax - $ymin)}] }
    set depth [expr {max($depth, $level)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        dict incr masters $master
        set next [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$next ne "NULL"} { lappend nets [list $next [expr {$level + 1}]] }
      } elseif {[string match *lgcp* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        incr gates
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} { lappend nets [list $next $level] }
      }
    }
  }
  set count 0
  dict for {master number} $masters { incr count $number }
  puts $report "clock tree $port: buffers $count ([join [lsort [dict keys $masters]] { }] : [join [lmap m [lsort [dict keys $masters]] {dict get $masters $m}] { }]), clock gates $gates, levels $depth, half-perimeter wire [format %.0f [expr {$length / double([$block getDbUnitsPerMicron])}]] um"
}
close $report
