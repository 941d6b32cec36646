proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# latency of the rising clk_core edge at a pin, midway between early and late
proc pin_latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin] in scene $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc has_clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  return [regexp {\(clk_core \^\) r [-0-9.]+:[-0-9.]+} $text]
}

# Clock pins of the clk_core flops, without macros, latches and clock gates.
# The flops behind a gate that the functional constraints hold closed, the
# test registers' gates whose enable is scan_mode, have no clock in func and
# are left out.
proc flop_clock_pins {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set pins {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros && [has_clock_arrival $pin SS]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *]] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
