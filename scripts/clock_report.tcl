# alone, or sourced at the end of a stage with its parasitics and corners
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(FLOW_IN)
  source [file join [file dirname [info script]] .. flow platform.tcl]
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set clock_stage [file rootname [file tail $::env(FLOW_IN)]]
} else {
  set clock_stage [file rootname [file tail $::env(FLOW_OUT)]]
}

set clock_scene [expr {"slow" in [lmap scene [sta::scenes] {$scene name}] ? "slow" : [[lindex [sta::scenes] 0] name]}]
set clock_regions {ingress replay assembly response}
set clock_limits {trunk_floor 120 trunk_ceiling 170 trunk_spread 25 insertion 350 skew 80 gated_share 85}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# early and late arrival of the rising clock edge at the slow corner
proc clock_edge {pin} {
  global clock_scene
  with_output_to_variable text {report_arrival -scene $clock_scene -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late] && [string is double -strict $early]} {
      return [list $clock $early $late]
    }
  }
  return ""
}

proc clock_slack {pin delay} {
  global clock_scene
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $clock_scene]
  if {![llength $paths]} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# the regional gate or local gate above a register, or ungated
proc clock_branch {iterm} {
  global clock_regions
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ungated
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {^u_gate_([a-z]+)[./]} [$inst getName] -> region] && $region in $clock_regions} {
        return $region
      }
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ungated
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

# register latencies by clock and branch; SRAM clock pins are taken with the macro table
set clock_times [dict create]
set clock_branches [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set edge [clock_edge $pin]
  if {$edge eq ""} continue
  lassign $edge clock early late
  set branch [clock_branch $iterm]
  dict lappend clock_times $clock [list $early $late]
  dict lappend clock_branches [list $clock $branch] [list $early $late]
}

proc clock_summary {pairs} {
  set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
  set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
  set mids [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  return [list [llength $pairs] $earliest $latest $mean $spread]
}

set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "."}]
file mkdir $reports
set clock_file [open $reports/${clock_stage}_clock.rpt w]
set clock_faults {}

puts $clock_file "clock tree of $clock_stage at the slow corner ($clock_scene scene), times in ps"
puts $clock_file "arrival is early:late, latency midway between them"
puts $clock_file ""

# regional gates
puts $clock_file [format "%-10s %-26s %11s %6s %7s %7s %7s %7s %9s %9s %8s" \
  region gate trunk gate flops "leaf lo" "leaf hi" "leaf sp" "ENA setup" "ENA hold" "enable um"]
set block [ord::get_db_block]
set trunk_mids {}
foreach region $clock_regions {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp "^u_gate_${region}\[./\]" [$inst getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    lappend clock_faults "no gate for region $region"
    continue
  }
  set name [$gate getName]
  lassign [clock_edge [get_pins $name/CLK]] clock early late
  lassign [clock_edge [get_pins $name/GCLK]] - gate_early gate_late
  set mid [expr {($early + $late) / 2.0}]
  lappend trunk_mids $mid
  set key [list $clock $region]
  if {[dict exists $clock_branches $key]} {
    lassign [clock_summary [dict get $clock_branches $key]] count low high mean spread
  } else {
    lassign {0 0 0 0 0} count low high mean spread
  }

  # enable flop: through buffers and inverters back from ENA
  set distance "-"
  set net [[$gate findITerm ENA] getNet]
  while {[set driver [clock_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lassign [$gate getLocation] gate_x gate_y
      set distance [format "%.1f" [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]]
      break
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  puts $clock_file [format "%-10s %-26s %5.1f:%5.1f %6.1f %7d %7.1f %7.1f %7.1f %9s %9s %8s" \
    $region $name $early $late [expr {($gate_early + $gate_late - $early - $late) / 2.0}] $count \
    [expr {$low - $gate_early}] [expr {$high - $gate_late}] $spread \
    [clock_slack [get_pins $name/ENA] max] [clock_slack [get_pins $name/ENA] min] $distance]
  if {$mid < [dict get $clock_limits trunk_floor] || $mid > [dict get $clock_limits trunk_ceiling]} {
    lappend clock_faults [format "trunk arrival at %s is %.1f ps" $region $mid]
  }
}
if {[llength $trunk_mids]} {
  set trunk_spread [expr {[tcl::mathfunc::max {*}$trunk_mids] - [tcl::mathfunc::min {*}$trunk_mids]}]
  puts $clock_file [format "trunk arrival spread %.1f ps" $trunk_spread]
  if {$trunk_spread > [dict get $clock_limits trunk_spread]} {
    lappend clock_faults [format "trunk arrival spread %.1f ps" $trunk_spread]
  }
}
puts $clock_file ""

# branches
puts $clock_file [format "%-10s %-36s %6s %8s %8s %8s %8s" clock branch flops earliest latest mean spread]
foreach key [lsort [dict keys $clock_branches]] {
  lassign [clock_summary [dict get $clock_branches $key]] count low high mean spread
  puts $clock_file [format "%-10s %-36s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key $count $low $high $mean $spread]
}
puts $clock_file ""

# macros and the gate beside each clock pin
set macro_clock_pins {}
set macro_late [dict create]
puts $clock_file [format "%-48s %-10s %13s %-50s %13s %6s %7s %7s %9s %9s" "macro clock pin" clock arrival gate "gate in" \
  "gate" "gate um" slew "ENA setup" "ENA hold"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins [sta::db_to_sta_pin $iterm]
    }
  }
}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_clock_pins] {
  set edge [clock_edge $pin]
  if {$edge eq ""} {
    puts $clock_file [format "%-48s %-10s %13s" [get_full_name $pin] - unclocked]
    lappend clock_faults "[get_full_name $pin] has no clock"
    continue
  }
  lassign $edge clock early late
  dict lappend macro_late $clock [list $late [get_full_name $pin]]

  # the pin's own gate drives its net and nothing else
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [clock_driver $net]
  set gate "-"
  set gate_in "-"
  set delay "-"
  set distance "-"
  set setup "-"
  set hold "-"
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
    set gate [[$driver getInst] getName]
    lassign [clock_edge [get_pins $gate/CLK]] - input_early input_late
    set gate_in [format "%.1f:%.1f" $input_early $input_late]
    set delay [format "%.1f" [expr {($early + $late - $input_early - $input_late) / 2.0}]]
    lassign [$driver getAvgXY] - gate_x gate_y
    lassign [$iterm getAvgXY] - pin_x pin_y
    set distance [format "%.1f" [ord::dbu_to_microns [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]]]
    set setup [clock_slack [get_pins $gate/ENA] max]
    set hold [clock_slack [get_pins $gate/ENA] min]
  } else {
    lappend clock_faults "[get_full_name $pin] has no clock gate of its own"
  }
  set slew [format "%.1f" [get_property $pin slew_max]]
  puts $clock_file [format "%-48s %-10s %6.1f:%6.1f %-50s %13s %6s %7s %7s %9s %9s" [get_full_name $pin] $clock $early $late \
    $gate $gate_in $delay $distance $slew $setup $hold]
}
puts $clock_file "gate in is the arrival at the gate's clock pin, gate its delay between the midpoints"
puts $clock_file ""

# domains
# SRAM clock pins are sinks of their clock, so the insertion delay is the later of the latest register
# and the latest SRAM pin, both at their late arrival.
puts $clock_file [format "%-10s %6s %10s %10s %10s %10s %8s %8s" clock flops registers sram insertion earliest skew "worst"]
foreach clock [lsort [dict keys $clock_times]] {
  lassign [clock_summary [dict get $clock_times $clock]] count low high mean spread
  set sram "-"
  set insertion $high
  set latest_sram ""
  if {[dict exists $macro_late $clock]} {
    lassign [lindex [lsort -real -index 0 [dict get $macro_late $clock]] end] sram_late latest_sram
    set sram [format "%.1f" $sram_late]
    set insertion [expr {max($high, $sram_late)}]
  }
  set worst [expr {$insertion - $low}]
  puts $clock_file [format "%-10s %6d %10.1f %10s %10.1f %10.1f %8.1f %8.1f" $clock $count $high $sram $insertion $low $spread $worst]
  if {$insertion > [dict get $clock_limits insertion]} {
    if {$insertion > $high} {
      lappend clock_faults [format "%s insertion %.1f ps at SRAM pin %s" $clock $insertion $latest_sram]
    } else {
      lappend clock_faults [format "%s insertion %.1f ps" $clock $insertion]
    }
  }
  if {$spread > [dict get $clock_limits skew]} {
    lappend clock_faults [format "%s skew %.1f ps" $clock $spread]
  }
}
puts $clock_file "registers and sram are the latest late arrivals at each, insertion the later of the two"
puts $clock_file "skew is the spread of the register latencies, worst is the insertion less the earliest early arrival"
puts $clock_file ""

# share of core_clk flops behind a regional gate
set gated 0
set total 0
dict for {key pairs} $clock_branches {
  lassign $key clock branch
  if {$clock ne "core_clk"} continue
  incr total [llength $pairs]
  if {$branch in $clock_regions} {
    incr gated [llength $pairs]
  }
}
if {$total} {
  set share [expr {100.0 * $gated / $total}]
  puts $clock_file [format "core_clk flops behind a regional gate: %d of %d, %.1f%%" $gated $total $share]
  if {$share < [dict get $clock_limits gated_share]} {
    lappend clock_faults [format "only %.1f%% of core_clk flops are gated" $share]
  }
} else {
  lappend clock_faults "no core_clk flops found"
}
puts $clock_file ""
puts $clock_file "limits: [join [lmap {name value} $clock_limits {string cat $name " " $value}] {, }]"
if {[llength $clock_faults]} {
  puts $clock_file "outside the limits:"
  foreach fault $clock_faults {
    puts $clock_file "  $fault"
  }
} else {
  puts $clock_file "all within the limits"
}
close $clock_file

set clock_file [open $reports/${clock_stage}_clock.rpt]
puts [read $clock_file]
close $clock_file
