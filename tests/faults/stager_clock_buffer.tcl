# deliberate test bug: the branch buffer of stager lanes 0 and 1's register file clocks is sized down to a BUFx2
read_db $::env(STAGE_IN)
set buffer [[ord::get_db_block] findInst sram_clock_buffer_stager_0]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
write_db $::env(STAGE_IN)
