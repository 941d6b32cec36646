set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# libraries by corner
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "expected one $group $vt $corner library, found [llength $files]"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  # the SRAM has a typical view only, which serves every corner
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# design
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $::env(DESIGN_NETLIST)
  link_design sie
}

# parasitics and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DFFASR*}
