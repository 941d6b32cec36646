# The register file pins are 24 nm squares at the macro edge, with its M4
# supply stripes 24 nm further in. A via dropped from an M5 track that crosses
# a pin gets an M4 landing that reaches those stripes, so M5 is blocked over
# the pin columns while the router runs, and every pin is entered on M4.
proc block_pin_columns {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set margin [expr {round(0.03 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set boxes {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend boxes [$iterm getBBox]
      }
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend blockages [odb::dbObstruction_create $block $m5 \
      [expr {$x_min - $margin}] $y_min [expr {$x_max + $margin}] $y_max]
  }
  return $blockages
}

# the blockages leave the database once the route is done
proc unblock_pin_columns {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
