source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The scan flops have no reset pin, so the asynchronous stages of the reset
# synchronizers stay off the chains. SDFHx* has QN only, like the flops it
# replaces, so every chain inverts at each stage.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    lappend scan_flops $scan_flop
  } elseif {[regexp {^DFFASR} $master]} {
    if {![regexp {(^|[./])u_[a-z_]*reset_sync[./]} [plain_name $inst]]} {
      error "[plain_name $inst] has an asynchronous reset outside a reset synchronizer"
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "[plain_name $inst] ($master) has no scan equivalent"
  }
}
puts "scan flops: [llength $scan_flops]"

# first placement, for stitching by location; the pins stay where the
# floorplan put them
global_placement -skip_io -density 0.6

# Each flop is traced back through buffers and clock gates to its clock port.
# The clock gate nearest the flop names its domain.
proc clock_source {scan_flop} {
  set net [[$scan_flop findITerm CLK] getNet]
  set domain ""
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock of [plain_name $scan_flop] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$domain eq ""} {
        set domain [plain_name $inst]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "clock of [plain_name $scan_flop] passes through $master"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$domain eq ""} {
    set domain $port
  }
  return [list $port $domain]
}

# Flops are grouped by clock domain, the ungated flops in bands of 25 um, and
# the groups are taken from west to east. Each group is walked in 5 um columns,
# up and down in turn. This keeps the clock domain crossings few.
proc chain_order {flops} {
  set groups {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set domain [dict get $::flop_domain $flop]
    set key $domain
    if {$domain eq [dict get $::flop_port $flop]} {
      set key "$domain/[expr {int($x / (25.0 * $::dbu))}]"
    }
    dict lappend groups $key [list $flop $x $y]
  }
  set centres {}
  dict for {key members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend centres [list $key [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach centre [lsort -real -index 1 $centres] {
    set walk {}
    foreach member [dict get $groups [lindex $centre 0]] {
      lassign $member flop x y
      set column [expr {int($x / (5.0 * $::dbu))}]
      set height [expr {$column % 2 == 0 ? $y : -$y}]
      lappend walk [list $flop $column $height]
    }
    foreach step [lsort -integer -index 1 [lsort -integer -index 2 $walk]] {
      lappend order [lindex $step 0]
    }
  }
  return $order
}

set flop_port {}
set flop_domain {}
set port_flops {}
foreach scan_flop $scan_flops {
  lassign [clock_source $scan_flop] port domain
  dict set flop_port $scan_flop $port
  dict set flop_domain $scan_flop $domain
  dict lappend port_flops $port $scan_flop
}
if {[lsort [dict keys $port_flops]] ne {clk_core hclk}} {
  error "scan flops on clocks [dict keys $port_flops], expected clk_core and hclk"
}

# chains 0 to 14 on clk_core, chain 15 on hclk
set chains {}
set core_order [chain_order [dict get $port_flops clk_core]]
set core_chains 15
set length [expr {double([llength $core_order]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {int(round($chain * $length))}]
  set last [expr {int(round(($chain + 1) * $length)) - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [chain_order [dict get $port_flops hclk]]

# A synchronizer's first stage goes right ahead of its second stage, so that
# no chain ends on it and its output feeds no other flop.
set stitched {}
foreach members $chains {
  set first_stages {}
  set others {}
  foreach flop $members {
    if {[regexp {[./]stage_1\M} [plain_name $flop]]} {
      lappend first_stages $flop
    } else {
      lappend others $flop
    }
  }
  foreach first_stage $first_stages {
    set partner [$block findInst [string map {stage_1 stage_2} [$first_stage getName]]]
    set position [lsearch -exact $others $partner]
    if {$position < 0} {
      set position 0
    }
    set others [linsert $others $position $first_stage]
  }
  lappend stitched $others
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# The tree builder balances gated branches against free ones only coarsely, so
# where a chain changes clock domain a lockup latch on the launching clock holds
# the data for half a cycle.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set record [open $::env(STAGE_OUT)/scan_chains.csv w]
puts $record "chain,position,instance,output"
set lockups 0
set chain 0
foreach members $stitched {
  set previous_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous_domain ""
  set position 0
  foreach flop $members {
    set domain [dict get $flop_domain $flop]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect $previous_clock
      lassign [$flop getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      set previous_net [output_net [$lockup findITerm Q] scan_lockup_net_${chain}_$lockups]
      puts $record "$chain,$position,[$lockup getName],Q"
      incr position
      incr lockups
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [output_net [$flop findITerm QN] scan_net_${chain}_$position]
    set previous_clock [[$flop findITerm CLK] getNet]
    set previous_domain $domain
    puts $record "$chain,$position,[plain_name $flop],QN"
    incr position
  }

  # The scan output was tied low in the netlist: the tie is replaced by the
  # chain's last stage, through the port buffer where there is one.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
  }
  incr chain
}
close $record
puts "scan chains: 16, lockup latches: $lockups"

# remove ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

# Scan enable tree: the enables are taken in chain order, so neighbours share
# a buffer, 24 loads to a buffer and level by level up to one at the port.
set loads {}
foreach members $stitched {
  foreach flop $members {
    lappend loads [$flop findITerm SE]
  }
}
set level 0
while {[llength $loads] > 1} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first 24} {
    set group [lrange $loads $first [expr {$first + 23}]]
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      $load connect $net
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
[lindex $loads 0] connect [[$block findBTerm scan_en] getNet]
puts "scan enable tree: $level levels"

global_connect
write_db $::env(STAGE_OUT)/4_scan.odb
write_def $::env(STAGE_OUT)/4_scan.def
