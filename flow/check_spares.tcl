set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  foreach failure $::failures {
    puts "FAIL $failure"
  }
  exit [expr {[llength $::failures] > 0}]
}

proc read_table {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set lines [split $text \n]
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set rows {}
  set number 0
  foreach line $lines {
    incr number
    lappend rows [list $number [split $line ,]]
  }
  return $rows
}

proc describe {items} {
  set shown [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append shown " and [expr {[llength $items] - 3}] more"
  }
  return $shown
}

# Roles of a master's signal pins: directions from the database's master, the
# register clock and the asynchronous set and clear pins from the timing
# library. A set or clear pin is held at the level that its recovery check
# releases it to, so an active-low pin takes the island's high tie.
set roles {}
proc pin_roles {master} {
  set name [$master getName]
  if {[dict exists $::roles $name]} {
    return [dict get $::roles $name]
  }
  dict set ::roles $name {}
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} {
    fail "$name: no cell of that name in the timing libraries"
    return {}
  }
  set asynchronous {}
  set releases {}
  foreach arcs [$cell timing_arc_sets] {
    switch -- [$arcs role] {
      "Reg Set/Clr" {
        dict set asynchronous [get_name [$arcs from]] 1
      }
      recovery - removal {
        foreach arc [$arcs timing_arcs] {
          dict set releases [get_name [$arcs to]] [$arc to_edge_name] 1
        }
      }
    }
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL"} {
      fail "$name pin $pin: not in the timing library"
      continue
    }
    set direction [$mterm getIoType]
    if {$direction in {OUTPUT INOUT}} {
      dict set pins $pin [list output [get_property $port function]]
    } elseif {$direction ne "INPUT"} {
      fail "$name pin $pin: direction $direction"
    } elseif {[get_property $port is_register_clock]} {
      dict set pins $pin clock
    } elseif {[dict exists $asynchronous $pin]} {
      set edges [expr {[dict exists $releases $pin] ? [dict keys [dict get $releases $pin]] : {}}]
      switch -- $edges {
        rise {dict set pins $pin tie_hi}
        fall {dict set pins $pin tie_lo}
        default {fail "$name pin $pin: the timing library gives no single release edge of this set or clear pin"}
      }
    } else {
      dict set pins $pin input
    }
  }
  dict set ::roles $name $pins
  return $pins
}

proc others {net iterm} {
  set found {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend found "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    lappend found "port [$port getName]"
  }
  return $found
}

proc drivers {net iterm} {
  set found {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && [[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend found "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT}} {
      lappend found "port [$port getName]"
    }
  }
  return $found
}

proc loads {net iterm} {
  set found {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && [[$other getMTerm] getIoType] in {INPUT INOUT}} {
      lappend found "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {OUTPUT INOUT}} {
      lappend found "port [$port getName]"
    }
  }
  return $found
}

# layout and libraries
foreach variable {STAGE_IN SPARE_LIST SPARE_ISLANDS SPARE_MIX} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
if {[llength $failures]} {
  finish
}
if {[catch {source [file dirname [info script]]/setup.tcl} message]} {
  fail "cannot read the layout database or the libraries ($message)"
  finish
}
set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# inserted list
set list_path $::env(SPARE_LIST)
set fields {instance cell function island x_um y_um orient tie}
set orients {R0 N R180 S R90 W R270 E MY FN MX FS MXR90 FW MYR90 FE}
set rows {}
if {[catch {read_table $list_path} table]} {
  fail "$list_path: cannot read the list ($table)"
  finish
}
if {![llength $table]} {
  fail "$list_path: the list is empty"
  finish
}
if {[lindex $table 0 1] ne $fields} {
  fail "$list_path line 1: header [join [lindex $table 0 1] ,] is not [join $fields ,]"
  finish
}
foreach line [lrange $table 1 end] {
  lassign $line number values
  set problem ""
  if {[llength $values] != [llength $fields]} {
    set problem "has [llength $values] fields, not [llength $fields]"
  } else {
    set row {}
    set blank {}
    foreach field $fields value $values {
      dict set row $field $value
      if {$value eq "" || $value ne [string trim $value]} {
        lappend blank $field
      }
    }
    dict with row {
      if {[llength $blank]} {
        set problem "has an empty or padded [join $blank {, }]"
      } elseif {![regexp {^\w+$} $island]} {
        set problem "island '$island' is not a plain name"
      } elseif {$function in {tie_lo tie_hi}} {
        if {$instance ne "spare_${island}_$function"} {
          set problem "$function cell $instance is not named spare_${island}_$function"
        } elseif {$tie ne "-"} {
          set problem "tie cell $instance has tie $tie, not -"
        }
      } elseif {![regexp "^spare_${island}_\\d+\$" $instance]} {
        set problem "spare $instance is not named spare_${island}_<index>"
      } elseif {$tie ni [list spare_${island}_tie_lo spare_${island}_tie_hi]} {
        set problem "spare $instance is tied to $tie, not to a tie cell of island $island"
      }
      if {$problem eq ""} {
        foreach axis {x_um y_um} {
          if {![regexp {^-?\d+\.\d{3}$} [dict get $row $axis]]} {
            set problem "$axis '[dict get $row $axis]' is not in microns with 3 decimals"
            break
          }
        }
      }
      if {$problem eq "" && $orient ni [dict values $orients]} {
        set problem "orientation '$orient' is not a DEF orientation"
      }
    }
  }
  if {$problem ne ""} {
    fail "$list_path line $number: malformed row, $problem"
  } elseif {[dict exists $rows [lindex $values 0]]} {
    fail "$list_path line $number: [lindex $values 0] is listed twice"
  } else {
    dict set rows [lindex $values 0] $row
  }
}
set spare_count 0
dict for {name row} $rows {
  if {[dict get $row function] ni {tie_lo tie_hi}} {
    incr spare_count
    if {![dict exists $rows [dict get $row tie]]} {
      fail "$list_path: $name is tied to [dict get $row tie], which the list does not hold"
    }
  }
}
if {!$spare_count} {
  fail "$list_path: the list holds no spare cell"
}

# Every island of the table holds exactly the mix and one tie cell of each
# kind, and each cell of the mix has the mix's function.
set islands_path $::env(SPARE_ISLANDS)
set mix_path $::env(SPARE_MIX)
set planned {}
set mix {}
set functions {}
if {[catch {
  set table {}
  foreach line [read_table $islands_path] {
    if {![string match "#*" [lindex $line 1 0]]} {
      lappend table $line
    }
  }
  set column [lsearch -exact [lindex $table 0 1] island]
  if {$column < 0} {
    error "$islands_path has no island column"
  }
  foreach line [lrange $table 1 end] {
    dict set planned [lindex $line 1 $column] 1
  }
  set table [read_table $mix_path]
  if {[lindex $table 0 1] ne {function cell count}} {
    error "$mix_path line 1: header [join [lindex $table 0 1] ,] is not function,cell,count"
  }
  foreach line [lrange $table 1 end] {
    lassign [lindex $line 1] function cell count
    if {[llength [lindex $line 1]] != 3 || ![string is digit -strict $count] || $count == 0} {
      error "$mix_path line [lindex $line 0] is not a function, a cell and a count"
    }
    dict incr mix $cell $count
    dict set functions $cell $function
  }
} message]} {
  fail "cannot read the island table or the mix ($message)"
} elseif {![dict size $planned] || ![dict size $mix]} {
  fail "$islands_path or $mix_path is empty"
} else {
  set expected [dict merge $mix {tie_lo 1 tie_hi 1}]
  set held {}
  dict for {name row} $rows {
    dict with row {
      set key [expr {$function in {tie_lo tie_hi} ? $function : $cell}]
      set count [expr {[dict exists $held $island $key] ? [dict get $held $island $key] + 1 : 1}]
      dict set held $island $key $count
      if {$key eq $cell && [dict exists $functions $cell] && [dict get $functions $cell] ne $function} {
        fail "$name is listed as $function, the mix has $cell as [dict get $functions $cell]"
      }
    }
  }
  foreach island [lsort -dictionary [dict keys $planned]] {
    if {![dict exists $held $island]} {
      fail "island $island of the table has no spares in the list"
    }
  }
  foreach island [lsort -dictionary [dict keys $held]] {
    if {![dict exists $planned $island]} {
      fail "island $island of the list is not in the table"
      continue
    }
    set cells [dict get $held $island]
    set missing {}
    set extra {}
    foreach cell [lsort [dict keys [dict merge $expected $cells]]] {
      set have [expr {[dict exists $cells $cell] ? [dict get $cells $cell] : 0}]
      set want [expr {[dict exists $expected $cell] ? [dict get $expected $cell] : 0}]
      if {$have < $want} {
        lappend missing $cell
      } elseif {$have > $want} {
        lappend extra $cell
      }
    }
    if {[llength $missing] || [llength $extra]} {
      set text "island $island holds [tcl::mathop::+ {*}[dict values $cells]] cells, not the mix"
      if {[llength $missing]} {
        append text ": missing [join $missing {, }]"
      }
      if {[llength $extra]} {
        append text "; extra [join $extra {, }]"
      }
      fail $text
    }
  }
}

# Spares that a metal-only change has taken into use: each must be a listed
# spare of the island and function that the list gives, and named once.
set used {}
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$used_path ne ""} {
  if {[catch {read_table $used_path} table]} {
    fail "$used_path: cannot read the list of used spares ($table)"
    finish
  }
  set header {instance function island patch_cell}
  if {![llength $table] || [lindex $table 0 1] ne $header} {
    fail "$used_path line 1: header [join [lindex $table 0 1] ,] is not [join $header ,]"
    finish
  }
  set patch_cells {}
  foreach line [lrange $table 1 end] {
    lassign $line number values
    lassign $values instance function island patch_cell
    set padded [lmap value $values {expr {$value eq "" || $value ne [string trim $value]}}]
    if {[llength $values] != 4 || 1 in $padded} {
      fail "$used_path line $number: malformed row, not four plain fields"
    } elseif {![dict exists $rows $instance]} {
      fail "$used_path line $number: $instance is not in the spare list"
    } elseif {[dict get $rows $instance function] in {tie_lo tie_hi}} {
      fail "$used_path line $number: $instance is a tie cell, not a spare"
    } elseif {[dict exists $used $instance]} {
      fail "$used_path line $number: $instance is named twice"
    } elseif {[dict exists $patch_cells $patch_cell]} {
      fail "$used_path line $number: patch cell $patch_cell takes a second spare, $instance"
    } elseif {$function ne [dict get $rows $instance function] || $island ne [dict get $rows $instance island]} {
      fail "$used_path line $number: $instance is a $function of island $island, listed as\
        [dict get $rows $instance function] of island [dict get $rows $instance island]"
    } else {
      dict set used $instance $patch_cell
      dict set patch_cells $patch_cell $instance
    }
  }
}

# tie cells by their library function
dict for {name row} $rows {
  dict with row {
    if {$function ni {tie_lo tie_hi}} {
      continue
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      fail "$name: no master $cell in the database"
      continue
    }
    set outputs [dict filter [pin_roles $master] script {pin role} {expr {[lindex $role 0] eq "output"}}]
    set value [expr {$function eq "tie_lo" ? 0 : 1}]
    if {[dict size $outputs] != 1 || [lindex [dict values $outputs] 0 1] ne $value} {
      fail "$name: $cell is not a $function cell"
    }
  }
}
set tie_cells [dict keys [dict filter $rows script {name row} {expr {[dict get $row function] in {tie_lo tie_hi}}}]]

# each listed cell in place, then its pins
dict for {name row} $rows {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing from the database"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $row cell]} {
    fail "$name is $master in the database, listed as [dict get $row cell]"
    continue
  }

  # DEF writes both FIRM and LOCKED as FIXED and reads FIXED back as FIRM
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    fail "$name is $status in the database, not fixed"
  }
  if {$status ni {NONE UNPLACED}} {
    lassign [$inst getLocation] x y
    set orient [dict get $orients [$inst getOrient]]
    set moved [expr {$orient ne [dict get $row orient]}]
    foreach placed [list $x $y] listed [list [dict get $row x_um] [dict get $row y_um]] {
      regexp {^(-?)(\d+)\.(\d{3})$} $listed -> sign whole fraction
      set thousandths [expr {[scan $whole %d] * 1000 + [scan $fraction %d]}]
      if {$sign eq "-"} {
        set thousandths [expr {-$thousandths}]
      }
      if {$placed * 1000 != $thousandths * $units} {
        set moved 1
      }
    }
    if {$moved} {
      fail [format "%s is at (%.3f, %.3f) %s in the database, listed at (%s, %s) %s" $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $orient \
        [dict get $row x_um] [dict get $row y_um] [dict get $row orient]]
    }
  }

  set pins [pin_roles [$inst getMaster]]
  set island [dict get $row island]
  set function [dict get $row function]

  # a tie net reaches its own island's spares alone
  if {$function in {tie_lo tie_hi}} {
    dict for {pin role} $pins {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set strays {}
      foreach other [$net getITerms] {
        set owner [[$other getInst] getName]
        if {$owner ne $name && (![dict exists $rows $owner] || [dict get $rows $owner island] ne $island || $owner in $tie_cells)} {
          lappend strays $owner/[[$other getMTerm] getName]
        }
      }
      foreach port [$net getBTerms] {
        lappend strays "port [$port getName]"
      }
      if {[llength $strays]} {
        fail "$name: net [$net getName] also reaches [describe $strays], outside island $island's spares"
      }
    }
    continue
  }

  # A used spare is wired into the design: every input on a driven net and
  # an output that drives a load, on a net that it drives alone.
  if {[dict exists $used $name]} {
    set driven {}
    dict for {pin role} $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {[lindex $role 0] eq "output"} {
        if {$net eq "NULL"} {
          continue
        }
        lappend driven {*}[loads $net $iterm]
        set rivals [drivers $net $iterm]
        if {[llength $rivals]} {
          fail "$name pin $pin: net [$net getName] is driven by [describe $rivals] too"
        }
      } elseif {$net eq "NULL"} {
        fail "$name pin $pin: unconnected, though the spare is in use"
      } elseif {![llength [drivers $net $iterm]]} {
        fail "$name pin $pin: on net [$net getName], which nothing drives"
      }
    }
    if {![llength $driven]} {
      fail "$name: in use, but its output drives no load"
    }
    continue
  }

  # an unused spare: outputs open, clock on the tree, other inputs tied
  dict for {pin role} $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    switch -- [lindex $role 0] {
      output {
        if {$net ne "NULL" && [llength [others $net $iterm]]} {
          fail "$name pin $pin: the output is connected to [describe [others $net $iterm]] on net [$net getName]"
        }
      }
      clock {
        if {$net eq "NULL"} {
          fail "$name pin $pin: the flip-flop clock is on no net"
          continue
        }
        set tied 0
        foreach other [$net getITerms] {
          if {[[$other getInst] getName] in $tie_cells} {
            set tied 1
          }
        }
        if {$tied} {
          fail "$name pin $pin: the flip-flop clock is on tie net [$net getName]"
        } elseif {![llength [drivers $net $iterm]]} {
          fail "$name pin $pin: the flip-flop clock is on net [$net getName], which nothing drives"
        }
      }
      default {
        set tie [expr {$role in {tie_lo tie_hi} ? "spare_${island}_$role" : [dict get $row tie]}]
        set tie_net "NULL"
        set tie_inst [$block findInst $tie]
        if {$tie_inst ne "NULL"} {
          foreach tie_iterm [$tie_inst getITerms] {
            if {[[$tie_iterm getMTerm] getIoType] eq "OUTPUT"} {
              set tie_net [$tie_iterm getNet]
            }
          }
        }
        if {$net eq "NULL"} {
          fail "$name pin $pin: unconnected, expected on $tie"
        } elseif {$net ne $tie_net} {
          fail "$name pin $pin: on net [$net getName], which $tie does not drive"
        }
      }
    }
  }
}

# no other cell of spare naming
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $rows $name]} {
    fail "$name ([[$inst getMaster] getName]) is in the database but not in the list"
  }
}

if {[llength $failures]} {
  finish
}
set counts {}
set islands {}
dict for {name row} $rows {
  dict set islands [dict get $row island] 1
  if {[dict get $row function] ni {tie_lo tie_hi}} {
    dict incr counts [dict get $row function]
  }
}
set inserted [expr {$spare_count - [dict size $used]}]
puts [format "spares: %d cells in %d islands and %d tie cells, %d as inserted and %d in use (%s)" \
  $spare_count [dict size $islands] [llength $tie_cells] $inserted [dict size $used] \
  [join [lmap function [lsort [dict keys $counts]] {string cat $function " " [dict get $counts $function]}] ", "]]
