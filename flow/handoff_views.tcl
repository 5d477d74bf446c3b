read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

# abstract: pins, supply pins, and every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out/ufp.lef

# parasitics
# The kit's extraction rules hold a single model, so every sign-off corner gets the same values.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $::env(FLOW_CORNERS) {
  write_spef $out/ufp_$corner.spef
}
