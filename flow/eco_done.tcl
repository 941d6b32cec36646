# Release 3.2 on release 3.1's routed database: each gate and flip-flop of the
# patch table takes the nearest free spare of its function, its inputs leave
# the island's tie and join the tapped nets, and the changed registers take
# their data from the patch. Nothing is placed, sized or repaired. The touched
# nets are routed alone by flow/eco_done_route.tcl.
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(STAGE_OUT)

proc read_table {path} {
  set handle [open $path]
  set header [split [gets $handle] ,]
  set rows {}
  while {[gets $handle line] >= 0} {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc centre {points} {
  return [list [expr {round([mean [lmap point $points {lindex $point 0}]])}] \
    [expr {round([mean [lmap point $points {lindex $point 1}]])}]]
}

# the net of a tap whose driver lies nearest a point, or the first one
proc nearest_driver {names point} {
  set best ""
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    set at [driver_location $net]
    set reach [expr {$point eq "" ? 0 : [distance $point $at]}]
    if {$best eq "" || $reach < [lindex $best 2]} {
      set best [list $net $at $reach]
    }
  }
  return $best
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  error "net [$net getName] has no driver"
}

# free spares by function
set free {}
foreach spare [read_table $::env(SPARE_LIST)] {
  if {[dict get $spare tie] ne "-"} {
    dict lappend free [dict get $spare function] [list [dict get $spare instance] [dict get $spare island]]
  }
}

# the patch: each cell's pins, its output signal and the cells it loads
set cells {}
set outputs {}
foreach row [read_table $::env(ECO_PATCH)] {
  set cell [dict get $row cell]
  dict set cells $cell function [dict get $row function]
  dict set cells $cell pins [dict get $row pin] $row
  switch [dict get $row kind] {
    drives {dict set outputs $cell $cell}
    output {dict set outputs [dict get $row signal] $cell}
  }
}
dict for {cell info} $cells {
  if {[dict get $info function] ne "flip_flop"} {
    dict set outputs $cell $cell
  }
}
set loads {}
dict for {cell info} $cells {
  dict for {pin row} [dict get $info pins] {
    if {[dict get $row kind] eq "patch"} {
      dict lappend loads [dict get $outputs [dict get $row signal]] $cell
    }
  }
}

# Cells are mapped from the changed registers back to the taps, each on the
# free spare nearest the mean of its mapped loads and its taps' drivers, so
# that both its output and its input wires stay short.
set mapped {}
set reaches {}
set order {}
while {[llength $order] < [dict size $cells]} {
  set best ""
  dict for {cell info} $cells {
    if {[lsearch -exact $order $cell] >= 0} {
      continue
    }
    set points {}
    dict for {pin row} [dict get $info pins] {
      if {[dict get $row kind] eq "drives"} {
        lappend points [pin_location [[$block findInst [dict get $row nets]] findITerm D]]
      }
    }
    set pending 0
    foreach load [expr {[dict exists $loads $cell] ? [dict get $loads $cell] : {}}] {
      if {[dict exists $mapped $load]} {
        lappend points [location [$block findInst [lindex [dict get $mapped $load] 0]]]
      } else {
        incr pending
      }
    }
    set score [expr {[llength $points] * 100 - $pending}]
    if {$best eq "" || $score > [lindex $best 1]} {
      set best [list $cell $score $points]
    }
  }
  lassign $best cell score points
  set info [dict get $cells $cell]
  set loads_at ""
  if {$points ne ""} {
    set loads_at [centre $points]
  }
  dict for {pin row} [dict get $info pins] {
    if {[dict get $row kind] eq "tap"} {
      lappend points [lindex [nearest_driver [dict get $row nets] $loads_at] 1]
    }
  }
  set target [centre $points]
  if {$loads_at eq ""} {
    set loads_at $target
  }
  set function [dict get $info function]
  if {![dict exists $free $function] || [llength [dict get $free $function]] == 0} {
    error "no free spare $function for $cell"
  }
  set choice ""
  set index 0
  foreach spare [dict get $free $function] {
    set here [location [$block findInst [lindex $spare 0]]]
    set reach [distance $target $here]
    if {$choice eq "" || $reach < [lindex $choice 1]} {
      set choice [list $index $reach [distance $loads_at $here]]
    }
    incr index
  }
  set spare [lindex [dict get $free $function] [lindex $choice 0]]
  dict set free $function [lreplace [dict get $free $function] [lindex $choice 0] [lindex $choice 0]]
  dict set mapped $cell $spare
  dict set reaches $cell [lindex $choice 2]
  lappend order $cell
  puts [format "eco: %s (%s) on %s of island %s, %.1f um from its loads" $cell $function {*}$spare \
    [expr {double([lindex $choice 1]) / $units}]]
}

# nets of the patch's outputs
set touched {}
set losing {}
set patch_nets {}
dict for {signal cell} $outputs {
  set net [odb::dbNet_create $block eco_done_$signal]
  dict set patch_nets $signal $net
  dict set touched [$net getName] $net
}

proc rewire {iterm net} {
  upvar touched touched
  upvar losing losing
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    dict set losing [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  dict set touched [$net getName] $net
  $iterm connect $net
}

# connections, with each tap taken on its net whose driver is nearest
set taps {}
foreach cell $order {
  lassign [dict get $mapped $cell] instance island
  set inst [$block findInst $instance]
  $inst setDoNotTouch 0
  set here [location $inst]
  dict for {pin row} [dict get $cells $cell pins] {
    set signal [dict get $row signal]
    switch [dict get $row kind] {
      tap {
        set net [lindex [nearest_driver [dict get $row nets] $here] 0]
        dict set taps $cell $pin [$net getName]
        rewire [$inst findITerm $pin] $net
      }
      tie {
        set tie [expr {$signal eq "1" ? "spare_${island}_hi" : "spare_${island}_lo"}]
        rewire [$inst findITerm $pin] [$block findNet $tie]
      }
      patch {
        rewire [$inst findITerm $pin] [dict get $patch_nets $signal]
      }
      drives {
        rewire [$inst findITerm Y] [dict get $patch_nets $cell]
        rewire [[$block findInst [dict get $row nets]] findITerm D] [dict get $patch_nets $cell]
      }
      output {
        rewire [$inst findITerm QN] [dict get $patch_nets $signal]
      }
    }
  }
  if {[dict get $cells $cell function] ne "flip_flop" && [[$inst findITerm Y] getNet] eq "NULL"} {
    rewire [$inst findITerm Y] [dict get $patch_nets $cell]
  }
}

# the mapping table, with the half perimeter of the pins of each cell's
# output net
set table [open $out/9_done_map.csv w]
puts $table "cell,function,spare,island,master,reach_um,output_net,output_wire_um,taps"
foreach cell $order {
  lassign [dict get $mapped $cell] instance island
  set inst [$block findInst $instance]
  set output [expr {[dict get $cells $cell function] eq "flip_flop" ? "QN" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set wire [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]
  set reach [expr {[dict get $reaches $cell] / double($units)}]
  set tapped [expr {[dict exists $taps $cell] ? [join [lmap {pin name} [dict get $taps $cell] {string cat $pin = $name}] " "] : ""}]
  puts $table [format "%s,%s,%s,%s,%s,%.2f,%s,%.2f,%s" $cell [dict get $cells $cell function] $instance $island \
    [[$inst getMaster] getName] $reach [$net getName] $wire $tapped]
}
close $table

set used [open $out/spares_used.csv w]
puts $used "instance,function,island,patch_cell"
foreach cell $order {
  lassign [dict get $mapped $cell] instance island
  puts $used "$instance,[dict get $cells $cell function],$island,$cell"
}
close $used

# A net that loses a pin loses its wires, which would otherwise reach the pin
# and short it. A tapped net keeps its wires, and the router adds a branch.
set listing [open $out/9_done_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set keep [expr {![dict exists $losing $name]}]
  if {[$net getWire] ne "NULL" && !$keep} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing
puts "eco: [dict size $mapped] spares used, [dict size $touched] nets to route"

write_def $out/9_done_edit.def
