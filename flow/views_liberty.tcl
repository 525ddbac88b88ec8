# One corner a session, because with several corners loaded the timing
# model of the fast corner takes the slow corner's clock-to-output delays.
set top lanciano_ddc
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views/base"}]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/flow/6_final.odb"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/lanciano_ddc_func.sdc

# The model must not count the SDC's driving cell into its clock arcs.
set_drive 0 [all_inputs]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
