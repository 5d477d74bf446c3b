read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] platform.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "no port $scan_enable_port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $scan_enable
}

# swap plain flops for their scan twins
set swapped 0
set kept 0
set spares 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # Spare flops stay plain and out of the chains: they hold no state of the design, and an ECO
  # that takes one wires its D itself.
  if {[string match ${spare_prefix}* [$inst getName]]} {
    if {[string match DFF* $master_name]} {
      incr spares
    }
    continue
  }
  set twin ""
  foreach {plain scan} $scan_swap {
    if {[regexp "^${plain}(x\[0-9\]+_.*)" $master_name -> tail]} {
      set twin $scan$tail
      break
    }
  }
  if {$twin eq ""} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $term] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable

  # scan input follows D until the chains are stitched after placement
  [$inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops swapped, $kept kept plain, $spares spare flops left out"

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
