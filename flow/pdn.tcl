source [file join [file dirname [info script]] settings.tcl]
read_stage 2_scan_swap

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# rails and fine mesh
# M5 to M7 run over the macros too, since the macros block only M1 to M4.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0

# coarse mesh
# The bumps stand on a square array of bump_pitch, VDD and VSS in a checkerboard, so each
# rail's bumps are 50 um apart along a column and 35 um apart on the diagonals. Every bump
# column carries an M9 strap of each rail, and the array is centered on the core, so that no
# point of the core, its edges included, lies more than half a pitch from a column and a row.
set bump_pitch 25.0
set coarse_width 1.6
set pair_spacing 1.6
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(($core_ux - $core_lx) / $bump_pitch) + 1}]
set rows [expr {int(($core_uy - $core_ly) / $bump_pitch) + 1}]
set column_x [expr {$core_lx + ($core_ux - $core_lx - ($columns - 1) * $bump_pitch) / 2}]
set row_y [expr {$core_ly + ($core_uy - $core_ly - ($rows - 1) * $bump_pitch) / 2}]
add_pdn_stripe -grid core -layer M9 -width $coarse_width -spacing $pair_spacing -pitch $bump_pitch \
  -offset [expr {$column_x - $core_lx - ($coarse_width + $pair_spacing) / 2}]

# M8 carries no signals, so each rail has a strap every half bump pitch, centered like the rows.
set m8_pitch [expr {$bump_pitch / 2}]
set m8_rows [expr {int(($core_uy - $core_ly) / ($m8_pitch / 2))}]
add_pdn_stripe -grid core -layer M8 -width $coarse_width -spacing [expr {$m8_pitch / 2 - $coarse_width}] \
  -pitch $m8_pitch -offset [expr {($core_uy - $core_ly - ($m8_rows - 1) * $m8_pitch / 2) / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins on M4
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump points
# Feed points sit on the M9 straps at the bump rows, each rail on alternate rows from one
# column to the next. The list goes to sign-off as power.sources (make power-sources copies it
# to signoff/power_sources.toml), and the same points feed the flow's own drop estimate.
set sources [open $build_dir/power_sources.toml w]
puts $sources "# M9 feed points standing for the bumps, written by flow/pdn.tcl"
puts $sources "\[power\]"
foreach rail {VDD VSS} {
  set parity [expr {$rail eq "VDD" ? 0 : 1}]
  set points {}
  set vsrc [open $build_dir/$rail.vsrc w]
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set column [expr {round(($x - $column_x) / $bump_pitch)}]
      for {set row [expr {($column + $parity) % 2}]} {$row < $rows} {incr row 2} {
        set y [expr {$row_y + $row * $bump_pitch}]
        if {$y < [$wire yMin] / double($dbu) || $y > [$wire yMax] / double($dbu)} {
          error "bump row at y $y misses the $rail strap at x $x"
        }
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
        puts $vsrc [format "%.3f, %.3f, %.3f, %s" $x $y $coarse_width [expr {$rail eq "VDD" ? $supply_volts : 0.0}]]
      }
    }
  }
  close $vsrc
  puts $sources "sources.$rail = \[[join $points {, }]\]"
  puts "$rail: [llength $points] bump points"
}
close $sources

save_stage 3_pdn
