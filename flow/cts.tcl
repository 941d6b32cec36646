source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_arrival.tcl
source [file dirname [info script]]/clock_balance.tcl

read_sdc -mode func $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder would put the register files on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off the net here
# and hung on the register tree once it is built.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {rclk wclk} {
      set iterm [$inst findITerm $name]
      if {[[$iterm getNet] getName] ne "clk_core"} {
        error "[plain_name $inst]/$name is not on clk_core"
      }
      $iterm disconnect
    }
  }
}

# clock tree
# The trunk keeps to M6 and M7, along the strip and across it. SLVT buffers
# keep the insertion delay under 300 ps at SS, where LVT ones reached 329 ps.
# The skew bound and the way the tree is built come with the tool bindings,
# as OpenROAD's builder has no options for either.
set_routing_layers -signal M2-M7 -clock M6-M7

# The tool bindings may name a script that sets up the estimates of the tree.
if {[info exists ::env(CTS_SETUP)] && $::env(CTS_SETUP) ne ""} {
  source $::env(CTS_SETUP)
}
set tree_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  set tree_options $::env(CTS_OPTIONS)
}
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL \
  {*}$tree_options
estimate_parasitics -placement
report_cts

# gated groups and leaf clusters against the median (plan, Release 3.1)
balance_clock_groups tree

# The spare flip-flops stay free for the tree builder only; from here on no
# repair may size them.
set spare_file [open $::env(SPARE_LIST)]
gets $spare_file
while {[gets $spare_file line] >= 0} {
  lassign [split $line ,] instance cell
  if {[string match SDFH* $cell]} {
    set_dont_touch [get_cells $instance]
  }
}
close $spare_file

# register file clocks
# The register files of each group (each pair of stager lanes, and the
# banks of each probe pipeline) get a small branch of their own, fed from the
# ungated tree net whose arrival puts their clock pins 45 ps or more ahead of
# the flops at FF and no more than 105 ps at SS. That covers their 50 ps
# input hold at FF with the tree, where hold buffers would be needed on some
# 950 data pins. One load for each group keeps the trunk, and so the flops,
# nearly as the tree builder left them.
set tree_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# pin places of the tree as built, driver first
set tap_points {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set points [list $x $y]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found && [$iterm isInputSignal]} {
      lappend points $x $y
    }
  }
  dict set tap_points $net $points
}

proc measure_taps {} {
  set ::tap_arrival {}
  foreach net [dict keys $::tap_points] {
    set driver [[$net getFirstOutput] getInst]
    dict set ::tap_arrival $net [pin_latency [get_pins "[$driver getName]/Y"] SS]
  }
}

# The wire from a driver to each of its loads is taken to run within the box
# that the two span, so a net is reached at the nearest point of those boxes.
proc tap_point {net x y} {
  set points [dict get $::tap_points $net]
  lassign $points driver_x driver_y
  set best [list 1e30 $driver_x $driver_y]
  foreach {load_x load_y} [lrange $points 2 end] {
    set near_x [expr {min(max($x, min($driver_x, $load_x)), max($driver_x, $load_x))}]
    set near_y [expr {min(max($y, min($driver_y, $load_y)), max($driver_y, $load_y))}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  return $best
}

proc tap_distance {net x y} {
  return [expr {[lindex [tap_point $net $x $y] 0] / double($::dbu)}]
}

# The group buffer stands where the tap net passes, so that the trunk sees
# one input and no more wire.
proc connect_tap {branch net} {
  set buffer [dict get $branch buffer]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [tap_point $net [dict get $branch x] [dict get $branch y]] distance x y
  $buffer setLocation $x $y
}

proc branch_tap {branch} {
  return [[[dict get $branch buffer] findITerm A] getNet]
}

# The latency at the pins is taken as the tap's arrival, the branch's own
# delay and a wire delay that grows with the square of the distance (2 ps at
# 30 um, 45 ps at 150 um). Taps over 160 um away are left out.
proc choose_tap {x y branch_delay target} {
  set best ""
  set best_cost 1e30
  dict for {net arrival} $::tap_arrival {
    set distance [tap_distance $net $x $y]
    set latency [expr {$arrival + $branch_delay + 0.002 * $distance * $distance}]
    set cost [expr {abs($latency - $target) + 0.1 * $distance + ($distance > 160 ? 1000 : 0)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {gen_lane\[(\d+)\][./]u_stager_lane[./]} $name -> lane]} {
    dict lappend groups stager_[expr {$lane / 2}] $inst
  } elseif {[regexp {gen_probe\[(\d+)\][./]u_probe_pipeline[./]} $name -> pipeline]} {
    dict lappend groups probe_$pipeline $inst
  } else {
    error "register file $name belongs to no stager lane or probe pipeline"
  }
}

# The stager lanes' register files span most of the front end, some 150 um,
# so lanes 0 and 1 and lanes 2 and 3 are groups of their own: as one group
# their branch left 60.5 ps of slew at TT at its far end and a lead of 38.9 ps
# at FF.
#
# Each clock pin gets a buffer of its own, and the group one buffer that
# drives them. With both pins of a register file on one net the router joins
# them, 0.14 um apart, with M4 inside the macro's pin column. A probe group's
# eight pin buffers span some 60 um, where a BUFx16f left 61 ps of slew at TT.
set pin_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set group_buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set branches {}
dict for {group_name macros} $groups {
  set group_net [odb::dbNet_create $block sram_clock_$group_name]
  $group_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach inst $macros {
    set index [lsearch -exact $macros $inst]
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      set buffer [odb::dbInst_create $block $pin_buffer sram_clock_buffer_${group_name}_${index}_$pin]
      set net [odb::dbNet_create $block sram_clock_${group_name}_${index}_$pin]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $group_net
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr {$sum_x / (2 * [llength $macros])}]
  set y [expr {$sum_y / (2 * [llength $macros])}]
  set buffer [odb::dbInst_create $block $group_buffer sram_clock_buffer_$group_name]
  [$buffer findITerm Y] connect $group_net
  $buffer setPlacementStatus PLACED
  dict set branches $group_name [dict create buffer $buffer macros $macros x $x y $y]
}
global_connect
detailed_placement

# The first tap is taken with a branch delay of 70 ps. The leads are then
# measured, and a group outside the window moves to the tap that the measured
# delay of its branch points to. The taps lie about 30 ps apart, so a group
# tries at most four and keeps the best of them.
proc group_leads {branch} {
  set leads {}
  foreach corner {SS FF} {
    set flop_mean [mean [lmap pin [flop_clock_pins] {pin_latency $pin $corner}]]
    set latencies {}
    foreach inst [dict get $branch macros] {
      foreach pin {rclk wclk} {
        lappend latencies [pin_latency [get_pins "[$inst getName]/$pin"] $corner]
      }
    }
    lappend leads [expr {$flop_mean - [tcl::mathfunc::max {*}$latencies]}] \
      [expr {$flop_mean - [tcl::mathfunc::min {*}$latencies]}]
  }
  return $leads
}

estimate_parasitics -placement
measure_taps
set flop_mean [mean [lmap pin [flop_clock_pins] {pin_latency $pin SS}]]
dict for {group_name branch} $branches {
  connect_tap $branch [choose_tap [dict get $branch x] [dict get $branch y] 70.0 [expr {$flop_mean - 90.0}]]
}
set tried {}
set open [dict keys $branches]
for {set pass 1} {$pass <= 4 && [llength $open]} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  measure_taps
  set flop_mean [mean [lmap pin [flop_clock_pins] {pin_latency $pin SS}]]
  set still_open {}
  foreach group_name $open {
    set branch [dict get $branches $group_name]
    set tap [branch_tap $branch]
    lassign [group_leads $branch] slow_least slow_most fast_least fast_most
    dict set tried $group_name $tap [list $slow_most $fast_least]
    puts [format "pass %d, %s: tap %s at %.1f ps, %.1f to %.1f ps ahead of the flops at SS, %.1f to %.1f at FF" \
      $pass $group_name [$tap getName] [dict get $tap_arrival $tap] $slow_least $slow_most $fast_least $fast_most]
    if {$fast_least >= 45.0 && $slow_most <= 105.0} {
      continue
    }
    set x [dict get $branch x]
    set y [dict get $branch y]
    set distance [tap_distance $tap $x $y]
    set latency [expr {$flop_mean - ($slow_least + $slow_most) / 2}]
    set delay [expr {$latency - [dict get $tap_arrival $tap] - 0.002 * $distance * $distance}]
    set saved $::tap_arrival
    foreach used [dict keys [dict get $tried $group_name]] {
      dict unset ::tap_arrival $used
    }
    set better [choose_tap $x $y $delay [expr {$flop_mean - 90.0}]]
    set ::tap_arrival $saved
    if {$better ne ""} {
      connect_tap $branch $better
      lappend still_open $group_name
    }
  }
  set open $still_open
}

# A group that found no tap in the window keeps the tried one with the most
# lead at FF among those within 105 ps at SS.
foreach group_name $open {
  set best ""
  set best_lead -1e30
  dict for {tap leads} [dict get $tried $group_name] {
    lassign $leads slow_most fast_least
    set lead [expr {$slow_most <= 105.0 ? $fast_least : $fast_least - 1000.0}]
    if {$lead > $best_lead} {
      set best $tap
      set best_lead $lead
    }
  }
  connect_tap [dict get $branches $group_name] $best
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Every clock net, leaves included, keeps to M5 to M7, where the tree is
# estimated. OpenROAD's clock layer range reaches only the nets without
# register clock pins, and the router then took 44% of the clock wire on M2 to
# M4, two to four times the resistance. The tool bindings may name a script
# that sets the leaf nets' layers.
set clock_layers M5-M7
if {[info exists ::env(CLOCK_ROUTING)] && $::env(CLOCK_ROUTING) ne ""} {
  source $::env(CLOCK_ROUTING)
}

# timing repair on the tree, both modes
source [file dirname [info script]]/timing.tcl
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)/6_cts.odb
write_def $::env(STAGE_OUT)/6_cts.def

# timing after the tree
estimate_parasitics -placement
set report $::env(STAGE_OUT)/6_cts.rpt
file delete $report
timing_summary $report "clock tree, placement estimates"
tee -file $report -append -quiet {report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew}}
tee -file $report -append -quiet {report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {fanout cap slew}}
tee -file $report -append -quiet {report_checks -path_delay min -scenes shift_FF -format full_clock_expanded}
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_design_area}
