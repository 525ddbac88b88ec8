yosys -import

set sources [expr {[info exists ::env(ECO_B_SOURCE)] ? $::env(ECO_B_SOURCE) : "build/eco_ab/src/rtl/halfband2_rounding.sv build/eco_ab/src/rtl/halfband2.sv"}]
set out $::env(ECO_B_LOGIC_OUT)
file mkdir $out

set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $stdcell_lib

# patched halfband2, elaborated as flow/synth.tcl does
read_slang {*}$sources --top halfband2 -D SYNTHESIS --ignore-assertions
hierarchy -check -top halfband2
yosys proc
flatten
setattr -set keep 1 w:*guard* w:*sticky*
synth -top halfband2 -run coarse:fine
synth -top halfband2 -run fine:check
splitnets
yosys rename -wire t:*DFF*
opt -purge

# output cone
# Every register becomes an input (its Q) and an output (its D). Only
# sample_data stays an output, so what is left is the logic between the
# registers and the port.
dffunmap
expose -evert-dff
delete -output o:* o:sample_data %d
setattr -unset keep w:*
yosys rename -hide w:* i:* o:* %u %d
opt_clean -purge
if {[llength [tee -q -s result.string select -list t:*DFF*]]} {
  error "registers left in the output cone"
}

# mapping with the dont-use list of synthesis
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use_args -dont_use $cell
}
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -D 8700
opt_clean -purge
check -assert -mapped

# The mapped cells go into a module of their own, whose ports are the
# register outputs that they read and the sample_data bits.
submod -name rounding t:sg13g2_*
hierarchy -top rounding
write_verilog -noattr -noexpr -nohex -nodec $out/rounding.v
tee -q -o $out/stat.txt stat -liberty $stdcell_lib
