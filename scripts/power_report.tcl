set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

# layout
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $kit_dir/lef/$master.lef
  }
  read_def $::env(FLOW_IN)
}
source [file join $flow_dir platform.tcl]
read_sdc $::env(FLOW_SDC)

# Clocks are propagated unless FLOW_IDEAL_CLOCKS is 1, which serves a layout from before the clock tree:
# propagated through its unbuffered clock nets, the slews and the flops' internal power would be far off.
if {![info exists ::env(FLOW_IDEAL_CLOCKS)] || $::env(FLOW_IDEAL_CLOCKS) ne "1"} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# activity of the netlist run
set activity $::env(FLOW_ACTIVITY)
set scope [expr {[info exists ::env(FLOW_SCOPE)] ? $::env(FLOW_SCOPE) : "ufp_power_tb/bench/dut"}]
read_vcd -scope $scope $activity

# reports
set stem [file rootname $::env(FLOW_OUT)]
file mkdir [file dirname $stem]
report_activity_annotation > $stem.annotation
report_power > $stem.rpt
report_power -format json -digits 6 > $stem.json

# totals
package require json
set handle [open $stem.json]
set groups [json::json2dict [read $handle]]
close $handle

set annotated 0
set unannotated 0
set handle [open $stem.annotation]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*vcd\s+(\d+)\s*$} $line -> count]} {
    incr annotated $count
  }
}
close $handle

set totals [open $::env(FLOW_OUT) w]
puts $totals "layout [file normalize $::env(FLOW_IN)]"
puts $totals "activity [file normalize $activity]"
puts $totals "corner $lib_corner"
puts $totals "pins_annotated $annotated"
puts $totals "pins_unannotated $unannotated"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  puts $totals "[string tolower $group] [dict get $groups $group total]"
}
close $totals
