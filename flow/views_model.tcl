# Timing model or written constraints of one mode at one corner. Only that
# corner's libraries are read, because with several loaded the fast model
# took the slow corner's clock-to-output.
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)

foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $vt $corner library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
# the register file has a typical view only, which serves every corner
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(STAGE_IN)
read_spef $out/sie.spef
set ::clock_tree_built 1

if {$::env(VIEW_PART) eq "sdc"} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $out/sie_${mode}.sdc
  exit
}

# The model is written from the constraints without their input drivers,
# because the driving cell of the clock ports would count into every arc.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength $lines] - 1} {
  error "expected one set_driving_cell line in $::env(VIEW_SDC)"
}
set model_sdc $::env(VIEW_WORK)/sie_${mode}_${corner}.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink

read_sdc $model_sdc
set_propagated_clock [all_clocks]
set model $out/sie_${mode}_${corner}.lib
write_timing_model -library_name sie_${mode}_${corner} -cell_name sie $model

# The writer gives the cell the placed cell area, but the top budgets the
# outline, so the cell takes the die area instead.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set die_area [format %.6f [expr {double([$die dx]) * [$die dy] / ($units * $units)}]]

set source [open $model]
set text [read $source]
close $source
if {[regsub {(\n\s*cell \("sie"\) \{\s*\n\s*area : )[-+0-9.eE]+ *;} $text "\\1$die_area;" text] != 1} {
  error "no area line at the head of cell sie in $model"
}
set sink [open $model w]
puts -nonewline $sink $text
close $sink
