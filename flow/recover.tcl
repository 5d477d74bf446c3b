read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] .. scripts leakage.tcl]

# timing scenes
set_mode func
fast_corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports $scan_enable_port]

set block [ord::get_db_block]
set db [ord::get_db]

# typical scene for leakage
# It stands in a mode of its own without constraints, so it has no slack and takes no part in the
# checks. read_liberty wants a scene once there are two, and define_scene then gives these views to
# the typical scene alone.
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict set flavours $vt 1
  }
}
set typical_libs {}
foreach lib [get_libs *] {
  set file [get_property $lib filename]
  if {[regexp "_(SL|R|L)VT_${lib_corner}_" [file tail $file] -> vt]} {
    if {[dict exists $flavours $vt]} {
      set known [lmap other [get_libs *] {get_name $other}]
      read_liberty -corner slow [file join [file dirname $file] [string map [list _${lib_corner}_ _TT_] [file tail $file]]]
      foreach other [get_libs *] {
        if {[get_name $other] ni $known} {
          lappend typical_libs [get_name $other]
        }
      }
    }
  } elseif {![regexp "_(${lib_corner}|${fast_lib_corner})_" [file tail $file]]} {
    lappend typical_libs [get_name $lib]
  }
}
set_mode typical
define_scene typical -mode typical -liberty $typical_libs
set_mode func

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set spef [file rootname $::env(FLOW_OUT)].spef
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer

# A trial on a globally routed layout has no wires to extract. It takes the router's estimate and
# leaves out the downsizing, which routes.
set trial [expr {[info exists ::env(FLOW_RECOVER_TRIAL)] && $::env(FLOW_RECOVER_TRIAL)}]
if {$trial} {
  set recover_size_slack {}
}

proc refresh_parasitics {} {
  global kit_dir spef trial
  if {$trial} {
    estimate_parasitics -global_routing
    return
  }
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# ends under a margin at either corner, with their slack and the cell pins of their worst path
proc ends_under {} {
  global recover_setup_margin recover_hold_margin
  set ends [dict create]
  foreach {delay margin} [list max $recover_setup_margin min $recover_hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -scenes {slow fast} -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
      set key [list $delay [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if {[dict exists $ends $key] && $slack >= [lindex [dict get $ends $key] 0]} continue
      set iterms {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend iterms [sta::sta_to_db_pin $pin]
        }
      }
      dict set ends $key [list $slack $iterms]
    }
  }
  return $ends
}

# ends that fell under a margin since before, or further under it
proc new_misses {before} {
  dict filter [ends_under] script {key value} {
    expr {![dict exists $before $key] || [lindex $value 0] < [lindex [dict get $before $key] 0] - 0.01}
  }
}

# cells on the net of a cell pin or port
proc net_cells {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
}

# cells on every net of the given cells
proc cells_beside {names} {
  global block
  set cells {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      lappend cells {*}[net_cells $iterm]
    }
  }
  return [lsort -unique $cells]
}

# the timer's pin or port of a name
proc timer_pin {name} {
  if {[llength [set pin [get_pins -quiet $name]]] == 1} {
    return $pin
  }
  if {[llength [set port [get_ports -quiet $name]]] == 1} {
    return $port
  }
  error "recover: no pin or port $name"
}

# the cell of a pin and the cells on its net, by the timer's name of the pin or port
proc cells_at {name} {
  set pin [timer_pin $name]
  if {[get_property $pin is_port]} {
    return [net_cells [sta::sta_to_db_port $pin]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [list [[$iterm getInst] getName] {*}[net_cells $iterm]]
}

# cells of the fan-in cone of an end
proc cells_behind {name} {
  set cells {}
  foreach cell [get_fanin -to [timer_pin $name] -only_cells] {
    if {[get_full_name $cell] ne ""} {
      lappend cells [[sta::sta_to_db_inst $cell] getName]
    }
  }
  return $cells
}

proc changed {changes names} {
  return [lmap name $names {expr {[dict exists $changes $name] ? $name : [continue]}}]
}

proc revert {name master} {
  global block
  replace_cell [sta::db_inst_to_sta [$block findInst $name]] $master
}

# changes on a path, else beside it, else in or beside the fan-in cone of its end
proc near_changes {changes path end} {
  set found [changed $changes $path]
  if {![llength $found]} {
    set found [changed $changes [cells_beside $path]]
  }
  if {![llength $found]} {
    set found [changed $changes [cells_beside [cells_behind $end]]]
  }
  return $found
}

# The changes taken back for an end that fell under its margin are those on its worst path or, where
# there are none, those on the nets of the path's cells, and then those in or beside its fan-in cone.
# A cell's input capacitance moves the delay of its driver, and a slower side input the slew that
# the cell passes on, so a path can lose slack to changes off it. The last resort takes back them
# all. Returns the cells taken back; changes keeps the rest.
proc take_back {changes_name before {earlier_name ""}} {
  upvar $changes_name changes
  if {$earlier_name ne ""} {
    upvar $earlier_name earlier
  } else {
    set earlier [dict create]
  }
  set taken {}
  while {[dict size [set misses [new_misses $before]]]} {
    set undo [dict create]
    set undo_earlier [dict create]
    dict for {key value} $misses {
      set path [lsort -unique [lmap iterm [lindex $value 1] {[$iterm getInst] getName}]]
      set found [near_changes $changes $path [lindex $key 1]]
      foreach name $found {
        dict set undo $name 1
      }

      # New wires can cost an end the slack that an earlier step's change had left it, so with
      # nothing of this step near the end, that step's changes on it go back.
      if {![llength $found] && [dict size $earlier]} {
        foreach name [near_changes $earlier $path [lindex $key 1]] {
          dict set undo_earlier $name 1
        }
      }
    }
    foreach name [dict keys $undo_earlier] {
      revert $name [dict get $earlier $name]
      dict unset earlier $name
      lappend taken $name
    }
    if {[dict size $undo_earlier]} continue
    if {![dict size $undo]} {
      if {![dict size $changes]} {
        error "recover: [dict size $misses] ends under the margins that no change of this stage explains"
      }
      puts "recover: no change lies in or beside the fan-in of [dict size $misses] ends under the margins, first\
        [lindex [dict keys $misses] 0], so all [dict size $changes] go back"
      set undo $changes
    }
    foreach name [dict keys $undo] {
      revert $name [dict get $changes $name]
      dict unset changes $name
      lappend taken $name
    }
  }
  return $taken
}

# max slew and capacitance violations with their slack, keyed by check and pin
proc electrical {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -scenes {slow fast} -no_line_splits -digits 2
  }
  set found [dict create]
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} continue
    if {![string match *VIOLATED* $line]} continue
    if {$check eq "" || ![regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      error "recover: unparsed line of the electrical report: $line"
    }
    if {![dict exists $found [list $check $pin]] || $slack < [dict get $found [list $check $pin]]} {
      dict set found [list $check $pin] $slack
    }
  }
  return $found
}

# Changes are taken back until no end has fallen under its margin and no pin has a new or worse
# slew or capacitance violation. Returns the cells taken back; changes keeps the rest.
proc settle {changes_name {earlier_name ""}} {
  upvar $changes_name changes
  if {$earlier_name ne ""} {
    upvar $earlier_name earlier
  } else {
    set earlier [dict create]
  }
  global start electrical_start
  set taken {}
  while {1} {
    lappend taken {*}[take_back changes $start earlier]
    set undo [dict create]
    set unexplained 0
    dict for {key slack} [electrical] {
      if {[dict exists $electrical_start $key] && $slack >= [dict get $electrical_start $key] - 0.01} continue
      set found 0
      foreach name [cells_at [lindex $key 1]] {
        if {[dict exists $changes $name]} {
          dict set undo $name 1
          set found 1
        }
      }
      if {!$found} {
        incr unexplained
        set first $key
      }
    }
    if {$unexplained && ![dict size $undo]} {
      if {![dict size $changes]} {
        error "recover: $unexplained new slew or capacitance violations that no change of this stage explains"
      }
      puts "recover: no change drives or loads $unexplained new slew or capacitance violations, first $first,\
        so all [dict size $changes] go back"
      set undo $changes
    }
    if {![dict size $undo]} break
    foreach name [dict keys $undo] {
      revert $name [dict get $changes $name]
      dict unset changes $name
      lappend taken $name
    }
  }
  return $taken
}

# Worst slack at or through any pin of a cell and of the cells it drives. A weaker or slower cell
# passes a slower slew to its loads, which moves every path through them, not only its own.
proc cell_slack {name delay} {
  global block
  set inst [$block findInst $name]
  set cells [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend cells [$load getInst]
        }
      }
    }
  }
  set worst 1e30
  foreach cell $cells {
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $cell]] {
      set slack [get_property $pin slack_$delay]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# width, height and pin shapes
set footprints [dict create]
proc footprint {name} {
  global db footprints
  if {![dict exists $footprints $name]} {
    set master [$db findMaster $name]
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    dict set footprints $name $shape
  }
  return [dict get $footprints $name]
}

set lib_cells [dict create]
proc lib_cell {name} {
  global lib_cells
  if {![dict exists $lib_cells $name]} {
    dict set lib_cells $name [lindex [get_lib_cells -quiet */$name] 0]
  }
  return [dict get $lib_cells $name]
}

proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc router_markers {file} {
  if {![file readable $file]} {
    error "recover: the router wrote no report $file"
  }
  set handle [open $file]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}

# one row of the step table
set rows {}
proc step_row {step cells} {
  global rows
  set slow [standard_cell_leakage slow]
  set typical [standard_cell_leakage typical]
  set row [format "%-8s %7s %12.3f %12.3f %7d %7d %9.1f %9.1f" $step $cells \
    [expr {[dict get $slow total leakage] * 1e6}] [expr {[dict get $typical total leakage] * 1e6}] \
    [dict get $slow R cells] [dict get $slow L cells] \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  lappend rows $row
  puts "recover: $row"
}

# parasitics of the layout as it comes in
refresh_parasitics
set start [ends_under]
set electrical_start [electrical]
set cells_start [cell_state]
step_row in -
if {[sta::worst_slack -max -scene slow] < $recover_setup_margin || [sta::worst_slack -min -scene fast] < $recover_hold_margin} {
  puts "recover: [dict size $start] ends come in under the margins, and none of them may get worse"
}

# clock network
# Every cell that a clock reaches on its way from its source to the register and macro clock pins
# is held, whatever its name: buffers, inverters, pads and gates.
set clock_cells [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[set bterm [$block findBTerm $name]] ne "NULL"} {
      lappend queue [$bterm getNet]
    } elseif {[set iterm [$block findITerm $name]] ne "NULL"} {
      lappend queue [$iterm getNet]
    } else {
      error "recover: no source $name of clock [get_name $clock] in the layout"
    }
  }
}
set clock_nets [dict create]
set clock_loads [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    dict set clock_loads [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [lib_cell [$master getName]]
    if {$cell eq "" || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} continue
    dict set clock_cells [$inst getName] [$master getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "recover: [dict size $clock_cells] clock cells on [dict size $clock_nets] clock nets are held"
if {![dict size $clock_cells]} {
  error "recover: no clock cells found"
}

# cells either step may change
# The spare cells keep their size and threshold for the metal-only ECO that may use them.
set free {}
set spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    dict set spares [$inst getName] [$master getName]
    continue
  }
  if {[dict exists $clock_cells [$inst getName]] || [$master isBlock] || [$inst isDoNotTouch] ||
      [lib_cell [$master getName]] eq ""} continue
  lappend free [$inst getName]
}
puts "recover: [dict size $spares] spare cells are held"

# threshold swap
# Each bin swaps every low-threshold cell whose worst path keeps that much slack at both corners,
# and then takes back the swaps on the paths that fell under a margin. The scan flops are under
# dont_use only so that repair adds none, and a swap keeps the cell, so they are swapped too.
proc swap_bins {} {
  global free block db recover_swap_slack
  set tried [dict create]
  set swapped [dict create]
  foreach floor $recover_swap_slack {
    set changes [dict create]
    foreach name $free {
      set master [[[$block findInst $name] getMaster] getName]
      if {[dict exists $tried $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set twin ${base}_ASAP7_75t_R
      if {[$db findMaster $twin] eq "NULL" || [footprint $twin] ne [footprint $master]} continue
      if {[cell_slack $name max] < $floor} continue
      dict set changes $name $master
    }
    dict for {name master} $changes {
      replace_cell [sta::db_inst_to_sta [$block findInst $name]] [regsub {_L$} $master _R]
    }
    set taken [settle changes]
    foreach name $taken {
      dict set tried $name 1
    }
    set swapped [dict merge $swapped $changes]
    puts [format "recover: swap bin %.0f ps, %d swapped, %d taken back" $floor \
      [expr {[dict size $changes] + [llength $taken]}] [llength $taken]]
  }
  return $swapped
}
set swapped [swap_bins]
step_row swap [dict size $swapped]

# next smaller master of the same function and flavour that repair may use, no wider than the cell
set smaller [dict create]
proc next_smaller {master} {
  global db smaller
  if {[dict exists $smaller $master]} {
    return [dict get $smaller $master]
  }
  set best ""
  set cell [lib_cell $master]
  if {[regexp {^(.*)x(p?[0-9]+(p[0-9]+)?)(f?)_ASAP7_75t_(R|L)$} $master -> base - - - vt]} {
    set own [$db findMaster $master]
    set best_area 0.0
    foreach lib [$db getLibs] {
      foreach other [$lib getMasters] {
        set name [$other getName]
        if {$name eq $master || ![regexp "^${base}x(p?\[0-9\]+(p\[0-9\]+)?)f?_ASAP7_75t_${vt}\$" $name]} continue
        set other_cell [lib_cell $name]
        if {$other_cell eq "" || [get_property $other_cell dont_use] || ![sta::equiv_cells $cell $other_cell]} continue
        set area [get_property $other_cell area]
        if {$area >= [get_property $cell area] || $area <= $best_area} continue
        if {[$other getWidth] > [$own getWidth] || [$other getHeight] != [$own getHeight]} continue
        set best $name
        set best_area $area
      }
    }
  }
  dict set smaller $master $best
  return $best
}

# downsizing
# Each bin takes every cell whose worst path keeps that much slack at both corners one size down.
# Registers and other cells with a pin on a clock net keep their size, so that no clock net is routed
# again. The router's session is open from here, so that it follows every change.
global_route -start_incremental
set tried [dict create]
set sized [dict create]
foreach floor $recover_size_slack {
  set changes [dict create]
  foreach name $free {
    set master [[[$block findInst $name] getMaster] getName]
    if {[dict exists $tried $name] || [dict exists $clock_loads $name] || [next_smaller $master] eq ""} continue
    if {[cell_slack $name max] < $floor} continue
    dict set changes $name $master
  }
  dict for {name master} $changes {
    replace_cell [sta::db_inst_to_sta [$block findInst $name]] [next_smaller $master]
  }
  set taken [settle changes]
  foreach name $taken {
    dict set tried $name 1
  }
  dict for {name master} $changes {
    if {![dict exists $sized $name]} {
      dict set sized $name $master
    }
  }
  puts [format "recover: size bin %.0f ps, %d resized, %d taken back" $floor [expr {[dict size $changes] + [llength $taken]}] \
    [llength $taken]]
}

# routing
# A smaller cell has its pins elsewhere, so the nets of every resized cell lose their wires and are
# routed anew. Extraction of the result can put ends under a margin again, and those cells go back
# to their old size and are routed once more.
set pending [dict keys $sized]
for {set round 1} {[llength $pending]} {incr round} {
  if {$round > $recover_rounds} {
    error "recover: [llength $pending] cells taken back after $recover_rounds rounds of routing are left unrouted"
  }
  set nets [dict create]
  foreach name $pending {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "recover: round $round, [llength $pending] cells changed, [dict size $nets] nets to route, $cleared of them routed before"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set markers [router_markers $reports/${stage}_drc.rpt]
  if {$markers} {
    error "recover: round $round left $markers router markers, see $reports/${stage}_drc.rpt"
  }
  refresh_parasitics

  global_route -start_incremental
  set pending [settle sized swapped]
}
global_route -end_incremental
step_row size [dict size $sized]

# threshold swap again
# Smaller loads leave the cells that kept their low threshold more slack, and a swap needs no new
# routing, so the bins run once more over every cell still low.
set swapped_again [swap_bins]
set swapped [dict merge $swapped $swapped_again]
step_row swap [dict size $swapped_again]

# what the steps left alone
set clock_changed 0
dict for {name master} $clock_cells {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    puts "recover: clock cell $name is now a [[[$block findInst $name] getMaster] getName]"
    incr clock_changed
  }
}
if {$clock_changed} {
  error "recover: $clock_changed of the [dict size $clock_cells] clock cells changed master"
}
dict for {name master} $spares {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    error "recover: spare cell $name is now a [[[$block findInst $name] getMaster] getName]"
  }
}
set moved 0
dict for {name entry} [cell_state] {
  if {![dict exists $cells_start $name]} {
    error "recover: new cell $name"
  }
  set before [dict get $cells_start $name]
  if {[lrange $entry 1 end] ne [lrange $before 1 end]} {
    incr moved
  }
}
if {$moved} {
  error "recover: $moved cells moved"
}
check_placement
if {[dict size [set misses [new_misses $start]]]} {
  error "recover: [dict size $misses] ends under the margins at the end, first [lindex [dict keys $misses] 0]"
}
set worse {}
dict for {key slack} [electrical] {
  if {![dict exists $electrical_start $key] || $slack < [dict get $electrical_start $key] - 0.01} {
    lappend worse $key
  }
}
if {[llength $worse]} {
  error "recover: [llength $worse] new or worse slew and capacitance violations at the end, first [lindex $worse 0]"
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# reports on the flow's extraction of the layout as written
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set summary [open $reports/${stage}.rpt w]
foreach out [list stdout $summary] {
  puts $out "recovery at margins of $recover_setup_margin ps setup and $recover_hold_margin ps hold, [dict size $clock_cells] clock cells\
    and [dict size $spares] spare cells held"
  puts $out "leakage in uW of standard cells, slack in ps, setup at SS and hold at FF"
  puts $out [format "%-8s %7s %12s %12s %7s %7s %9s %9s" step cells "SS leakage" "TT leakage" RVT LVT setup hold]
  foreach row $rows {
    puts $out $row
  }
  foreach scene {slow fast} {
    puts $out [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $summary
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
