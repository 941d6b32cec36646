source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# macros: placed, inside the core, on the rows and sites, and apart
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    lappend failures "macro $name is off the placement grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# the spare cells, known by the placement stage's list alone
set spares {}
set spare_file [open $::env(SPARE_LIST)]
gets $spare_file header
if {![string match "instance,cell,*" $header]} {
  error "$::env(SPARE_LIST) is no spare-cell list"
}
while {[gets $spare_file line] >= 0} {
  dict set spares [lindex [split $line ,] 0] 1
}
close $spare_file
puts "spare cells: [dict size $spares] listed"

# clock gates beside the flip-flops they clock
set gate_limit 10.0
set far_gates 0
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $spares [$inst getName]]} {
    continue
  }
  incr gate_count
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} {
    lappend failures "clock gate [$inst getName] clocks nothing"
    continue
  }
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set nearest ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq ""} {
    lappend failures "clock gate [$inst getName] clocks nothing"
  } elseif {$nearest > $gate_limit} {
    incr far_gates
    if {$far_gates <= 10} {
      puts [format "clock gate %s is %.1f um from its nearest flip-flop" [$inst getName] $nearest]
    }
  }
}
if {$far_gates} {
  lappend failures "$far_gates of $gate_count clock gates lie over $gate_limit um from the flip-flops they clock"
}
puts "clock gates: $gate_count, [expr {$gate_count - $far_gates}] within $gate_limit um of their flip-flops"

# supplies: every supply pin on a supply net, and each grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# Each query of the constraints is counted as it runs, so that one that
# matches nothing fails here instead of dropping its constraint with a warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $unmatched {
  lappend failures "constraint query matches nothing: $query"
}

# Endpoints that this mode leaves untimed are listed, and the make step fails
# on those that no mode times.
set mode $::env(CHECK_MODE)
check_setup -verbose -unconstrained_endpoints > $::env(STAGE_OUT)/unconstrained_$mode.rpt
set report [open $::env(STAGE_OUT)/unconstrained_$mode.rpt]
set listing [open $::env(STAGE_OUT)/unconstrained_$mode.txt w]
set spare_endpoints 0
foreach line [split [read $report] \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {[regexp {^(.*)/[^/]+$} $endpoint -> instance] && [dict exists $spares $instance]} {
      incr spare_endpoints
      continue
    }
    puts $listing $endpoint
  }
}
close $listing
puts "untimed endpoints of spare cells in $mode mode: $spare_endpoints"
close $report

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "placed design: macros, supplies and constraints clean"
