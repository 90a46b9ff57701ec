source [file join [file dirname [info script]] settings.tcl]
read_stage 1_floorplan

# Each flop becomes its scan twin under its own name. SE joins scan_en, which functional
# mode holds at 0, and SI takes the flop's own QN until the chains are stitched, so the
# function is unchanged and no tie cells are needed.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x\d+)_(ASAP7_75t_\w+)$} $master -> kind flavor]} continue
  if {![dict exists $scan_pairs $kind]} {
    dict incr others $master
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_pairs $kind]_$flavor"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops swapped"
dict for {master count} $others {
  puts "scan swap: $count $master left as they are, without a scan twin"
}

save_stage 2_scan_swap
