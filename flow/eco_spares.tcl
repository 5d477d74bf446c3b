read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

fast_corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports $scan_enable_port]

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# used spare pins: cell, pin, net, and on an output the register pin that it now drives
set rows {}
set handle [open $::env(FLOW_ECO_SPARES)]
set header ""
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {$header eq ""} {
    set header $line
    if {$header ne "cell,pin,net,load"} {
      error "eco: $::env(FLOW_ECO_SPARES) starts with '$header', not the columns cell,pin,net,load"
    }
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4} {
    error "eco: $::env(FLOW_ECO_SPARES): cannot read '$line'"
  }
  lappend rows $fields
}
close $handle
if {![llength $rows]} {
  error "eco: $::env(FLOW_ECO_SPARES) lists no spare pin"
}

# instances by their names without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc named_iterm {name pin} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "eco: no instance $name"
  }
  set iterm [[dict get $by_name $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

# slack of the paths through a net at both corners, in ps
proc net_slacks {name} {
  set slacks {}
  foreach {delay scene} {max slow max fast min slow min fast} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  return $slacks
}

proc extract {spef} {
  global kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# the touched nets and their timing on the layout as it came in
set touched [dict create]
foreach row $rows {
  lassign $row cell pin net load
  set iterm [named_iterm $cell $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  if {[$block findNet $net] ne "NULL"} {
    dict set touched $net 1
  }
  if {$load ne ""} {
    set load_net [[named_iterm [file dirname $load] [file tail $load]] getNet]
    dict set touched [$load_net getName] 1
  }
}
extract $reports/${stage}_before.spef
file delete $reports/${stage}_before.spef
set before [dict create]
foreach name [dict keys $touched] {
  dict set before $name [net_slacks $name]
}
set start_cells [cell_state]

# the edits
# Spare inputs leave their tie net for the net that they now read, the output takes a net of its own,
# and the register pin leaves its old next-state net for that one. Spares and their tie nets are
# dont_touch until then, and again once they are wired.
global_route -start_incremental
set spare_cells [lsort -unique [lmap row $rows {lindex $row 0}]]
foreach cell $spare_cells {
  [dict get $by_name $cell] setDoNotTouch 0
}
set held_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
set new_nets {}
foreach row $rows {
  lassign $row cell pin net load
  set iterm [named_iterm $cell $pin]
  set old [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$old ne "NULL"} {
      error "eco: $cell/$pin already drives [$old getName]"
    }
    if {[$block findNet $net] ne "NULL"} {
      error "eco: net $net already exists"
    }
    set target [odb::dbNet_create $block $net]
    $target setSigType SIGNAL
    lappend new_nets $net
    $iterm connect $target
    if {$load eq ""} {
      error "eco: $cell/$pin drives no register pin"
    }
    set load_iterm [named_iterm [file dirname $load] [file tail $load]]
    $load_iterm disconnect
    $load_iterm connect $target
  } else {
    set tie [string range $cell 0 [string last _ $cell]]tie
    if {$old eq "NULL" || [$old getName] ne $tie} {
      error "eco: $cell/$pin is not on its tie net $tie"
    }
    set target [$block findNet $net]
    if {$target eq "NULL"} {
      error "eco: no net $net"
    }
    $iterm disconnect
    $iterm connect $target
  }
}
foreach net $new_nets {
  dict set touched $net 1
}
foreach cell $spare_cells {
  [dict get $by_name $cell] setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Every touched net loses its wire and is routed anew. The others keep theirs.
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [llength $rows] spare pins wired, [dict size $touched] nets to route, $cleared of them routed before"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

set handle [open $reports/${stage}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$markers} {
  error "eco: the route left $markers markers, see $reports/${stage}_drc.rpt"
}

# no cell added, removed, resized or moved
set end_cells [cell_state]
if {$end_cells ne $start_cells} {
  set differ {}
  dict for {name entry} $end_cells {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $entry} {
      lappend differ $name
    }
  }
  error "eco: cells changed: [lrange $differ 0 9] ([llength $differ] in all, [dict size $start_cells] before)"
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file rootname $::env(FLOW_OUT)].v

# timing of the touched nets after, and the usual reports, on the flow's extraction
extract [file rootname $::env(FLOW_OUT)].spef
set summary [open $reports/${stage}_touched.rpt w]
puts $summary [format "%-44s %23s   %23s" "net" "before setup/hold ps" "after setup/hold ps"]
puts $summary [format "%-44s %11s %11s   %11s %11s" "" "slow fast" "slow fast" "slow fast" "slow fast"]
foreach name [lsort [dict keys $touched]] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {- - - -}}]
  puts $summary [format "%-44s %5s %5s %5s %5s   %5s %5s %5s %5s" $name {*}$old {*}[net_slacks $name]]
}
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set summary [open $reports/${stage}_summary.rpt w]
foreach out [list stdout $summary] {
  puts $out "eco: [llength $rows] spare pins, [dict size $touched] nets routed anew"
  foreach scene {slow fast} {
    puts $out [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $summary
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
