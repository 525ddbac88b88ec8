set top lanciano_ddc
set flow_dir build/flow
set report_dir $flow_dir/reports
file mkdir $report_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# design
# A stage either starts from the synthesized netlist or from the previous
# checkpoint. Only the SRAM masters that the netlist names are read.
if {[info exists netlist]} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  set handle [open $netlist]
  set sram_masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
  close $handle
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
} else {
  read_db $checkpoint
  set sram_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        lappend sram_masters [$master getName]
      }
    }
  }
}

# corners
# The SRAM views name their fast corner at -55 C, the cells at -40 C.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

if {[info exists netlist]} {
  read_verilog $netlist
  link_design $top
}

# parasitics
# The platform's values are nominal. Sign-off scales the kit's nominal
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so the
# estimates of every stage scale it the same way.
source $platform/setRC.tcl
set rc_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $rc_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# constraints
# The flow stops on any STA warning while the SDC is read (a name that matches
# nothing) and on any unconstrained endpoint. Before the chains are stitched,
# the scan data pins are the only endpoints allowed to stay unconstrained, and
# a caller can name other endpoints (pin patterns) that may stay so.
proc read_constraints {sdc {unstitched 0} {free_endpoints {}}} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "$sdc: $warning"
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set endpoints {}
  foreach line [split $log \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} continue
    if {$unstitched && [string match */SCD $pin]} continue
    set free 0
    foreach pattern $free_endpoints {
      if {[string match $pattern $pin]} { set free 1 }
    }
    if {$free} continue
    lappend endpoints $pin
  }
  if {[llength $endpoints]} {
    error "[llength $endpoints] unconstrained endpoints, first [lindex $endpoints 0]"
  }
}

# shift-mode hold
# Hold is repaired once more with the shift SDC read over the functional one,
# and the functional SDC is then read again. An input delay with a reference
# pin can be neither unset nor replaced on a port with delays on both clocks,
# so scan_en and scan_mode keep the other mode's delays as well. Both are
# constant or false paths in either mode, so those delays time nothing. Only
# the shift mode's case on scan_mode must go, because the flow's functional
# SDC leaves it free. In shift mode the first stages of the two link reset
# synchronizers have no timed input.
set shift_free_endpoints {u_link.u_sync_acq_reset.stage1*/D u_link.u_sync_clk_reset.stage1*/D}
proc repair_shift_hold {margin} {
  global shift_free_endpoints
  read_constraints constraints/lanciano_ddc_shift.sdc 0 $shift_free_endpoints

  # The shift SDC holds scan_en at 1, so neither mode of sign-off times the
  # enable itself. It is released here so that its hold to every SCE and
  # clock gate is judged at the shift clock.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -verbose
  set scan_enable_hold ""
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
    set scan_enable_hold [get_property $path slack]
  }

  unset_case_analysis [get_ports scan_mode]
  read_constraints constraints/lanciano_ddc_func.sdc
  return $scan_enable_hold
}

# fill, views and GDS of a finished database
# Plain filler only, because decap cells break M1.b next to some cells. The
# final stage and both ECO stages end with it; an ECO calls it before each
# extraction, which drops the router's patches from the wires in memory.
proc write_final_outputs {} {
  global flow_dir top
  set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  filler_placement [lreverse $fill_masters]
  global_connect
  if {[catch {check_placement -verbose} result]} {
    error "illegal placement: $result"
  }
  write_db $flow_dir/6_final.odb
  write_def $flow_dir/6_final.def
  write_verilog -remove_cells $fill_masters $flow_dir/6_final.v
  exec klayout -zz -r flow/stream.py -rd def_file=$flow_dir/6_final.def -rd gds_file=$flow_dir/6_final.gds \
    -rd top_name=$top >@ stdout 2>@ stderr
}

# antenna repair beside the scan_en tree
# The tree's nets are dont_touch, and a diode joined to one of them stops the
# repair with ODB-0373. Their flags are lifted for the repair alone and set
# back after it, so later repair still leaves the tree as built.
proc repair_antennas_keeping_tree {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isDoNotTouch] && ($name eq "scan_en" || [string match scan_en_tree_* $name])} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  set repaired [repair_antennas {*}$args]
  foreach net $held {
    $net setDoNotTouch 1
  }
  return $repaired
}
