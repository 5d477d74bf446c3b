source [file join [file dirname [info script]] platform.tcl]

read_verilog $::env(FLOW_IN)
link_design ufp
read_sdc $::env(FLOW_SDC)

# outline
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + round($core_width / $site_width) * $site_width}]
set core_uy [expr {$core_ly + round($core_height / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $kit_dir/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

# footprint shared by every configuration
# Die and pins hold for every configuration, rows and macro places for the two grades alone. The rows
# are compared after the taps, since the footprint holds them as tapcell cuts them around the halos.
set footprint [expr {[info exists ::env(FLOW_FOOTPRINT)] ? $::env(FLOW_FOOTPRINT) : $footprint_def}]
set channel [open $footprint]
set footprint_text [read $channel]
close $channel
regsub -all -line {^\s*#.*$} $footprint_text {} footprint_text

set footprint_units ""
set footprint_die ""
set footprint_rows {}
set footprint_macros {}
set footprint_pins {}
set section ""
foreach statement [lrange [split $footprint_text ";"] 0 end-1] {
  set words [regexp -all -inline {\S+} $statement]
  while {[lindex $words 0] eq "END"} {
    set section ""
    set words [lrange $words 2 end]
  }
  switch -- [lindex $words 0] {
    UNITS {
      set footprint_units [lindex $words 3]
    }
    DIEAREA {
      set footprint_die [lmap at {2 3 6 7} {lindex $words $at}]
    }
    ROW {
      lassign $words - name site x y orient - count - - - step
      lappend footprint_rows [list $name $site $x $y $orient $count $step]
    }
    COMPONENTS - PINS {
      set section [lindex $words 0]
      set declared($section) [lindex $words 1]
    }
    - {
      set name [lindex $words 1]
      set placement [lsearch -regexp $words {^(PLACED|FIXED)$}]
      if {$placement < 0} {
        error "$footprint: $name is not placed"
      }
      lassign [lrange $words $placement end] status - x y - orient
      if {$section eq "COMPONENTS"} {
        dict set footprint_macros $name [list $x $y $orient]
        continue
      }
      set layers [lsearch -all -exact $words LAYER]
      if {[llength $layers] != 1 || $orient ne "N"} {
        error "$footprint: pin $name must have one shape, placed in orientation N"
      }
      if {[dict exists $footprint_pins $name]} {
        error "$footprint: pin $name stands twice"
      }
      lassign [lrange $words [lindex $layers 0]+1 end] layer - lx ly - - ux uy
      set direction [lindex $words [lsearch -exact $words DIRECTION]+1]
      dict set footprint_pins $name \
        [list $direction $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}] $status]
    }
  }
}
foreach {section entries} [list COMPONENTS $footprint_macros PINS $footprint_pins] {
  if {![info exists declared($section)] || $declared($section) != [dict size $entries]} {
    error "$footprint: [dict size $entries] entries read in $section, which must declare them all"
  }
}

# die as the footprint's
set block [ord::get_db_block]
if {$footprint_units != [$block getDefUnits]} {
  error "$footprint: $footprint_units units to the micron, the database [$block getDefUnits]"
}
set die [$block getDieArea]
set built_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$built_die ne $footprint_die} {
  error "die $built_die differs from $footprint_die in $footprint"
}

# macros
proc macros_of {masters} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

proc master_size {master} {
  set m [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$m getWidth]] [ord::dbu_to_microns [$m getHeight]]]
}

set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]
set placed {}

# x on the site grid, y on the M4 pitch so that the macros' M4 pins stand on tracks
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]

proc put_macro {inst x y orient} {
  global core_lx core_ly site_width track_pitch placed
  set x [expr {$core_lx + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {floor(($core_ly + $y) / $track_pitch + 1e-6) * $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  lappend placed $inst
}

set replay [macros_of $replay_macro_masters]
set fifo [macros_of $fifo_macro_masters]
set header [macros_of $header_macro_masters]
if {[llength $replay] != $replay_macro_count || [llength $fifo] != $fifo_macro_count ||
    [llength $header] != $header_macro_count} {
  error "expected $replay_macro_count replay, $fifo_macro_count FIFO and $header_macro_count header macros,\
    found [llength $replay], [llength $fifo], [llength $header]"
}

lassign [master_size [lindex $replay_macro_masters 0]] replay_w replay_h
lassign [master_size [lindex $fifo_macro_masters 0]] fifo_w fifo_h
lassign [master_size [lindex $header_macro_masters 0]] header_w header_h
set fifo_y [expr {$core_h - $fifo_h}]

switch -- $replay_plan {
  south_pairs {
    if {[llength $replay] != 4} {
      error "replay plan south_pairs takes 4 replay macros, $flow_config has [llength $replay]"
    }

    # replay pairs at the south corners, each pair facing its bay
    set rpl1_x [expr {$replay_w + $replay_bay}]
    set rpl2_x [expr {$core_w - 2 * $replay_w - $replay_bay}]
    put_macro [lindex $replay 0] 0 0 MY
    put_macro [lindex $replay 1] $rpl1_x 0 R0
    put_macro [lindex $replay 2] $rpl2_x 0 MY
    put_macro [lindex $replay 3] [expr {$core_w - $replay_w}] 0 R0

    # crossing FIFO, flush with the north edge beside the replay tops, each pair facing its pin channel
    switch $fifo_plan {
      straddle {
        # each pair's channel lies over an inner replay macro, its read pins a short way from the column
        put_macro [lindex $fifo 0] [expr {$rpl1_x - $fifo_gap - $fifo_w}] $fifo_y MY
        put_macro [lindex $fifo 1] [expr {$rpl1_x + $replay_w + $fifo_gap}] $fifo_y R0
        put_macro [lindex $fifo 2] [expr {$rpl2_x - $fifo_gap - $fifo_w}] $fifo_y MY
        put_macro [lindex $fifo 3] [expr {$rpl2_x + $replay_w + $fifo_gap}] $fifo_y R0
      }
      column {
        # both pairs in the central column, one above the other, backs to the inner replay macros
        set left [expr {$rpl1_x + $replay_w + 2 * $macro_halo}]
        set right [expr {$rpl2_x - 2 * $macro_halo - $fifo_w}]
        set lower_y [expr {$fifo_y - 2 * $macro_halo - $fifo_h}]
        put_macro [lindex $fifo 0] $left $fifo_y MY
        put_macro [lindex $fifo 1] $right $fifo_y R0
        put_macro [lindex $fifo 2] $left $lower_y MY
        put_macro [lindex $fifo 3] $right $lower_y R0
      }
      bays {
        # each pair at the top of a bay, its channel in the middle of the bay
        foreach {first bay_x} [list 0 $replay_w 2 [expr {$rpl2_x + $replay_w}]] {
          put_macro [lindex $fifo $first] [expr {$bay_x + $macro_halo + $site_width}] $fifo_y MY
          put_macro [lindex $fifo [expr {$first + 1}]] [expr {$bay_x + $replay_bay - $macro_halo - $fifo_w}] $fifo_y R0
        }
      }
      default {
        error "unknown FIFO plan $fifo_plan"
      }
    }

    # response queue beside the west pins, both halves flush with the north edge so that no short rows
    # form above or between them; where the west bay's top holds a FIFO pair, over the inner replay macro
    set header_x [expr {$fifo_plan eq "bays" ? $rpl1_x : 0}]
    foreach inst [lreverse $header] {
      put_macro $inst $header_x [expr {$core_h - $header_h}] MY
      set header_x [expr {$header_x + $header_w + 2 * $macro_halo}]
    }
  }
  north - diagonal - diagonal_column {
    if {[llength $replay] != 2} {
      error "replay plan $replay_plan takes 2 replay macros, $flow_config has [llength $replay]"
    }

    # replay macros in the corners, pin edges facing into the core
    # Bits 127:0 (u_rpl0) take the west corner, on the side of the PHY pins of the same bits.
    set north_y [expr {$core_h - $replay_h}]
    set east_x [expr {$core_w - $replay_w}]
    put_macro [lindex $replay 0] 0 $north_y MY
    put_macro [lindex $replay 1] $east_x [expr {$replay_plan eq "north" ? $north_y : 0}] R0

    # crossing FIFO
    if {$replay_plan eq "diagonal_column"} {
      # both pairs in the central column, one above the other, each pair back to back on the centre line
      set lower_y [expr {$fifo_y - 2 * $macro_halo - $fifo_h}]
      foreach {first y} [list 0 $fifo_y 2 $lower_y] {
        put_macro [lindex $fifo $first] [expr {$core_w / 2 - $macro_halo - $fifo_w}] $y R0
        put_macro [lindex $fifo [expr {$first + 1}]] [expr {$core_w / 2 + $macro_halo}] $y MY
      }
    } else {
      # the base grade's places, as the footprint holds them
      foreach inst $fifo {
        if {![dict exists $footprint_macros [$inst getName]]} {
          error "$footprint holds no place for [$inst getName]"
        }
        lassign [dict get $footprint_macros [$inst getName]] x y orient
        set x [expr {double($x) / $footprint_units - $core_lx}]
        set y [expr {double($y) / $footprint_units - $core_ly}]
        put_macro $inst $x $y [string map {N R0 FN MY} $orient]
      }
    }

    # response queue in the south-west corner, 14 um clear of the south edge under the west replay macro
    # Flush with the south edge, the pair's halo would reach 2.1 um over the first PHY pins.
    set header_y [expr {ceil(($core_ly + $edge_clearance) / $track_pitch) * $track_pitch - $core_ly}]
    set header_x 0
    foreach inst [lreverse $header] {
      put_macro $inst $header_x $header_y MY
      set header_x [expr {$header_x + $header_w + 2 * $macro_halo}]
    }
  }
  default {
    error "unknown replay plan $replay_plan for $flow_config"
  }
}

# no macro inside another's halo
foreach inst $placed {
  set box [$inst getBBox]
  foreach other $placed {
    if {$other eq $inst} continue
    set near [$other getBBox]
    set keep [ord::microns_to_dbu $macro_halo]
    if {[$near xMin] < [$box xMax] + $keep && [$box xMin] < [$near xMax] + $keep &&
        [$near yMin] < [$box yMax] + $keep && [$box yMin] < [$near yMax] + $keep} {
      error "[$other getName] stands inside the halo of [$inst getName]"
    }
  }
}

# frozen pins clear of the halos of the macros flush with the south and north edges
set span_masters [concat {*}[lmap role $pin_span_roles {set ${role}_macro_masters}]]
set core_ly_dbu [ord::microns_to_dbu $core_ly]
set core_uy_dbu [ord::microns_to_dbu $core_uy]
set row_dbu [ord::microns_to_dbu $row_height]
set keep [ord::microns_to_dbu $macro_halo]
set covered {}
foreach inst $placed {
  if {[[$inst getMaster] getName] ni $span_masters} continue
  set box [$inst getBBox]
  set edges {}
  if {[$box yMin] - $core_ly_dbu < $row_dbu} {
    lappend edges S
  }
  if {$core_uy_dbu - [$box yMax] < $row_dbu} {
    lappend edges N
  }
  foreach edge $edges {
    dict for {name pin} $footprint_pins {
      lassign $pin - - pin_lx pin_ly pin_ux pin_uy
      set side [expr {$pin_uy <= $core_ly_dbu ? "S" : $pin_ly >= $core_uy_dbu ? "N" : ""}]
      if {$side eq $edge && $pin_lx < [$box xMax] + $keep && $pin_ux > [$box xMin] - $keep} {
        lappend covered "$name by [$inst getName]"
      }
    }
  }
}
if {[llength $covered]} {
  error "[llength $covered] frozen pins under a macro's halo on its edge ([join [lrange $covered 0 2] {, }])"
}

foreach inst $placed {
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows and macros
if {$replay_plan eq "south_pairs"} {
  # the grades' rows and macro places are the footprint's
  set built_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set orient [string map {R0 N MX FS MY FN R180 S} [$row getOrient]]
    lappend built_rows [list [$row getName] [[$row getSite] getName] $x $y $orient [$row getSiteCount] [$row getSpacing]]
  }
  set extra [lmap row $built_rows {expr {$row in $footprint_rows ? [continue] : $row}}]
  set missing [lmap row $footprint_rows {expr {$row in $built_rows ? [continue] : $row}}]
  if {[llength $extra] || [llength $missing]} {
    error "rows differ from $footprint: [llength $extra] built and not in it, [llength $missing] in it and not built\
      ([join [lrange [concat $extra $missing] 0 2] {; }])"
  }

  set moved {}
  foreach inst $placed {
    set place [list {*}[$inst getLocation] [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]]]
    if {![dict exists $footprint_macros [$inst getName]] || [dict get $footprint_macros [$inst getName]] ne $place} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] || [llength $placed] != [dict size $footprint_macros]} {
    error "macros differ from $footprint: [llength $placed] placed, [dict size $footprint_macros] in it,\
      [llength $moved] off their place ([join $moved {, }])"
  }
  puts "footprint: die, [llength $built_rows] rows and [llength $placed] macros as in $footprint"
} else {
  # the derivative's rows against its own macros: none in a halo, and the rest of every row band filled
  # Tapcell rounds a row's ends to the site grid and leaves no row in a sliver between two halos that
  # is too narrow for its endcaps, so each band may fall short by two sites for each halo it crosses.
  set site_dbu [ord::microns_to_dbu $site_width]
  set core_lx_dbu [ord::microns_to_dbu $core_lx]
  set core_ux_dbu [ord::microns_to_dbu $core_ux]
  set halos {}
  foreach inst $placed {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}] [$inst getName]]
  }
  set faults {}
  set filled [dict create]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach halo $halos {
      lassign $halo lx ly ux uy name
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        lappend faults "[$row getName] in the halo of $name"
      }
    }
    dict incr filled [$box yMin] [$box dx]
    incr rows
  }
  for {set y $core_ly_dbu} {$y + $row_dbu <= $core_uy_dbu} {incr y $row_dbu} {
    set cuts {}
    foreach halo $halos {
      lassign $halo lx ly ux uy
      if {$ly < $y + $row_dbu && $uy > $y} {
        lappend cuts [list [expr {max($lx, $core_lx_dbu)}] [expr {min($ux, $core_ux_dbu)}]]
      }
    }
    set free [expr {$core_ux_dbu - $core_lx_dbu}]
    set end -1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut lx ux
      set lx [expr {max($lx, $end)}]
      if {$ux > $lx} {
        set free [expr {$free - ($ux - $lx)}]
        set end $ux
      }
    }
    set built [expr {[dict exists $filled $y] ? [dict get $filled $y] : 0}]
    if {abs($free - $built) > 2 * ([llength $cuts] + 1) * $site_dbu} {
      lappend faults [format "band at y %.3f um: %.3f um of rows for %.3f um free" \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $built] [ord::dbu_to_microns $free]]
    }
  }
  if {[llength $faults]} {
    error "rows do not follow the macro plan $replay_plan: [llength $faults] faults ([join [lrange $faults 0 2] {; }])"
  }
  puts "rows: $rows rows around [llength $placed] macros of the plan $replay_plan, die as in $footprint"
}

# spare cells for a metal-only ECO
# Clusters stand on a grid over the rows, and one more wherever a row place is still out of reach.
# The cluster's TIELO ties every data input and the outputs stay open. The flops' clock pins join
# their region's gated clock once the first placement shows the region (placement step).
set block [ord::get_db_block]
set db [ord::get_db]
set spare_masters {}
set spare_width 0
foreach name $spare_cells {
  set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no spare cell ${name}_ASAP7_75t_$spare_vt"
  }
  lappend spare_masters $master
  set spare_width [expr {$spare_width + [$master getWidth]}]
}

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_run {row_box y x width} {
  global taken
  set lx [$row_box xMin]
  set ux [$row_box xMax]
  foreach box $taken {
    lassign $box a0 b0 a1 b1
    if {$b0 <= $y && $y < $b1 && $a0 < $x + $width && $x < $a1} {
      return 0
    }
  }
  return [expr {$x >= $lx && $x + $width <= $ux}]
}

# the free stretch of one row nearest a point, within a few rows of it
proc spare_spot {px py} {
  global block spare_width site_width_dbu
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set dy [expr {abs($y + [$row_box dy] / 2 - $py)}]
    if {$dy > [ord::microns_to_dbu 6]} continue
    set start [expr {[$row_box xMin] + round(($px - $spare_width / 2 - [$row_box xMin]) / double($site_width_dbu)) * $site_width_dbu}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach x [list [expr {$start + $step * $site_width_dbu}] [expr {$start - $step * $site_width_dbu}]] {
        if {[free_run $row_box $y $x $spare_width]} {
          set distance [expr {abs($x + $spare_width / 2 - $px) + $dy}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $x $y $distance [$row getOrient]]
          }
          set found 1
        }
      }
      if {$found} break
    }
  }
  return $best
}

set site_width_dbu [ord::microns_to_dbu $site_width]
set spare_centres {}
proc add_cluster {px py} {
  global block spare_masters spare_prefix spare_centres spare_width taken
  set spot [spare_spot $px $py]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot x y - orient
  set index [llength $spare_centres]
  set tie [odb::dbNet_create $block [format "%s%02d_tie" $spare_prefix $index]]
  set height 0
  set number 0
  foreach master $spare_masters {
    set inst [odb::dbInst_create $block $master [format "%s%02d_%02d" $spare_prefix $index $number]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        $iterm connect $tie
      } elseif {[$mterm getIoType] eq "OUTPUT" && [string match TIELO* [$master getName]]} {
        $iterm connect $tie
      }
    }
    if {![string match DFF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
    set height [$master getHeight]
    incr number
  }
  $tie setDoNotTouch 1
  lassign $spot x0 y0
  lappend taken [list $x0 $y0 $x [expr {$y0 + $height}]]
  lappend spare_centres [list [expr {($x0 + $x) / 2}] [expr {$y0 + $height / 2}]]
  return 1
}

# grid points clear of the macros and their halos
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set lines [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set halo_dbu [ord::microns_to_dbu $macro_halo]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set px [ord::microns_to_dbu [expr {$core_lx + ($i + 0.5) * ($core_ux - $core_lx) / $columns}]]
    set py [ord::microns_to_dbu [expr {$core_ly + ($j + 0.5) * ($core_uy - $core_ly) / $lines}]]
    set inside 0
    foreach inst $placed {
      set box [$inst getBBox]
      if {$px > [$box xMin] - $halo_dbu && $px < [$box xMax] + $halo_dbu && $py > [$box yMin] - $halo_dbu && $py < [$box yMax] + $halo_dbu} {
        set inside 1
      }
    }
    if {!$inside} {
      add_cluster $px $py
    }
  }
}

# more clusters where a row place is still beyond reach
set reach [ord::microns_to_dbu $spare_reach]
set sample [ord::microns_to_dbu 1.0]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set py [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
  for {set px [$row_box xMin]} {$px <= [$row_box xMax]} {incr px $sample} {
    set near 0
    foreach centre $spare_centres {
      lassign $centre cx cy
      if {hypot($px - $cx, $py - $cy) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near && ![add_cluster $px $py]} {
      error "no room for a spare cluster near [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] um"
    }
  }
}
puts "spare cells: [llength $spare_centres] clusters of [llength $spare_cells] cells"

# pins from the footprint
set tech [ord::get_db_tech]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set unplaced [lmap port $ports {expr {[dict exists $footprint_pins $port] ? [continue] : $port}}]
set strangers [lmap name [dict keys $footprint_pins] {expr {$name in $ports ? [continue] : $name}}]
if {[llength $unplaced] || [llength $strangers]} {
  error "ports and footprint pins differ: [llength $unplaced] ports without a pin, [llength $strangers] pins of no port\
    ([join [lrange [concat $unplaced $strangers] 0 4] {, }])"
}
foreach bterm [$block getBTerms] {
  lassign [dict get $footprint_pins [$bterm getName]] direction layer_name lx ly ux uy status
  if {$direction ne [$bterm getIoType]} {
    error "[$bterm getName] is an [$bterm getIoType] port and an $direction pin in $footprint"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "$footprint: no layer $layer_name for pin [$bterm getName]"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $lx $ly $ux $uy
  $bpin setPlacementStatus $status
}
puts "footprint: [llength $ports] pins from $footprint"

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
