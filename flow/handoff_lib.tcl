read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

# one corner only, macros last
# The kit has two releases of some libraries at the fast corner. The corner's files are named after the
# slow corner's, as the flow's own fast corner takes them.
set corner $::env(FLOW_CORNER)
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*.lib*] {
      read_liberty [file join [file dirname $lib] [string map [list _${lib_corner}_ _${corner}_] [file tail $lib]]]
    }
  }
}
foreach master $macro_masters {
  read_liberty $kit_dir/lib/NLDM/$master.lib
}

read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ufp_$corner $::env(FLOW_OUT)
