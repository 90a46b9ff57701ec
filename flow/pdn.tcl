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
# Each rail has an M9 strap every 50 um, so the bumps of one rail stand 50 um apart and
# those of the other rail halfway between. M8 carries no signals, so it runs four times
# as dense, which took the drop estimate from over 4% to under 2%.
set bump_pitch 50.0
set coarse_width 1.6
set coarse_offset 12.5
set m8_pitch [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $coarse_width -spacing [expr {$m8_pitch / 2 - $coarse_width}] \
  -pitch $m8_pitch -offset $coarse_offset
add_pdn_stripe -grid core -layer M9 -width $coarse_width -spacing [expr {$bump_pitch / 2 - $coarse_width}] \
  -pitch $bump_pitch -offset $coarse_offset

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
# Feed points sit on the M9 straps where the bump rows cross them, a 50 um grid for each
# rail. The list goes to sign-off as power.sources, and the same points feed the flow's
# own drop estimate.
set sources [open $build_dir/power_sources.toml w]
puts $sources "# M9 feed points standing for the bumps, written by flow/pdn.tcl"
puts $sources "\[power\]"
foreach rail {VDD VSS} {
  set points {}
  set vsrc [open $build_dir/$rail.vsrc w]
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set low [expr {[$wire yMin] / double($dbu)}]
      set high [expr {[$wire yMax] / double($dbu)}]
      set phase [expr {$rail eq "VDD" ? 0.0 : $bump_pitch / 2}]
      for {set y [expr {$core_ly + $coarse_offset + $phase}]} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
        if {$y > $low} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          puts $vsrc [format "%.3f, %.3f, %.3f, %s" $x $y $coarse_width [expr {$rail eq "VDD" ? $supply_volts : 0.0}]]
        }
      }
    }
  }
  close $vsrc
  puts $sources "sources.$rail = \[[join $points {, }]\]"
  puts "$rail: [llength $points] bump points"
}
close $sources

save_stage 3_pdn
