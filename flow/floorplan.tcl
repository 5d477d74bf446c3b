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

# replay pairs at the south corners, each pair facing its bay
lassign [master_size fakeram_256x128] replay_w replay_h
put_macro [lindex $replay 0] 0 0 MY
put_macro [lindex $replay 1] [expr {$replay_w + $replay_bay}] 0 R0
put_macro [lindex $replay 2] [expr {$core_w - 2 * $replay_w - $replay_bay}] 0 MY
put_macro [lindex $replay 3] [expr {$core_w - $replay_w}] 0 R0

# crossing FIFO at the north edge, two pairs facing their channels
lassign [master_size fakeregfile_64x64] fifo_w fifo_h
set fifo_group [expr {4 * $fifo_w + 2 * $fifo_channel + 2 * $macro_halo}]
set fifo_x [expr {($core_w - $fifo_group) / 2.0}]
set fifo_y [expr {$core_h - $fifo_h}]
put_macro [lindex $fifo 0] $fifo_x $fifo_y MY
put_macro [lindex $fifo 1] [expr {$fifo_x + $fifo_w + $fifo_channel}] $fifo_y R0
put_macro [lindex $fifo 2] [expr {$fifo_x + 2 * $fifo_w + $fifo_channel + 2 * $macro_halo}] $fifo_y MY
put_macro [lindex $fifo 3] [expr {$fifo_x + 3 * $fifo_w + 2 * $fifo_channel + 2 * $macro_halo}] $fifo_y R0

# response queue in the north-west corner beside the west pins, both halves
# flush with the north edge, so that no short rows form above or between them
lassign [master_size fakeram7_64x28] header_w header_h
set header_x 0
foreach inst [lreverse $header] {
  put_macro $inst $header_x [expr {$core_h - $header_h}] MY
  set header_x [expr {$header_x + $header_w + 2 * $macro_halo}]
}

foreach inst $placed {
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, die coordinates
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set clock_lo [expr {$centre_x - $pin_clock_span / 2.0}]
set clock_hi [expr {$centre_x + $pin_clock_span / 2.0}]
set band_y [expr {$core_ly + $replay_h + $macro_halo}]
set bays_lx [expr {$core_lx + $replay_w + $macro_halo}]
set bays_ux [expr {$core_ux - $replay_w - $macro_halo}]
set fifo_lx [ord::dbu_to_microns [[[lindex $fifo 0] getBBox] xMin]]
set fifo_ux [ord::dbu_to_microns [[[lindex $fifo 3] getBBox] xMax]]
set header_ly $die_uy
set header_uy 0
foreach inst $header {
  set header_ly [expr {min($header_ly, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $macro_halo)}]
  set header_uy [expr {max($header_uy, [ord::dbu_to_microns [[$inst getBBox] yMax]] + $macro_halo)}]
}

set_io_pin_constraint -region bottom:$bays_lx-$bays_ux -pin_names [port_names phy_*]
set_io_pin_constraint -region bottom:$clock_lo-$clock_hi -pin_names [port_names core_clk core_rst_n]
set_io_pin_constraint -region top:$fifo_lx-$fifo_ux -pin_names [port_names rd_* err_*]
set_io_pin_constraint -region top:$clock_lo-$clock_hi -pin_names [port_names mem_clk mem_rst_n]
set_io_pin_constraint -region left:$band_y-$die_uy -pin_names [port_names rsp_* crd_* ack_*]
set_io_pin_constraint -region right:$band_y-$die_uy -pin_names [port_names ring_*]
set_io_pin_constraint -region right:0-$band_y -pin_names [port_names scan_*]
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -exclude left:$header_ly-$header_uy

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
