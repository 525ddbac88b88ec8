set checkpoint build/flow/1_scan.odb
source flow/lib.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# targets
set channel 40.0
set pin_gap 120.0
set north_row {*u_nco_table0* *u_overlap_buffer* *u_fft_delay128* *u_history_bank0* *u_history_bank1* *u_history_bank2* *u_history_bank3*}
set south_row {*u_nco_table1* *u_window_table* *u_fft_delay64* *u_mask_table* *u_history_bank4* *u_history_bank5* *u_history_bank6* *u_history_bank7*}

# tie cells
# Every constant load gets its own tie cell now, so that the outline counts
# them.
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO

# areas
set cell_area 0.0
set macro_area 0.0
set macro_width(north) 0.0
set macro_width(south) 0.0
set macro_count(north) 0
set macro_count(south) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  foreach row {north south} patterns [list $north_row $south_row] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set macro_width($row) [expr {$macro_width($row) + double([$master getWidth]) / $micron}]
        incr macro_count($row)
      }
    }
  }
}
if {$macro_count(north) != 7 || $macro_count(south) != 8} {
  error "expected 7 north and 8 south macros, found $macro_count(north) and $macro_count(south)"
}

# outline
# The north row also leaves a gap for the north pins between u_fft_delay128
# and u_history_bank0.
set row_need 0.0
foreach row {north south} {
  set need [expr {$macro_width($row) + ($macro_count($row) - 1) * $channel}]
  if {$row eq "north"} { set need [expr {$need + $pin_gap}] }
  set row_need [expr {max($row_need, $need)}]
}
set site_width 0.48
set row_height 3.78
# The outline is fixed since the RTL freeze. It is the outline of the make
# signoff run of commit 32e2104 (runs/08_make_signoff.rst): a core of 9,535
# sites by 243 rows (4,576.80 x 918.54 um) inside a die of 4,596.96 x
# 941.22 um (4,326,751 um2), sized then from the netlist's area at 46%
# utilization and aspect 5.0. The ECOs build on the same outline, so a
# netlist change no longer moves it; flow/check_floorplan.tcl measures the
# utilization against it.
set width [expr {9535 * $site_width}]
set height [expr {243 * $row_height}]
if {$width < $row_need} {
  error "the fixed core width $width um is below the $row_need um that the macro rows need"
}
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-32s %12.1f" "cell area (um2)" $cell_area]
puts $report [format "%-32s %12.1f" "macro area (um2)" $macro_area]
puts $report [format "%-32s %12.2f" "north row macros (um)" $macro_width(north)]
puts $report [format "%-32s %12.2f" "south row macros (um)" $macro_width(south)]
puts $report [format "%-32s %12.2f" "row width needed (um)" $row_need]
puts $report [format "%-32s %12.2f" "core width (um)" $width]
puts $report [format "%-32s %12.2f" "core height (um)" $height]
puts $report [format "%-32s %12.2f" "aspect" [expr {$width / $height}]]
puts $report [format "%-32s %12.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "%-32s %.2f %.2f %.2f %.2f" "core (um)" {*}$core]
puts $report [format "%-32s %.2f %.2f %.2f %.2f" "die (um)" {*}$die]
close $report

# tracks
# Tracks on the cells' own grid route much faster than the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signals stay below TopMetal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db $flow_dir/2_floorplan.odb
