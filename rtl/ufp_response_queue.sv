module ufp_response_queue
  import ufp_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                quiesce_next,

  input  logic [HEADER_BITS-1:0]              rsp_header,
  input  logic                                rsp_valid,
  output logic                                rsp_ready,

  input  logic [3:0]                          hdr_pop,
  input  logic                                hdr_promised,
  output logic [3:0]                          hdr_count,
  output logic [HEADERS_MAX*HEADER_BITS-1:0]  hdr_head,
  output logic                                idle
);

  localparam int RAM_DEPTH = 64;
  localparam int REFILL_ENTRIES = 2;
  localparam int SLOTS = HEADERS_MAX + REFILL_ENTRIES;

  // The macros have one port, so a waiting header and a refill read share it.
  // The read goes first when the prefetch buffer can take it, unless the last
  // access was a read. That gives one header every two cycles each way and
  // never puts a refill read off twice running, so the header for the next
  // flit boundary is read within the two cycles of a flit. The decisions read
  // registers only, never hdr_pop, to keep the macro pins off the assembler's
  // timing.
  function automatic logic bypass_room(
    input logic [3:0] fill,
    input logic [6:0] stored,
    input logic       reading
  );
    return stored == '0 && !reading && fill < 4'(HEADERS_MAX);
  endfunction

  // Once the eight head entries are full, a read can only land in the refill
  // entries behind them, which never drive the head. Those reads go on only
  // while the assembler gives hdr_promised, so that the refill is under way
  // while a pop is pending.
  function automatic logic refill_room(
    input logic [3:0] fill,
    input logic [6:0] stored,
    input logic       reading,
    input logic       promised
  );
    logic [3:0] limit;
    limit = promised ? 4'(SLOTS) : 4'(HEADERS_MAX);
    return stored != '0 && fill + 4'(reading) < limit;
  endfunction

  function automatic logic write_turn(
    input logic [3:0] fill,
    input logic [6:0] stored,
    input logic       reading,
    input logic       promised
  );
    logic room;
    room = !bypass_room(fill, stored, reading) && stored < 7'(RAM_DEPTH);
    return room && (!refill_room(fill, stored, reading, promised) || reading);
  endfunction

  // input register
  logic                   in_valid;
  logic [HEADER_BITS-1:0] in_header;

  // prefetch buffer, oldest header in entry 0, refill entries from HEADERS_MAX on
  logic [SLOTS-1:0][HEADER_BITS-1:0]         entry;
  logic [3:0]                                count;
  logic [2*HEADERS_MAX-1:0][HEADER_BITS-1:0] extended;
  logic [2*HEADERS_MAX-1:0][HEADER_BITS-1:0] shifted;
  logic [SLOTS-1:0][HEADER_BITS-1:0]         entry_next;
  logic [3:0]                                count_next;

  // macro queue
  logic [5:0]             write_pointer;
  logic [5:0]             read_pointer;
  logic [6:0]             stored;
  logic [6:0]             stored_next;
  logic                   reading;
  logic [HEADER_BITS-1:0] ram_header;

  logic                   bypass;
  logic                   ram_write;
  logic                   ram_read;
  logic                   accept;
  logic                   in_leaves;
  logic                   in_valid_next;
  logic                   push;
  logic [HEADER_BITS-1:0] push_header;
  logic                   leaves_next;
  logic                   ready_next;

  assign bypass = in_valid && bypass_room(count, stored, reading);
  assign ram_write = in_valid && write_turn(count, stored, reading, hdr_promised);
  assign ram_read = refill_room(count, stored, reading, hdr_promised) && !ram_write;
  assign accept = rsp_valid && rsp_ready;
  assign in_leaves = bypass || ram_write;
  assign in_valid_next = accept || (in_valid && !in_leaves);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_header <= rsp_header;
    end
  end

  // macros
  ufp_header_ram u_header_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (ram_write || ram_read),
    .write       (ram_write),
    .address     (ram_write ? write_pointer : read_pointer),
    .write_data  (in_header),
    .read_data   (ram_header)
  );

  assign stored_next = stored + 7'(ram_write) - 7'(ram_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      reading <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(ram_write);
      read_pointer <= read_pointer + 6'(ram_read);
      stored <= stored_next;
      reading <= ram_read;
    end
  end

  // prefetch buffer
  assign push = bypass || reading;
  assign push_header = reading ? ram_header : in_header;

  always_comb begin
    extended = '0;
    for (int i = 0; i < SLOTS; i++) begin
      extended[i] = entry[i];
      if (push && count == 4'(i)) begin
        extended[i] = push_header;
      end
    end
  end

  // shift out the popped headers, one stage for each bit of hdr_pop
  always_comb begin
    shifted = extended;
    for (int s = 0; s < 4; s++) begin
      if (hdr_pop[s]) begin
        shifted = shifted >> ((1 << s) * HEADER_BITS);
      end
    end
    entry_next = shifted[SLOTS-1:0];
  end

  assign count_next = count - hdr_pop + 4'(push);

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // A header read now lands at the next edge, before any flit that counts it
  // builds its body, so it is counted from this cycle. Head entries from
  // hdr_count on hold stale headers.
  assign hdr_count = count + 4'(reading);
  assign hdr_head = entry[HEADERS_MAX-1:0];
  assign idle = !in_valid && count == '0 && stored == '0 && !reading;

  // ready for the next cycle if the input register is free then, or its
  // header is sure to leave then. The next cycle's hdr_promised is not known
  // yet, so a refill read is taken to be possible then.
  assign leaves_next = bypass_room(count_next, stored_next, ram_read)
      || write_turn(count_next, stored_next, ram_read, 1'b1);
  assign ready_next = !quiesce_next && (!in_valid_next || leaves_next);

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= ready_next;
    end
  end
  // verilator lint_on SYNCASYNCNET

  // assertions
  pop_within_count: assert property (@(posedge clk) disable iff (reset)
    hdr_pop <= count);

  prefetch_bound: assert property (@(posedge clk) disable iff (reset)
    count <= 4'(SLOTS));

  refill_promised: assert property (@(posedge clk) disable iff (reset)
    ram_read && count + 4'(reading) >= 4'(HEADERS_MAX) |-> hdr_promised);

  macro_bound: assert property (@(posedge clk) disable iff (reset)
    stored <= 7'(RAM_DEPTH));

  macro_pointers: assert property (@(posedge clk) disable iff (reset)
    stored[5:0] == write_pointer - read_pointer);

  macro_write_room: assert property (@(posedge clk) disable iff (reset)
    ram_write |-> stored < 7'(RAM_DEPTH));

  macro_read_filled: assert property (@(posedge clk) disable iff (reset)
    ram_read |-> stored != '0);

  input_free: assert property (@(posedge clk) disable iff (reset)
    accept |-> !in_valid || in_leaves);

  bypass_in_order: assert property (@(posedge clk) disable iff (reset)
    bypass |-> stored == '0 && !reading);

  prefetch_room: assert property (@(posedge clk) disable iff (reset)
    push |-> count < 4'(SLOTS));

  no_transfer_quiesced: assert property (@(posedge clk) disable iff (reset)
    !reset && !$past(reset) && $past(quiesce_next) |-> !accept);

endmodule
