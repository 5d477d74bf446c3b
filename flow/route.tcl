read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

fast_corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set stage [file rootname [file tail $::env(FLOW_OUT)]]

# detailed route on the layers of global route
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set file [open $reports/${stage}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# both corners on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUT)].spef
read_spef [file rootname $::env(FLOW_OUT)].spef
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set summary [open $reports/${stage}_summary.rpt w]
foreach out [list stdout $summary] {
  puts $out "router markers left: $markers"
  foreach scene {slow fast} {
    puts $out [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
close $summary
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
