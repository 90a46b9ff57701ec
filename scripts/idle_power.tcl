source [file join [file dirname [info script]] .. flow settings.tcl]
package require json

set idle_most_pct 15.0
set scope $::env(POWER_SCOPE)
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]

# libraries at the power corner, typical as in sign-off's power check
# The macros have only a typical view, which every corner takes.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# the tree builder names its buffers clkbuf_*
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "clkbuf*" [$inst getName]]} {
    incr clock_buffers
  }
}
puts "layout [file tail $::env(DEF)], $clock_buffers clock tree buffers, corner $corner, parasitics estimated from placement"
puts "activity: the workload bench run on this layout's netlist in four states without delays, on every cell pin"
if {$clock_buffers == 0} {
  puts "the layout has no clock tree yet, so its buffers are missing from both windows"
}

# power of one window
# Standard-cell power is the total less the macros; pads do not exist here.
proc window_power {name saif} {
  read_saif -scope $::scope $saif
  if {$name eq "idle" && [info exists ::env(BREAK)]} {
    source $::env(BREAK)
  }
  set report [file rootname $saif].power.json
  report_power -format json -digits 6 > $report
  set handle [open $report]
  set power [json::json2dict [read $handle]]
  close $handle
  set total [dict get $power Total total]
  set macro [dict get $power Macro total]
  set clock [dict get $power Clock total]
  set cells [expr {$total - $macro}]
  puts [format "%-5s standard cells %8.3f mW (clock network %7.3f mW), macros %8.3f mW, total %8.3f mW (estimates)" \
    $name [expr {$cells * 1e3}] [expr {$clock * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}]]
  report_activity_annotation
  return $cells
}

set busy [window_power busy $::env(BUSY_SAIF)]
set idle [window_power idle $::env(IDLE_SAIF)]
set ratio [expr {100.0 * $idle / $busy}]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]
if {$ratio > $idle_most_pct} {
  puts [format "IDLE POWER MISS: idle standard-cell power is %.2f%% of full load, over %g%%" $ratio $idle_most_pct]
  exit 1
}
puts [format "IDLE POWER MET: idle standard-cell power is %.2f%% of full load, at most %g%%" $ratio $idle_most_pct]
