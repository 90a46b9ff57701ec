source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/4_place.def"}]
set image_file [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "doc/layout.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# CLOCK_NETS=1 draws the routed clock nets over the cells.
set clock_nets [expr {[info exists ::env(CLOCK_NETS)] && $::env(CLOCK_NETS)}]
set options {}
foreach {control visible} [list \
  "Nets/Power" false \
  "Nets/Ground" false \
  "Misc/Scale bar" true \
  "Nets/Signal" false \
  "Nets/Clock" [expr {$clock_nets ? "true" : "false"}] \
] {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 0.2 {*}$options $image_file
