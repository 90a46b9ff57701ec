# a placed design with four floorplan faults: a turned macro, a macro in the wrong
# row, a media pin on the west edge and a broken chain; the check must fail on each

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set south_y [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : 1e12}
}]]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_bank\W*2\W.*g_data\W*1\W} $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
  if {[regexp {g_bank\W*1\W.*u_meta_ram} $name]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] $south_y
  }
}

set bpin [lindex [[$block findBTerm mp0_cmd_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [$tech findLayer M4] 0 $y $width [expr {$y + $height}]

# a broken scan chain: the first flop of chain 0 loses its scan input
foreach iterm [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}
