read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

fast_corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en is free in the flow so that the shift paths get hold repair. Sign-off holds it at 0 in
# func and times shift at 10 ns, so its setup at the functional periods is no check there.
set_false_path -setup -from [get_ports $scan_enable_port]

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set spef [file rootname $::env(FLOW_OUT)].spef
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# parasitics
# Sign-off's own files, where FLOW_PARASITICS names their folder, serve the first round only: they
# describe the routed layout as it came in, and every later round reads the flow's extraction.
set own_parasitics 0

proc read_parasitics {round} {
  global kit_dir spef own_parasitics
  set own_parasitics 0
  if {$round == 1 && [info exists ::env(FLOW_PARASITICS)] && $::env(FLOW_PARASITICS) ne ""} {
    foreach {scene corner} {slow SS fast FF} {
      set file [file join $::env(FLOW_PARASITICS) $corner.spef]
      if {![file readable $file]} {
        error "eco: no parasitics $file"
      }
      read_spef -corner $scene $file
    }
    puts "eco: round $round on the parasitics in $::env(FLOW_PARASITICS)"
    return
  }
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set own_parasitics 1
}

proc worst {delay} {
  set worst 1e9
  foreach scene {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack $delay -scene $scene])}]
  }
  return $worst
}

proc count_misses {delay margin} {
  set ends {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict size $ends]
}

# where each cell stands and what it is, and the pins of each net
proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  global block
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}

# router markers left, from the route's own report
proc router_markers {file} {
  if {![file readable $file]} {
    error "eco: the router wrote no report $file"
  }
  set handle [open $file]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}

# the layout tool's own repair options, given by the make include
set hold_options [expr {[info exists ::env(FLOW_ECO_HOLD_OPTIONS)] ? $::env(FLOW_ECO_HOLD_OPTIONS) : ""}]
set setup_options [expr {[info exists ::env(FLOW_ECO_SETUP_OPTIONS)] ? $::env(FLOW_ECO_SETUP_OPTIONS) : ""}]

# rounds: hold first, then setup, each routed and extracted again
set rounds_run 0
for {set round 1} {1} {incr round} {
  read_parasitics $round
  set hold [worst -min]
  set setup [worst -max]
  set hold_misses [count_misses min $eco_hold_margin]
  set setup_misses [count_misses max $eco_setup_margin]
  puts [format "eco: round %d, worst hold %.1f ps, worst setup %.1f ps, %d ends under the hold margin, %d under the setup margin" \
    $round $hold $setup $hold_misses $setup_misses]
  if {$hold_misses == 0 && $setup_misses == 0} {
    break
  }
  if {$round > $eco_rounds} {
    puts "eco: $hold_misses hold and $setup_misses setup ends still under the margins after $eco_rounds rounds"
    break
  }
  incr rounds_run

  set cells_before [cell_state]
  set nets_before [net_state]
  global_route -start_incremental
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$hold_options
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$setup_options
  }

  # only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # The router keeps sound wires, so every net whose pins changed or moved loses its wire and is
  # routed anew from its new guides.
  set cells_after [cell_state]
  set changed [dict create]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict incr counts added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
      dict incr counts resized
    } elseif {[dict get $cells_before $name] ne $entry} {
      dict incr counts moved
    } else {
      continue
    }
    dict set changed $name 1
  }
  dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict incr counts removed
    }
  }
  set touched {}
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend touched $name
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed [lindex $pin 0]]} {
        lappend touched $name
        break
      }
    }
  }
  set cleared 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts [format "eco: round %d added %d cells, resized %d, moved %d, removed %d; %d nets to route, %d of them routed before" \
    $round {*}[dict values $counts] [llength $touched] $cleared]
  if {![llength $touched]} {
    global_route -end_incremental
    puts "eco: the repair changed nothing, so $hold_misses hold and $setup_misses setup ends stay under the margins"
    incr rounds_run -1
    break
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set markers [router_markers $reports/${stage}_drc.rpt]
  if {$markers} {
    error "eco: round $round left $markers router markers, see $reports/${stage}_drc.rpt"
  }
}
if {$rounds_run == 0 && $hold_misses == 0 && $setup_misses == 0} {
  puts "eco: nothing under the margins, the routed layout stays as it is"
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# reports on the flow's extraction of the layout as written, whose file the power runs read too
if {!$own_parasitics} {
  read_parasitics 0
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set summary [open $reports/${stage}_summary.rpt w]
foreach out [list stdout $summary] {
  puts $out "eco rounds: $rounds_run"
  foreach scene {slow fast} {
    puts $out [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $summary
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
