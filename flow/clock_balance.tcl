# Gated groups against the rest of the tree
#
# The tree builder hangs each clock gate, and each leaf buffer of the ungated
# flops, on a net of the trunk whose level makes up for the depth below it.
# A level is 23 to 30 ps at SS, so a group can land up to half of that early
# or late, and which groups do moves with small changes of the netlist or the
# pins. This step moves the input of a group that lies outside a window around
# the flops' median to the trunk net nearby whose arrival puts it inside, and
# keeps a pass only where the measured skew at SS and FF falls.

# trunk nets: from the clock port through buffers, up to the gates
proc trunk_nets {} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# flop clock pins below a gate or buffer, through buffers
proc group_sinks {inst output} {
  set sinks {}
  set pending [list [[$inst findITerm $output] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] || [[$load getMaster] isBlock]} {
        return {}
      } elseif {[$iterm isClocked] && ![string match DLL* $master]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# A group is a clock gate on the trunk, or a buffer on the trunk whose net
# reaches flops only. Its flops keep their offsets from its input while it
# moves, so only the inputs are measured again in each pass.
proc balance_groups {} {
  set groups {}
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {![has_clock_arrival [get_pins "[$inst getName]/GCLK"] SS]} {
          continue
        }
        set sinks [group_sinks $inst GCLK]
      } elseif {[string match BUF* $master] && ![string match sram_clock_* [$inst getName]]} {
        set sinks [group_sinks $inst Y]
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set sinks {}
          }
        }
      } else {
        continue
      }
      if {[llength $sinks]} {
        dict set groups $inst [dict create iterm $iterm sinks $sinks]
      }
    }
  }
  return $groups
}

proc input_latency {group corner} {
  set iterm [dict get $group iterm]
  return [pin_latency [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]
}

# nearest point of a net's driver-to-load boxes, and the distance to it
proc net_reach {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set best [list 1e30 $driver_x $driver_y]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set near_x [expr {min(max($x, min($driver_x, $load_x)), max($driver_x, $load_x))}]
    set near_y [expr {min(max($y, min($driver_y, $load_y)), max($driver_y, $load_y))}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  return [expr {[lindex $best 0] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc skew_of {arrivals} {
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc measure_inputs {groups_name corners} {
  upvar $groups_name groups
  foreach corner $corners {
    dict for {inst group} $groups {
      dict set groups $inst input_$corner [input_latency $group $corner]
    }
  }
}

# latest and earliest flop of each corner, with the groups that hold them
proc extremes {groups corners} {
  set result {}
  foreach corner $corners {
    set low 1e30
    set high -1e30
    dict for {inst group} $groups {
      set input [dict get $group input_$corner]
      set first [expr {$input + [dict get $group least_$corner]}]
      set last [expr {$input + [dict get $group most_$corner]}]
      if {$first < $low} {
        set low $first
        set low_group $inst
      }
      if {$last > $high} {
        set high $last
        set high_group $inst
      }
    }
    dict set result $corner [list $low $low_group $high $high_group]
  }
  return $result
}

# skew at both corners, and a small weight on every group's excess over a
# window around the median, so that groups near an end move even where the
# end itself stays
proc objective {groups corners window} {
  set total [total_skew [extremes $groups $corners]]
  foreach corner $corners {
    set middles {}
    dict for {inst group} $groups {
      lappend middles [expr {[dict get $group input_$corner] + ([dict get $group least_$corner] + [dict get $group most_$corner]) / 2}]
    }
    set centre [median $middles]
    dict for {inst group} $groups {
      set input [dict get $group input_$corner]
      set excess [expr {max(0.0, $input + [dict get $group most_$corner] - $centre - $window,
                                 $centre - $window - $input - [dict get $group least_$corner])}]
      set total [expr {$total + 0.1 * $excess}]
    }
  }
  return $total
}

# groups by their excess over the window at the worse corner, largest first,
# with the way they should move
proc outliers {groups corners window} {
  set list {}
  foreach corner $corners {
    set middles {}
    dict for {inst group} $groups {
      lappend middles [expr {[dict get $group input_$corner] + ([dict get $group least_$corner] + [dict get $group most_$corner]) / 2}]
    }
    set centre($corner) [median $middles]
  }
  dict for {inst group} $groups {
    set worst 0.0
    set want 0
    foreach corner $corners {
      set input [dict get $group input_$corner]
      set late [expr {$input + [dict get $group most_$corner] - $centre($corner) - $window}]
      set early [expr {$centre($corner) - $window - $input - [dict get $group least_$corner]}]
      if {$late > $worst} {
        set worst $late
        set want -1
      }
      if {$early > $worst} {
        set worst $early
        set want 1
      }
    }
    if {$want != 0} {
      lappend list [list $worst $inst $want]
    }
  }
  return [lsort -real -decreasing -index 0 $list]
}

proc total_skew {ends} {
  set total 0.0
  dict for {corner end} $ends {
    lassign $end low low_group high high_group
    set total [expr {$total + $high - $low}]
  }
  return $total
}

set ::tree_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# the cell one size up or down, of the same threshold voltage
proc next_size {inst step} {
  if {![regexp {^((BUF|ICG)[^_]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size kind suffix]} {
    return ""
  }
  set sizes [expr {$kind eq "BUF" ? $::tree_sizes : $::gate_sizes}]
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return [[ord::get_db] findMaster [lindex $sizes $index]_$suffix]
}

# buffers of a gated group: those that the gate drives, and the leaves
proc group_buffers {inst output} {
  set first {}
  set leaves {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend first [$iterm getInst]
    }
  }
  set pending $first
  while {[llength $pending]} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend below [$iterm getInst]
      }
    }
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves $buffer
    }
  }
  return [list $first $leaves]
}

# an action is a new trunk net for the group's input, or a size step of some
# of its buffers; each returns what undoes it
proc apply_action {groups inst action} {
  lassign $action kind argument
  if {$kind eq "tap"} {
    set iterm [dict get $groups $inst iterm]
    set from [$iterm getNet]
    $iterm disconnect
    $iterm connect $argument
    return [list tap $from]
  }
  set undo {}
  foreach {buffer master} $argument {
    lappend undo $buffer [$buffer getMaster]
    $buffer swapMaster $master
  }
  return [list size $undo]
}

proc group_actions {groups inst want reach} {
  set group [dict get $groups $inst]
  set iterm [dict get $group iterm]
  set from [$iterm getNet]
  lassign [$iterm getAvgXY] found x y

  # trunk nets within reach whose driver is earlier or later, as wanted
  set driver_now [pin_latency [get_pins "[[[$from getFirstOutput] getInst] getName]/Y"] SS]
  set options {}
  foreach net [trunk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $net eq $from || [dict exists $groups [$driver getInst]]} {
      continue
    }
    set distance [net_reach $net $x $y]
    if {$distance > $reach} {
      continue
    }
    set arrival [pin_latency [get_pins "[[$driver getInst] getName]/Y"] SS]
    set step [expr {($arrival - $driver_now) * $want}]
    if {$step > -2.0} {
      lappend options [list [expr {abs($step - 5.0) + 0.05 * $distance}] [list tap $net]]
    }
  }
  set actions [lmap option [lrange [lsort -real -index 0 $options] 0 3] {lindex $option 1}]

  # a later group takes larger buffers, an earlier one smaller
  set step [expr {$want < 0 ? 1 : -1}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [group_buffers $inst GCLK] first leaves
    set sets [list [list $inst] $first $leaves]
  } else {
    set sets [list [list $inst]]
  }
  foreach cells $sets {
    set swap {}
    foreach buffer $cells {
      set master [next_size $buffer $step]
      if {$master ne ""} {
        lappend swap $buffer $master
      }
    }
    if {[llength $swap]} {
      lappend actions [list size $swap]
    }
  }
  return $actions
}

proc balance_clock_groups {label {trials 200} {reach 40.0} {window 6.0}} {
  set corners {SS FF}
  estimate_parasitics -placement
  set groups [balance_groups]

  # offsets of the flops from their group's input
  measure_inputs groups $corners
  foreach corner $corners {
    dict for {inst group} $groups {
      set input [dict get $group input_$corner]
      set offsets [lmap pin [dict get $group sinks] {expr {[pin_latency [get_pins $pin] $corner] - $input}}]
      dict set groups $inst least_$corner [tcl::mathfunc::min {*}$offsets]
      dict set groups $inst most_$corner [tcl::mathfunc::max {*}$offsets]
    }
  }
  set ends [extremes $groups $corners]
  puts [format "%s: %d groups, skew %.1f ps at SS and %.1f at FF before balancing" $label [dict size $groups] \
    [expr {[lindex [dict get $ends SS] 2] - [lindex [dict get $ends SS] 0]}] \
    [expr {[lindex [dict get $ends FF] 2] - [lindex [dict get $ends FF] 0]}]]

  set stuck {}
  set moved 0
  set trial 0
  set cost [objective $groups $corners $window]
  set skew [total_skew $ends]
  while {$trial < $trials} {
    set candidate ""
    foreach outlier [outliers $groups $corners $window] {
      lassign $outlier excess inst want
      if {![dict exists $stuck $inst]} {
        set candidate $inst
        break
      }
    }
    if {$candidate eq ""} {
      break
    }

    # A size step changes the offsets within the group, so they are measured
    # again for each one.
    set best ""
    set best_cost $cost
    set actions [group_actions $groups $candidate $want $reach]
    foreach action $actions {
      set saved [dict get $groups $candidate]
      set undo [apply_action $groups $candidate $action]
      estimate_parasitics -placement
      measure_inputs groups $corners
      if {[lindex $action 0] eq "size"} {
        foreach corner $corners {
          set input [dict get $groups $candidate input_$corner]
          set offsets [lmap pin [dict get $groups $candidate sinks] {expr {[pin_latency [get_pins $pin] $corner] - $input}}]
          dict set groups $candidate least_$corner [tcl::mathfunc::min {*}$offsets]
          dict set groups $candidate most_$corner [tcl::mathfunc::max {*}$offsets]
        }
      }
      set trial_cost [objective $groups $corners $window]
      set trial_skew [total_skew [extremes $groups $corners]]
      incr trial
      if {$trial_cost < $best_cost - 0.1 && $trial_skew <= $skew + 0.1} {
        set best $action
        set best_cost $trial_cost
        set best_group [dict get $groups $candidate]
      }
      apply_action $groups $candidate $undo
      dict set groups $candidate $saved
    }
    dict set stuck $candidate 1
    if {$best ne ""} {
      apply_action $groups $candidate $best
      dict set groups $candidate $best_group
      incr moved
    }
    estimate_parasitics -placement
    measure_inputs groups $corners
    set cost [objective $groups $corners $window]
    set ends [extremes $groups $corners]
    set skew [total_skew $ends]
    puts [format "  %s (%d flops, %s): %d actions, %s, skew %.1f and %.1f ps" [plain_name $candidate] \
      [llength [dict get $groups $candidate sinks]] [expr {$want < 0 ? "late" : "early"}] [llength $actions] \
      [expr {$best eq "" ? "kept" : [lindex $best 0]}] \
      [expr {[lindex [dict get $ends SS] 2] - [lindex [dict get $ends SS] 0]}] \
      [expr {[lindex [dict get $ends FF] 2] - [lindex [dict get $ends FF] 0]}]]
  }
  puts [format "%s: %d changes in %d trials, skew %.1f ps at SS and %.1f at FF" $label $moved $trial \
    [expr {[lindex [dict get $ends SS] 2] - [lindex [dict get $ends SS] 0]}] \
    [expr {[lindex [dict get $ends FF] 2] - [lindex [dict get $ends FF] 0]}]]
}

# the same cell of the other threshold voltage, which has the same footprint
# and pins, so that a routed database keeps its wires
proc vt_twin {inst vt} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> cell now] || $now eq $vt} {
    return ""
  }
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
}

proc measure_offsets {groups_name inst corners} {
  upvar $groups_name groups
  foreach corner $corners {
    set input [dict get $groups $inst input_$corner]
    set offsets [lmap pin [dict get $groups $inst sinks] {expr {[pin_latency [get_pins $pin] $corner] - $input}}]
    dict set groups $inst least_$corner [tcl::mathfunc::min {*}$offsets]
    dict set groups $inst most_$corner [tcl::mathfunc::max {*}$offsets]
  }
}

# Routed groups are balanced by threshold voltage alone: a late group takes
# SLVT for its gate and buffers, an early one LVT, one set of cells at a
# time. Wires stay as routed, so the extraction stays valid throughout.
proc balance_routed_groups {label {trials 300} {window 5.0}} {
  set corners {SS FF}
  set groups [balance_groups]
  measure_inputs groups $corners
  dict for {inst group} $groups {
    measure_offsets groups $inst $corners
  }
  set ends [extremes $groups $corners]
  set before_ss [expr {[lindex [dict get $ends SS] 2] - [lindex [dict get $ends SS] 0]}]
  set before_ff [expr {[lindex [dict get $ends FF] 2] - [lindex [dict get $ends FF] 0]}]
  puts [format "%s: %d groups, skew %.1f ps at SS and %.1f at FF before balancing" $label [dict size $groups] $before_ss $before_ff]

  set stuck {}
  set changed {}
  set trial 0
  set cost [objective $groups $corners $window]
  set skew [total_skew $ends]
  while {$trial < $trials} {
    set candidate ""
    foreach outlier [outliers $groups $corners $window] {
      lassign $outlier excess inst want
      if {![dict exists $stuck $inst]} {
        set candidate $inst
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    dict set stuck $candidate 1

    set vt [expr {$want < 0 ? "SL" : "L"}]
    if {[string match ICG* [[$candidate getMaster] getName]]} {
      lassign [group_buffers $candidate GCLK] first leaves
      set sets [list [list $candidate] $first $leaves [concat [list $candidate] $first]]
    } else {
      set sets [list [list $candidate]]
    }
    set best ""
    set best_cost $cost
    foreach cells $sets {
      set swap {}
      foreach cell $cells {
        set master [vt_twin $cell $vt]
        if {$master ne ""} {
          lappend swap $cell $master
        }
      }
      if {![llength $swap]} {
        continue
      }
      set saved [dict get $groups $candidate]
      set undo [apply_action $groups $candidate [list size $swap]]
      measure_inputs groups $corners
      measure_offsets groups $candidate $corners
      set trial_cost [objective $groups $corners $window]
      set trial_skew [total_skew [extremes $groups $corners]]
      incr trial
      if {$trial_cost < $best_cost - 0.1 && $trial_skew <= $skew + 0.1} {
        set best [list size $swap]
        set best_cost $trial_cost
        set best_group [dict get $groups $candidate]
      }
      apply_action $groups $candidate $undo
      dict set groups $candidate $saved
    }
    if {$best ne ""} {
      apply_action $groups $candidate $best
      dict set groups $candidate $best_group
      foreach {cell master} [lindex $best 1] {
        dict set changed [$cell getName] [$master getName]
      }
    }
    measure_inputs groups $corners
    set cost [objective $groups $corners $window]
    set ends [extremes $groups $corners]
    set skew [total_skew $ends]
  }
  puts [format "%s: %d cells changed threshold voltage in %d trials, skew %.1f ps at SS and %.1f at FF" \
    $label [dict size $changed] $trial \
    [expr {[lindex [dict get $ends SS] 2] - [lindex [dict get $ends SS] 0]}] \
    [expr {[lindex [dict get $ends FF] 2] - [lindex [dict get $ends FF] 0]}]]
  return $changed
}
