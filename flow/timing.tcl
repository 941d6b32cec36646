# Both modes on the built tree: port budgets then follow the registers' mean
# clock arrival, and hold repair sees the shift paths along the chains.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The shift scenes are made before the constraints are read, so that the port
# delays of that mode find the tree's arrivals at both corners.
set_mode shift
foreach corner {SS FF} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  lappend files $platform/lib/NLDM/fakeregfile_128x64.lib
  define_scene shift_$corner -mode shift -liberty $files
}
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func

# ASAP7 has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# worst setup and hold slack of each scene, and the total of each
proc timing_summary {report title} {
  set out [open $report a]
  puts $out $title
  foreach scene {SS TT FF shift_SS shift_FF} {
    foreach {kind check} {max setup min hold} {
      with_output_to_variable text {report_checks -path_delay $kind -scenes $scene -format end -group_path_count 1}
      set worst ""
      foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $out [format "  %-8s %-5s %s ps" $scene $check $worst]
    }
  }
  with_output_to_variable setup {report_tns -digits 1}
  with_output_to_variable hold {report_tns -min -digits 1}
  puts $out "  [string trim $setup], [string trim $hold]"
  close $out
}

# Both modes hold scan_en and scan_mode by case analysis, so their nets carry
# no slew here and repair passes them by, while sign-off measures the slew on
# them. They are repaired with the case analysis lifted, and it is then set
# again as the two SDCs set it.
proc repair_scan_controls {} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  set_mode shift
  unset_case_analysis $controls
  set_mode func
  repair_design
  set_case_analysis 0 $controls
  set_mode shift
  set_case_analysis 1 $controls
  set_mode func
}
