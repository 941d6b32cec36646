source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_arrival.tcl
source [file dirname [info script]]/timing.tcl

# routed wires are extracted, a placed tree is estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed [file rootname $::env(CLOCK_REPORT)].spef
} else {
  estimate_parasitics -placement
}

set flops [flop_clock_pins]
set srams [sram_clock_pins]
if {![llength $flops] || [llength $srams] != 24} {
  error "found [llength $flops] flops and [llength $srams] register file clock pins"
}

# The lead is the flops' mean latency less that of the latest register file
# clock pin, which is the one that its data inputs hold against.
set failures {}
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner,flops,flop_min_ps,flop_max_ps,flop_mean_ps,flop_skew_ps,sram_min_ps,sram_max_ps,sram_lead_ps"
foreach corner {SS FF} {
  set flop_latency [lmap pin $flops {pin_latency $pin $corner}]
  set sram_latency [lmap pin $srams {pin_latency $pin $corner}]
  set flop_min [tcl::mathfunc::min {*}$flop_latency]
  set flop_max [tcl::mathfunc::max {*}$flop_latency]
  set flop_mean [mean $flop_latency]
  set skew [expr {$flop_max - $flop_min}]
  set sram_min [tcl::mathfunc::min {*}$sram_latency]
  set sram_max [tcl::mathfunc::max {*}$sram_latency]
  set lead [expr {$flop_mean - $sram_max}]
  puts $report [format "%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $corner [llength $flops] \
    $flop_min $flop_max $flop_mean $skew $sram_min $sram_max $lead]
  puts [format "%s: flops %.1f to %.1f ps (mean %.1f, skew %.1f), register files %.1f to %.1f ps, lead %.1f ps" \
    $corner $flop_min $flop_max $flop_mean $skew $sram_min $sram_max $lead]
  if {$skew > 30.0} {
    lappend failures [format "skew at the flops is %.1f ps at %s, over 30" $skew $corner]
  }
  if {$corner eq "FF" && $lead < 40.0} {
    lappend failures [format "register file clock lead is %.1f ps at FF, under 40" $lead]
  }
  if {$corner eq "SS" && $lead > 115.0} {
    lappend failures [format "register file clock lead is %.1f ps at SS, over 115" $lead]
  }
}
close $report

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock tree: skew and register file lead within limits"
