source [file join [file dirname [info script]] settings.tcl]

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $kit_dir/lef/$master.lef
}
read_def $::env(FLOW_IN)

# cells and pins, without the supply grid over them, of the whole block or of an area (x0 y0 x1 y1 in um)
file mkdir [file dirname $::env(FLOW_OUT)]
set view {-resolution 0.2}
if {[info exists ::env(FLOW_AREA)]} {
  set view [list -area $::env(FLOW_AREA) -resolution 0.05]
}
save_image {*}$view -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_OUT)
