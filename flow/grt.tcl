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

# nothing above M7, whose upper neighbours hold only the supply mesh, and M1 only for pin access
set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose

# antennas: the kit has no diode cell, so metal bridges alone
repair_antennas -jumper_only
check_antennas -report_file $reports/${stage}_antenna.rpt

# repairs on global-route parasitics, both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin

# hold at the inputs
# For the hold repair alone, each input switches earlier by a share of its shortest path. Such a
# path is mostly one wire from the pin, and a wire's extraction came out up to 40% lighter than its
# estimate. scan_en stays out, since every sign-off mode holds it constant.
set port_clocks [dict create]
foreach clock [all_clocks] {
  dict set port_clocks [get_full_name $clock] [at_mean_arrival [get_full_name $clock]]
}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] $scan_enable_port]
set leads [dict create]
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay min -scenes fast -group_path_count 100000 \
  -endpoint_path_count 1] {
  set points [get_property $path points]
  set port [get_full_name [get_property $path startpoint]]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  if {![dict exists $leads $port] || $delay < [lindex [dict get $leads $port] 0]} {
    dict set leads $port [list $delay [get_full_name [get_property $path startpoint_clock]]]
  }
}
dict for {port entry} $leads {
  lassign $entry delay clock
  set_input_delay -min [expr {-$port_hold_share * $delay}] {*}[dict get $port_clocks $clock] [get_ports $port]
}
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_setup_margin
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports $scan_enable_port]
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
