source [file join [file dirname [info script]] platform.tcl]
set views $::env(FLOW_IN)
set faults {}

proc compare_pins {view names ports} {
  upvar faults faults
  set missing [lmap port $ports {expr {$port in $names ? [continue] : $port}}]
  set extra [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    lappend faults "$view: ports missing [lrange $missing 0 9], pins not in the netlist [lrange $extra 0 9]"
  }
}

# netlist against the kit's views
read_verilog $views/ufp.v
link_design ufp
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
puts "ufp.v: [llength [$block getInsts]] instances, [llength $ports] ports"

# parasitics of each corner; a driver without loads has no wire to annotate
foreach spef [lsort [glob $views/ufp_*.spef]] {
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend faults "[file tail $spef]: no parasitics for $name"
    } else {
      incr bare
    }
  }
  puts "[file tail $spef]: every loaded net annotated, $bare drivers without loads"
}

# constraints of each mode, in a mode and scene of their own
set kit_libraries [lmap library [get_libs *] {get_name $library}]
set constants [dict create]
foreach sdc [lsort [glob $views/ufp_*.sdc]] {
  set mode [string range [file rootname [file tail $sdc]] 4 end]
  read_sdc -mode $mode $sdc
  define_scene $mode -mode $mode -liberty $kit_libraries
  set_mode $mode
  with_output_to_variable text {check_setup -verbose}
  if {[string trim $text] ne ""} {
    lappend faults "[file tail $sdc]: [string range [string trim $text] 0 400]"
  }
  set file [open $sdc]
  dict set constants $mode [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} [read $file]]
  close $file
  puts "[file tail $sdc]: mode $mode, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}

# abstract
read_lef -library $views/ufp.lef
set master [[ord::get_db] findMaster ufp]
if {$master eq "NULL"} {
  lappend faults "ufp.lef holds no ufp"
} else {
  set signal {}
  set supply {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply [$mterm getName]/[$mterm getSigType]
    } else {
      lappend signal [$mterm getName]
    }
  }
  compare_pins ufp.lef $signal $ports
  if {[lsort $supply] ne {VDD/POWER VSS/GROUND}} {
    lappend faults "ufp.lef: supply pins $supply"
  }
  set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  if {![llength $layers]} {
    lappend faults "ufp.lef: no obstructions"
  }
  puts [format "ufp.lef: %.2f by %.2f um, %d signal pins, supply %s, blocked %s" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [llength $signal] [lsort $supply] $layers]
}

# timing models of the functional mode: an arc into every port but the ports that it holds constant
set held [lmap {match port} [dict get $constants func] {set port}]
foreach lib_file [lsort [glob $views/ufp_*.lib]] {
  set name [file rootname [file tail $lib_file]]
  read_liberty -corner [[lindex [sta::scenes] 0] name] $lib_file
  set cell [get_lib_cells -quiet $name/ufp]
  if {$cell eq ""} {
    lappend faults "[file tail $lib_file] holds no ufp"
    continue
  }
  set pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set pins [lmap pin $pins {expr {$pin in {VDD VSS} ? [continue] : $pin}}]
  compare_pins [file tail $lib_file] $pins $ports
  with_output_to_variable text {report_lib_cell $name/ufp}
  set reached [lsort -unique [lmap {match pin} [regexp -all -inline -line {^ \S+ -> (\S+)$} $text] {set pin}]]
  set bare [lmap port $ports {expr {$port in $reached || $port in $held ? [continue] : $port}}]
  if {[llength $bare]} {
    lappend faults "[file tail $lib_file]: no arc into [lrange $bare 0 9]"
  }
  puts "[file tail $lib_file]: [llength $pins] pins, arcs into [llength $reached], held constant $held"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "handoff: $fault"
  }
  error "handoff: [llength $faults] faults in the views"
}
puts "handoff: every view read back"
