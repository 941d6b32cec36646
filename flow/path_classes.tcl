source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

# Endpoints of a routed layout by path class, at each scene that signs off
# setup or hold: the failing ones, and the worst slack of each class with the
# logic levels, cell delay and wire delay of its path. The constraints come from SDC_FUNC and SDC_SHIFT, so a
# copy with another period times the same layout at that period.
extract_routed $::env(CLASS_SPEF)

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

proc unit_of {name} {
  foreach {pattern unit} {
    {^u_input[./]} input
    {u_hash_lane[./]} hash_lanes
    {u_stager_lane[./]} stager_lanes
    {^u_spill_arbiter[./]} spill_arbiter
    {^u_dispatch[./]} dispatch
    {u_probe_pipeline[./]} probe_pipelines
    {^u_result_packer[./]} result_packer
    {^u_pass_controller[./]} pass_controller
    {^u_ahb_slave[./]} bridge
    {^u_registers[./]} bridge
    {reset_sync[./]} reset_synchronizers
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [dict exists $::macro_masters [get_property [$pin instance] ref_name]]
}

proc instance_name {pin} {
  return [get_full_name [$pin instance]]
}

# The set update loop runs from a probe pipeline's decision registers (the
# bank data, the bypass register and the registered key and set) through the
# compares and the way select to its bank write ports and its bypass register.
proc probe_pipeline {pin} {
  if {[$pin is_top_level_port] || ![regexp {gen_probe\[(\d+)\][./]u_probe_pipeline[./]} [instance_name $pin] -> pipeline]} {
    return ""
  }
  return $pipeline
}

proc update_loop_path {start end} {
  set pipeline [probe_pipeline $end]
  if {$pipeline eq "" || $pipeline ne [probe_pipeline $start]} {
    return 0
  }
  set start_name [instance_name $start]
  set end_name [instance_name $end]
  set decision [expr {[on_macro $start] || [regexp {[./](bypass_|read_)} $start_name]}]
  set update [expr {[on_macro $end] || [regexp {[./]bypass_} $end_name]}]
  return [expr {$decision && $update && [get_property $end lib_pin_name] ni {SI}}]
}

proc path_class {start end} {
  if {[$start is_top_level_port]} {
    return input_ports
  }
  if {[$end is_top_level_port]} {
    return output_ports
  }
  if {[get_property $end lib_pin_name] eq "ENA" && [string match ICG* [get_property [$end instance] ref_name]]} {
    return clock_gate_enables
  }
  if {[update_loop_path $start $end]} {
    return set_update_loop
  }
  if {[on_macro $start]} {
    return register_file_reads
  }
  if {[on_macro $end]} {
    return register_file_writes
  }
  return [unit_of [instance_name $end]]
}

# levels, cell delay and wire delay after the startpoint, in ps
proc path_shape {path_end} {
  set levels 0
  set cell 0.0
  set wire 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $step}]
        incr levels
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  return [list $levels $cell $wire]
}

set endpoints [open $::env(CLASS_ENDPOINTS) w]
puts $endpoints "scene\tcheck\tclass\tslack_ps\tstartpoint\tendpoint"
set summary [open $::env(CLASS_REPORT) w]
puts $summary [format "%-9s %-5s %-20s %6s %9s %6s %8s %8s  %s" scene check class failing worst_ps levels cell_ps wire_ps "worst endpoint"]
foreach {scene kind} {SS max SS min FF min shift_SS max shift_SS min shift_FF min} {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  set classes {}
  foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    if {$slack < 0} {
      puts $endpoints [format "%s\t%s\t%s\t%.1f\t%s\t%s" $scene $check $class $slack [get_full_name $start] [get_full_name $end]]
    }
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create count 0 worst 1e30 path {} worst_end {}]
    }
    dict with classes $class {
      if {$slack < 0} {
        incr count
      }
      if {$slack < $worst} {
        set worst $slack
        set path $path_end
        set worst_end [get_full_name $end]
      }
    }
  }
  if {![dict size $classes]} {
    error "no timed endpoint at $scene ($kind)"
  }
  foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
      lassign [path_shape $path] levels cell wire
      puts $summary [format "%-9s %-5s %-20s %6d %9.1f %6d %8.1f %8.1f  %s" $scene $check $class $count $worst $levels $cell $wire $worst_end]
    }
  }
}
close $endpoints
foreach {scene kind} {SS max SS min FF min shift_SS max shift_SS min shift_FF min} {
  with_output_to_variable text {report_checks -path_delay $kind -scenes $scene -format end -group_path_count 1}
  set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
  if {![llength $slacks]} {
    error "no path at $scene ($kind)"
  }
  puts $summary [format "worst %-9s %-5s %8.1f ps" $scene [expr {$kind eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks]]
}

# every endpoint that the two stream valid and ready inputs reach, at SS
foreach port {in_tvalid spill_tready} {
  set ends [find_timing_paths -path_delay max -scenes SS -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
  set slacks [lsort -real [lmap path_end $ends {get_property $path_end slack}]]
  if {![llength $slacks]} {
    error "no timed path from $port"
  }
  puts $summary [format "fan-out of %-12s %4d endpoints, setup at SS %.1f to %.1f ps" $port [llength $slacks] [lindex $slacks 0] [lindex $slacks end]]
}
close $summary
puts "PATH CLASSES DONE"
