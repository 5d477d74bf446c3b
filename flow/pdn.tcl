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

# FIFO macros: dense wide M5 straps over their M4 supply pins
# With the sparse default straps their few supply pins met the M6 straps through a handful of
# two-cut vias, which dropped 20 to 28 mV at these macros. The core M6 straps stay over them.
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells $fifo_macro_masters -halo $macro_halo
strap fifo_macros M5 $small_macro_strap_m5
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

# header macros: the same M5 straps, and short M7 straps from each M6 strap to the M8 strap above
# A macro grid's own layer replaces the core's straps over the macro and its halo, so these M7
# straps must cross the M6 and M8 straps of both rails over every macro, or the macro loses a rail.
define_pdn_grid -name header_macros -voltage_domains CORE -macro -cells $header_macro_masters -halo $macro_halo
strap header_macros M5 $small_macro_strap_m5
strap header_macros M7 $header_strap_m7
add_pdn_connect -grid header_macros -layers {M4 M5}
add_pdn_connect -grid header_macros -layers {M5 M6}
add_pdn_connect -grid header_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid header_macros -layers {M7 M8}

# replay macros: M5 straps over their M4 supply pins
# The straps keep their pitch over either replay master, so a 256x256 macro, twice as wide and drawing
# twice the current of a 256x128 one, takes twice the straps.
define_pdn_grid -name replay_macros -voltage_domains CORE -macro -cells $replay_macro_masters -halo $macro_halo
strap replay_macros M5 $macro_strap_m5
add_pdn_connect -grid replay_macros -layers {M4 M5}
add_pdn_connect -grid replay_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
