module ufp_credit_counter
  import ufp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   quiesce_next,

  input  logic [5:0]             crd_count,
  input  logic                   crd_valid,
  output logic                   crd_ready,

  input  logic                   crd_take,
  output logic [CREDIT_BITS-1:0] crd_owed,
  output logic                   idle
);

  localparam int COUNT_MAX = (1 << CREDIT_BITS) - 1;

  // crd_ready is a register behind an input register, so once the count is
  // seen above the limit two more returns of up to 63 can still be added
  localparam int READY_LIMIT = COUNT_MAX - 2 * 63;

  logic                 in_valid;
  logic [5:0]           in_count;
  logic                 accept;
  logic [CREDIT_BITS:0] sum;
  logic [CREDIT_BITS-1:0] owed_next;

  // input register
  assign accept = crd_valid && crd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_count <= crd_count;
    end
  end

  // count, restarted from the new return when a control flit takes it
  assign sum = (crd_take ? '0 : {1'b0, crd_owed}) + (in_valid ? (CREDIT_BITS + 1)'(in_count) : '0);
  assign owed_next = sum[CREDIT_BITS-1:0] | {CREDIT_BITS{sum[CREDIT_BITS]}};

  always_ff @(posedge clk) begin
    if (reset) begin
      crd_owed <= '0;
    end else begin
      crd_owed <= owed_next;
    end
  end

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      crd_ready <= 1'b0;
    end else begin
      crd_ready <= !quiesce_next && owed_next <= CREDIT_BITS'(READY_LIMIT);
    end
  end
  // verilator lint_on SYNCASYNCNET

  assign idle = !in_valid && crd_owed == '0;

  // assertions
  count_no_wrap: assert property (@(posedge clk) disable iff (reset)
    !sum[CREDIT_BITS]);

  no_transfer_quiesced: assert property (@(posedge clk) disable iff (reset)
    !reset && !$past(reset) && $past(quiesce_next) |-> !accept);

endmodule
