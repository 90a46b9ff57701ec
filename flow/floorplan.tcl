source [file join [file dirname [info script]] settings.tcl]

# outline
# Fixed at RTL freeze from the placed design at 62% utilization and 1.5:1, on the site
# and row grid: 18,392 um2 of cells and taps and 58,988 um2 of macros.
set core_width 432.972
set core_height 288.36
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_thread_count $threads

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc snap {value pitch {origin 0.0} {mode round}} {
  set steps [expr {($value - $origin) / $pitch}]
  set slack [dict get {round 0.0 ceil -1e-6 floor 1e-6} $mode]
  expr {$origin + $pitch * [tcl::mathfunc::$mode [expr {$steps + $slack}]]}
}

# macros by master and instance name
set bank_macros {}
set cache_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {[regexp {g_bank\W*(\d+)\W.*u_meta_ram} $name -> bank]} {
      dict set bank_macros $bank 4 $inst
    } elseif {[regexp {g_bank\W*(\d+)\W.*g_data\W*(\d+)\W} $name -> bank slot]} {
      dict set bank_macros $bank $slot $inst
    } else {
      error "macro $name of $master belongs to no bank"
    }
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {g_ram\W*(\d+)\W} $name -> index]} {
      error "macro $name of $master belongs to no completion cache slot"
    }
    dict set cache_macros $index $inst
  }
}
dict for {bank slots} $bank_macros {
  if {[lsort [dict keys $slots]] ne {0 1 2 3 4}} {
    error "bank $bank has macros [dict keys $slots], expected 0 to 4"
  }
}
if {[lsort [dict keys $bank_macros]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort [dict keys $bank_macros]]"
}
if {[dict size $cache_macros] != 4} {
  error "expected 4 completion cache macros, found [dict size $cache_macros]"
}

# bank rows
# A row holds ten facing pairs, MY then R0, so both pin edges of a pair face one channel.
# Pairs sit back to back and every macro origin stays on the site grid.
set bank_master [[dict get $bank_macros 0 0] getMaster]
set macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set macro_height [expr {[$bank_master getHeight] / double($dbu)}]
# channels of 5.94 um leave gaps of 19.4 um at the row ends on the fixed core
set channel 5.94
set inner_step [snap [expr {$macro_width + $channel}] $site_width 0.0 ceil]
# Pairs stand back to back with at least the M4 spacing between them, because the macros'
# M4 obstructions reach their edges and the sliver of 0.02 um that the site grid left broke
# the rule at every pair.
set pair_step [expr {$inner_step + [snap [expr {$macro_width + 0.024}] $site_width 0.0 ceil]}]
set row_width [expr {10 * $pair_step - ($pair_step - $inner_step - $macro_width)}]
set row_x [snap [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2}] $site_width $core_lx]
set north_y [snap [expr {$core_uy - $macro_height}] 0.048 0.0 floor]
set south_y [snap $core_ly 0.048 0.0 ceil]

proc place_bank_macro {inst position row_y} {
  set pair [expr {$position / 2}]
  set x [expr {$::row_x + $pair * $::pair_step}]
  set orient MY
  if {$position % 2} {
    set x [expr {$x + $::inner_step}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient -exact
}

dict for {bank slots} $bank_macros {
  set row_y [expr {$bank < 4 ? $north_y : $south_y}]
  foreach slot {0 1 2 3 4} {
    place_bank_macro [dict get $slots $slot] [expr {5 * ($bank % 4) + $slot}] $row_y
  }
}

# completion cache in the west spine
# The cache stands clear of the west end, where the ingress registers sit by their pins,
# and midway between the rows, so that both rows' channels open onto free spine.
set cache_master [[dict get $cache_macros 0] getMaster]
set cache_height [expr {[$cache_master getHeight] / double($dbu)}]
set cache_x [snap [expr {$row_x + 40.0}] $site_width $core_lx]
set spine_ly [expr {$south_y + $macro_height}]
set cache_y [snap [expr {($spine_ly + $north_y - $cache_height) / 2}] 0.048 0.0 floor]
dict for {index inst} $cache_macros {
  set x [expr {$cache_x + ($index / 2) * $pair_step}]
  set orient MY
  if {$index % 2} {
    set x [expr {$x + $inner_step}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $cache_y] -orientation $orient -exact
}

# keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
# room for hold buffers
# Every macro input wants about five hold buffers near its pin, so global placement keeps
# out of the pin channels and leaves them to the buffers and to legalization.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] getName] ni $macro_masters || [$other getOrient] ne "R0"} continue
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] <= [$box xMax]} continue
    if {[$other_box xMin] - [$box xMax] > 2 * $channel * $dbu} continue
    create_blockage -region [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$other_box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -soft
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Each file lists an edge's pins in order, north to south or west to east, and the pins
# alternate between the edge's two layers.
set end_gap [expr {$row_x - $core_lx}]
set pin_edges [list \
  link_west.txt        west  {M4 M6} 10.0 [expr {$core_height - 10.0}] \
  completion_north.txt north {M5 M7} 1.0  [expr {$end_gap - 1.0}] \
  media_east.txt       east  {M4 M6} 4.0  [expr {$core_height - 4.0}] \
  control_south.txt    south {M5 M7} 1.0  [expr {$end_gap - 1.0}]]
proc on_track {layer_name value} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set axis [expr {[[$grid getTechLayer] getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
  set coords [$grid getGrid$axis]
  set origin [expr {[lindex $coords 0] / double($::dbu)}]
  set pitch [expr {([lindex $coords 1] - [lindex $coords 0]) / double($::dbu)}]
  snap $value $pitch $origin
}

# place_pin moves each pin inward by half its length and says so once a pin
suppress_message PPL 70
foreach {file edge layers low high} $pin_edges {
  set pins {}
  set handle [open $flow_dir/pins/$file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pins $line
    }
  }
  close $handle
  set count [llength $pins]
  set step [expr {($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin $pin of $file is no port of $design"
    }
    set offset [expr {$core_margin + $low + $index * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west  { set location [list 0.0 [on_track $layer [expr {$die_height - $offset}]]] }
      east  { set location [list $die_width [on_track $layer [expr {$die_height - $offset}]]] }
      north { set location [list [on_track $layer $offset] $die_height] }
      south { set location [list [on_track $layer $offset] 0.0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] is in no pin file"
  }
}

report_design_area
save_stage 1_floorplan
