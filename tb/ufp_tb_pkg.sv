`timescale 1ns / 1ps

package ufp_tb_pkg;

  typedef bit [511:0] flit_t;

  // core_clk period without +period_ns
  localparam real BASE_CORE_PERIOD = 0.94118;

  // mem_clk period over core_clk period at both speed grades
  localparam real MEM_CLOCK_RATIO = 1.328125;

  // flit format
  localparam int FLIT_BITS = 512;
  localparam int SLOT_BITS = 28;
  localparam int SLOTS = 16;
  localparam int HEADER_BITS = 56;
  localparam int LINK_LSB = 448;
  localparam int CRC_LSB = 476;
  localparam int CREDIT_LSB = 392;
  localparam int RUN_MAX = 8;
  localparam int MARKERS = 9;
  localparam int REPLAY_SLOTS = 256;

  // frame crc
  localparam bit [35:0] CRC_POLY = 36'hE00000003;
  localparam bit [35:0] CRC_INIT = '1;

  // register ring
  localparam bit [7:0] RING_BASE = 8'h30;
  localparam bit [1:0] READ_REQUEST = 2'd0;
  localparam bit [1:0] WRITE_REQUEST = 2'd1;
  localparam bit [1:0] READ_RESPONSE = 2'd2;
  localparam bit [1:0] WRITE_RESPONSE = 2'd3;
  localparam bit [7:0] REG_IDENT = 8'h00;
  localparam bit [7:0] REG_WINDOW = 8'h04;
  localparam bit [7:0] REG_IDLE_TIMEOUT = 8'h08;
  localparam bit [7:0] REG_GATE_FORCE = 8'h0C;
  localparam bit [7:0] REG_FRAME_POLICY = 8'h10;
  localparam bit [7:0] REG_REPLAYS = 8'h20;
  localparam bit [7:0] REG_IGNORED = 8'h24;
  localparam bit [7:0] REG_LATE_ERRORS = 8'h28;
  localparam bit [7:0] REG_POISONED = 8'h2C;
  localparam bit [7:0] REG_FRAMING_ERRORS = 8'h30;
  localparam bit [31:0] IDENT_VALUE = 32'h0055_4650;
  localparam bit [31:0] WINDOW_RESET = 32'd42;
  localparam bit [31:0] IDLE_TIMEOUT_RESET = 32'h1010_1010;
  localparam bit [31:0] GATE_FORCE_RESET = 32'd0;
  localparam bit [31:0] FRAME_POLICY_RESET = 32'h8;

  function automatic bit [35:0] crc_flit(bit [35:0] state, flit_t flit);
    bit feedback;
    for (int i = 0; i < FLIT_BITS; i++) begin
      feedback = flit[i] ^ state[35];
      state = {state[34:0], 1'b0};
      if (feedback) begin
        state = state ^ CRC_POLY;
      end
    end
    return state;
  endfunction

  // link field
  function automatic int link_run(flit_t flit);
    return int'(flit[LINK_LSB+:4]);
  endfunction

  function automatic int link_bad(flit_t flit);
    return int'(flit[LINK_LSB+4+:8]);
  endfunction

  function automatic int link_headers(flit_t flit);
    return int'(flit[LINK_LSB+12+:4]);
  endfunction

  function automatic bit link_template(flit_t flit);
    return flit[LINK_LSB+16];
  endfunction

  function automatic bit link_replay(flit_t flit);
    return flit[LINK_LSB+17];
  endfunction

  function automatic bit link_close(flit_t flit);
    return flit[LINK_LSB+18];
  endfunction

  function automatic int link_seq(flit_t flit);
    return int'(flit[LINK_LSB+19+:8]);
  endfunction

  function automatic bit [35:0] link_crc(flit_t flit);
    return flit[CRC_LSB+:36];
  endfunction

  function automatic flit_t without_crc(flit_t flit);
    flit[CRC_LSB+:36] = '0;
    return flit;
  endfunction

  function automatic bit [55:0] header_of(flit_t flit, int index);
    return flit[HEADER_BITS*index+:HEADER_BITS];
  endfunction

  function automatic int credit_of(flit_t flit);
    return int'(flit[CREDIT_LSB+:12]);
  endfunction

  function automatic flit_t make_marker(int seq, int run);
    flit_t flit = '0;
    flit[LINK_LSB+:4] = 4'(run);
    flit[LINK_LSB+17] = 1'b1;
    flit[LINK_LSB+19+:8] = 8'(seq);
    flit[CRC_LSB+:36] = crc_flit(CRC_INIT, flit);
    return flit;
  endfunction

  function automatic bit is_marker(flit_t flit);
    if (flit[LINK_LSB-1:0] != '0) return 0;
    if (flit[LINK_LSB+4+:13] != '0) return 0;
    if (!link_replay(flit) || link_close(flit) || flit[LINK_LSB+27]) return 0;
    if (link_run(flit) > RUN_MAX) return 0;
    return link_crc(flit) == crc_flit(CRC_INIT, without_crc(flit));
  endfunction

  // format rules of a control flit; empty when it keeps them
  function automatic string control_problem(flit_t flit);
    int count;
    int capacity;
    bit [27:0] slot;
    count = link_headers(flit);
    capacity = link_template(flit) ? 7 : 8;
    if (flit[LINK_LSB+27]) return "link bit 27 not zero";
    if (!link_close(flit) && link_bad(flit) != 0) return "bad bits without close";
    if (!link_close(flit) && link_seq(flit) != 0) return "seq without close";
    if (link_run(flit) > RUN_MAX) return $sformatf("run %0d above 8", link_run(flit));
    if (count > capacity) return $sformatf("%0d headers in template %0d", count, link_template(flit));
    for (int index = 2 * count; index < SLOTS; index++) begin
      slot = flit[SLOT_BITS*index+:SLOT_BITS];
      if (link_template(flit) && index == 14) begin
        if (slot[27:12] != '0) return "credit slot bits 27:12 not zero";
      end else if (slot != '0) begin
        return $sformatf("unused slot %0d not zero", index);
      end
    end
    return "";
  endfunction

  function automatic int run_limit_of(bit [31:0] policy);
    if (policy[3:0] == 0 || policy[3:0] > RUN_MAX) return RUN_MAX;
    return int'(policy[3:0]);
  endfunction

  function automatic int window_of(bit [31:0] window);
    return (window[5:0] == 0) ? 1 : int'(window[5:0]);
  endfunction

endpackage
