# one clk register hung behind eight more buffers, about 150 ps late at SS; the skew bound
# must catch it

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_tracker* [$inst getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master late_leaf_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_leaf_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
