set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

# With IMAGE_KEEP only the macros and the cells of that name pattern stay, to
# show where a change landed.
if {[info exists ::env(IMAGE_KEEP)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(IMAGE_KEEP) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# With IMAGE_NETS (a file of net names) only those nets keep their wires, and
# they are drawn on M2 to M7, to show what a change routed.
set shown {}
set options {}
if {[info exists ::env(IMAGE_NETS)]} {
  set handle [open $::env(IMAGE_NETS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $names} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set shown {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
  lappend options -display_option [list Nets/Power false] -display_option [list Nets/Ground false]
} elseif {[info exists ::env(IMAGE_LAYERS)]} {
  set shown $::env(IMAGE_LAYERS)
  foreach kind {Signal Clock} {
    lappend options -display_option [list Nets/$kind false]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE)
