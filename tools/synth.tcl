lassign $argv out_dir tracked_flits sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# slow corner, LVT and RVT, macros last
if {[info exists ::env(PLATFORM_DIR)]} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
} else {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# The Q flops have no scan twin. Scan flops come from the scan stage and clock gates only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# registers pair by name and polarity with the RTL for sign-off's checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# "-" keeps the RTL's own TRACKED_FLITS
if {$tracked_flits eq "-"} {
  read_rtl -top ufp $rtl_files
} else {
  read_rtl -top ufp -parameter TRACKED_FLITS=$tracked_flits $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/ufp.v
