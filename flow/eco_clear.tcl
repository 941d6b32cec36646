source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

set block [ord::get_db_block]
set report $::env(STAGE_OUT)/9_clear.rpt
file delete $report

extract_routed $::env(STAGE_OUT)/9_clear_before.spef
timing_summary $report "release 1.0"

# cells and places as released, to count what the change touches
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# register block flip-flops by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_registers\.([^$]+)\$} $plain match name]} {
    dict lappend registers $name $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "expected one flip-flop for u_registers.$name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc inverted_output {name} {
  return [[[find_register $name] findITerm QN] getNet]
}

proc add_cell {name master location} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc connect {cell pin net} {
  [$cell findITerm $pin] connect $net
}

proc middle {cells} {
  set x 0
  set y 0
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# CTRL.CLEAR decode: a write in the decode stage to word 1 with data bit 1 set.
# Every source has only an inverted output.
set sources {stage_decode access_write access_data[1]}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend sources "access_address\[$bit\]"
}
set source_cells {}
foreach name $sources {
  lappend source_cells [find_register $name]
}
set place [middle $source_cells]

# Active low when the decode stage holds a write with data bit 1, whatever
# the address; the address must then be exactly word 1.
set sources_n [dict create]
foreach name $sources {
  dict set sources_n $name [inverted_output $name]
}
proc source_n {name} {
  return [dict get $::sources_n $name]
}

set selected_n [add_net eco_clear_selected_n]
set cell [add_cell eco_clear_selected_or OR4x1_ASAP7_75t_L $place]
connect $cell A [source_n stage_decode]
connect $cell B [source_n access_write]
connect $cell C [source_n {access_data[1]}]
connect $cell D [source_n {access_address[0]}]
connect $cell Y $selected_n

set selected [add_net eco_clear_selected]
set cell [add_cell eco_clear_selected_inv INVx1_ASAP7_75t_L $place]
connect $cell A $selected_n
connect $cell Y $selected

set address_low [add_net eco_clear_address_low]
set cell [add_cell eco_clear_address_low_and AND4x1_ASAP7_75t_L $place]
foreach pin {A B C D} bit {1 2 3 4} {
  connect $cell $pin [source_n "access_address\[$bit\]"]
}
connect $cell Y $address_low

set address_high [add_net eco_clear_address_high]
set cell [add_cell eco_clear_address_high_and AND5x1_ASAP7_75t_L $place]
foreach pin {A B C D E} bit {5 6 7 8 9} {
  connect $cell $pin [source_n "access_address\[$bit\]"]
}
connect $cell Y $address_high

set clear_n [add_net eco_clear_n]
set cell [add_cell eco_clear_nand NAND3x1_ASAP7_75t_L $place]
connect $cell A $selected
connect $cell B $address_low
connect $cell C $address_high
connect $cell Y $clear_n

# Each counter bit keeps its D driver, which now feeds an AND2 with the clear.
set touched_nets [dict values $sources_n]
foreach counter {keys_in spill_beats results} {
  set flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend flops [find_register "$counter\[$bit\]"]
  }

  set counter_clear_n [add_net eco_clear_${counter}_n]
  set cell [add_cell eco_clear_${counter}_buffer BUFx4_ASAP7_75t_L [middle $flops]]
  connect $cell A $clear_n
  connect $cell Y $counter_clear_n

  set bit 0
  foreach flop $flops {
    set data_pin [$flop findITerm D]
    set data [$data_pin getNet]
    lappend touched_nets $data
    $data_pin disconnect

    set gated [add_net eco_clear_${counter}_$bit]
    set cell [add_cell eco_clear_${counter}_and_$bit AND2x2_ASAP7_75t_L [$flop getLocation]]
    connect $cell A $data
    connect $cell B $counter_clear_n
    connect $cell Y $gated
    $data_pin connect $gated
    incr bit
  }
}

# power pins of the new cells
global_connect

# Only the new cells are placed. Every other cell is locked meanwhile and
# released afterwards.
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: [llength $added] cells added, $moved moved"
if {$moved > 0} {
  error "the placement of the new cells moved $moved released cells"
}

# Nets whose pins changed lose their wires and are routed again, with the
# new ones.
set nets [dict create]
foreach net $touched_nets {
  dict set nets [$net getName] $net
}
foreach inst $added {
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
puts "eco: [dict size $nets] nets to route"
global_route -end_incremental

source [file dirname [info script]]/pin_columns.tcl
set pin_blockages [block_pin_columns]
detailed_route \
  -output_drc $::env(STAGE_OUT)/9_clear_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
unblock_pin_columns $pin_blockages

filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)/9_clear.odb
write_def $::env(STAGE_OUT)/9_clear.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $::env(STAGE_OUT)/9_clear.v

# timing after the change
extract_routed $::env(STAGE_OUT)/9_clear.spef
timing_summary $report "release 1.1"
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}

if {[file size $::env(STAGE_OUT)/9_clear_drc.rpt] > 0} {
  error "detailed routing left violations, listed in 9_clear_drc.rpt"
}
