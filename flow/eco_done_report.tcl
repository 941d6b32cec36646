# Timing of the change against release 3.1's layout, both extracted, and the
# slack of every endpoint that a touched net reaches
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

set report $::env(ECO_REPORT)
file delete $report
extract_routed [file rootname $::env(ECO_REPORT)].spef
timing_summary $report "$::env(ECO_TITLE), extracted"

set block [ord::get_db_block]
set out [open $report a]
puts $out "endpoints of the patch"
foreach name {u_registers.local_read_data[0]$_DFF_P_ u_registers.local_read_data[1]$_DFF_P_ u_registers.local_read_data[2]$_DFF_P_} {
  lappend endpoints [get_pins [string map {[ \\[ ] \\] $ \\$} $name]/D]
}
set used [open $::env(SPARE_USED)]
gets $used
while {[gets $used line] >= 0} {
  lassign [split $line ,] instance function
  if {$function eq "flip_flop"} {
    lappend endpoints [get_pins $instance/D]
  }
}
close $used

proc slack {pin kind scene {option -to}} {
  set paths [find_timing_paths $option $pin -path_delay $kind -scenes $scene]
  if {$paths eq ""} {
    return "untimed"
  }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

foreach pin $endpoints {
  foreach scene {SS FF} {
    puts $out [format "  %-45s %-2s setup %10s  hold %10s" [get_full_name $pin] $scene \
      [slack $pin max $scene] [slack $pin min $scene]]
  }
}
close $out

# routed length of each touched net, zero where the net is absent
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $report a]
puts $out "touched nets, routed length and the least slack through each"
set total 0.0
set names [split [string trim [read [open $::env(ECO_NETS)]]] \n]
foreach name $names {
  set net [$block findNet $name]
  set length 0.0
  set slacks {}
  if {$net ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      set length [expr {[[$net getWire] getLength] / double($units)}]
    }
    set timed [get_nets $name]
    foreach {kind scene} {max SS min SS max FF min FF} {
      lappend slacks [slack $timed $kind $scene -through]
    }
  } else {
    set slacks {- - - -}
  }
  set total [expr {$total + $length}]
  puts $out [format "  %-26s %7.2f um  setup SS %9s  hold SS %9s  setup FF %9s  hold FF %9s" $name $length {*}$slacks]
}
puts $out [format "  %d nets, %.2f um" [llength $names] $total]
close $out
