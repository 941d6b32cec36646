source [file dirname [info script]]/setup.tcl

read_sdc $::env(SDC_FUNC)

# Design repair takes LVT cells only, so that SLVT is left to timing repair,
# which must keep it within 28% of the cells.
set_dont_use {*_ASAP7_75t_SL}

global_placement -timing_driven -routability_driven -density 0.6

# Clock nets carry no weight in placement, so a clock gate can land far from
# the flip-flops it clocks. Each gate moves to the one of them nearest their
# centre before legalizing, since the centre of a spread group can lie in a
# gap between its flip-flops.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set places {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend places [[$iterm getInst] getLocation]
    }
  }
  if {![llength $places]} {
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  set best ""
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
}

# spare cells, after the gates have moved, so that no spare is in a chain
set spare_islands ""
if {[info exists ::env(SPARE_ISLANDS)]} {
  set spare_islands $::env(SPARE_ISLANDS)
}
if {$spare_islands ne ""} {
  source [file dirname [info script]]/spares.tcl
  insert_spares $spare_islands [file dirname [info script]]/spare_mix.csv $::env(STAGE_OUT)/spares.csv
}

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
if {$spare_islands ne ""} {
  fix_spares
} else {
  set file [open $::env(STAGE_OUT)/spares.csv w]
  puts $file "instance,cell,function,island,x_um,y_um,orient,tie"
  close $file
}
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)/5_place.odb
write_def $::env(STAGE_OUT)/5_place.def

# placed timing and area
estimate_parasitics -placement
set report $::env(STAGE_OUT)/5_place.rpt
tee -file $report -quiet {report_checks -path_delay max -corner SS -format full_clock_expanded -fields {fanout cap slew}}
# setup is worst at SS, so these equal its figures
tee -file $report -append {report_wns -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_design_area}
