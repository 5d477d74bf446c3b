# margins of the placement report
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# slow corner, placement parasitics
estimate_parasitics -placement

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set stage [file rootname [file tail $::env(FLOW_OUT)]]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# areas from the database
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set slack_goal [expr {$slack_goal_share * [get_property [get_clocks core_clk] period]}]
set worst_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  lappend worst_paths [list [get_property $path slack] [expr {$clock eq "" ? "-" : [get_full_name $clock]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst_paths [lsort -real -index 0 $worst_paths]

set summary [open $reports/${stage}_summary.rpt w]
foreach out [list stdout $summary] {
  puts $out [format "worst setup slack %.1f ps (goal %.1f ps), total negative %.1f ps" \
    [sta::worst_slack -max] $slack_goal [sta::total_negative_slack -max]]
  puts $out [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
  puts $out [format "cells %.1f um2 with taps, macros %.1f um2, utilization %.1f%% of %.1f um2" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
  puts $out "worst setup endpoints:"
  foreach line [lrange $worst_paths 0 19] {
    puts $out [format "  %8.1f  %-10s %s -> %s" {*}$line]
  }
}
close $summary
