source [file dirname [info script]]/setup.tcl

# A routed database is timed with its tree and extraction, a database with
# its tree built and not yet routed with the tree and the placement estimate,
# and a placed one as the placement stage times it, with ideal clocks.
if {$::env(LOOP_PARASITICS) eq "routed"} {
  source [file dirname [info script]]/timing.tcl
  extract_routed [file rootname $::env(LOOP_REPORT)].spef
  set ::slow {-scenes SS}
} elseif {$::env(LOOP_PARASITICS) eq "tree"} {
  source [file dirname [info script]]/timing.tcl
  estimate_parasitics -placement
  set ::slow {-scenes SS}
} else {
  read_sdc $::env(SDC_FUNC)
  estimate_parasitics -placement
  set ::slow {-corner SS}
}

proc worst_slack {pins} {
  set worst ""
  set worst_path ""
  foreach path_end [find_timing_paths -path_delay max {*}$::slow -to $pins -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path_end
    }
  }
  if {$worst eq ""} {
    error "no timed path ends at [llength $pins] loop pins"
  }
  return [list $worst [get_full_name [get_property $worst_path startpoint]]]
}

# bank pins and bypass registers of every probe pipeline
set banks [get_cells -hierarchical {gen_probe*gen_bank*u_macro}]
if {[llength $banks] != 8} {
  error "expected 8 probe banks, found [llength $banks]"
}
set endpoints {}
foreach bank $banks {
  set name [get_full_name $bank]
  dict lappend endpoints write_enable [get_pins $name/wen_in]
  dict lappend endpoints valid_side_a [get_pins "$name/wdata_in\[60\] $name/wdata_in\[61\]"]
  dict lappend endpoints side_b [get_pins "$name/wdata_in\[62\]"]
}
foreach register {bypass_valid bypass_side_b bypass_fresh bypass_key} {
  set pins {}
  foreach cell [get_cells -hierarchical "gen_probe*u_probe_pipeline*${register}*"] {
    if {[get_property $cell is_sequential]} {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {![llength $pins]} {
    error "no $register flip-flops"
  }
  dict lappend endpoints bypass_registers {*}$pins
}

set out [open $::env(LOOP_REPORT) w]
puts $out "endpoint,pins,worst_setup_ps,startpoint"
dict for {group pins} $endpoints {
  set pins [concat {*}$pins]
  lassign [worst_slack $pins] slack start
  puts $out [format "%s,%d,%.1f,%s" $group [llength $pins] $slack $start]
  puts [format "%-18s %5d pins  %7.1f ps  from %s" $group [llength $pins] $slack $start]
}

# every path through the banks' read data, whatever its endpoint
set read_pins {}
foreach bank $banks {
  lappend read_pins {*}[get_pins [get_full_name $bank]/rdata_out*]
}
set worst ""
foreach pin $read_pins {
  set path_end [lindex [find_timing_paths -path_delay max {*}$::slow -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    continue
  }
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set end [get_full_name [get_property $path_end endpoint]]
  }
}
if {$worst eq ""} {
  error "no timed path through the banks' read data"
}
puts $out [format "read_data,%d,%.1f,%s" [llength $read_pins] $worst $end]
puts [format "%-18s %5d pins  %7.1f ps  to %s" read_data [llength $read_pins] $worst $end]

# every register file input by class, where the memory test's multiplexers
# stand on the functional paths
set macros [get_cells -hierarchical {*u_macro}]
foreach {class pattern} {stager {gen_lane*} probe {gen_probe*}} {
  foreach {pins_name pins_pattern} {write_enable wen_in read_enable ren_in write_address waddr_in* read_address raddr_in* write_data wdata_in*} {
    set pins {}
    foreach macro $macros {
      if {[string match $pattern [get_full_name $macro]]} {
        lappend pins {*}[get_pins [get_full_name $macro]/$pins_pattern]
      }
    }
    if {$class eq "probe" && $pins_name eq "write_data"} {
      set key_pins {}
      foreach pin $pins {
        if {![regexp {wdata_in\[6[0-3]\]$} [get_full_name $pin]]} {
          lappend key_pins $pin
        }
      }
      set pins $key_pins
    }
    lassign [worst_slack $pins] slack start
    puts $out [format "%s_%s,%d,%.1f,%s" $class $pins_name [llength $pins] $slack $start]
    puts [format "%-18s %5d pins  %7.1f ps  from %s" ${class}_$pins_name [llength $pins] $slack $start]
  }
}
close $out
puts "LOOP SLACK DONE"
