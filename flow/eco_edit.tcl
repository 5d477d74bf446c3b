read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]
source $::env(FLOW_ECO_CONES)

fast_corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports $scan_enable_port]

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# registers, clock gates and macros by their RTL names, which the layout keeps with escaped brackets
# The flow names a register's tie cells after it, so only the register itself is indexed.
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock] && ![regexp {^(DFF|SDF|ASYNC|ICG)} [[$inst getMaster] getName]]} continue
  set name [lindex [split [string map {\\ ""} [$inst getName]] "$"] 0]
  if {[dict exists $by_name $name]} {
    error "eco: two instances are named $name"
  }
  dict set by_name $name $inst
}

proc named_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "eco: no instance $name in the layout"
  }
  return [dict get $by_name $name]
}

# nets whose wires must go
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# An input port's net feeds only its port buffer, so new loads go on the buffer's output.
set port_nets [dict create]
proc port_net {port} {
  global block port_nets
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set port_nets [[$iterm getNet] getName] 1
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# each constant input gets a tie cell of its own beside its load
set tie_count 0
proc tie_net {value} {
  global block db tie_count
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set name eco1_tie_[incr tie_count]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  return $net
}

proc new_net {name} {
  global block
  set net [$block findNet eco1_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco1_$name]
  }
  return $net
}

proc resolve {reference} {
  global block
  set parts [split $reference ":"]
  switch [lindex $parts 0] {
    net {
      return [new_net [lindex $parts 1]]
    }
    port {
      return [port_net [lindex $parts 1]]
    }
    const {
      return [tie_net [lindex $parts 1]]
    }
    old {
      set net [$block findNet [lindex $parts 1]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\[ \] \\]} [lindex $parts 1]]]
      }
      if {$net eq "NULL"} {
        error "eco: no net [lindex $parts 1] of the released netlist in the layout"
      }
      return $net
    }
    pin {
      set iterm [[named_inst [lindex $parts 1]] findITerm [lindex $parts 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $reference"
      }
      return [$iterm getNet]
    }
  }
  error "eco: cannot read $reference"
}

# old fan-in of the changed register inputs, cut off
set detached {}
foreach entry $eco_changed {
  lassign $entry register pin reference
  set iterm [[named_inst $register] findITerm $pin]
  set net [$iterm getNet]
  touch $net
  $iterm disconnect
  lappend detached $net
}

# new cones
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_[string trim $name _]]
  lappend added $inst
  foreach {pin reference} $pins {
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# new registers, clocked from the nearest register on the same clock root
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# A bracket in a new name is escaped as the flow escapes the registers it read, or the DEF reads it as
# a bus bit.
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
  lappend new_registers $inst
  foreach {pin reference} $pins {
    if {[string match clock:* $reference]} {
      set clock_pin($inst) [list $pin [lindex [split $reference :] 1]]
      continue
    }
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

foreach entry $eco_changed {
  lassign $entry register pin reference
  set net [resolve $reference]
  [[named_inst $register] findITerm $pin] connect $net
  touch $net
}
foreach entry $eco_changed_ports {
  error "eco: output port [lindex $entry 0] changed, which this stage does not handle"
}

# dead logic behind the old inputs, swept back to registers, macros, ports and live nets, once the new
# cones hold the released nets that they share
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending [lmap net $detached {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [regexp {^(DFF|SDF|ASYNC|ICG|TAPCELL)} $master]} {
      set driver NULL
    }
  }
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set driver NULL
        break
      }
    }
  }
  if {$driver eq "NULL"} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      touch [$iterm getNet]
      lappend pending [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}


# placement beside the cells each new cell connects to
# A port's net reaches cells far away, so it does not pull.
proc connected_centre {inst} {
  global port_nets
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $port_nets [$net getName]]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach pass {1 2 3 4} {
  foreach inst $added {
    set centre [connected_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

foreach inst $new_registers {
  lassign $clock_pin($inst) pin root
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {$other eq $inst || ![regexp {^(DFF|SDF|ASYNC)} [[$other getMaster] getName]]} continue
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance && [clock_root [$clock getNet]] eq $root} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no register on $root near [$inst getName]"
  }
  set net [[$best findITerm CLK] getNet]
  [$inst findITerm $pin] connect $net
  touch $net
  puts "eco: [$inst getName] clocked from [$net getName], as [$best getName]"
}

# the new loads' drive and slew, then only new cells move
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
puts "eco: repair of the new nets added [expr {[llength [$block getInsts]] - $before_repair}] buffers"

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# what changed
set counts [dict create added 0 removed [llength $removed] resized 0 moved 0]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
  } elseif {[$inst getLocation] ne $location} {
    dict incr counts moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# reroute what changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set handle [open $reports/${stage}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$markers} {
  error "eco: $markers router markers left, see $reports/${stage}_drc.rpt"
}

set summary [open $reports/${stage}_summary.rpt w]
foreach out [list stdout $summary] {
  puts $out [format "eco: %d register inputs rewired, %d registers added" [llength $eco_changed] [llength $eco_registers]]
  puts $out [format "eco: cells added %d, removed %d, resized %d, moved %d, fill aside; nets rerouted %d" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $rerouted]
  puts $out "eco: removed [lsort $removed]"
}
close $summary

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
