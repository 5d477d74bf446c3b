module ufp_config_sync
  import ufp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 status_reset,

  // configuration from the ring side
  input  logic [5:0]           cfg_held_window,
  input  logic [31:0]          cfg_held_idle_timeout,
  input  logic [REGIONS-1:0]   cfg_held_gate_force,
  input  logic [3:0]           cfg_held_frame_policy,
  input  logic                 cfg_request,
  output logic                 cfg_ack,
  output logic                 cfg_loaded,

  // configuration copies
  output logic [5:0]           cfg_window,
  output logic [8*REGIONS-1:0] cfg_timeout,
  output logic [REGIONS-1:0]   cfg_force,
  output logic [3:0]           cfg_run_limit,

  // status events
  input  logic                 ev_replay,
  input  logic                 ev_ignored,
  input  logic                 ev_late_error,
  input  logic                 ev_poisoned,
  input  logic                 ev_framing,

  // status to the ring side
  output logic [15:0]          status_held_replays,
  output logic [15:0]          status_held_ignored,
  output logic [15:0]          status_held_late_errors,
  output logic [15:0]          status_held_poisoned,
  output logic [15:0]          status_held_framing_errors,
  output logic                 status_request,
  input  logic                 status_ack
);

  function automatic logic [15:0] bump(input logic [15:0] value, input logic pulse);
    logic [15:0] result;
    result = value;
    if (pulse && value != '1) begin
      result = value + 1'b1;
    end
    return result;
  endfunction

  logic       local_reset;
  logic       request_seen;
  logic       status_ack_seen;
  logic [2:0] settle;
  logic       capture;
  logic       status_send;

  logic [4:0]  events;
  logic [15:0] replays;
  logic [15:0] ignored;
  logic [15:0] late_errors;
  logic [15:0] poisoned;
  logic [15:0] framing_errors;

  // The core reset is asserted asynchronously, so two flops that take it
  // straight from its synchronizer can take it one edge apart. The counters,
  // configuration copies, acknowledgment synchronizer and settle take a
  // registered copy instead, all on the same edge, so that no status send can
  // carry counters cleared in part or follow a cleared acknowledgment.
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  ufp_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .reset (local_reset),
    .d     ({cfg_request, status_ack}),
    .q     ({request_seen, status_ack_seen})
  );

  // synchronizer outputs are valid from settle[1]
  always_ff @(posedge clk) begin
    if (local_reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // configuration handshake
  // The first request level seen after a reset is acknowledged without a
  // capture, because the ring side may be changing its held copy while the
  // acknowledgment is in reset. The ring side sends the whole set again while
  // cfg_loaded is low.
  assign capture = settle[2] && request_seen != cfg_ack;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      cfg_ack <= 1'b0;
    end else if (settle[1]) begin
      cfg_ack <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      cfg_loaded <= 1'b0;
    end else if (capture) begin
      cfg_loaded <= 1'b1;
    end
  end

  // configuration copies
  // a window of 0 acts as 1, and a run limit of 0 or above 8 as 8
  always_ff @(posedge clk) begin
    if (local_reset) begin
      cfg_window <= WINDOW_DEFAULT;
      cfg_timeout <= IDLE_TIMEOUT_DEFAULT;
      cfg_force <= '0;
      cfg_run_limit <= RUN_LIMIT_DEFAULT;
    end else if (capture) begin
      cfg_window <= (cfg_held_window == '0) ? 6'd1 : cfg_held_window;
      cfg_timeout <= cfg_held_idle_timeout;
      cfg_force <= cfg_held_gate_force;
      if (cfg_held_frame_policy[3:0] == '0 || cfg_held_frame_policy[3:0] > 4'(RUN_MAX)) begin
        cfg_run_limit <= 4'(RUN_MAX);
      end else begin
        cfg_run_limit <= cfg_held_frame_policy[3:0];
      end
    end
  end

  // status counters
  // the event pulses come from across the die, so they are registered first
  always_ff @(posedge clk) begin
    if (local_reset) begin
      events <= '0;
    end else begin
      events <= {ev_framing, ev_poisoned, ev_late_error, ev_ignored, ev_replay};
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      replays <= '0;
      ignored <= '0;
      late_errors <= '0;
      poisoned <= '0;
      framing_errors <= '0;
    end else begin
      replays <= bump(replays, events[0]);
      ignored <= bump(ignored, events[1]);
      late_errors <= bump(late_errors, events[2]);
      poisoned <= bump(poisoned, events[3]);
      framing_errors <= bump(framing_errors, events[4]);
    end
  end

  // status handshake, a new copy as soon as the last one is taken
  // The request toggle is cleared by the ring's reset and the held copy by
  // none, so a core reset changes neither while the ring may be capturing.
  // No copy is sent during a reset, and the first one after it carries the
  // cleared counts.
  assign status_send = settle[1] && !local_reset && !status_reset && status_request == status_ack_seen;

  always_ff @(posedge clk) begin
    if (status_reset) begin
      status_request <= 1'b0;
    end else if (status_send) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_held_replays <= replays;
      status_held_ignored <= ignored;
      status_held_late_errors <= late_errors;
      status_held_poisoned <= poisoned;
      status_held_framing_errors <= framing_errors;
    end
  end

  // assertions
  window_nonzero: assert property (@(posedge clk) disable iff (reset)
    cfg_window != '0);

  run_limit_range: assert property (@(posedge clk) disable iff (reset)
    cfg_run_limit != '0 && cfg_run_limit <= 4'(RUN_MAX));

endmodule
