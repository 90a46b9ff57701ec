# unplaced spare buffers worth 15,000 um2, cell area the core was not sized for;
# the utilization figure must leave its band around 62%

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set cell_um2 [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
for {set index 0} {$index * $cell_um2 < 15000} {incr index} {
  odb::dbInst_create $block $master "spare_buffer_$index"
}
