source [file join [file dirname [info script]] settings.tcl]

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# technology and cells, unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $kit_dir/lef/$master.lef
  }
}

# slow corner views, macros last
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $kit_dir/lib/NLDM/$master.lib
}

# wire values
# The kit leaves M8 and M9 without resistance, which stops the grid's drop analysis, so they take
# the extraction rules' values. Clock wires are priced on the layer the tree will use, not at the kit's
# far higher clock estimate.
source $kit_dir/setRC.tcl
foreach {layer resistance} $layer_rc_upper {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer

# cells that repair leaves alone
set_dont_use $dont_use_cells
foreach vt $vt_flavors {
  if {[lsearch -exact $vt_repair $vt] < 0} {
    set_dont_use *_ASAP7_75t_$vt
  }
}

# fast corner beside the slow one, the macros' typical views in both
proc fast_corner {} {
  global lib_corner fast_lib_corner
  set slow_libs {}
  set fast_libs {}
  foreach lib [get_libs *] {
    set file [get_property $lib filename]
    lappend slow_libs [get_name $lib]
    if {[string match *_${lib_corner}_* [file tail $file]]} {
      set known [lmap other [get_libs *] {get_name $other}]
      read_liberty [file join [file dirname $file] [string map [list _${lib_corner}_ _${fast_lib_corner}_] [file tail $file]]]
      foreach other [get_libs *] {
        if {[get_name $other] ni $known} {
          lappend fast_libs [get_name $other]
        }
      }
    } else {
      lappend fast_libs [get_name $lib]
    }
  }
  define_scene slow -liberty $slow_libs
  define_scene fast -liberty $fast_libs
}
