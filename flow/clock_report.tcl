source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_arrival.tcl
source [file dirname [info script]]/timing.tcl

# routed wires are extracted, a placed tree is estimated as the tree stage
# estimates it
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
  if {[info exists ::env(CTS_SETUP)] && $::env(CTS_SETUP) ne ""} {
    source $::env(CTS_SETUP)
  }
  estimate_parasitics -placement
}

set flops [flop_clock_pins]
set srams [sram_clock_pins]
if {![llength $flops] || [llength $srams] != 24} {
  error "found [llength $flops] flops and [llength $srams] register file clock pins"
}

# the tree stage's estimate of the skew, which the routed tree is held to
set estimate {}
if {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) ne ""} {
  set estimate_file [open $::env(CLOCK_ESTIMATE)]
  gets $estimate_file
  while {[gets $estimate_file line] >= 0} {
    set fields [split $line ,]
    dict set estimate [lindex $fields 0] [lindex $fields 5]
  }
  close $estimate_file
  if {![dict exists $estimate SS] || ![dict exists $estimate FF]} {
    error "no SS and FF skew in $::env(CLOCK_ESTIMATE)"
  }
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
  if {$skew > 27.0} {
    lappend failures [format "skew at the flops is %.1f ps at %s, over 27" $skew $corner]
  }
  if {[dict exists $estimate $corner] && $skew > [dict get $estimate $corner] + 5.0} {
    lappend failures [format "skew at the flops is %.1f ps at %s, over 5 ps above the tree stage's %.1f" \
      $skew $corner [dict get $estimate $corner]]
  }
  if {$corner eq "FF" && $lead < 40.0} {
    lappend failures [format "register file clock lead is %.1f ps at FF, under 40" $lead]
  }
  if {$corner eq "SS" && $lead > 105.0} {
    lappend failures [format "register file clock lead is %.1f ps at SS, over 105" $lead]
  }
}
close $report

# slew at every pin of the clock networks, tree cells and gates included, in
# each scene of both modes; sign-off holds the register clock pins to 60 ps
# at TT, and this holds every tree pin to it
set tree_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $tree_pins] < [llength $flops]} {
  error "found [llength $tree_pins] clock tree pins for [llength $flops] flops"
}
set slew_report [open [file rootname $::env(CLOCK_REPORT)]_slew.csv w]
puts $slew_report "scene,pins,max_slew_ps,pin"
foreach scene {SS TT FF shift_SS shift_FF} {
  set worst -1.0
  set worst_pin ""
  foreach pin $tree_pins {
    with_output_to_variable text {report_slews -scenes $scene $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "no slew at [get_full_name $pin] in scene $scene"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $slew_report [format "%s,%d,%.1f,%s" $scene [llength $tree_pins] $worst $worst_pin]
  puts [format "%s: slew at %d clock tree pins at most %.1f ps (%s)" $scene [llength $tree_pins] $worst $worst_pin]
  if {$scene eq "TT" && $worst > 60.0} {
    lappend failures [format "clock slew is %.1f ps at TT at %s, over 60" $worst $worst_pin]
  }
}
close $slew_report

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock tree: skew, register file lead and slew within limits"
