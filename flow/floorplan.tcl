source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is fixed (plan, Release 4.0, Outline and pins): the
# synthesized cells and macros at 53% of a core in a strip five times as long
# as tall, with a 2.16 um margin around 243 rows of 0.27 um and 6,377 sites
# of 0.054 um. A change of the netlist moves the regions below, never the
# outline.
set margin 2.16
set core_width 344.358
set core_height 65.61
set die_width 348.678
set die_height 69.93
puts [format "outline %.3f x %.3f um, cells %.0f um2, macros %.0f um2, starting utilization %.1f%%" \
  $die_width $die_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# macros by instance name
set stager_macros {}
set bank_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {gen_lane\[(\d+)\][./]u_stager_lane[./]} $name -> lane]} {
    dict set stager_macros $lane $inst
  } elseif {[regexp {gen_probe\[(\d+)\][./]u_probe_pipeline[./].*gen_bank\[(\d+)\][./]} $name -> pipeline bank]} {
    dict set bank_macros $pipeline $bank $inst
  } else {
    error "macro $name belongs to no stager lane or probe bank"
  }
}
if {[dict size $stager_macros] != 4} {
  error "expected 4 stager SRAMs, found [dict size $stager_macros]"
}
set pipelines [dict size $bank_macros]
dict for {pipeline banks} $bank_macros {
  if {[dict size $banks] != 4} {
    error "probe pipeline $pipeline has [dict size $banks] banks, expected 4"
  }
}

set master [[dict get $stager_macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set halo 2.16
set core_west $margin
set core_south $margin
set core_north [expr {$margin + $core_height}]

# Regions from west to east take their share of the core from the cells of
# their units. Only registers keep their unit's name, so each unit's logic is
# counted in proportion to its register area.
set region_units {
  control {u_ahb_slave u_registers u_pass_controller u_ahb_reset_sync u_core_reset_sync}
  front {u_input u_hash_lane u_stager_lane u_spill_arbiter}
  probe {u_dispatch u_probe_pipeline}
  result {u_result_packer}
}
set register_area {control 0.0 front 0.0 probe 0.0 result 0.0}
set all_registers 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![string match DFF* [$cell getName]]} {
    continue
  }
  set area [expr {double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
  set all_registers [expr {$all_registers + $area}]
  set unit ""
  regexp {(?:^|[./])(u_[a-z_]+)[./]} [string map {\\ {}} [$inst getName]] -> unit
  dict for {region units} $region_units {
    if {$unit in $units} {
      dict set register_area $region [expr {[dict get $register_area $region] + $area}]
    }
  }
}
set region_area {}
dict for {region area} $register_area {
  dict set region_area $region [expr {$cell_area * $area / $all_registers}]
}
dict set region_area front [expr {[dict get $region_area front] + 4 * $macro_width * $macro_height}]
dict set region_area probe [expr {[dict get $region_area probe] + 4 * $pipelines * $macro_width * $macro_height}]

# The probe region must hold every pipeline's banks side by side with two
# channels each, and a dispatch column at its west end.
set channel 8.0
set dispatch_width 10.0
set group_width [expr {4 * ($macro_width + 2 * $halo) + 2 * $channel}]
set probe_least [expr {$dispatch_width + $pipelines * $group_width}]
set total [expr {[::tcl::mathop::+ {*}[dict values $region_area]]}]
set probe_width [expr {max($probe_least, $core_width * [dict get $region_area probe] / $total)}]
set rest [expr {$total - [dict get $region_area probe]}]
set control_width [expr {($core_width - $probe_width) * [dict get $region_area control] / $rest}]
set front_width [expr {max($group_width, ($core_width - $probe_width) * [dict get $region_area front] / $rest)}]
set front_west [expr {$core_west + $control_width}]
set probe_west [expr {$front_west + $front_width}]
puts [format "regions: control %.1f um, front end %.1f um, probe %.1f um, result %.1f um" \
  $control_width $front_width $probe_width [expr {$core_width - $control_width - $front_width - $probe_width}]]

# The macro's signal pins must sit on M4 tracks and its origin on the rows, so
# of the rows near the wanted height the nearest one that puts a pin centre on
# a track is taken.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    break
  }
}
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] \
  track_origin track_count track_step

proc aligned_row {south} {
  set row [expr {round($::row_height * $::dbu)}]
  set low [expr {round($::core_south * $::dbu)}]
  set high [expr {round(($::core_north - $::macro_height) * $::dbu)}]
  set base [expr {$low + int(floor((round($south * $::dbu) - $low) / double($row))) * $row}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
    set y [expr {$base + $step * $row}]
    if {$y >= $low && $y <= $high
        && ($y + $::pin_centre - $::track_origin) % $::track_step == 0} {
      return [expr {double($y) / $::dbu}]
    }
  }
  error "no row near $south um puts the macro pins on tracks"
}

# Each group of four is two facing pairs, MY then R0, so that the pin edges of
# a pair face one channel. The two pairs stand back to back in the middle.
proc place_group {macros west width south} {
  set back [expr {$west + $width / 2}]
  set columns [list \
    [expr {$west + $::halo}] MY \
    [expr {$back - $::halo - $::macro_width}] R0 \
    [expr {$back + $::halo}] MY \
    [expr {$west + $width - $::halo - $::macro_width}] R0]
  set y [aligned_row $south]
  foreach index {0 1 2 3} {x orientation} $columns {
    set x [expr {$::core_west + round(($x - $::core_west) / $::site_width) * $::site_width}]
    place_macro -macro_name [[dict get $macros $index] getName] \
      -location [list $x $y] -orientation $orientation -exact
  }
}

# stager SRAMs across the middle of the front end
set stager_south [expr {$core_south + ($core_height - $macro_height) / 2}]
place_group $stager_macros $front_west $front_width $stager_south

# probe banks, even pipelines on the north edge and odd ones on the south,
# each in its own stretch of the probe region
set pipeline_width [expr {($probe_width - $dispatch_width) / $pipelines}]
for {set pipeline 0} {$pipeline < $pipelines} {incr pipeline} {
  set west [expr {$probe_west + $dispatch_width + $pipeline * $pipeline_width}]
  if {$pipeline % 2 == 0} {
    set south [expr {$core_north - $macro_height}]
  } else {
    set south $core_south
  }
  place_group [dict get $bank_macros $pipeline] $west $pipeline_width $south
}

# keep-out halos
set halo_dbu [expr {round($halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}

# Back-to-back gaps between macros, and slivers between a macro and the core
# edge, are blocked so that no cell is stranded there. Signal pins lie on the
# west edge in R0 and on the east edge in MY, so those channels stay open.
set narrow [expr {round(8.0 * $dbu)}]
set core [$block getCoreArea]
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set bottom [expr {max([$a yMin], [$b yMin])}]
    set top [expr {min([$a yMax], [$b yMax])}]
    set backs [expr {[$first getOrient] eq "R0" && [$second getOrient] eq "MY"}]
    if {$backs && $gap > 0 && $gap < $narrow && $top > $bottom} {
      odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top
    }
  }
  if {[$a yMin] - [$core yMin] < $narrow && [$a yMin] > [$core yMin]} {
    odb::dbBlockage_create $block [$a xMin] [$core yMin] [$a xMax] [$a yMin]
  }
  if {[$core yMax] - [$a yMax] < $narrow && [$a yMax] < [$core yMax]} {
    odb::dbBlockage_create $block [$a xMin] [$a yMax] [$a xMax] [$core yMax]
  }
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins keep release 2.0's edges and order, which are release 1.1's, so that the
# chip connects the block as before. The stream pins span the front end in proportion, the west
# and east pins the die's height, each on the nearest free track two tracks
# from its neighbour.
set front_east [expr {$front_west + $front_width}]
set pin_file [open [file dirname [info script]]/pin_order.csv]
set edge_pins {}
foreach line [split [read $pin_file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} {
    continue
  }
  lassign [split $line ,] edge index name layer fraction
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name of the pin order is not a port"
  }
  dict lappend edge_pins $edge [list $name $layer $fraction]
}
close $pin_file
set placed_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr placed_count
  }
}

set pin_length 0.084
set pin_width 0.024
dict for {edge pins} $edge_pins {
  if {$edge in {north south}} {
    set layer M5
    set low $front_west
    set high $front_east
  } else {
    set layer M4
    set low 0.5
    set high [expr {$die_height - 0.5}]
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [expr {double($origin) / $dbu}]
  set step [expr {double($step) / $dbu}]
  set first [expr {int(ceil(($low - $origin) / $step))}]
  set last [expr {int(floor(($high - $origin) / $step))}]

  set tracks {}
  set previous [expr {$first - 2}]
  foreach pin $pins {
    lassign $pin name pin_layer fraction
    set track [expr {int(round(($low + $fraction * ($high - $low) - $origin) / $step))}]
    set track [expr {max($track, $previous + 2)}]
    lappend tracks $track
    set previous $track
  }
  set next [expr {$last + 2}]
  for {set index [expr {[llength $tracks] - 1}]} {$index >= 0} {incr index -1} {
    set track [expr {min([lindex $tracks $index], $next - 2)}]
    if {$track < $first} {
      error "$edge edge holds no room for [llength $pins] pins"
    }
    lset tracks $index $track
    set next $track
  }

  foreach pin $pins track $tracks {
    set along [expr {$origin + $track * $step}]
    switch $edge {
      north {set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $pin_width $pin_length]}
      south {set location [list $along [expr {$pin_length / 2}]]; set size [list $pin_width $pin_length]}
      west {set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $pin_width]}
      east {set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $pin_width]}
    }
    place_pin -pin_name [lindex $pin 0] -layer $layer -location $location -pin_size $size
    incr placed_count -1
  }
}
if {$placed_count != 0} {
  error "$placed_count signal ports are missing from the pin order"
}

write_db $::env(STAGE_OUT)/2_floorplan.odb
write_def $::env(STAGE_OUT)/2_floorplan.def
