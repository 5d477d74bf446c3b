read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

# Both corners are loaded, so that each port budget takes as its reference the register nearest the
# mean arrival at either corner.
fast_corner
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(FLOW_OUT)

# The driving cells name no library, so that the file serves every corner.
set file [open $::env(FLOW_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(FLOW_OUT) w]
puts -nonewline $file $text
close $file
