# deliberate test bug: the first spare of the inserted list that is not a tie cell is deleted, as a later stage that removes unloaded cells would
read_db $::env(STAGE_IN)

set handle [open $::env(SPARE_LIST)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] instance cell function
  if {$function ni {tie_lo tie_hi}} {
    break
  }
}
close $handle

set inst [[ord::get_db_block] findInst $instance]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
write_db $::env(STAGE_IN)
puts "$instance ($cell) removed"
