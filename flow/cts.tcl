read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set regions $clock_regions

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# the point whose farthest pin is nearest, in Manhattan distance, by the bounds along both diagonals
proc center {iterms} {
  set sums {}
  set differences {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
  return [list [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
}

# the nearest point clear of every macro and its halo, with room for a gate beside it
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set keep [expr {$macro_halo + 3.0}]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $keep}] [expr {[um [$box yMin]] - $keep}] \
    [expr {[um [$box xMax]] + $keep}] [expr {[um [$box yMax]] + $keep}]]
}

proc clear_of_macros {x y} {
  global block macro_halo macro_boxes
  set keep [expr {$macro_halo + 3.0}]
  set boxes $macro_boxes
  set best [list $x $y]
  set best_distance ""
  set points [list [list $x $y]]
  foreach box $boxes {
    lassign $box lx ly ux uy
    lappend points [list $lx $y] [list $ux $y] [list $x $ly] [list $x $uy]
  }
  foreach point $points {
    lassign $point px py
    set inside 0
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$px > $lx && $px < $ux && $py > $ly && $py < $uy} {
        set inside 1
        break
      }
    }
    set core [$block getCoreArea]
    if {$px < [um [$core xMin]] + $keep || $px > [um [$core xMax]] - $keep ||
        $py < [um [$core yMin]] + $keep || $py > [um [$core yMax]] - $keep} {
      set inside 1
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {!$inside && ($best_distance eq "" || $distance < $best_distance)} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc move_to {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc macro_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# gates: the four regional ones by name, one beside each SRAM clock pin, local ones on other clocks
set gates [dict create]
set local_gates {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_gate_([a-z]+)[./]} [$inst getName] -> region] && $region in $regions} {
    dict set gates $region $inst
  } elseif {[macro_clock_pin [[$inst findITerm GCLK] getNet]] ne ""} {
    lappend sram_gates $inst
  } else {
    lappend local_gates $inst
  }
}
if {[dict size $gates] != [llength $regions]} {
  error "found gates for [dict keys $gates], expected $regions"
}

# clock sinks as synthesis left them
set core_net [[$block findBTerm core_clk] getNet]
set mem_net [[$block findBTerm mem_clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [list $core_net $mem_net $ring_net]
foreach inst [concat [dict values $gates] $local_gates] {
  lappend tree_nets [[$inst findITerm GCLK] getNet]
}
set macro_pins {}
set net_flops [dict create]
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$inst in $sram_gates && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend macro_pins [list $iterm [$net getName]]
    } elseif {[$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      error "macro pin [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict lappend net_flops [$net getName] $iterm
    }
  }
}
if {[llength $macro_pins] != [llength $sram_gates]} {
  error "[llength $sram_gates] SRAM clock gates, [llength $macro_pins] of them on a clock tree net"
}

# The tree builder puts every macro on one tree of its own, far from its registers' latency, so the
# SRAM gates' clock pins stay off until the register trees stand.
foreach entry $macro_pins {
  [lindex $entry 0] disconnect
}

set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# SRAM gates as placement left them, beside their pins
foreach gate $sram_gates {
  set pin [macro_clock_pin [[$gate findITerm GCLK] getNet]]
  lassign [pin_xy $pin] x y
  lassign [pin_xy [$gate findITerm GCLK]] gate_x gate_y
  puts [format "gate %-44s %4.1f um from %s" [$gate getName] [expr {abs($x - $gate_x) + abs($y - $gate_y)}] \
    [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# A balanced leaf tree is as late as its farthest flop, so every gate stands where that flop is
# nearest, not at the centroid of its flops.
proc diagonal_bounds {iterms} {
  set sums {}
  set differences {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  return [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A regional gate's arm comes from the trunk's hub in the central column. Where the regions spread
# across the replay macros, the point of the farthest flop alone can lie far from the hub, and the
# arms then differ by more than the pads can level, so a regional gate stands on the place clear of
# the macros where the way from the hub through the gate to the farthest flop is shortest.
set hub_x [lindex [pin_centre core_clk] 0]
set hub_y 0.0
dict for {region gate} $gates {
  set hub_y [expr {$hub_y + [lindex [center [dict get $net_flops [[[$gate findITerm GCLK] getNet] getName]]] 1] \
    / [dict size $gates]}]
}
proc near_hub {flops} {
  global block hub_x hub_y gate_search_step
  lassign [center $flops] cx cy
  lassign [diagonal_bounds $flops] sum_lo sum_hi difference_lo difference_hi
  set core [$block getCoreArea]
  set best ""
  for {set x [um [$core xMin]]} {$x <= [um [$core xMax]]} {set x [expr {$x + $gate_search_step}]} {
    for {set y [um [$core yMin]]} {$y <= [um [$core yMax]]} {set y [expr {$y + $gate_search_step}]} {
      lassign [clear_of_macros $x $y] px py
      if {$px != $x || $py != $y} continue
      set farthest [expr {max($x + $y - $sum_lo, $sum_hi - $x - $y, $x - $y - $difference_lo, $difference_hi - $x + $y)}]
      set cost [expr {$farthest + abs($x - $hub_x) + abs($y - $hub_y)}]
      set shift [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $cost < [lindex $best 0] - 1e-6 || ($cost < [lindex $best 0] + 1e-6 && $shift < [lindex $best 1])} {
        set best [list $cost $shift $x $y]
      }
    }
  }
  return [lrange $best 2 3]
}

set gate_xy [dict create]
foreach gate [concat [dict values $gates] $local_gates] {
  set flops [dict get $net_flops [[[$gate findITerm GCLK] getNet] getName]]
  if {$gate in [dict values $gates]} {
    lassign [near_hub $flops] x y
  } else {
    lassign [clear_of_macros {*}[center $flops]] x y
  }
  $gate swapMaster [$db findMaster $gate_cell]
  move_to $gate $x $y
  dict set gate_xy [$gate getName] [list $x $y]
  puts [format "gate %-36s %5d flops, at %6.1f %6.1f" [$gate getName] [llength $flops] $x $y]
}

# enable flop west of its gate, inverters east
dict for {region gate} $gates {
  lassign [dict get $gate_xy [$gate getName]] x y
  set net [[$gate findITerm ENA] getNet]
  set east [expr {$x + [um [[$gate getMaster] getWidth]] + 0.2}]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      move_to $inst [expr {$x - [um [$master getWidth]] - 0.2}] $y
      puts "gate $region: enable flop [$inst getName]"
      break
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      error "gate $region: enable comes from [$inst getName] ([$master getName]), not from a flop"
    }
    move_to $inst $east $y
    set east [expr {$east + [um [$master getWidth]] + 0.2}]
    set net [[$inst findITerm A] getNet]
  }
}

# trunk nets on the upper layers
set_routing_layers -signal $signal_layers -clock $trunk_layers
create_ndr -name clock_trunk -spacing $trunk_spacing
set trunk_cells {}

proc trunk_buffer {name master x y input} {
  global block db trunk_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  move_to $inst $x $y
  [$inst findITerm A] connect $input
  # Verilog keeps instances and nets in one name space, so the net takes a name of its own.
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  assign_ndr -ndr clock_trunk -net ${name}_out
  lappend trunk_cells $inst
  return $output
}

# buffers spread along an L, upright first; the last at the far end, or all centred in their stretch
proc trunk_run {name input from to master centred} {
  global trunk_step
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * ($k - ($centred ? 0.5 : 0.0)) / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set net [trunk_buffer ${name}_$k $master $x $y $net]
  }
  return $net
}

# core_clk: up the central column to a hub level with the mean of the branch roots, then one arm a branch
set free_sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_sinks $iterm
  }
}
set free_xy [centroid $free_sinks]
set branch_xy [list free $free_xy]
dict for {region gate} $gates {
  lappend branch_xy $region [dict get $gate_xy [$gate getName]]
}
set hub_y 0.0
foreach {branch xy} $branch_xy {
  set hub_y [expr {$hub_y + [lindex $xy 1] / ([llength $branch_xy] / 2)}]
}
lassign [pin_centre core_clk] pin_x
set start [list $pin_x [expr {[um [$core yMin]] + $row_height}]]
set hub_xy [list $pin_x $hub_y]

foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
assign_ndr -ndr clock_trunk -net [$core_net getName]
assign_ndr -ndr clock_trunk -net [$mem_net getName]
set spine [trunk_run clk_trunk $core_net $start $hub_xy $trunk_cell 0]
[[driver_of $spine] getInst] swapMaster [$db findMaster $hub_cell]

set arms [dict create]
dict for {region gate} $gates {
  set net [trunk_run clk_arm_$region $spine $hub_xy [dict get $gate_xy [$gate getName]] $trunk_cell 1]
  [$gate findITerm CLK] connect $net
  dict set arms $region $net
}
set net [trunk_run clk_arm_free $spine $hub_xy $free_xy $trunk_cell 1]
foreach iterm $free_sinks {
  $iterm connect $net
}
dict set arms free $net

# mem_clk: one buffer near the pin for the ungated sinks, another for each local gate, so that each
# branch can be delayed on its own
foreach iterm [loads_of $mem_net] {
  $iterm disconnect
}
lassign [pin_centre mem_clk] x y
set y [expr {[um [$core yMax]] - $row_height}]
set local_count 0
foreach gate $local_gates {
  set net [trunk_buffer clk_mem_gate_[incr local_count] $trunk_cell $x $y $mem_net]
  [$gate findITerm CLK] connect $net
  dict set arms [$gate getName] $net
}
set net [trunk_buffer clk_mem_root $trunk_cell $x $y $mem_net]
foreach iterm [dict get $net_flops [$mem_net getName]] {
  $iterm connect $net
}
dict set arms mem $net

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# midway between early and late, as the port budgets count it
proc arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# the size from the pad list that brings the probe nearest the aim without passing the ceiling; the
# miss, or nothing with the cell as it was
proc best_size {inst probe aim {ceiling 1e9} {masters ""}} {
  global db pad_cells
  set original [$inst getMaster]
  set best ""
  foreach master [expr {[llength $masters] ? $masters : $pad_cells}] {
    $inst swapMaster [$db findMaster $master]
    set time [arrival $probe]
    set miss [expr {abs($time - $aim)}]
    if {$time <= $ceiling && ($best eq "" || $miss < $best_miss)} {
      set best $master
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    $inst swapMaster $original
    return ""
  }
  $inst swapMaster [$db findMaster $best]
  return $best_miss
}

# a pad buffer ahead of an arm's loads, kept only if it brings the probe (by default the first load)
# nearer the aim
set pad_count 0

proc pad_arm {entries branch aim {ceiling 1e9} {probe ""}} {
  global pad_cells pad_count trunk_cells
  upvar #0 $entries arms
  set net [dict get $arms $branch]
  set loads {}
  foreach iterm [loads_of $net] {
    if {![string match clk_sram_tap_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$probe eq ""} {
    set probe [lindex $loads 0]
  }
  set before [expr {abs([arrival $probe] - $aim)}]
  lassign [centroid $loads] x y
  set output [trunk_buffer clk_pad_[incr pad_count] [lindex $pad_cells 0] $x $y $net]
  set inst [[driver_of $output] getInst]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set miss [best_size $inst $probe $aim $ceiling]
  if {$miss ne "" && $miss < $before} {
    dict set arms $branch $output
    return 1
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set trunk_cells [lrange $trunk_cells 0 end-1]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 0
}

# arms meet at the gates: the hub sized for the latest gate, then each other arm's last buffer, then pads
# The hub drives every arm, so it is sized for the longest one, whose buffers keep their full size, and
# the shorter arms take pads up to it. Sized for a near gate, the hub had slowed the far response arm
# of the base grade by 10 to 18 ps, and a small last buffer on a long arm grew 8 ps later at global route.
set latest_gate [lindex [lsort -real -index 1 [lmap gate [dict values $gates] {
  list $gate [arrival [$gate findITerm CLK]]
}]] end 0]
best_size [[driver_of $spine] getInst] [$latest_gate findITerm CLK] $gate_aim 1e9 \
  [concat [lrange $pad_cells 2 end] $hub_cell]
set trunk_aim [expr {min($gate_aim, [arrival [$latest_gate findITerm CLK]])}]
puts [format "hub %s, sized for %s, arms aim at %.1f ps" [[[[driver_of $spine] getInst] getMaster] getName] \
  [$latest_gate getName] $trunk_aim]
dict for {region gate} $gates {
  set probe [$gate findITerm CLK]
  if {$gate ne $latest_gate} {
    set last [[driver_of [dict get $arms $region]] getInst]
    set ceiling [expr {$trunk_aim + $pad_tolerance}]
    best_size $last $probe $trunk_aim
    while {[arrival $probe] < $trunk_aim - $pad_tolerance && [pad_arm arms $region $trunk_aim $ceiling]} {
      best_size $last $probe $trunk_aim $ceiling
    }
  }
  puts [format "gate %-10s trunk arrival %.1f ps" $region [arrival $probe]]
}
detailed_placement
estimate_parasitics -placement
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}

# branches: the sinks behind each arm, by their leaf nets
proc branch_of {net roots} {
  while {$net ne "NULL"} {
    if {[dict exists $roots [$net getName]]} {
      return [dict get $roots [$net getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc branch_spans {} {
  global arms
  set roots [dict create ring_clk ring]
  dict for {branch net} $arms {
    dict set roots [$net getName] $branch
  }
  set leaf_branch [dict create]
  set times [dict create]
  set latest [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {![dict exists $leaf_branch [$net getName]]} {
      dict set leaf_branch [$net getName] [branch_of $net $roots]
    }
    set branch [dict get $leaf_branch [$net getName]]
    set time [arrival $iterm]
    dict lappend times $branch $time
    if {![dict exists $latest $branch] || $time > [lindex [dict get $latest $branch] 1]} {
      dict set latest $branch [list $iterm $time]
    }
  }
  # low, high, count and the latest register
  set spans [dict create]
  dict for {branch list} $times {
    dict set spans $branch [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [llength $list] \
      [lindex [dict get $latest $branch] 0]]
  }
  return $spans
}

proc show_spans {title} {
  puts $title
  dict for {branch span} [branch_spans] {
    lassign $span early late count
    puts [format "  %-36s %5d sinks %6.1f .. %6.1f ps" $branch $count $early $late]
  }
}

# leaf trees below the gates and the roots
set clock_nets [list [[dict get $arms free] getName] [[dict get $arms mem] getName] [$ring_net getName]]
foreach gate [concat [dict values $gates] $local_gates] {
  lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $clock_nets -no_gate_clones -distance_between_buffers $tree_reach

detailed_placement
estimate_parasitics -placement
show_spans "branches after the tree:"

# SRAM taps
# A gate's output that roots a branch with SRAM gates takes one tap beside it, before the pads, so that
# the pads count its load and stay below it. The SRAM chains from that root hang on the tap. Chains
# hung on the regional gate's own output had slowed its branch by 5 ps each.
set sram_taps [dict create]
set arm_ends [lmap net [dict values $arms] {$net getName}]

proc sram_tap {net} {
  global sram_taps block db macro_tap_cell
  if {![dict exists $sram_taps [$net getName]]} {
    set inst [odb::dbInst_create $block [$db findMaster $macro_tap_cell] clk_sram_tap_[dict size $sram_taps]]
    move_to $inst {*}[pin_xy [driver_of $net]]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block [$inst getName]_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    dict set sram_taps [$net getName] [$inst findITerm Y]
  }
  return [dict get $sram_taps [$net getName]]
}

# a register or tree buffer on the net, whose delay tells what a chain costs the branch
proc branch_load {net} {
  global sram_gates
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {$inst ni $sram_gates && ![regexp {^clk_(macro|sram_tap)_} [$inst getName]]} {
      return $iterm
    }
  }
  return ""
}

proc branch_root {net} {
  global arm_ends
  while {[$net getName] ni $arm_ends} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

foreach entry $macro_pins {
  set root [branch_root [[lindex [dict get $net_flops [lindex $entry 1]] 0] getNet]]
  set driver [driver_of $root]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    sram_tap $root
  }
}
detailed_placement
estimate_parasitics -placement

# Each regional gate takes the size that brings its branch's latest register earliest. In the netlist's
# size a gate that drove the leaf tree's top buffers and an SRAM tap took 41 ps, against 20 to 27.
set spans [branch_spans]
dict for {region gate} $gates {
  best_size $gate [lindex [dict get $spans $region] 3] 0.0 1e9 $regional_gate_cells
  puts [format "gate %-10s %s" $region [[$gate getMaster] getName]]
}
detailed_placement
estimate_parasitics -placement
show_spans "branches with the gates sized:"

# The earliest branch of each clock that can take one gets a pad at its root, at most up to the latest
# branch. Gated branches take theirs after the gate, so that the trunk arrivals stay level. A pad may
# pass its aim by pad_slack only on mem_clk: on core_clk that would set the insertion delay. The aim
# and ceiling hold at the branch's latest register: held at the first load below the pad, a branch
# had passed the latest one by 11 ps, its leaves slowed by the pad's slew.
set entries $arms
dict for {region gate} $gates {
  dict set entries $region [[$gate findITerm GCLK] getNet]
}
set domains [list core_clk [concat free $regions] 0.0 mem_clk [concat mem [lmap gate $local_gates {$gate getName}]] $pad_slack]
foreach {clock branches slack} $domains {
  for {set round 0} {$round < 12} {incr round} {
    set spans [branch_spans]
    set top [tcl::mathfunc::max {*}[lmap branch $branches {lindex [dict get $spans $branch] 1}]]
    set padded 0
    foreach entry [lsort -real -index 1 [lmap branch $branches {list $branch [lindex [dict get $spans $branch] 0]}]] {
      set branch [lindex $entry 0]
      set shift [expr {$top - [lindex [dict get $spans $branch] 1]}]
      if {$shift < $pad_tolerance} continue
      set probe [lindex [dict get $spans $branch] 3]
      set aim [expr {[arrival $probe] + $shift}]
      if {[pad_arm entries $branch $aim [expr {$aim + $slack}] $probe]} {
        set padded 1
        break
      }
    }
    if {!$padded} break
  }
}
show_spans "branches balanced:"

# SRAM clock pins
# Each SRAM gate hangs, through a short chain of buffers or none, on a net of its registers' branch
# between the tap at the branch's root and the leaves, where its pin comes nearest the registers' mean
# latency less a lead that helps the read paths and the hold of the macro's inputs. The gates hang after
# the pads, because a pad at a branch's root had carried the gates below it 40 to 50 ps past that aim.
# The best few estimates are built and timed. One that keeps the SRAM line of the insertion budget
# wins, then the one whose miss and delay added to the branch weigh least.
set macro_count 0
set macro_cells {}

proc late_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# The first buffer stands beside the driver, so that the branch above takes one input pin and no long
# wire. Spread along the way, it had slowed a whole regional branch by up to 35 ps.
proc macro_chain {pin driver count} {
  global block db macro_cell macro_count
  lassign [pin_xy $pin] x y
  lassign [pin_xy $driver] from_x from_y
  set net [$driver getNet]
  set chain {}
  for {set k 1} {$k <= $count} {incr k} {
    set inst [odb::dbInst_create $block [$db findMaster $macro_cell] clk_macro_[incr macro_count]]
    lappend chain $inst
    move_to $inst [expr {$from_x + ($x - $from_x) * ($k - 1) / $count}] [expr {$from_y + ($y - $from_y) * ($k - 1) / $count}]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clk_macro_${macro_count}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $pin connect $net
  return $chain
}

proc macro_unchain {pin chain} {
  $pin disconnect
  foreach inst [lreverse $chain] {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# the chain's miss at the macro pin, its last buffer sized, or the gate's own with no chain
proc chain_miss {chain probe aim} {
  if {[llength $chain]} {
    return [best_size [lindex $chain end] $probe $aim]
  }
  return [expr {abs([arrival $probe] - $aim)}]
}

# late arrivals past the SRAM line, at the gate's input and at the pin
proc sram_excess {pin probe} {
  global sram_input_ceiling sram_pin_ceiling
  return [expr {max(0.0, [late_arrival $pin] - $sram_input_ceiling, [late_arrival $probe] - $sram_pin_ceiling)}]
}


# Each core_clk branch's latest register and the latest register of the clock, after the pads. A gate
# that carries its branch's latest register past that of the clock raises the insertion delay: three
# FIFO read gates on the pad of a branch balanced 1 ps below the top had raised it by 21 ps. mem_clk
# stands far inside its insertion limit, and held to its top there the write gates went to the leaves
# and missed their aim by 80 ps.
set branch_tops [dict create]
set latest_sinks [dict create]
set branch_roots [dict create]
dict for {branch net} $arms {
  dict set branch_roots [$net getName] $branch
}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set branch [branch_of [$iterm getNet] $branch_roots]
  if {$branch eq ""} continue
  set time [arrival $iterm]
  if {![dict exists $latest_sinks $branch] || $time > [lindex [dict get $latest_sinks $branch] 1]} {
    dict set latest_sinks $branch [list $iterm $time]
  }
}
foreach {clock branches slack} $domains {
  if {$clock ne "core_clk"} continue
  set top [tcl::mathfunc::max {*}[lmap branch $branches {lindex [dict get $latest_sinks $branch] 1}]]
  foreach branch $branches {
    dict set branch_tops $branch $top
  }
}

proc branch_excess {driver} {
  global branch_roots branch_tops latest_sinks
  set branch [branch_of [$driver getNet] $branch_roots]
  if {$branch eq "" || ![dict exists $branch_tops $branch]} {
    return 0.0
  }
  return [expr {max(0.0, [arrival [lindex [dict get $latest_sinks $branch] 0]] - [dict get $branch_tops $branch])}]
}

# excess past the SRAM line, at this pin and those placed before, and past the clock's latest register
# first, then the weighed miss
proc ranks_before {rank other} {
  foreach value $rank value_other $other {
    if {$value < $value_other - 1e-6} {
      return 1
    }
    if {$value > $value_other + 1e-6} {
      return 0
    }
  }
  return 0
}

# Gates already hung count too: two replay gates hung straight on the tap that carried an earlier
# one's chain had put that one 25 ps past the line.
set placed_pins {}
set macro_aims [dict create]
foreach entry $macro_pins {
  set name [lindex $entry 1]
  set flops [dict get $net_flops $name]
  dict set macro_aims $name [expr {[tcl::mathop::+ {*}[lmap iterm $flops {arrival $iterm}]] / [llength $flops] - $macro_lead}]
}

foreach entry $macro_pins {
  lassign $entry pin name
  set probe [macro_clock_pin [[[$pin getInst] findITerm GCLK] getNet]]
  set aim [dict get $macro_aims $name]
  lassign [pin_xy $pin] x y

  # nets from the leaves up to the root of the branch
  set candidates [dict create]
  foreach iterm [dict get $net_flops $name] {
    set net [$iterm getNet]
    while {![dict exists $candidates [$net getName]]} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set tap [sram_tap $net]
        dict set candidates [[$tap getNet] getName] $tap
        break
      }
      dict set candidates [$net getName] $driver
      if {[$net getName] in $arm_ends || ![regexp {^(BUF|INV|HB)} $master]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  set estimates {}
  dict for {net_name driver} $candidates {
    lassign [pin_xy $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    for {set count 0} {$count <= 3} {incr count} {
      if {$distance / max($count, 1) <= $macro_reach} {
        set time [expr {[arrival $driver] + $count * $macro_stage + $sram_gate_stage}]
        lappend estimates [list [expr {abs($time - $aim)}] $driver $count]
      }
    }
  }
  set best ""
  foreach estimate [lrange [lsort -real -index 0 $estimates] 0 [expr {$macro_tries - 1}]] {
    lassign $estimate - driver count
    set sibling [branch_load [$driver getNet]]
    set before [expr {$sibling eq "" ? 0.0 : [arrival $sibling]}]
    set chain [macro_chain $pin $driver $count]
    set miss [chain_miss $chain $probe $aim]
    set slowed [expr {$sibling eq "" ? 0.0 : max(0.0, [arrival $sibling] - $before)}]
    set excess [expr {[sram_excess $pin $probe] + [branch_excess $driver]}]
    foreach placed $placed_pins {
      set excess [expr {$excess + [sram_excess {*}$placed]}]
    }
    set rank [list $excess [expr {$miss + $macro_disturbance_weight * $slowed}]]
    macro_unchain $pin $chain
    if {$best eq "" || [ranks_before $rank $best_rank]} {
      lassign [list $driver $count $rank] best best_count best_rank
    }
  }
  set chain [macro_chain $pin $best $best_count]
  chain_miss $chain $probe $aim
  lappend macro_cells {*}$chain
  lappend placed_pins [list $pin $probe]
  puts [format "macro %-44s from %-26s %d buffers, gate in %5.1f late, pin %5.1f (%5.1f late) against %5.1f" \
    [[$probe getInst] getName]/[[$probe getMTerm] getName] [[$best getNet] getName] $best_count \
    [late_arrival $pin] [arrival $probe] [late_arrival $probe] $aim]
  if {[sram_excess $pin $probe] > 0.0} {
    puts "macro [[$probe getInst] getName]: past the SRAM line by [format %.1f [sram_excess $pin $probe]] ps"
  }
}
dict for {name tap} $sram_taps {
  set inst [$tap getInst]
  if {[llength [loads_of [$tap getNet]]]} {
    lappend macro_cells $inst
  } else {
    set output [$tap getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
show_spans "branches with the SRAM gates:"
dict for {region gate} $gates {
  puts [format "gate %-10s trunk arrival %.1f ps" $region [arrival [$gate findITerm CLK]]]
}
detailed_placement
foreach inst [concat $trunk_cells $macro_cells $sram_gates] {
  set_dont_touch [$inst getName]
}

fast_corner

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports $scan_enable_port]
estimate_parasitics -placement

# repairs at both corners
# Hold repair keeps the setup margin too, so that a hold cell goes on the branch of the short path
# and not on the stretch that it shares with a long one.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
detailed_placement
check_placement
global_connect

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
