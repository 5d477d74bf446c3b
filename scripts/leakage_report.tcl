set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join [file dirname [info script]] leakage.tcl]

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# The platform script would load the corner of the settings, so the views of the asked corner are
# read here instead, in the same order.
set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_IN)
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    if {[llength $files] == 0} {
      error "no $group ${vt}VT Liberty for corner $corner in $kit_dir/lib/NLDM"
    }
    foreach lib $files {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $kit_dir/lib/NLDM/$master.lib
}
define_scene $corner -liberty [lmap lib [get_libs *] {get_name $lib}]

set leakage [standard_cell_leakage $corner]

file mkdir [file dirname $::env(FLOW_OUT)]
set handle [open $::env(FLOW_OUT) w]
puts $handle "script scripts/leakage_report.tcl"
puts $handle "layout [file normalize $::env(FLOW_IN)]"
puts $handle "corner $corner"
foreach flavour {R L SL total} {
  puts $handle "cells_$flavour [dict get $leakage $flavour cells]"
  puts $handle "leakage_$flavour [format %.6e [dict get $leakage $flavour leakage]]"
}
close $handle
