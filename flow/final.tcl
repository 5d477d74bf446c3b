read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

# every gap in the rows filled, taps kept
set fill_cells {}
foreach vt $vt_repair {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# netlist without the cells that have no function
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells [file rootname $::env(FLOW_OUT)].v
