# Spare cells for metal-only changes (plan, Release 3.1, Spare cells). Each
# island holds the whole mix beside its tie cells. Gate inputs, flop data and
# scan pins and the spare clock gate's pins are tied low, outputs stay open,
# and the flops' clock pins join their island's clock, clk_core or hclk, so
# that the tree clocks them like any other flop. Gates and ties are
# dont_touch; flops stay free, since the tree builder stops on a dont_touch
# flop.

proc read_table {path} {
  set file [open $path]
  set rows {}
  set header {}
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {![llength $header]} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$path: row '$line' has [llength $fields] fields, not [llength $header]"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  if {![llength $rows]} {
    error "$path holds no rows"
  }
  return $rows
}

proc spare_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc insert_spares {islands_path mix_path list_path} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set site_width [expr {round(0.054 * $dbu)}]
  set core [$block getCoreArea]
  set mix [read_table $mix_path]
  set tie_lo [$db findMaster TIELOx1_ASAP7_75t_L]
  set tie_hi [$db findMaster TIEHIx1_ASAP7_75t_L]

  set inserted {}
  foreach island [read_table $islands_path] {
    set name [dict get $island island]
    set clock [[$block findBTerm [dict get $island clock]] getNet]
    set x [expr {round([dict get $island x_um] * $dbu)}]
    set y [expr {[$core yMin] + round(([dict get $island y_um] * $dbu - [$core yMin]) / double($row_height)) * $row_height}]

    # ties first, then the mix in two rows from the island's centre
    set low [odb::dbInst_create $block $tie_lo spare_${name}_tie_lo]
    set high [odb::dbInst_create $block $tie_hi spare_${name}_tie_hi]
    set low_net [spare_net $block spare_${name}_lo]
    set high_net [spare_net $block spare_${name}_hi]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    set cells [list [list $low tie_lo -] [list $high tie_hi -]]
    set index 0
    foreach entry $mix {
      set master [$db findMaster [dict get $entry cell]]
      if {$master eq "NULL"} {
        error "spare cell [dict get $entry cell] is not in the libraries"
      }
      for {set count 0} {$count < [dict get $entry count]} {incr count} {
        set inst [odb::dbInst_create $block $master spare_${name}_$index]
        incr index
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set iterm [$inst findITerm [$mterm getName]]
          if {[$mterm getName] eq "CLK" && [regexp {^(SDFH|DFF)} [$master getName]]} {
            $iterm connect $clock
          } elseif {[$mterm getName] in {SETN RESETN}} {
            $iterm connect $high_net
          } else {
            $iterm connect $low_net
          }
        }
        lappend cells [list $inst [dict get $entry function] spare_${name}_tie_lo]
      }
    }

    set width 0
    foreach cell $cells {
      incr width [[[lindex $cell 0] getMaster] getWidth]
    }
    set left [expr {$x - $width / 4}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    set cursor $left
    set row 0
    foreach cell $cells {
      set inst [lindex $cell 0]
      if {$row == 0 && $cursor - $left > $width / 2} {
        set row 1
        set cursor $left
      }
      $inst setLocation $cursor [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
      lappend inserted [list $inst [lindex $cell 1] $name [lindex $cell 2]]
    }
  }

  foreach cell $inserted {
    lassign $cell inst function
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_.*_(lo|hi)$} [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  set ::spare_cells $inserted
  set ::spare_list_path $list_path
  puts "spares: [llength $inserted] cells in [llength [read_table $islands_path]] islands"
}

# After legalizing, the spares are fixed where they stand and listed, so that
# no later stage moves them and the final layout can be held to the list.
proc fix_spares {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $::spare_list_path w]
  puts $file "instance,cell,function,island,x_um,y_um,orient,tie"
  foreach cell $::spare_cells {
    lassign $cell inst function island tie
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] $function $island \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [def_orient [$inst getOrient]] $tie]
  }
  close $file
}

proc def_orient {orient} {
  return [dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE} $orient]
}
