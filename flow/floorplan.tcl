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

# macros
proc macros_of {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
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

set replay [macros_of fakeram_256x128]
set fifo [macros_of fakeregfile_64x64]
set header [macros_of fakeram7_64x28]
if {[llength $replay] != 4 || [llength $fifo] != 4 || [llength $header] != 2} {
  error "expected 4 replay, 4 FIFO and 2 header macros, found [llength $replay], [llength $fifo], [llength $header]"
}

lassign [master_size fakeram_256x128] replay_w replay_h
lassign [master_size fakeregfile_64x64] fifo_w fifo_h
lassign [master_size fakeram7_64x28] header_w header_h
set fifo_y [expr {$core_h - $fifo_h}]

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

foreach inst $placed {
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# footprint shared by both grades
# The footprint holds the rows as tapcell cuts them around the macros' halos, so they are compared after it.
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

# die, rows and macros as the footprint's
set block [ord::get_db_block]
if {$footprint_units != [$block getDefUnits]} {
  error "$footprint: $footprint_units units to the micron, the database [$block getDefUnits]"
}
set die [$block getDieArea]
set built_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$built_die ne $footprint_die} {
  error "die $built_die differs from $footprint_die in $footprint"
}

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
