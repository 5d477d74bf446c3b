read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer spec} {
  lassign $spec width pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
}

# core grid: rails, straps and the upper mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# default via arrays on M6-M7 and M8-M9 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# small macros: dense wide M5 straps over their M4 supply pins
# With the sparse default straps their few supply pins met the M6 straps through a handful of
# two-cut vias, which dropped 20 to 28 mV at these macros. The core M6 straps stay over them.
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells $small_macro_masters -halo $macro_halo
strap small_macros M5 $small_macro_strap_m5
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

# other macros: M5 straps over their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
strap macros M5 $macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
