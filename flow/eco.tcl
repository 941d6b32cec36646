source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

set block [ord::get_db_block]
set report $::env(STAGE_OUT)/9_eco.rpt

# Sign-off's own parasitics where a run has left them, else an extraction of
# the routed database.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_routed $::env(STAGE_OUT)/9_eco_before.spef
}
file delete $report
timing_summary $report "before the repair"

# cells as routed, to find what the repair touches
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
global_route -start_incremental
repair_design
repair_scan_controls
repair_timing -setup
repair_timing -hold -hold_margin 5

# Only new and resized cells may move while they are legalized.
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $touched] cells new or resized"

# Nets of the touched cells, and of any cell that moved, are routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend touched $inst
  }
}
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
global_connect

source [file dirname [info script]]/pin_columns.tcl
set pin_blockages [block_pin_columns]
detailed_route \
  -output_drc $::env(STAGE_OUT)/9_eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
unblock_pin_columns $pin_blockages

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)/9_eco.odb
write_def $::env(STAGE_OUT)/9_eco.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $::env(STAGE_OUT)/9_eco.v

# timing after the round
extract_routed $::env(STAGE_OUT)/9_eco.spef
timing_summary $report "after the repair"
tee -file $report -append {report_design_area}

if {[file size $::env(STAGE_OUT)/9_eco_drc.rpt] > 0} {
  error "detailed routing left violations, listed in 9_eco_drc.rpt"
}
