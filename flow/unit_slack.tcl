source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

extract_routed [file rootname $::env(UNIT_SLACK)].spef

# register groups by instance name, the control units first
set groups {
  pass_controller     {^u_pass_controller\.}
  bridge              {^u_(ahb_slave|registers)\.}
  dispatch            {^u_dispatch\.}
  spill_arbiter       {^u_spill_arbiter\.}
  result_packer       {^u_result_packer\.}
  partition_counters  {^u_pass_controller\.gen_counter\[}
  pass_count          {^u_pass_controller\.pass_count\[}
  statistics_counters {^u_registers\.(keys_in|spill_beats|results)\[}
  probe_pipelines     {^gen_probe\[}
  input               {^u_input\.}
  stager_lanes        {^gen_lane\[\d+\]\.u_stager_lane\.}
  hash_lanes          {^gen_lane\[\d+\]\.u_hash_lane\.}
}

# data pins of the flip-flops, scan pins left out
set members {}
set group_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] in {SI SE}} {
    continue
  }
  set instance [get_full_name [$pin instance]]
  foreach {group pattern} $groups {
    if {[regexp $pattern $instance]} {
      dict set members $group $instance 1
      dict lappend group_pins $group $pin
    }
  }
}

proc nearest_rank {sorted share} {
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}

# cells on the path after the launching register or port
proc path_levels {path_end} {
  set levels 0
  set start_instance ""
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      set first 0
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {$first} {
      set start_instance $instance
      set first 0
    }
    if {[get_property $pin direction] eq "output" && $instance ne $start_instance} {
      incr levels
    }
  }
  return $levels
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(UNIT_SLACK) w]
puts $out "group,registers,data_pins,timed_endpoints,worst_setup_ps,p5_setup_ps,levels,x_min_um,x_max_um,y_min_um,y_max_um,x_p5_um,x_p95_um,y_p5_um,y_p95_um,worst_endpoint,worst_startpoint"
puts [format "%-20s %9s %6s %9s %8s %6s  %-28s  %s" group registers timed worst_ps p5_ps levels "box x, y (um)" \
  "central 90% x, y (um)"]
foreach {group pattern} $groups {
  if {![dict exists $members $group]} {
    error "no registers match $pattern ($group)"
  }
  set instances [dict keys [dict get $members $group]]
  set pins [dict get $group_pins $group]

  set ends [find_timing_paths -path_delay max -scenes SS -to $pins -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  # an endpoint checked against two clocks keeps its worst path
  set worst_paths {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $worst_paths $name] || $slack < [lindex [dict get $worst_paths $name] 0]} {
      dict set worst_paths $name [list $slack $path_end]
    }
  }
  set timed [dict values $worst_paths]
  if {![llength $timed]} {
    error "no timed endpoint among the [llength $pins] data pins of $group"
  }
  set timed [lsort -real -index 0 $timed]
  lassign [lindex $timed 0] worst worst_path
  set p5 [lindex [nearest_rank $timed 0.05] 0]
  set levels [path_levels $worst_path]
  set endpoint [get_full_name [get_property $worst_path endpoint]]
  set startpoint [get_full_name [get_property $worst_path startpoint]]

  # A few registers of each unit sit by the logic that feeds them, so the
  # central 90% of the register centres is given beside the full box.
  set x_min 1e30
  set y_min 1e30
  set x_max -1e30
  set y_max -1e30
  set x_centres {}
  set y_centres {}
  foreach name $instances {
    set box [[$block findInst $name] getBBox]
    set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
    set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
    set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
    set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
    lappend x_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend y_centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x_centres [lsort -real $x_centres]
  set y_centres [lsort -real $y_centres]
  set central [list [nearest_rank $x_centres 0.05] [nearest_rank $x_centres 0.95] \
    [nearest_rank $y_centres 0.05] [nearest_rank $y_centres 0.95]]

  puts $out [format "%s,%d,%d,%d,%.1f,%.1f,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%s,%s" $group [llength $instances] \
    [llength $pins] [llength $timed] $worst $p5 $levels $x_min $x_max $y_min $y_max {*}$central $endpoint $startpoint]
  puts [format "%-20s %9d %6d %9.1f %8.1f %6d  %.1f to %.1f, %.1f to %.1f  %.1f to %.1f, %.1f to %.1f" $group \
    [llength $instances] [llength $timed] $worst $p5 $levels $x_min $x_max $y_min $y_max {*}$central]
}
close $out
puts "UNIT SLACK DONE"
