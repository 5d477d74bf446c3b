set core_period 10000.0
set mem_period 10000.0
set ring_period 10000.0

# scan enable
# scan_en is high for the whole shift, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ufp_common.sdc]
