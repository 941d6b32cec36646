# A trial metal-only change on the routed database (plan, Release 3.1,
# Trial change). At the island whose spare flip-flops arrive latest, the
# spare clock gate takes its clock from the net above the island's leaf and
# its enable from a second spare flip-flop, one spare flip-flop moves to the
# gate's output, and a spare NAND2 feeds that flip-flop from its own output
# and the high tie. An enable tied high would pass no edge in the timer. No
# cell is added, moved or resized; only the touched nets are routed again.
# The flip-flops drive nothing else, so the design's function is unchanged.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clock_arrival.tcl

set block [ord::get_db_block]
extract_routed $::env(STAGE_OUT)/9_spare_trial_before.spef

# spares by island, from the placement stage's list
set islands {}
set spare_file [open $::env(SPARE_LIST)]
gets $spare_file
while {[gets $spare_file line] >= 0} {
  lassign [split $line ,] instance cell function island
  dict lappend islands $island [list $instance $cell $function]
}
close $spare_file

# the island whose spare flip-flops arrive latest at SS
set latest ""
dict for {island cells} $islands {
  foreach cell $cells {
    lassign $cell instance master function
    if {$function eq "flip_flop"} {
      set arrival [pin_latency [get_pins $instance/CLK] SS]
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $island $arrival $instance]
      }
    }
  }
}
lassign $latest island arrival flop_name
puts [format "trial at island %s, whose spare flip-flop %s arrives at %.1f ps at SS" $island $flop_name $arrival]

proc island_cell {cells function} {
  foreach cell $cells {
    if {[lindex $cell 2] eq $function} {
      return [[ord::get_db_block] findInst [lindex $cell 0]]
    }
  }
  error "no spare $function in the island"
}
set cells [dict get $islands $island]
set flop [$block findInst $flop_name]
set gate [island_cell $cells clock_gate]
set nand [island_cell $cells nand2]
set enable ""
foreach cell $cells {
  if {[lindex $cell 2] eq "flip_flop" && [lindex $cell 0] ne $flop_name} {
    set enable [$block findInst [lindex $cell 0]]
    break
  }
}
set high [[[$block findInst spare_${island}_tie_hi] findITerm H] getNet]

# the net above the flip-flop's leaf buffer
set leaf_net [[$flop findITerm CLK] getNet]
set leaf [[$leaf_net getFirstOutput] getInst]
set parent_net [[$leaf findITerm A] getNet]
puts "leaf [$leaf getName] on [$parent_net getName]"

# a spare taken into use, and its tie nets, lose their dont_touch
foreach inst [list $gate $nand $flop $enable] {
  $inst setDoNotTouch 0
}

global_route -start_incremental
set touched [list $leaf_net $parent_net $high [[$gate findITerm CLK] getNet] [[$gate findITerm ENA] getNet] \
  [[$nand findITerm A] getNet] [[$nand findITerm B] getNet] [[$flop findITerm D] getNet]]
set enable_net [odb::dbNet_create $block spare_trial_enable]
set gated [odb::dbNet_create $block spare_trial_gclk]
$gated setSigType CLOCK
set toggle [odb::dbNet_create $block spare_trial_d]
set state [odb::dbNet_create $block spare_trial_q]
foreach net $touched {
  $net setDoNotTouch 0
}
foreach {iterm net} [list \
    [$gate findITerm CLK] $parent_net \
    [$gate findITerm ENA] $enable_net \
    [$enable findITerm QN] $enable_net \
    [$gate findITerm GCLK] $gated \
    [$flop findITerm CLK] $gated \
    [$nand findITerm A] $state \
    [$nand findITerm B] $high \
    [$nand findITerm Y] $toggle \
    [$flop findITerm D] $toggle \
    [$flop findITerm QN] $state] {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set clock_layers M5-M7
if {[info exists ::env(CLOCK_ROUTING)] && $::env(CLOCK_ROUTING) ne ""} {
  source $::env(CLOCK_ROUTING)
}
global_route -end_incremental

source [file dirname [info script]]/pin_columns.tcl
set pin_blockages [block_pin_columns]
detailed_route \
  -output_drc $::env(STAGE_OUT)/9_spare_trial_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
unblock_pin_columns $pin_blockages
global_connect

write_db $::env(STAGE_OUT)/9_spare_trial.odb
write_def $::env(STAGE_OUT)/9_spare_trial.def

set report $::env(STAGE_OUT)/9_spare_trial.rpt
file delete $report
extract_routed $::env(STAGE_OUT)/9_spare_trial.spef
timing_summary $report "trial change, extracted"
set out [open $report a]
puts $out [format "gated spare flip-flop %s: %.1f ps at SS, %.1f ps at FF, against %.1f ps at SS on its leaf" $flop_name \
  [pin_latency [get_pins $flop_name/CLK] SS] [pin_latency [get_pins $flop_name/CLK] FF] $arrival]
close $out
if {[file size $::env(STAGE_OUT)/9_spare_trial_drc.rpt] > 0} {
  error "detailed routing left violations, listed in 9_spare_trial_drc.rpt"
}
