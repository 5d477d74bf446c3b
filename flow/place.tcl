read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is free in the flow so that the shift paths get hold repair. Its setup at the functional
# periods is no check in any sign-off mode, and timing-driven placement had taken those paths into
# the response queue for its worst.
set_false_path -setup -from [get_ports $scan_enable_port]

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock gates
# Each stands in the row level with its macro's clock pin, just outside the halo on the side the pin
# faces, and is held there, so that its output wire is a few um and the placer works around it.
proc macro_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

set held_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [macro_clock_pin [[$inst findITerm GCLK] getNet]]
  if {$pin eq ""} continue
  $inst swapMaster [$db findMaster $sram_gate_cell]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$pin getAvgXY] - pin_x pin_y

  # the free place nearest the pin in the rows around it, which end at the macros' halos
  set spot ""
  foreach row $rows {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {abs($y + $height / 2 - $pin_y) > [ord::microns_to_dbu 20]} continue
    set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    foreach direction {1 -1} {
      for {set step 0} {$step < 40} {incr step} {
        set left [expr {$x + $direction * $step * $site_width}]
        set box [list $left $y [expr {$left + $width}] [expr {$y + $height}]]
        if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} break
        if {[overlaps $box $held_boxes]} continue
        set distance [expr {abs($left + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
        if {$spot eq "" || $distance < [lindex $spot 3]} {
          set spot [list $left $y [$row getOrient] $distance $box]
        }
        break
      }
    }
  }
  if {$spot eq ""} {
    error "no free row beside [[$pin getInst] getName]/[[$pin getMTerm] getName] for [$inst getName]"
  }
  lappend held_boxes [lindex $spot 4]
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr sram_gates
  puts [format "SRAM gate %-48s %5.1f um from %s" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]] \
    [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# first placement, for the scan order
global_placement -density $place_density

# spare flops: each on the gated clock of the nearest flop behind a regional gate
set region_flops {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_gate_([a-z]+)[./]} [$inst getName] -> region] || $region ni $clock_regions} continue
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential] && ![string match ICG* [[$load getMaster] getName]]} {
      lassign [$load getLocation] x y
      lappend region_flops [list $x $y $net]
    }
  }
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  set best ""
  foreach entry $region_flops {
    lassign $entry fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no regional clock for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  incr spare_flops
}
puts "spare flops: $spare_flops on regional clocks"

# scan chains: per clock domain, in serpentine bands of location
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend flops $inst
  }
}

# a flop's clock domain is the port behind its clock pin, through buffers and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set domain_flops [dict create]
foreach inst $flops {
  dict lappend domain_flops [clock_of $inst] $inst
}

# a synchronizer's first stage takes D from a flop of another clock, through a few gates at most
# Synchronous resets put an AND gate in front of every stage, so the search looks through any
# combinational cell, not only buffers.
proc first_stage {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set source [$iterm getInst]
        set master [$source getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {[clock_of $source] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return 0
}

proc scan_ports {block prefix} {
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}\\\\?\\\[(\[0-9\]+)\\\\?\\\]$" [$bterm getName] -> bit]} {
      dict set ports $bit $bterm
    }
  }
  return $ports
}
set scan_ins [scan_ports $block $scan_in_port]
set scan_outs [scan_ports $block $scan_out_port]
set scan_bits [lsort -integer [dict keys $scan_ins]]
set chain_total [expr {min($scan_chain_count, [llength $scan_bits])}]
if {[dict size $domain_flops] > $chain_total} {
  error "[dict size $domain_flops] clock domains for $chain_total scan chains"
}

# one chain per domain, then each further chain to the domain with the longest chains
set shares [dict create]
dict for {domain members} $domain_flops {
  dict set shares $domain 1
}
for {set given [dict size $shares]} {$given < $chain_total} {incr given} {
  set longest ""
  dict for {domain members} $domain_flops {
    set length [expr {double([llength $members]) / [dict get $shares $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set chains {}
dict for {domain members} $domain_flops {
  set count [dict get $shares $domain]
  set by_x [lsort -real -index 1 [lmap inst $members {list $inst [lindex [location $inst] 0]}]]
  set size [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      set inst [lindex $entry 0]
      lassign [location $inst] x y
      set band [expr {int($y / $scan_band_height)}]
      lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]

    # keep a synchronizer's first stage off the chain's end
    set end [expr {[llength $order] - 1}]
    for {set k $end} {$k > 0 && [first_stage [lindex $order $k] $domain]} {incr k -1} {}
    if {$k != $end} {
      set moved [lindex $order $k]
      set order [linsert [lreplace $order $k $k] end $moved]
    }
    lappend chains [list $domain $order]
  }
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set index 0
set stitched 0
foreach entry $chains {
  lassign $entry domain order
  set bit [lindex $scan_bits $index]
  set net [port_net $block [dict get $scan_ins $bit]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block $inst]
    incr stitched
  }

  # the scan output port leaves its tie-off for the chain's last flop
  set bterm [dict get $scan_outs $bit]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts [format "scan chain %2d: %-10s %5d flops" $bit $domain [llength $order]]
  incr index
}
puts "scan: $stitched flops on $index chains"

# timing-driven placement from the first one
global_placement -timing_driven -incremental -density $place_density

# port buffers, clock inputs aside
# The nets between the ports and their buffers are kept as they are. Repair had otherwise taken
# mem_rst_n's buffer into a tree of its own at placement and removed it at the tree step.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffered [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $port_buffer_cell} {
      set buffered 0
    }
  }
  if {$buffered} {
    $net setDoNotTouch 1
  }
}

# design repair and legal placement
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement
global_connect

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

source [file join [file dirname [info script]] report.tcl]
