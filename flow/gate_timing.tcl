source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

extract_routed $::env(GATE_TIMING_SPEF)

# The enables of the clock gates form a path group of their own, reported at
# each corner apart from the data paths.
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
if {![llength $enables]} {
  error "no clock gate enable pins found"
}
group_path -name clock_gate_enables -to $enables

set report [open $::env(GATE_TIMING_REPORT) w]
puts $report "clock gate enables: [llength $enables]"
set failures 0
foreach {scene kind} {SS max TT max FF max SS min FF min} {
  with_output_to_variable text {report_checks -path_delay $kind -scenes $scene -group_path_count 1 -path_group clock_gate_enables -format end}
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack state]} {
    error "no clock gate enable path at $scene ($kind)"
  }
  puts $report [format "%-3s %-5s %8.2f ps %s" $scene [expr {$kind eq "max" ? "setup" : "hold"}] $slack $state]
  if {$state ne "MET"} {
    incr failures
  }
}
with_output_to_variable text {report_checks -path_delay max -scenes SS -path_group clock_gate_enables -format full_clock_expanded}
puts $report $text
close $report
if {$failures} {
  puts "GATE TIMING FAIL: $failures corners with a violated clock gate enable"
  exit 1
}
puts "GATE TIMING PASS"
