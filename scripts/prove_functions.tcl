set package [expr {[info exists ::env(PACKAGE)] ? $::env(PACKAGE) : "rtl/mrx_pkg.sv"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/ownchecks/functions"}]
file mkdir $out_dir

# miter of the new functions and the forms they replaced
yosys read_slang $package tests/function_proof.sv --top function_proof
yosys proc
yosys flatten
yosys opt
yosys techmap
yosys opt
yosys aigmap
yosys write_aiger -map $out_dir/miter.map $out_dir/miter.aig

# each output by SAT, then by BDDs
# A fault is found by SAT within its conflict limit, but the proof of a count is not: SAT took 13 s on 72 bits and
# ran past 5 minutes on 256. The BDDs of a count stay small, since it is a symmetric function, and their node limit
# ends a run that grows past it as not proved.
set failures 0
set handle [open $out_dir/miter.map]
set outputs [regexp -all -inline -line {^output (\d+) \d+ (\S+)$} [read $handle]]
close $handle
foreach {line index name} $outputs {
  set function [regsub {_differ$} $name {}]
  set cone "read_aiger $out_dir/miter.aig; strash; cone -O $index -R 1"
  set result [exec yosys-abc -q "$cone; sat -C 100000" 2>@1]
  if {[regexp {UNDECIDED} $result]} {
    set result [exec yosys-abc -q "$cone; collapse -B 10000000; strash; sat" 2>@1]
  }
  if {[regexp {UNSATISFIABLE} $result]} {
    puts "PASS function $function: never differs from the form it replaced"
  } elseif {[regexp {SATISFIABLE} $result]} {
    puts "FAIL function $function: differs from the form it replaced"
    incr failures
  } else {
    puts "FAIL function $function: not proved ([string trim $result])"
    incr failures
  }
}

if {[llength $outputs] == 0} {
  puts "FAIL function: the miter has no outputs"
  incr failures
}
puts "FUNCTION PROOF [expr {$failures ? "FAIL" : "PASS"}]: [expr {[llength $outputs] / 3}] functions, $failures failed"
if {$failures} {
  exit 1
}
