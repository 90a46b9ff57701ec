# gatesyn tools/synth.tcl OUT TOP SDC FILES..
# SDC "-" synthesizes a unit alone at the core period. With SYNTH_KEEP_UNITS=1 every module is kept and optimised
# across its borders, which gives counts by unit for sizing.
lassign $argv out top sdc
set sources [lrange $argv 3 end]
file mkdir $out

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries
# LVT comes first, so it sets the units (ps, fF) and gives the flops and clock gates; SLVT serves late paths. The
# macros' views come last.
foreach flavour {LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/fakeram_256x128.lef \
              $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# cells
# flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan, so every flop without a scan twin
# is barred. The platform's fractional sizes stay barred as in the layout flow.
set clock_gate ICGx1_ASAP7_75t_L
set_dont_use [list {*_ASAP7_75t_R} {*x1p*_ASAP7*} {*xp*_ASAP7*} {SDF*} {ICG*} {DFFHQx4*} {DFFLQ*} \
                  {DFFASRHQN*} {DHL*} {DLL*} {DFF*_ASAP7_75t_SL}]
unset_dont_use $clock_gate

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate
set_thread_count 8

# design
read_rtl -top $top $sources
set by_unit [expr {[info exists env(SYNTH_KEEP_UNITS)] && $env(SYNTH_KEEP_UNITS)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}
if {$sdc eq "-"} {
    synthesize -stages $out/hints -period 833.3
} else {
    read_sdc -read_dir /opt/signoff $sdc
    synthesize -stages $out/hints
}
write_hints $out/hints

# netlist
write_netlist $out/$top.v
if {$sdc ne "-"} {
    file copy -force $sdc $out/$top.sdc
}

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
if {$by_unit} {
    report_cell_usage > $out/units.txt
}
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
