read_db $::env(FLOW_IN)
source flow/platform.tcl

# scan outputs leave the copy, as they leave the reference
set block [ord::get_db_block]
foreach port $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      # the flow keeps port nets from repair, which only the copy gives up here
      if {[$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(FLOW_OUT)
