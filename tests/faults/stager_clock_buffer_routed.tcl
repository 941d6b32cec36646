# deliberate test bug: on a routed database, the branch buffer of the stager lanes' register file clocks is sized down to a BUFx2 and its nets routed again
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set buffer [$block findInst sram_clock_buffer_stager]
global_route -start_incremental
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
detailed_placement
foreach iterm [$buffer getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
write_db $::env(STAGE_IN)
