source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps on M5 to M7 keep under 12% of each layer's tracks, as the floorplan
# targets check counts them (11.4%, 10.6% and 10.6%). M6 and M7 pairs stand
# 8.64 um apart, since at 10.8 um the rows beside a macro's halo near the north
# edge, where the macro grid cuts the core's M7 straps, drew 16.8 mV on VSS.
# M8 and M9 carry nothing else: their straps are as wide as the layers allow
# and cover two thirds of the area.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 8.64 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: four M5 pairs across each macro onto its M4 supply rails, M6 pairs
# every 2.7 um, and two M7 pairs up to M8. The macros draw most of the power,
# and a single M7 pair with half the M5 and M6 straps left 13 mV of drop
# between the rails and M8 in the south-east bank row.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo 1.08 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.09 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch 2.7 -offset 0.7
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 1.5 -pitch 4.18 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUT)/3_pdn.odb
write_def $::env(STAGE_OUT)/3_pdn.def

# Bump map: 50 um pitch, the two rows and the columns centred on the outline,
# so that neither end runs over 25 um beyond a bump, VDD and VSS alternating in
# a checkerboard.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(ceil($die_width / 50.0))}]
set first_column [expr {($die_width - 50.0 * ($columns - 1)) / 2}]
set bumps [open $::env(STAGE_OUT)/bumps.csv w]
puts $bumps "bump,net,x_um,y_um"
foreach row {0 1} y [list [expr {$die_height / 2 - 25.0}] [expr {$die_height / 2 + 25.0}]] {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    puts $bumps [format "B%d_%d,%s,%.3f,%.3f" $row $column $net \
      [expr {$first_column + 50.0 * $column}] $y]
  }
}
close $bumps
