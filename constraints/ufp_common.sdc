source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# mem_clk
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they take a wider derate, whichever masters a configuration uses.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port delays count from the mean clock arrival at the registers
foreach clock {core_clk mem_clk ring_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# core_clk: phy
set budget [expr {0.45 * $core_period}]
set_input_delay {*}$outside(core_clk) -max $budget [get_ports phy_ready]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports phy_ready]
set_output_delay {*}$outside(core_clk) -max $budget [get_ports {phy_data* phy_valid phy_last}]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports {phy_data* phy_valid phy_last}]

# core_clk: rsp, crd, ack
set budget [expr {0.40 * $core_period}]
set west_inputs [get_ports {rsp_header* rsp_valid crd_count* crd_valid ack_valid ack_count* ack_replay ack_seq*}]
set_input_delay {*}$outside(core_clk) -max $budget $west_inputs
set_input_delay {*}$outside(core_clk) -min 0 $west_inputs
set_output_delay {*}$outside(core_clk) -max $budget [get_ports {rsp_ready crd_ready}]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports {rsp_ready crd_ready}]

# core_clk: scan enable, timed only where the flow leaves it free
set_input_delay {*}$outside(core_clk) -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports scan_en]

# mem_clk: rd, err
set budget [expr {0.50 * $mem_period}]
set north_inputs [get_ports {rd_data* rd_tag* rd_last rd_valid err_valid err_tag*}]
set_input_delay {*}$outside(mem_clk) -max $budget $north_inputs
set_input_delay {*}$outside(mem_clk) -min 0 $north_inputs
set_output_delay {*}$outside(mem_clk) -max $budget [get_ports rd_ready]
set_output_delay {*}$outside(mem_clk) -min 0 [get_ports rd_ready]

# ring_clk: ring
set budget [expr {0.40 * $ring_period}]
set_input_delay {*}$outside(ring_clk) -max $budget [get_ports ring_in_*]
set_input_delay {*}$outside(ring_clk) -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside(ring_clk) -max $budget [get_ports ring_out_*]
set_output_delay {*}$outside(ring_clk) -min 0 [get_ports ring_out_*]

# scan chains
# A chain stays in one clock domain, so each scan port takes the clock of the register at its end of
# the chain. The ports of a chain that is not stitched yet reach no register and stay on core_clk.
proc chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      foreach clock [get_property $clock_pin clocks] {
        return [get_name $clock]
      }
    }
  }
  return core_clk
}
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [chain_clock $port]
  set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside($clock) -max $budget $port
    set_input_delay {*}$outside($clock) -min 0 $port
  } else {
    set_output_delay {*}$outside($clock) -max $budget $port
    set_output_delay {*}$outside($clock) -min 0 $port
  }
}

# resets
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mem_clk [get_ports mem_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The reset pins are asynchronous inputs into the reset synchronizers. The bound keeps the clear
# within one core_clk cycle of the pin, wherever a synchronizer stands.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n ring_rst_n}]
# an asynchronous assertion has no hold check
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n ring_rst_n}]

# crossings
# The clocks are asynchronous. Each crossing is bounded to one period of the faster clock, so that
# the bits of a Gray pointer or a held word reach their synchronizers within one capture cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
# asynchronous crossing, so hold has no meaning
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
# crossing bound as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
# asynchronous crossing, so hold has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
# crossing bound as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# asynchronous crossing, so hold has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# crossing bound as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# asynchronous crossing, so hold has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
