module ufp_gate_control
  import ufp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [REGIONS-1:0]   idle,
  input  logic [REGIONS-1:0]   wake,
  input  logic [8*REGIONS-1:0] cfg_timeout,
  input  logic [REGIONS-1:0]   cfg_force,

  output logic [REGIONS-1:0]   enable,
  output logic                 assembly_running,
  output logic [REGIONS-1:0]   quiesce,
  output logic [REGIONS-1:0]   quiesce_next
);

  // A region that a wake restarts runs with quiesce low for at least this many
  // idle cycles, so that its readies are high for two cycles at any timeout.
  localparam logic [7:0] IDLE_MIN = 8'd2;

  logic [7:0]         idle_cycles [REGIONS];
  logic [REGIONS-1:0] busy;
  logic [REGIONS-1:0] expired;

  // A region goes from running to quiesced (ready outputs low, clock still on)
  // to stopped. Anything that keeps it busy returns it to running, and the
  // enable rises at the next edge. The region's ready registers load from
  // quiesce_next, so they fall at the same edge as quiesce rises.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      busy[r] = !idle[r] || wake[r] || cfg_force[r];
      expired[r] = idle_cycles[r] >= cfg_timeout[8*r +: 8] && idle_cycles[r] >= IDLE_MIN;
      quiesce_next[r] = !busy[r] && (quiesce[r] || expired[r]);
    end
  end

  // idle counters
  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (reset || busy[r]) begin
        idle_cycles[r] <= '0;
      end else if (idle_cycles[r] != '1) begin
        idle_cycles[r] <= idle_cycles[r] + 1'b1;
      end
    end
  end

  // enable flops, one beside each gate
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= '1;
      quiesce <= '0;
    end else begin
      enable <= busy | ~quiesce;
      quiesce <= quiesce_next;
    end
  end

  // A copy of the assembly enable serves the logic that must know whether
  // that clock ticks this cycle, so that the enable flop drives only its
  // gate and can stand beside it.
  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_running <= 1'b1;
    end else begin
      assembly_running <= busy[REGION_ASSEMBLY] | ~quiesce[REGION_ASSEMBLY];
    end
  end

  // assertions
  for (genvar r = 0; r < REGIONS; r++) begin : g_check
    quiesce_before_stop: assert property (@(posedge clk) disable iff (reset)
      !reset && !$past(reset) && $fell(enable[r]) |-> $past(quiesce[r]) && quiesce[r]);

    stopped_quiesced: assert property (@(posedge clk) disable iff (reset)
      !enable[r] |-> quiesce[r]);

    forced_running: assert property (@(posedge clk) disable iff (reset)
      !reset && !$past(reset) && $past(cfg_force[r]) |-> enable[r] && !quiesce[r]);
  end

endmodule
