source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(READ_VIEWS)
set out $::env(READ_OUT)
set read $::env(READ)

proc figure {name value} {
  puts "FIGURE $::read $name $value"
}

proc write_pins {file names} {
  set handle [open $file w]
  puts $handle [join [lsort $names] "\n"]
  close $handle
}

read_lef $tech_lef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# netlist against the kit's cells and the SRAM macros
if {$read eq "netlist"} {
  read_libraries
  read_verilog $views/$design.v
  link_design $design
  set block [ord::get_db_block]
  set counts [dict create logic 0 macro 0 physical 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict incr counts physical
    } else {
      dict incr counts logic
    }
  }
  dict for {kind count} $counts {
    figure ${kind}_instances $count
  }
  figure nets [llength [$block getNets]]
  set ports {}
  set floating {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports "[$bterm getName] [string tolower [$bterm getIoType]]"
    if {[llength [[$bterm getNet] getITerms]] == 0} {
      lappend floating [$bterm getName]
    }
  }
  figure ports [llength $ports]
  figure ports_without_load_or_driver "[llength $floating]: [join [lsort -dictionary $floating] " "]"
  write_pins $out/netlist.pins $ports
  exit
}

# block abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the LEF holds no macro $design"
}
figure class [$master getType]
figure size_um "[um [$master getWidth]] x [um [$master getHeight]]"

set pins {}
set supplies {}
set layers {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers "$type [[$box getTechLayer] getName]"
    }
  }
  if {$type in {POWER GROUND}} {
    lappend supplies "[$mterm getName] [string tolower $type]"
  } else {
    lappend pins "[$mterm getName] [string tolower [$mterm getIoType]]"
  }
}
figure signal_pins [llength $pins]
figure supply_pins [join $supplies ", "]
dict for {layer count} $layers {
  figure pin_shapes "$layer $count"
}
set obstructions {}
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
figure obstruction_layers [lsort [dict keys $obstructions]]
write_pins $out/lef.pins $pins

# the block as a macro in a chip floorplan, with its SS timing model
read_liberty $views/${design}_slow.lib
set top $out/lef_top.v
set handle [open $top w]
puts $handle "module lef_top ();\n  $design u_block ();\nendmodule"
close $handle
read_verilog $top
link_design lef_top
set margin 20.0
set width [expr {[um [$master getWidth]] + 2 * $margin}]
set height [expr {[um [$master getHeight]] + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]]
source $tracks_file
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
set inst [[ord::get_db_block] findInst u_block]
set box [$inst getBBox]
figure placed_box_um "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
write_def $out/lef_top.def
