yosys -import

set top lanciano_ddc
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "flow/rtl.f"}]
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/flow/synth"}]
file mkdir $out

# libraries
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $stdcell_lib
foreach sram_lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty -lib $sram_lib
}

# elaborate
read_slang -f $rtl_list --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy
hierarchy -check -top $top
yosys proc

# The window unit is mapped on its own and flattened after ABC, so that its
# multipliers come out the same in every synthesis of the block. Mapped flat,
# a change elsewhere restructured them, and the equivalence check of an ECO
# against its resynthesized RTL left a product's top bit undecided.
set window_module {window$lanciano_ddc.u_window}
setattr -mod -set keep_hierarchy 1 $window_module
flatten

# The guard and sticky registers beside the halfband2 result feed nothing until
# the rounding ECO, so keep them and their inputs through every clean-up.
set eco_registers {w:u_halfband2.*guard* w:u_halfband2.*sticky*}
setattr -set keep 1 {*}$eco_registers
if {[llength [tee -q -s result.string select -list {*}$eco_registers]] == 0} {
  error "no guard or sticky register found under u_halfband2"
}

# generic synthesis
synth -top $top -run coarse:fine
synth -top $top -run fine:check

# register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops and logic
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

# delay mapping at the slow corner
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constr $out/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 0.01"
close $handle
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -constr $abc_constr -D 8700
splitnets
opt_clean -purge
setattr -mod -unset keep_hierarchy $window_module
flatten
opt_clean -purge

# ABC buffers
# ABC sizes and buffers for a wire model that placement replaces, so the buffers
# are taken out here and repair_design rebuilds what the placed nets need.
set buffer_map $out/unbuffer.v
set handle [open $buffer_map w]
foreach size {1 2 4 8 16} {
  puts $handle "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $handle
set buffers_before [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
techmap -map $buffer_map t:sg13g2_buf_*
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X

# tie cells
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean
check -assert -mapped

# guard and sticky flops
set eco_bits [llength [tee -q -s result.string select -list {*}$eco_registers]]
set eco_flops [llength [tee -q -s result.string select -list {*}$eco_registers %u %ci1 t:sg13g2_dfrbp* %i]]
if {$eco_bits == 0 || $eco_flops < $eco_bits} {
  error "only $eco_flops of $eco_bits guard and sticky registers under u_halfband2 survived"
}

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
tee -q -o $out/stat.txt stat -liberty $stdcell_lib

# cell count
proc count {args} {
  return [llength [tee -q -s result.string select -list {*}$args]]
}
set all [count t:sg13g2_*]
set buffers [count t:sg13g2_buf_*]
set ties [expr {[count t:sg13g2_tiehi] + [count t:sg13g2_tielo]}]
set flops [count t:sg13g2_dfrbp* t:sg13g2_sdfrbp* t:sg13g2_sdfbbp*]
set gates [count t:sg13g2_slgcp_1]
set macros [count t:RM_IHPSG13_*]
set area 0.0
set handle [open $out/stat.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {Chip area for (?:top )?module.*:\s+([0-9.]+)} $line -> value]} { set area $value }
}
close $handle
set handle [open $out/cells.txt w]
puts $handle [format "%-30s %10s" "cells, buffers and ties aside" [expr {$all - $buffers - $ties}]]
puts $handle [format "%-30s %10s" "flops" $flops]
puts $handle [format "%-30s %10s" "clock gates" $gates]
puts $handle [format "%-30s %10s" "tie cells" $ties]
puts $handle [format "%-30s %10s" "buffers kept at ports" $buffers]
puts $handle [format "%-30s %10s" "ABC buffers removed" $buffers_before]
puts $handle [format "%-30s %10s" "macros" $macros]
puts $handle [format "%-30s %10.1f" "standard cell area (um2)" $area]
close $handle
