# DDR5-7200 grade: core_clk and mem_clk 9/8 as fast as the base grade's, at the same ratio (1.328125)
# periods no longer than the grade's limits, 0.8366 and 1.1111 ns
set core_period 836.60
set mem_period 1111.10
set ring_period 10000.0

# scan enable
# The flow's own runs set SCAN_EN_FREE=1 and leave scan_en free, so that the shift paths get hold repair.
if {![info exists ::env(SCAN_EN_FREE)] || $::env(SCAN_EN_FREE) ne "1"} {
  # scan_en is low in functional operation, which also leaves every clock gate to its enable.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] ufp_common.sdc]
