read_db $::env(FLOW_IN)
source flow/platform.tcl
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set report $::env(FLOW_OUT)
set faults {}

# constraints
check_setup -verbose > $report.setup
set file [open $report.setup]
set problems [string trim [read $file]]
close $file
if {$problems ne ""} {
  lappend faults "check_setup: [string range $problems 0 2000]"
}

# legality
if {[catch {check_placement -verbose -report_file_name $report.placement} message]} {
  lappend faults "check_placement: $message"
}

# supplies
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      if {$open < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open
    }
  }
}
if {$open > 0} {
  lappend faults "$open supply pins on no supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -error_file $report.[$net getName]} message]} {
    lappend faults "check_power_grid [$net getName]: $message"
  }
}

# timing at the slow corner
set summary [open $report w]
puts $summary [format "worst setup slack %.1f ps, total negative %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "worst hold slack %.1f ps, total negative %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "%d instances" [llength [$block getInsts]]]
close $summary
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min_max >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

if {[llength $faults]} {
  puts [join $faults "\n"]
  file delete $report
  exit 1
}
