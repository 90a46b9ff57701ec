# a routed design with six faults: a signal net without its wire, a flop off VDD, a macro
# moved onto its neighbour, a router marker, a completion budget that no path meets and a
# shift-mode hold budget at scan_out[15] that no path meets; the check must fail on each

set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    puts "broken: wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}

set macros {}
set flop ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$flop eq "" && [string match SDFH* [$master getName]]} {
    set flop $inst
  }
}

puts "broken: [$flop getName] taken off VDD"
[$flop findITerm VDD] disconnect

lassign $macros moved neighbour
puts "broken: [$moved getName] moved onto [$neighbour getName]"
$moved setPlacementStatus PLACED
$moved setLocation [[$neighbour getBBox] xMin] [[$neighbour getBBox] yMin]

odb::dbMarker_create [odb::dbMarkerCategory_createOrGet $block DRC]

set_output_delay -clock clk -max 2000 [get_ports cpl_valid]

set_mode shift
set_output_delay -clock ctl_clk -min -2000 [get_ports {scan_out[15]}]
set_mode func
