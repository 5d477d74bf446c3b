module ufp_assembler
  import ufp_pkg::*;
#(
  localparam int BODY_BITS = HEADERS_MAX * HEADER_BITS
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              advance,

  output logic                              read_beat,
  input  logic [BEAT_BITS-1:0]              beat_data,

  input  logic [3:0]                        hdr_count,
  input  logic [BODY_BITS-1:0]              hdr_head,
  output logic [3:0]                        hdr_pop,
  output logic                              hdr_promised,
  input  logic [CREDIT_BITS-1:0]            crd_owed,
  output logic                              crd_take,

  input  logic                              hold_new,
  input  logic                              window_full,

  input  logic [3:0]                        run_ready,
  input  logic                              close_ready,
  input  logic [SEQ_BITS-1:0]               close_seq,
  input  logic                              run_filler,
  output logic                              run_open,
  output logic [3:0]                        run_length,
  output logic [SEQ_BITS-1:0]               run_seq,
  output logic                              close_issue,
  output logic                              flit_read,

  output logic                              asm_valid,
  output logic [BEAT_BITS-1:0]              asm_data,
  output logic                              asm_last,
  output logic                              asm_control,
  output logic                              asm_closes,
  output logic [3:0]                        asm_data_left,
  output logic                              asm_flit_issued,
  output logic                              asm_idle
);

  typedef struct packed {
    logic                valid;
    logic                last;
    logic                control;
    logic                filler;
    logic [3:0]          count;
    logic [3:0]          headers;
    logic                credits;
    logic                closes;
    logic [SEQ_BITS-1:0] seq;
  } beat_token_t;

  // issue stage
  logic                in_flit;
  beat_token_t         flit_token;
  logic [3:0]          run_left;
  logic [SEQ_BITS-1:0] flit_seq;
  logic [3:0]          headers_reserved;
  logic                credit_pending;

  logic [3:0]          headers_free;
  logic                credits_due;
  logic [3:0]          new_headers;
  logic                may_start;
  logic                start_data;
  logic                start_control;
  logic                control_wanted;
  beat_token_t         issue_token;
  logic                first_half_dropped;
  logic                control_end;

  // beat pipeline tokens
  beat_token_t         token_m;
  beat_token_t         token_i;
  logic                a_valid;
  logic                a_last;
  logic                a_control;
  logic                a_closes;
  logic [3:0]          a_count;

  logic                headers_pending;
  logic                headers_issued;
  logic                build_control_end;
  logic [BODY_BITS-1:0] body_mask;
  logic [BODY_BITS-1:0] control_body;
  logic [BEAT_BITS-1:0] control_beat_zero;
  logic [BEAT_BITS-1:0] control_beat_one;

  // what the next control flit could carry
  assign headers_free = hdr_count - headers_reserved;
  assign credits_due = (crd_owed != '0) & ~credit_pending;

  always_comb begin
    if (credits_due) begin
      new_headers = (headers_free > 4'(HEADERS_MAX - 1)) ? 4'(HEADERS_MAX - 1) : headers_free;
    end else begin
      new_headers = (headers_free > 4'(HEADERS_MAX)) ? 4'(HEADERS_MAX) : headers_free;
    end
  end

  // flit choice at a flit boundary
  assign may_start = ~in_flit & ~hold_new & ~window_full;
  assign start_data = may_start & (run_left != 4'd0);
  assign control_wanted = (hdr_count != headers_reserved) | credits_due | (run_ready != 4'd0) | close_ready;
  assign start_control = may_start & (run_left == 4'd0) & control_wanted;

  always_comb begin
    issue_token = '0;
    if (in_flit) begin
      issue_token = flit_token;
      issue_token.last = 1'b1;
      issue_token.filler = ~flit_token.control & run_filler;
    end else if (start_control) begin
      issue_token.valid = 1'b1;
      issue_token.control = 1'b1;
      issue_token.count = run_ready;
      issue_token.headers = new_headers;
      issue_token.credits = credits_due;
      issue_token.closes = close_ready;
      issue_token.seq = close_ready ? close_seq : '0;
    end else if (start_data) begin
      issue_token.valid = 1'b1;
      issue_token.filler = run_filler;
      issue_token.count = run_left;
    end
  end

  assign read_beat = advance & ~run_filler & (in_flit ? ~flit_token.control : start_data);
  assign flit_read = advance & in_flit & ~flit_token.control;
  assign run_open = advance & start_control;
  assign run_length = run_ready;
  assign run_seq = flit_seq;
  assign close_issue = advance & start_control & close_ready;
  assign asm_flit_issued = advance & (start_control | start_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flit <= 1'b0;
      flit_token <= '0;
    end else if (advance) begin
      in_flit <= start_control | start_data;
      if (start_control | start_data) begin
        flit_token <= issue_token;
      end
    end
  end

  // counts and reservations change with beat 1, whose issue depends on registers
  // only, and are in place by the next flit boundary
  assign control_end = advance & in_flit & flit_token.control;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_left <= 4'd0;
    end else if (control_end) begin
      run_left <= flit_token.count;
    end else if (advance & start_data) begin
      run_left <= run_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_seq <= '0;
    end else if (advance & in_flit) begin
      flit_seq <= flit_seq + 1'b1;
    end
  end

  // headers and credits promised to control flits not yet built
  always_ff @(posedge clk) begin
    if (reset) begin
      headers_reserved <= 4'd0;
    end else begin
      headers_reserved <= headers_reserved + (control_end ? flit_token.headers : 4'd0) - hdr_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pending <= 1'b0;
    end else if (control_end & flit_token.credits) begin
      credit_pending <= 1'b1;
    end else if (crd_take) begin
      credit_pending <= 1'b0;
    end
  end

  // a memory reset between the two reads of a data flit leaves beat 1 unread, so
  // beat 0, which is in M by then, becomes a filler too and the flit leaves as zeros
  assign first_half_dropped = in_flit & ~flit_token.control & run_filler;

  // M and I carry tokens only, their data is in the ingress
  always_ff @(posedge clk) begin
    if (reset) begin
      token_m <= '0;
      token_i <= '0;
      a_valid <= 1'b0;
      a_last <= 1'b0;
      a_control <= 1'b0;
      a_closes <= 1'b0;
      a_count <= 4'd0;
    end else if (advance) begin
      token_m <= issue_token;
      token_i <= token_m;
      token_i.filler <= token_m.filler | first_half_dropped;
      a_valid <= token_i.valid;
      a_last <= token_i.last;
      a_control <= token_i.control;
      a_closes <= token_i.closes;
      a_count <= token_i.count;
    end
  end

  // control beats are built on their way into A
  always_comb begin
    for (int k = 0; k < HEADERS_MAX; k++) begin
      body_mask[k*HEADER_BITS +: HEADER_BITS] = {HEADER_BITS{token_i.headers > 4'(k)}};
    end
  end

  always_comb begin
    control_body = hdr_head & body_mask;
    if (token_i.credits) begin
      control_body[CREDIT_SLOT*SLOT_BITS +: CREDIT_BITS] = crd_owed;
    end
  end

  assign control_beat_zero = control_body[BEAT_BITS-1:0];

  always_comb begin
    control_beat_one = '0;
    control_beat_one[LINK_LSB-1:0] = control_body[BODY_BITS-1:BEAT_BITS];
    control_beat_one[LINK_RUN_LSB +: 4] = token_i.count;
    control_beat_one[LINK_HEADERS_LSB +: 4] = token_i.headers;
    control_beat_one[LINK_TEMPLATE_BIT] = token_i.credits;
    control_beat_one[LINK_CLOSE_BIT] = token_i.closes;
    control_beat_one[LINK_SEQ_LSB +: SEQ_BITS] = token_i.seq;
  end

  // Refill reads stop at nine headers while one control flit that takes headers
  // is issued and not yet popped, and go on to ten once the next such flit is
  // chosen behind it. Filled earlier, both refill entries go to that next flit,
  // and the boundary after it waits for the pop.
  assign headers_pending = headers_reserved != 4'd0;
  assign headers_issued = in_flit & flit_token.control & (flit_token.headers != 4'd0);
  assign hdr_promised = (headers_pending & headers_issued)
      | ((headers_pending | headers_issued) & (hdr_count <= 4'(HEADERS_MAX)));

  assign build_control_end = advance & token_i.valid & token_i.control & token_i.last;
  assign hdr_pop = build_control_end ? token_i.headers : 4'd0;
  assign crd_take = build_control_end & token_i.credits;

  always_ff @(posedge clk) begin
    if (advance & token_i.valid) begin
      if (token_i.control) begin
        asm_data <= token_i.last ? control_beat_one : control_beat_zero;
      end else if (token_i.filler) begin
        asm_data <= '0;
      end else begin
        asm_data <= beat_data;
      end
    end
  end

  // stage A
  assign asm_valid = a_valid;
  assign asm_last = a_last;
  assign asm_control = a_control;
  assign asm_closes = a_control & a_closes;
  assign asm_data_left = a_control ? 4'd0 : a_count;
  assign asm_idle = ~in_flit & ~token_m.valid & ~token_i.valid & ~a_valid;

  // assertions
  // sampled on advancing edges only, so that the delay counts advancing cycles
  first_beat_three_advances: assert property (@(posedge clk iff advance) disable iff (reset)
    !reset && !$past(reset) && !$past(reset, 2) && !$past(reset, 3) && $past(read_beat && !in_flit, 3) |->
      asm_valid && !asm_control && !asm_last && (asm_data == $past(beat_data) || $past(run_filler, 2)));

  close_only_when_ready: assert property (@(posedge clk) disable iff (reset)
    close_issue |-> close_ready);

  headers_held_for_reservations: assert property (@(posedge clk) disable iff (reset)
    headers_reserved <= hdr_count);

  one_credit_flit_pending: assert property (@(posedge clk) disable iff (reset)
    !(control_end && flit_token.credits && crd_take));

  second_beat_follows: assert property (@(posedge clk) disable iff (reset)
    advance && in_flit |-> issue_token.valid);

  dropped_half_in_m: assert property (@(posedge clk) disable iff (reset)
    first_half_dropped |-> token_m.valid && !token_m.control && !token_m.last);

endmodule
