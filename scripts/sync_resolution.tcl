read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] .. flow platform.tcl]
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# registers by name
# The database escapes the brackets in a name and synthesis appends a suffix after a dollar sign, so
# both are taken off.
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  dict lappend registers [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] $inst
}

# first stages and the name of the second stage behind each
# ufp_sync holds meta and q, ufp_reset_sync holds stages[0] and stages[1].
set stage_names {
  {^(.+)\.meta(\[[0-9]+\])?$} {\1.q\2}
  {^(.+)\.stages\[0\]$} {\1.stages[1]}
}
set firsts 0
set pairs {}
set faults {}
dict for {name insts} $registers {
  foreach {first_pattern second_pattern} $stage_names {
    if {![regexp $first_pattern $name -> synchronizer]} continue
    set second [regsub $first_pattern $name $second_pattern]
    set seconds [expr {[dict exists $registers $second] ? [dict get $registers $second] : {}}]
    foreach inst $insts {
      incr firsts
      if {[llength $seconds] != 1} {
        lappend faults "$name: [llength $seconds] registers named $second"
        continue
      }
      lappend pairs [list $synchronizer [string range $name [string length $synchronizer.] end] $inst [lindex $seconds 0] $second]
    }
  }
}

proc fail {faults message} {
  foreach fault [lrange $faults 0 19] {
    puts "sync resolution: $fault"
  }
  error "sync resolution: $message"
}

if {![llength $pairs]} {
  fail $faults "no pair of synchronizer stages in [file tail $::env(FLOW_IN)], $firsts first stages"
}

# setup slack from the first stage's clock pin to the second stage's D
set bits [dict create]
foreach pair $pairs {
  lassign $pair synchronizer bit first second second_name
  set path_ends [find_timing_paths -path_delay max \
    -from [sta::db_to_sta_pin [$first findITerm CLK]] -to [sta::db_to_sta_pin [$second findITerm D]]]
  set slack ""
  if {[llength $path_ends]} {
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set clock [get_name [get_property $path_end endpoint_clock]]
  }
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend faults "$synchronizer.$bit to $second_name: unconstrained"
    dict lappend bits $synchronizer [list $bit -1e9 - -]
    continue
  }
  dict lappend bits $synchronizer [list $bit $slack $clock [get_property [get_clocks $clock] period]]
}
if {[llength $pairs] != $firsts} {
  lappend faults "[llength $pairs] pairs for $firsts first stages"
}

# worst bit of each synchronizer, least slack first
set rows {}
dict for {synchronizer entries} $bits {
  lappend rows [list $synchronizer [llength $entries] {*}[lindex [lsort -real -index 1 $entries] 0]]
}
set rows [lsort -real -index 3 $rows]

set report [open $::env(FLOW_OUT) w]
puts $report "synchronizers of [file rootname [file tail $::env(FLOW_IN)]] at the slow corner ($lib_corner), constraints [file tail $::env(FLOW_SDC)], parasitics [file tail $::env(FLOW_SPEF)]"
puts $report "slack is the setup slack in ps from the first stage's clock pin to the second stage's D, with propagated clocks"
puts $report ""
set format "%-34s %4s %-9s %9s %9s  %s"
puts $report [format $format synchronizer bits clock period slack "worst bit"]
foreach row $rows {
  lassign $row synchronizer count bit slack clock period
  if {$clock eq "-"} {
    puts $report [format $format $synchronizer $count - - unconstrained $bit]
  } else {
    puts $report [format $format $synchronizer $count $clock [format %.2f $period] [format %.1f $slack] $bit]
  }
}
lassign [lindex $rows 0] synchronizer count bit slack clock
puts $report ""
set least [expr {$clock eq "-" ? "$synchronizer.$bit unconstrained" : [format "least slack %.1f ps at %s.%s (%s)" $slack $synchronizer $bit $clock]}]
puts $report "sync resolution: [llength $pairs] pairs of $firsts first stages in [llength $rows] synchronizers, $least"
close $report

set report [open $::env(FLOW_OUT)]
puts [read $report]
close $report
if {[llength $faults]} {
  fail $faults "[llength $faults] faults"
}
