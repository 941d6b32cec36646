# The clock tree cell by cell: for every tree buffer and clock gate its
# master, place, parent, level below the root, the clock gate above it, its
# sinks, and the latency at its output at SS and FF; for every flop its leaf
# driver and latency. scripts/clock_paths.py reads the two tables and says
# which branches and gated groups set the earliest and latest arrivals.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_arrival.tcl
source [file dirname [info script]]/timing.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed $::env(CLOCK_PATHS)_clock.spef
} else {
  if {[info exists ::env(CTS_SETUP)] && $::env(CTS_SETUP) ne ""} {
    source $::env(CTS_SETUP)
  }
  estimate_parasitics -placement
}

# walk the tree from the port, through buffers, inverters and clock gates
set cells [open $::env(CLOCK_PATHS)_cells.csv w]
set sinks [open $::env(CLOCK_PATHS)_sinks.csv w]
puts $cells "cell,master,x_um,y_um,parent,level,gate,loads,sinks,wire_box_um,ss_ps,ff_ps"
puts $sinks "pin,master,x_um,y_um,driver,level,gate,ss_ps,ff_ps"
set pending [list [list [[$block findBTerm clk_core] getNet] - 0 -]]
set flop_count 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net parent level gate
  set pending [lrange $pending 1 end]
  set loads 0
  set sink_count 0
  set box [$net getTermBBox]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set name [plain_name $inst]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [$inst findITerm Y]
      lappend pending [list [$output getNet] $name [expr {$level + 1}] $gate]
      set pin [get_pins "[$inst getName]/Y"]
      lappend cell_rows [list $name $master $x $y $parent $level $gate $pin [$output getNet]]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $name [expr {$level + 1}] $name]
        set pin [get_pins "[$inst getName]/GCLK"]
        lappend cell_rows [list $name $master $x $y $parent $level $gate $pin [$output getNet]]
      }
    } elseif {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      incr sink_count
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      set ss [pin_latency $pin SS]
      set ff [pin_latency $pin FF]
      puts $sinks [format "%s,%s,%.3f,%.3f,%s,%d,%s,%.2f,%.2f" [string map {\\ {}} $pin_name] $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $parent $level $gate $ss $ff]
      incr flop_count
    }
  }
  dict set net_loads $net [list $loads $sink_count \
    [expr {double([$box dx] + [$box dy]) / $dbu}]]
}
foreach row $cell_rows {
  lassign $row name master x y parent level gate pin net
  lassign [dict get $net_loads $net] loads sink_count box
  puts $cells [format "%s,%s,%.3f,%.3f,%s,%d,%s,%d,%d,%.1f,%.2f,%.2f" $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $parent $level $gate $loads $sink_count $box \
    [pin_latency $pin SS] [pin_latency $pin FF]]
}
close $cells
close $sinks
puts "clock paths: [llength $cell_rows] tree cells, $flop_count sinks"
