proc standard_cell_leakage {scene} {
  set scene_object [sta::find_scene $scene]
  if {$scene_object in {"" NULL}} {
    error "standard_cell_leakage: no scene $scene"
  }

  set result {}
  foreach flavour {R L SL total} {
    dict set result $flavour cells 0
    dict set result $flavour leakage 0.0
  }

  # physical cells and macros left out, tie cells kept
  foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      error "standard_cell_leakage: [$inst getName] is a $name, of no known threshold flavour"
    }
    if {[$sta_inst liberty_cell] eq "NULL"} {
      error "standard_cell_leakage: no Liberty describes $name ([$inst getName])"
    }

    # The engine's leakage is state dependent, weighted by the activity that the session holds: the
    # default one unless an activity file or set_power_activity gave another.
    set cell_leakage [lindex [sta::instance_power $sta_inst $scene_object] 2]
    foreach key [list $flavour total] {
      dict set result $key cells [expr {[dict get $result $key cells] + 1}]
      dict set result $key leakage [expr {[dict get $result $key leakage] + $cell_leakage}]
    }
  }
  return $result
}
