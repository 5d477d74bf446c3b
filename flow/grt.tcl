read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

# fast corner beside the slow one, the macros' typical views in both
set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
  set file [get_property $lib filename]
  lappend slow_libs [get_name $lib]
  if {[string match *_${lib_corner}_* [file tail $file]]} {
    set known [lmap other [get_libs *] {get_name $other}]
    read_liberty [file join [file dirname $file] [string map [list _${lib_corner}_ _FF_] [file tail $file]]]
    foreach other [get_libs *] {
      if {[get_name $other] ni $known} {
        lappend fast_libs [get_name $other]
      }
    }
  } else {
    lappend fast_libs [get_name $lib]
  }
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set stage [file rootname [file tail $::env(FLOW_OUT)]]

# nothing above M7, M1 only for pin access, trunk nets on M5 to M7
set route_layers M2-M7
set trunk_layers M5-M7
set_routing_layers -signal $route_layers -clock $trunk_layers
global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose

# antennas: the kit has no diode cell, so metal bridges alone
repair_antennas -jumper_only
check_antennas -report_file $reports/${stage}_antenna.rpt

# Repairs on global-route parasitics, both corners. The hold margin is wide because extraction after
# routing took about 6 ps off the fast corner's hold slack, and sign-off's extraction a further 6 ps.
set setup_margin 5.0
set hold_margin 18.0
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
check_placement
global_connect

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# reports on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set summary [open $reports/${stage}_summary.rpt w]
foreach out [list stdout $summary] {
  foreach scene {slow fast} {
    puts $out [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $summary
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
