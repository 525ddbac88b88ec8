# Bad input of the own clock checks (make own-checks-fault): a copy of the
# final database in which every SRAM clock pin hangs on the clk port net and
# the register that drives xtrig_out is clocked behind eight sg13g2_buf_1.
# The register is found from the port, through any output buffers, because
# synthesis may keep it under the name of an equal register.
# FAULT_DB: the final database; FAULT_OUT: the faulty copy to write.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { $iterm disconnect; $iterm connect $port_net }
    }
  }
}
set net [[$block findBTerm xtrig_out] getNet]
set flop ""
for {set depth 0} {$depth < 4 && $flop eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "no driver on [$net getName]" }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    set flop $inst
  } else {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { error "[$inst getName] drives xtrig_out's path and is neither a register nor a buffer" }
    set net [$input getNet]
  }
}
if {$flop eq ""} { error "no register found behind xtrig_out" }
puts "register behind eight buffers: [$flop getName]"
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $master fault_buffer_$i]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block fault_net_$i]
  [$buffer findITerm A] connect $net
  $clock_pin disconnect
  $clock_pin connect $next
  [$buffer findITerm X] connect $next
  set net $next
}
write_db $::env(FAULT_OUT)
