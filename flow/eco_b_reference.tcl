yosys -import

set top lanciano_ddc
set outer $::env(SYNTH_OUTER)
set source $::env(ROUNDING_SOURCE)
set out $::env(SYNTH_OUT)
file mkdir $out

set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $stdcell_lib
foreach sram_lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty -lib $sram_lib
}

# rounding, mapped alone with the steps and ABC script of flow/synth.tcl
read_slang $source --top halfband2_rounding -D SYNTHESIS --ignore-assertions
hierarchy -check -top halfband2_rounding
yosys proc
synth -top halfband2_rounding -run coarse:fine
synth -top halfband2_rounding -run fine:check
opt -purge

set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use_args -dont_use $cell
}
abc -script $outer/abc.script -liberty $stdcell_lib {*}$dont_use_args -constr $outer/abc.constr -D 8700
opt_clean -purge
techmap -map $outer/unbuffer.v t:sg13g2_buf_*
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
set rounding_cells [llength [tee -q -s result.string select -list halfband2_rounding/t:sg13g2_* halfband2_rounding/t:sg13g2_buf_* %d]]

# The rest of the design was synthesized with the rounding as a black box.
read_verilog $outer/$top.v
hierarchy -check -top $top
set instances [llength [tee -q -s result.string select -list $top/t:halfband2_rounding]]
if {$instances != 2} {
  error "$instances rounding instances in $outer/$top.v, not 2"
}
setattr -mod -unset keep_hierarchy halfband2_rounding
setattr -unset keep_hierarchy $top/t:halfband2_rounding
flatten -noscopeinfo
if {[llength [tee -q -s result.string select -list $top/t:halfband2_rounding]]} {
  error "the rounding instances were not flattened"
}
opt_clean
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v

# cell count, as flow/synth.tcl gives it, with the rounding added
set handle [open $outer/cells.txt]
set text [read $handle]
close $handle
if {![regexp -line {^cells, buffers and ties aside +(\d+)$} $text -> outer_cells]} {
  error "no cell count in $outer/cells.txt"
}
set handle [open $out/cells.txt w]
puts $handle [format "%-30s %10s" "cells, buffers and ties aside" [expr {$outer_cells + 2 * $rounding_cells}]]
puts $handle [format "%-30s %10s" "rounding cells" [expr {2 * $rounding_cells}]]
close $handle
