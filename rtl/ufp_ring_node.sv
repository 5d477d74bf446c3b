module ufp_ring_node
  import ufp_pkg::*;
#(
  parameter logic [7:0] RING_BASE = 8'h30
) (
  input  logic                      clk,
  input  logic                      reset,

  // ring
  input  logic                      ring_in_valid,
  input  logic [1:0]                ring_in_kind,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic [1:0]                ring_out_kind,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  // configuration to the core side
  output logic [5:0]                cfg_held_window,
  output logic [31:0]               cfg_held_idle_timeout,
  output logic [REGIONS-1:0]        cfg_held_gate_force,
  output logic [3:0]                cfg_held_frame_policy,
  output logic                      cfg_request,
  input  logic                      cfg_ack,
  input  logic                      cfg_loaded,

  // status from the core side
  input  logic [15:0]               status_held_replays,
  input  logic [15:0]               status_held_ignored,
  input  logic [15:0]               status_held_late_errors,
  input  logic [15:0]               status_held_poisoned,
  input  logic [15:0]               status_held_framing_errors,
  input  logic                      status_request,
  output logic                      status_ack
);

  localparam logic [3:0] FRAME_POLICY_DEFAULT = RUN_LIMIT_DEFAULT;

  // register file
  logic [5:0]         window;
  logic [31:0]        idle_timeout;
  logic [REGIONS-1:0] gate_force;
  logic [3:0]         frame_policy;
  logic [15:0]        replays;
  logic [15:0]        ignored;
  logic [15:0]        late_errors;
  logic [15:0]        poisoned;
  logic [15:0]        framing_errors;

  logic [5:0]         window_next;
  logic [31:0]        idle_timeout_next;
  logic [REGIONS-1:0] gate_force_next;
  logic [3:0]         frame_policy_next;

  logic               local_reset;
  logic               answer;
  logic               write;
  logic [7:0]         offset;
  logic               write_window;
  logic               write_idle_timeout;
  logic               write_gate_force;
  logic               write_frame_policy;
  logic               config_write;
  logic [31:0]        read_value;

  logic               ack_seen;
  logic               loaded_seen;
  logic               status_request_seen;
  logic [1:0]         settle;
  logic               pending;
  logic               send;

  // The reset is asserted asynchronously, so flops that take it straight from
  // its synchronizer can take it one edge apart. Only cfg_request and
  // ring_out_valid do, each alone. The rest take a registered copy, which
  // every one of them sees at the same edge, and the register file takes a
  // write over it, so that an access in the first cycle after the reset is
  // taken normally.
  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // request decode
  assign answer = ring_in_valid && !ring_in_kind[1] && ring_in_addr[15:8] == RING_BASE;
  assign write = answer && ring_in_kind == RING_WRITE_REQUEST;
  assign offset = {ring_in_addr[7:2], 2'b00};

  assign write_window = write && offset == REG_WINDOW;
  assign write_idle_timeout = write && offset == REG_IDLE_TIMEOUT;
  assign write_gate_force = write && offset == REG_GATE_FORCE;
  assign write_frame_policy = write && offset == REG_FRAME_POLICY;
  assign config_write = write_window || write_idle_timeout || write_gate_force || write_frame_policy;

  assign window_next = write_window ? ring_in_data[5:0] : local_reset ? WINDOW_DEFAULT : window;
  assign idle_timeout_next = write_idle_timeout ? ring_in_data : local_reset ? IDLE_TIMEOUT_DEFAULT : idle_timeout;
  assign gate_force_next = write_gate_force ? ring_in_data[REGIONS-1:0] : local_reset ? '0 : gate_force;
  assign frame_policy_next = write_frame_policy ? ring_in_data[3:0] : local_reset ? FRAME_POLICY_DEFAULT : frame_policy;

  always_ff @(posedge clk) begin
    window <= window_next;
    idle_timeout <= idle_timeout_next;
    gate_force <= gate_force_next;
    frame_policy <= frame_policy_next;
  end

  // register value after any write
  always_comb begin
    case (offset)
      REG_IDENT:          read_value = IDENT_VALUE;
      REG_WINDOW:         read_value = 32'(window_next);
      REG_IDLE_TIMEOUT:   read_value = idle_timeout_next;
      REG_GATE_FORCE:     read_value = 32'(gate_force_next);
      REG_FRAME_POLICY:   read_value = 32'(frame_policy_next);
      REG_REPLAYS:        read_value = 32'(replays);
      REG_IGNORED:        read_value = 32'(ignored);
      REG_LATE_ERRORS:    read_value = 32'(late_errors);
      REG_POISONED:       read_value = 32'(poisoned);
      REG_FRAMING_ERRORS: read_value = 32'(framing_errors);
      default:            read_value = '0;
    endcase
  end

  // ring output, fields passed on whether valid or not
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_kind <= answer ? {1'b1, ring_in_kind[0]} : ring_in_kind;
    ring_out_addr <= ring_in_addr;
    ring_out_data <= answer ? read_value : ring_in_data;
  end

  // crossings from the core side
  ufp_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .reset (local_reset),
    .d     ({cfg_ack, cfg_loaded, status_request}),
    .q     ({ack_seen, loaded_seen, status_request_seen})
  );

  // synchronizer outputs are valid from settle[1]
  always_ff @(posedge clk) begin
    if (local_reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // configuration handshake
  // A write while a handshake is open waits in pending for the next one. The
  // whole set is also sent while the core side has not loaded a copy since
  // its reset.
  assign send = settle[1] && cfg_request == ack_seen && (pending || !loaded_seen);

  always_ff @(posedge clk) begin
    pending <= (pending && !send && !local_reset) || config_write;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_request <= 1'b0;
    end else if (send) begin
      cfg_request <= !cfg_request;
    end
  end

  // The held copy has no reset. A ring reset can land in the core_clk cycle
  // that captures it, so it changes only at a send, which waits for the
  // acknowledgment of the one before. The core can then only take a whole set
  // that was sent.
  always_ff @(posedge clk) begin
    if (send && !local_reset) begin
      cfg_held_window <= window;
      cfg_held_idle_timeout <= idle_timeout;
      cfg_held_gate_force <= gate_force;
      cfg_held_frame_policy <= frame_policy;
    end
  end

  // status copies
  always_ff @(posedge clk) begin
    if (local_reset) begin
      status_ack <= 1'b0;
      replays <= '0;
      ignored <= '0;
      late_errors <= '0;
      poisoned <= '0;
      framing_errors <= '0;
    end else if (status_request_seen != status_ack) begin
      status_ack <= status_request_seen;
      replays <= status_held_replays;
      ignored <= status_held_ignored;
      late_errors <= status_held_late_errors;
      poisoned <= status_held_poisoned;
      framing_errors <= status_held_framing_errors;
    end
  end

  // assertions
  held_stable_while_open: assert property (@(posedge clk) disable iff (reset)
    cfg_request != ack_seen |=> $stable(cfg_held_window) && $stable(cfg_held_idle_timeout)
      && $stable(cfg_held_gate_force) && $stable(cfg_held_frame_policy));

endmodule
