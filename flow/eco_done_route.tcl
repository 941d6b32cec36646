# The touched nets of the ECO, routed alone on M2 to M7, where a tapped net
# keeps its wires and gains a branch. The router reroutes
# neighbouring nets, clock trunks included, even where their wires are marked
# fixed, so in this scratch database every other net becomes a special net
# whose shapes stand as special wires, which the router leaves as they are.
# The database is read from the DEF, since special wires made on the routed
# database stopped the router.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(ECO_EDIT_DEF)

set block [ord::get_db_block]
set touched {}
set handle [open $::env(ECO_NETS)]
while {[gets $handle name] >= 0} {
  dict set touched $name 1
}
close $handle

# held nets
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

source [file dirname [info script]]/pin_columns.tcl
set pin_blockages [block_pin_columns]
detailed_route \
  -output_drc $::env(STAGE_OUT)/9_done_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
unblock_pin_columns $pin_blockages

write_def $::env(STAGE_OUT)/9_done_routed.def
if {[file size $::env(STAGE_OUT)/9_done_drc.rpt] > 0} {
  error "detailed routing left violations, listed in 9_done_drc.rpt"
}
