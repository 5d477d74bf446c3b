read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] .. flow platform.tcl]
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set clocks {core_clk mem_clk ring_clk}
set regions {ingress replay assembly response}
set faults {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# early and late arrival of the rising edge, and the latency midway between them
proc arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    return ""
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# The source of a clock net: its port, the first clock gate above it, and the buffers between, nearest
# first. A net with any other driver has no source.
set sources [dict create]

proc source_of {net} {
  global sources
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set found ""
  foreach bterm [$net getBTerms] {
    set found [list [$bterm getName] "" {}]
  }
  if {$found eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[is_gate $inst]} {
        lassign [source_of [[$inst findITerm CLK] getNet]] port
        if {$port ne ""} {
          set found [list $port $inst {}]
        }
      } elseif {[is_buffer $inst]} {
        set above [source_of [[$inst findITerm A] getNet]]
        if {$above ne ""} {
          lassign $above port gate chain
          set found [list $port $gate [linsert $chain 0 $inst]]
        }
      }
    }
  }
  dict set sources $name $found
  return $found
}

# buffers reachable below a net, down to the next gate
proc buffers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      lappend found $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

# sinks: register clock pins and macro clock pins
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[is_gate [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} continue
  lappend sinks [list $iterm register]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sinks [list $iterm macro]
    }
  }
}

# branches: a gate's name, or the clock's port for the sinks behind no gate
set branches [dict create]
set members [dict create]
foreach entry $sinks {
  lassign $entry iterm kind
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set source [source_of [$iterm getNet]]
  if {$source eq ""} {
    lappend faults "$name: clock reaches it through a cell that is no buffer or gate"
    continue
  }
  lassign $source port gate chain
  set times [arrival $iterm]
  if {$times eq ""} {
    lappend faults "$name: no clock arrival"
    continue
  }
  set key [expr {$gate eq "" ? $port : [$gate getName]}]
  dict set branches $key port $port
  dict set branches $key gate $gate
  dict lappend members [list $key $kind] [list $times $chain]
}

proc span {entries} {
  if {![llength $entries]} {
    return [list - - -]
  }
  set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0 0}]]
  set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0 1}]]
  set mids [lmap entry $entries {lindex $entry 0 2}]
  set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  return [list [format %.1f $early] [format %.1f $late] [format %.1f $skew]]
}

# the start of an ungated branch is the last buffer that all its sinks share
proc common_root {entries} {
  set chains [lmap entry $entries {lreverse [lindex $entry 1]}]
  set shared {}
  foreach inst [lindex $chains 0] {
    set depth [llength $shared]
    foreach chain $chains {
      if {[lindex $chain $depth] ne $inst} {
        return $shared
      }
    }
    lappend shared $inst
  }
  return $shared
}

proc sinks_of {key kind} {
  global members
  return [expr {[dict exists $members [list $key $kind]] ? [dict get $members [list $key $kind]] : {}}]
}

proc describe {key} {
  global branches block
  set port [dict get $branches $key port]
  set gate [dict get $branches $key gate]
  set registers [sinks_of $key register]
  set macros [sinks_of $key macro]
  set entries [concat $registers $macros]
  if {$gate ne ""} {
    set root [[$gate findITerm GCLK] getNet]
    set trunk [arrival [$gate findITerm CLK]]
    set start [arrival [$gate findITerm GCLK]]
    if {$trunk eq "" || $start eq ""} {
      error "clock tree: no clock arrival at gate $key"
    }
    set delay [format %.1f [expr {[lindex $start 2] - [lindex $trunk 2]}]]
    set depth 0
  } else {
    set shared [common_root $entries]
    set depth [llength $shared]
    if {$depth} {
      set root [[[lindex $shared end] findITerm Y] getNet]
      set trunk [arrival [[lindex $shared end] findITerm Y]]
      if {$trunk eq ""} {
        error "clock tree: no clock arrival at [[lindex $shared end] getName]"
      }
    } else {
      set root [[$block findBTerm $port] getNet]
      set trunk {0.0 0.0 0.0}
    }
    set start $trunk
    set delay -
  }

  # leaf tree: from the start to the latest register
  set leaf -
  if {[llength $registers]} {
    set leaf [format %.1f [expr {[lindex [span $registers] 1] - [lindex $start 1]}]]
  }
  set levels [lmap entry $entries {expr {[llength [lindex $entry 1]] - $depth}}]
  return [dict create root [$root getName] trunk [format "%.1f:%.1f" {*}[lrange $trunk 0 1]] trunk_mid [lindex $trunk 2] \
    delay $delay leaf $leaf registers [llength $registers] macros [llength $macros] buffers [llength [buffers_below $root]] \
    levels "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" \
    register_span [span $registers] macro_span [span $macros]]
}

# the regional gates by name, then every other branch by clock
set rows {}
set trunk_mids {}
foreach region $regions {
  set keys [lmap key [dict keys $branches] {expr {[regexp "^u_gate_${region}\[./\]" $key] ? $key : [continue]}}]
  if {![llength $keys]} {
    lappend faults "region $region: no gate u_gate_$region with sinks"
    continue
  }
  if {[llength $keys] > 1} {
    lappend faults "region $region: gates [join $keys {, }]"
    continue
  }
  set key [lindex $keys 0]
  if {[dict get $branches $key port] ne "core_clk"} {
    lappend faults "region $region: gate $key is on [dict get $branches $key port]"
  }
  lappend rows [list $region $key]
}
foreach clock $clocks {
  if {![dict exists $branches $clock]} {
    lappend faults "$clock: no ungated branch"
  }
  foreach key [lsort [dict keys $branches]] {
    if {[dict get $branches $key port] ne $clock || $key in [lmap row $rows {lindex $row 1}]} continue
    lappend rows [list [expr {$key eq $clock ? "ungated" : "local"}] $key]
  }
}

set report [open $::env(FLOW_OUT) w]
puts $report "clock tree of [file rootname [file tail $::env(FLOW_IN)]] at the slow corner ($lib_corner), constraints [file tail $::env(FLOW_SDC)], parasitics [file tail $::env(FLOW_SPEF)]"
puts $report "times in ps, arrivals early:late"
puts $report "a branch starts at its gate, or where the paths to its sinks part"
puts $report "skew is the spread of the register latencies, each midway between early and late"
puts $report "leaf is the latest register's late arrival less the late arrival at the start of its branch"
puts $report "levels count buffers from the start of a branch, and from the port for a domain"
puts $report "a domain's insertion is its latest late arrival at a register or an SRAM clock pin"
puts $report ""

set format "%-8s %-9s %-34s %13s %6s %6s %6s %5s %6s %6s %9s %9s %9s %9s %6s"
puts $report [format $format clock branch start trunk gate leaf regs macros bufs levels "reg first" "reg last" "mac first" "mac last" skew]
foreach row $rows {
  lassign $row kind key
  set info [describe $key]
  dict with info {
    lassign $register_span register_first register_last skew
    lassign $macro_span macro_first macro_last
    puts $report [format $format [dict get $branches $key port] $kind [expr {$delay eq "-" ? $root : $key}] $trunk $delay $leaf $registers $macros $buffers \
      $levels $register_first $register_last $macro_first $macro_last $skew]
    if {$kind in $regions} {
      lappend trunk_mids $trunk_mid
    }
    if {$registers + $macros == 0} {
      lappend faults "$kind $key: no sinks"
    }
  }
}
if {[llength $trunk_mids]} {
  puts $report [format "trunk arrival at the regional gates %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$trunk_mids] [tcl::mathfunc::max {*}$trunk_mids] \
    [expr {[tcl::mathfunc::max {*}$trunk_mids] - [tcl::mathfunc::min {*}$trunk_mids]}]]
}
puts $report ""

# domains, from the port through every gate
set format "%-8s %5s %6s %5s %6s %9s %9s %9s %9s %9s %6s"
puts $report [format $format clock regs macros bufs levels "reg first" "reg last" "mac first" "mac last" insertion skew]
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    lappend faults "$clock: no port"
    continue
  }
  set registers {}
  set macros {}
  set levels {}
  set buffers [llength [buffers_below [$port getNet]]]
  dict for {key branch} $branches {
    if {[dict get $branch port] ne $clock} continue
    lappend registers {*}[sinks_of $key register]
    lappend macros {*}[sinks_of $key macro]
    set above 0
    set gate [dict get $branch gate]
    if {$gate ne ""} {
      set above [llength [lindex [source_of [[$gate findITerm CLK] getNet]] 2]]
      incr buffers [llength [buffers_below [[$gate findITerm GCLK] getNet]]]
    }
    foreach entry [concat [sinks_of $key register] [sinks_of $key macro]] {
      lappend levels [expr {$above + [llength [lindex $entry 1]]}]
    }
  }
  if {![llength $registers]} {
    lappend faults "$clock: no registers"
    continue
  }
  lassign [span $registers] register_first register_last skew
  lassign [span $macros] macro_first macro_last
  set insertion [expr {$macro_last eq "-" ? $register_last : max($register_last, $macro_last)}]
  puts $report [format $format $clock [llength $registers] [llength $macros] $buffers \
    "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" $register_first $register_last $macro_first $macro_last \
    [format %.1f $insertion] $skew]
}
close $report

set report [open $::env(FLOW_OUT)]
puts [read $report]
close $report
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "clock tree: $fault"
  }
  error "clock tree: [llength $faults] faults"
}
