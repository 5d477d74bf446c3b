read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] .. flow platform.tcl]

# func mode as sign-off reads it
# A layout stage's SCAN_EN_FREE would leave scan_en free here too, so it is cleared before the constraints.
unset -nocomplain ::env(SCAN_EN_FREE)
fast_corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# a routed layout's extraction where one is given, else the global route's estimate
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "extracted parasitics [file tail $::env(FLOW_SPEF)]"
} else {
  estimate_parasitics -global_routing
  set parasitics "global-route parasitics"
}

set stage [file rootname [file tail $::env(FLOW_IN)]]
set out [open $::env(FLOW_OUT) w]

puts $out "paths of $stage, $parasitics, constraints $::env(FLOW_SDC) with scan_en at 0"
foreach clock [all_clocks] {
  puts $out [format "clock %s %.3f" [get_full_name $clock] [get_property $clock period]]
}

# areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr instances
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out [format "area instances %d cells %.1f macros %.1f core %.1f" $instances $cell_area $macro_area $core_area]

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  return reg
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_full_name $clock]
}

# cells between the start and the end, with their threshold
# Repair names the buffers that it inserts (rebuffer, hold, load_slew, split, remap), which counts
# what it has already added to a path.
proc path_cells {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set skip {}
  foreach pin [list $first $last] {
    if {![get_property $pin is_port]} {
      lappend skip [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set seen {}
  set masters {}
  set counts [dict create R 0 L 0 SL 0 other 0 logic 0 repair 0]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $skip || [dict exists $seen $name]} continue
    dict set seen $name 1
    set master [get_property $cell ref_name]
    if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
      dict incr counts $vt
      lappend masters ${base}_$vt
    } else {
      dict incr counts other
      lappend masters $master
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      dict incr counts logic
    }
    if {[regexp {^(rebuffer|hold|load_slew|split|remap)[0-9]} $name]} {
      dict incr counts repair
    }
  }
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [list [dict size $seen] $counts $delay [join $masters ,]]
}

# every constrained endpoint and its worst path, setup and hold at both corners
set columns {check corner slack role exception start_clock end_clock start start_kind end end_kind cells logic rvt lvt slvt
  other repair delay masters}
puts $out "columns [join $columns]"
set corners {slow SS fast FF}
foreach {check delay} {setup max hold min} {
  foreach {scene corner} $corners {
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 1e9] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      lassign [path_cells $path] cells counts data masters
      set exception [expr {[$path is_path_delay] ? "max_delay" : "-"}]
      puts $out [format "path %s %s %.2f %s %s %s %s %s %s %s %s %d %d %d %d %d %d %d %.2f %s" $check $corner \
        [get_property $path slack] [string map {" " _} [$path check_role]] $exception \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] \
        $cells [dict get $counts logic] [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
        [dict get $counts other] [dict get $counts repair] $data [expr {$masters eq "" ? "-" : $masters}]]
      incr count
    }
    puts $out "total $check $corner $count"
  }
}
close $out

# clock tree figures in the same session
source [file join [file dirname [info script]] clock_report.tcl]
