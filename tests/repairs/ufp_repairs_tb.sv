`timescale 1ns / 1ps

module ufp_repairs_tb;

  import ufp_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;

  // response gate bounds, counted in core_clk edges
  localparam int POP_AHEAD = 6;
  localparam int STOP_SPREAD = 8;
  localparam int WAKE_CYCLES = 4;
  localparam int WATCH_CYCLES = 200;

  // configuration reaches the core within 50 ns of the write response
  localparam realtime CONFIG_SETTLE = 100.0;

  // rd_ready low after a core reset falls, by this mem_clk edge
  localparam int READ_STOP_EDGES = 8;

  // port samples around a core reset that falls between edges
  localparam realtime SOON = 0.01;
  localparam realtime EDGE_MARGIN = 0.02;

  localparam int SOURCE_PULSE = 0;
  localparam int SOURCE_HOLD = 1;
  localparam int SOURCE_PULSE_RETRY = 2;

  localparam int HEADER = 0;
  localparam int CREDIT = 1;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mem_clk = 1'b0;
  logic mem_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  wire [255:0] phy_data;
  wire phy_valid;
  wire phy_last;
  logic phy_ready = 1'b1;
  logic [255:0] rd_data = '0;
  logic [7:0] rd_tag = '0;
  logic rd_last = 1'b0;
  logic rd_valid = 1'b0;
  wire rd_ready;
  logic [55:0] rsp_header = '0;
  logic rsp_valid = 1'b0;
  wire rsp_ready;
  logic [5:0] crd_count = '0;
  logic crd_valid = 1'b0;
  wire crd_ready;
  logic ack_valid = 1'b0;
  logic [4:0] ack_count = '0;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_kind = '0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [1:0] ring_out_kind;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  ufp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mem_clk(mem_clk),
    .mem_rst_n(mem_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .phy_last(phy_last),
    .phy_ready(phy_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_last(rd_last),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .err_valid(1'b0),
    .err_tag(8'h00),
    .rsp_header(rsp_header),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .crd_count(crd_count),
    .crd_valid(crd_valid),
    .crd_ready(crd_ready),
    .ack_valid(ack_valid),
    .ack_count(ack_count),
    .ack_replay(1'b0),
    .ack_seq(8'h00),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run control
  string which = "";
  int failures = 0;
  int failures_shown = 40;
  int checked = 0;
  int watchdog_cycles = 120000;

  realtime core_period = BASE_CORE_PERIOD;
  realtime mem_period = BASE_CORE_PERIOD * MEM_CLOCK_RATIO;
  realtime mem_phase = 0.37;

  function automatic void clock_settings();
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("mem_phase_ns=%f", value)) mem_phase = value;
    mem_period = core_period * MEM_CLOCK_RATIO;
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= failures_shown) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void check(bit good, string text);
    checked++;
    if (!good) fail(text);
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  bit [31:0] random_state = 32'h5EED_2A17;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // clocks
  // Every edge is placed at its own ideal time, rounded to the picosecond, so
  // that the rounding does not add up over the run.
  localparam realtime CORE_PHASE = 0.13;

  initial begin : core_clock
    longint half;
    clock_settings();
    half = 0;
    forever begin
      #(CORE_PHASE + half * core_period / 2.0 - $realtime);
      core_clk = half % 2 == 0;
      half++;
    end
  end

  initial begin : mem_clock
    longint half;
    clock_settings();
    half = 0;
    forever begin
      #(mem_phase + half * mem_period / 2.0 - $realtime);
      mem_clk = half % 2 == 0;
      half++;
    end
  end

  initial begin : ring_clock
    #2.9;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // reads, in accepted order, until sent
  // A read may go unsent only if it was not yet sent when a core reset fell, or
  // if a beat of it was taken at one of the first READ_STOP_EDGES mem_clk edges
  // after the fall. rd_ready must be low at the last of those edges.
  typedef struct {
    flit_t data;
    bit droppable;
  } read_t;

  read_t reads [$];
  int reads_taken = 0;
  int reads_sent = 0;
  bit read_auto = 1'b0;
  bit read_phase = 1'b0;
  bit beat_pending = 1'b0;
  bit [255:0] first_beat = '0;
  bit first_droppable = 1'b0;
  bit read_stop_open = 1'b0;
  int read_stop_edges = 0;
  int next_tag = 0;

  // link state, cleared by every core reset
  bit have_beat0 = 1'b0;
  bit [255:0] beat0 = '0;
  int data_left = 0;
  bit [35:0] crc_state = CRC_INIT;
  int link_flits = 0;
  int flits_acked = 0;
  int frame_seqs [$];
  bit [55:0] headers_expected [$];
  int credits_expected [$];
  int beats_taken = 0;
  int control_flits = 0;
  int headers_carried = 0;
  int credits_carried = 0;
  longint last_carried_cycle = 0;

  // port outputs held while phy_valid is low
  bit [255:0] hold_data = '0;
  bit hold_last = 1'b0;
  bit zero_allowed = 1'b1;
  bit prev_stalled = 1'b0;
  bit [255:0] prev_data = '0;
  bit prev_last = 1'b0;

  // core reset tracking
  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_fell = 1'b0;
  bit core_checks = 1'b0;
  bit in_reset = 1'b1;
  int core_resets = 0;

  function automatic void link_reset();
    have_beat0 = 1'b0;
    data_left = 0;
    crc_state = CRC_INIT;
    link_flits = 0;
    flits_acked = 0;
    frame_seqs.delete();
    headers_expected.delete();
    credits_expected.delete();
    zero_allowed = 1'b1;
    prev_stalled = 1'b0;
    foreach (reads[i]) reads[i].droppable = 1'b1;
    if (read_phase) first_droppable = 1'b1;
    read_stop_open = 1'b1;
    read_stop_edges = 0;
  endfunction

  always @(negedge core_rst_n) begin
    core_fell = 1'b1;
    core_low_edges = 0;
    core_resets++;
    link_reset();
  end

  // scoreboard
  function automatic void sb_data_flit(flit_t flit);
    int index;
    int skipped;
    index = 0;
    while (index < reads.size() && reads[index].data != flit) index++;
    if (index == reads.size()) begin
      fail($sformatf("data flit %0d matches no read taken and unsent", link_flits - 1));
      return;
    end
    skipped = 0;
    for (int k = 0; k < index; k++) begin
      if (!reads[k].droppable) skipped++;
    end
    check(skipped == 0, $sformatf("data flit %0d passes over %0d reads taken after the last core reset", link_flits - 1,
                                  skipped));
    repeat (index + 1) void'(reads.pop_front());
    reads_sent++;
  endfunction

  function automatic void sb_control_flit(flit_t flit);
    string problem;
    int seq;
    int count;
    int credit;
    int sum;
    int open_before;
    bit carries;
    bit [35:0] crc;
    seq = (link_flits - 1) & 255;
    control_flits++;
    problem = control_problem(flit);
    check(problem == "", $sformatf("control flit %0d: %s", seq, problem));
    check(!link_replay(flit), $sformatf("control flit %0d is a replay start flit, and no replay was asked", seq));
    crc = crc_flit(crc_state, without_crc(flit));
    check(link_crc(flit) == crc, $sformatf("control flit %0d: crc %09h, expected %09h", seq, link_crc(flit), crc));
    crc_state = CRC_INIT;

    // frames
    open_before = frame_seqs.size();
    if (link_close(flit)) begin
      if (frame_seqs.size() == 0) begin
        fail($sformatf("control flit %0d closes frame %0d with none open", seq, link_seq(flit)));
      end else begin
        check(link_seq(flit) == frame_seqs[0], $sformatf("control flit %0d closes frame %0d, oldest open is %0d", seq,
                                                         link_seq(flit), frame_seqs[0]));
        void'(frame_seqs.pop_front());
      end
    end
    check(link_run(flit) == 0 || open_before < 8, $sformatf("control flit %0d opens a run with eight frames open", seq));
    if (link_run(flit) > 0) frame_seqs.push_back(seq);
    data_left = link_run(flit);

    // headers, in accepted order
    count = link_headers(flit);
    for (int k = 0; k < count && k < 8; k++) begin
      if (headers_expected.size() == 0) begin
        fail($sformatf("control flit %0d carries header %014h, never taken", seq, header_of(flit, k)));
        break;
      end
      check(header_of(flit, k) == headers_expected[0], $sformatf("control flit %0d header %0d is %014h, expected %014h",
                                                                 seq, k, header_of(flit, k), headers_expected[0]));
      void'(headers_expected.pop_front());
      headers_carried++;
    end

    // credits, the sum of whole returns
    if (link_template(flit)) begin
      credit = credit_of(flit);
      sum = 0;
      while (sum < credit && credits_expected.size() > 0) begin
        sum += credits_expected.pop_front();
        credits_carried++;
      end
      check(credit > 0 && sum == credit, $sformatf("control flit %0d returns %0d credits, whole returns give %0d", seq,
                                                   credit, sum));
    end

    carries = count > 0 || link_template(flit);
    check(carries || link_run(flit) > 0 || link_close(flit), $sformatf("control flit %0d carries nothing", seq));
    if (carries) last_carried_cycle = core_cycle;
  endfunction

  function automatic void sb_beat(bit [255:0] data, bit last);
    beats_taken++;
    check(last == have_beat0, $sformatf("phy_last %0b on the %s beat of a flit", last, have_beat0 ? "second" : "first"));
    if (!last) begin
      beat0 = data;
      have_beat0 = 1'b1;
      return;
    end
    if (!have_beat0) return;
    have_beat0 = 1'b0;
    link_flits++;
    if (data_left > 0) begin
      data_left--;
      crc_state = crc_flit(crc_state, {data, beat0});
      sb_data_flit({data, beat0});
    end else begin
      sb_control_flit({data, beat0});
    end
  endfunction

  // phy_data and phy_last while phy_valid is low: the last beat taken, or zero after a core reset
  function automatic void check_held(string when);
    bit same;
    bit zero;
    same = phy_data === hold_data && phy_last === hold_last;
    zero = phy_data === '0 && phy_last === 1'b0;
    check(same || (zero_allowed && zero), $sformatf("phy_data or phy_last %s is neither the last beat taken%s", when,
                                                     zero_allowed ? " nor zero" : ""));
    if (zero && zero_allowed) begin
      hold_data = '0;
      hold_last = 1'b0;
    end
  endfunction

  function automatic void check_port_in_reset(string when);
    check(phy_valid === 1'b0, $sformatf("phy_valid %b %s", phy_valid, when));
    check(rsp_ready === 1'b0 && crd_ready === 1'b0, $sformatf("rsp_ready %b and crd_ready %b %s", rsp_ready, crd_ready,
                                                              when));
    if (phy_valid !== 1'b1) check_held(when);
  endfunction

  // response gate
  bit gate_watch = 1'b0;
  int gate_timeout = 16;
  longint last_offer_cycle = 0;
  bit readies_were_high = 1'b0;
  bit late_checked = 1'b0;
  int offer_wait = 0;
  int response_stops = 0;
  longint last_stop_cycle = 0;
  bit rsp_ready_seen = 1'b0;
  bit crd_ready_seen = 1'b0;

  function automatic void response_gate(bit offered);
    bit high;
    longint since_offer;
    longint since_sent;
    int bound;
    high = rsp_ready === 1'b1;
    if (in_reset || !gate_watch) begin
      readies_were_high = high;
      offer_wait = 0;
      late_checked = 1'b0;
      if (in_reset || offered) last_offer_cycle = core_cycle;
      if (in_reset) last_carried_cycle = core_cycle;
      return;
    end
    check(rsp_ready === crd_ready, $sformatf("rsp_ready %b and crd_ready %b differ, queue and count far from full",
                                             rsp_ready, crd_ready));
    since_offer = core_cycle - last_offer_cycle;
    since_sent = core_cycle - last_carried_cycle;

    // fall
    if (readies_were_high && !high) begin
      response_stops++;
      last_stop_cycle = core_cycle;
      note($sformatf("response readies fell at edge %0d, %0d cycles after the last offer and %0d after the last header or credit left",
                     core_cycle, since_offer, since_sent));
      check(since_offer > gate_timeout, $sformatf("response readies fell %0d cycles after the last offer, timeout %0d",
                                                  since_offer, gate_timeout));
      check(since_sent >= gate_timeout - POP_AHEAD,
            $sformatf("response readies fell %0d cycles after the last header or credit left, timeout %0d", since_sent,
                      gate_timeout));
      if (gate_timeout > POP_AHEAD + 2) begin
        check(headers_expected.size() == 0 && credits_expected.size() == 0,
              $sformatf("response readies fell with %0d headers and %0d returns still to send", headers_expected.size(),
                        credits_expected.size()));
      end
    end

    // still running
    bound = gate_timeout + STOP_SPREAD + 2;
    if (!late_checked && !offered && since_offer > bound && since_sent > bound
        && headers_expected.size() == 0 && credits_expected.size() == 0) begin
      late_checked = 1'b1;
      check(!high, $sformatf("response readies still high %0d cycles after the last offer, timeout %0d", since_offer,
                             gate_timeout));
    end

    // wake
    if (offered && !high) begin
      offer_wait++;
      if (offer_wait == WAKE_CYCLES + 1) fail("response ready not back within four cycles of an offer held high");
    end else begin
      if (offered && offer_wait > 0) checked++;
      offer_wait = 0;
    end
    if (offered) begin
      last_offer_cycle = core_cycle;
      late_checked = 1'b0;
    end
    readies_were_high = high;
  endfunction

  // header and credit sources
  // An offer is started for a given edge, and either held until taken, given
  // for that edge alone, or given for that edge and then offered again, held,
  // from the edge after one that shows the ready high.
  int rsp_offer_edge = -1;
  int rsp_offer_mode = SOURCE_HOLD;
  int rsp_mode = SOURCE_HOLD;
  bit rsp_retry = 1'b0;
  int crd_offer_edge = -1;
  int crd_offer_mode = SOURCE_HOLD;
  int crd_mode = SOURCE_HOLD;
  bit crd_retry = 1'b0;
  int crd_fixed = 0;
  int header_rate = 0;
  int credit_rate = 0;
  int headers_taken = 0;
  int credits_taken = 0;
  bit rsp_taken = 1'b0;
  bit crd_taken = 1'b0;
  int header_number = 0;
  int phy_ready_low_percent = 0;
  bit phy_ready_level = 1'b1;

  function automatic bit [55:0] new_header();
    header_number++;
    return {16'(header_number), random_word()[7:0], random_word()};
  endfunction

  task automatic core_edge();
    bit offered;
    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) core_checks = 1'b1;
    end else if (core_fell) begin
      core_high_edges = 1;
    end else begin
      core_high_edges++;
    end
    core_fell = 1'b0;
    in_reset = !core_rst_n || core_high_edges <= 2;
    rsp_taken = 1'b0;
    crd_taken = 1'b0;
    rsp_ready_seen = rsp_ready === 1'b1;
    crd_ready_seen = crd_ready === 1'b1;
    if (!core_checks) return;

    // PHY port
    if ($isunknown(phy_valid)) begin
      fail("phy_valid unknown");
    end else if (in_reset) begin
      check(phy_valid === 1'b0, $sformatf("phy_valid high at an edge in core reset (phy_ready %b)", phy_ready));
    end
    if (phy_valid !== 1'b1) check_held("at an edge with phy_valid low");
    if (prev_stalled && !in_reset) begin
      check(phy_valid === 1'b1 && phy_data === prev_data && phy_last === prev_last,
            "beat withdrawn or changed before the PHY took it");
    end
    prev_stalled = phy_valid === 1'b1 && !phy_ready && !in_reset;
    prev_data = phy_data;
    prev_last = phy_last;
    if (phy_valid === 1'b1 && phy_ready && !in_reset) begin
      if ($isunknown({phy_data, phy_last})) fail("phy_data or phy_last unknown in a beat");
      hold_data = phy_data;
      hold_last = phy_last;
      zero_allowed = 1'b0;
      sb_beat(phy_data, phy_last);
    end

    // readies
    if ($isunknown({rsp_ready, crd_ready})) fail("rsp_ready or crd_ready unknown");
    if (in_reset) begin
      check(rsp_ready === 1'b0 && crd_ready === 1'b0, $sformatf("rsp_ready %b and crd_ready %b at an edge in core reset",
                                                                rsp_ready, crd_ready));
    end

    // transfers at this edge
    if (rsp_valid && rsp_ready === 1'b1 && !in_reset) begin
      headers_expected.push_back(rsp_header);
      rsp_taken = 1'b1;
      headers_taken++;
    end
    if (crd_valid && crd_ready === 1'b1 && !in_reset) begin
      credits_expected.push_back(int'(crd_count));
      crd_taken = 1'b1;
      credits_taken++;
    end
    offered = rsp_valid || crd_valid;
    response_gate(offered);
  endtask

  task automatic core_drive();
    int unacked;
    bit scheduled;
    phy_ready = (phy_ready_low_percent > 0) ? !chance(phy_ready_low_percent) : phy_ready_level;

    // headers
    if (rsp_taken || (rsp_valid && rsp_mode != SOURCE_HOLD)) begin
      if (rsp_valid && !rsp_taken && rsp_mode == SOURCE_PULSE_RETRY) rsp_retry = 1'b1;
      rsp_valid = 1'b0;
    end
    if (rsp_taken) rsp_retry = 1'b0;
    scheduled = core_cycle + 1 == rsp_offer_edge;
    if (!rsp_valid && (scheduled || (rsp_retry && rsp_ready_seen) || (header_rate > 0 && chance(header_rate)))) begin
      rsp_mode = scheduled ? rsp_offer_mode : SOURCE_HOLD;
      if (scheduled || !rsp_retry) rsp_header = new_header();
      rsp_retry = 1'b0;
      rsp_valid = 1'b1;
      if (scheduled) rsp_offer_edge = -1;
    end

    // credits
    if (crd_taken || (crd_valid && crd_mode != SOURCE_HOLD)) begin
      if (crd_valid && !crd_taken && crd_mode == SOURCE_PULSE_RETRY) crd_retry = 1'b1;
      crd_valid = 1'b0;
    end
    if (crd_taken) crd_retry = 1'b0;
    scheduled = core_cycle + 1 == crd_offer_edge;
    if (!crd_valid && (scheduled || (crd_retry && crd_ready_seen) || (credit_rate > 0 && chance(credit_rate)))) begin
      crd_mode = scheduled ? crd_offer_mode : SOURCE_HOLD;
      if (scheduled || !crd_retry) crd_count = 6'((crd_fixed > 0) ? crd_fixed : random_range(1, 63));
      crd_retry = 1'b0;
      crd_valid = 1'b1;
      if (scheduled) crd_offer_edge = -1;
    end

    // every flit taken is acknowledged
    unacked = link_flits - flits_acked;
    ack_valid = core_rst_n && !core_fell && !in_reset && unacked > 0;
    ack_count = 5'((unacked > 31) ? 31 : unacked);
    if (ack_valid) flits_acked += int'(ack_count);
  endtask

  initial begin : core_domain
    forever begin
      @(posedge core_clk);
      core_edge();
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  // memory side: a read offered every mem_clk cycle while reads are on
  task automatic mem_edge();
    bit taken;
    taken = rd_valid && rd_ready === 1'b1;
    if (taken) begin
      if (!read_phase) begin
        first_beat = rd_data;
        first_droppable = read_stop_open;
      end else begin
        reads.push_back('{data: {rd_data, first_beat}, droppable: first_droppable || read_stop_open});
        reads_taken++;
      end
      read_phase = !read_phase;
      beat_pending = 1'b0;
    end
    if (read_stop_open) begin
      read_stop_edges++;
      if (read_stop_edges >= READ_STOP_EDGES) begin
        check(rd_ready === 1'b0, $sformatf("rd_ready high at the %0d mem_clk edge after a core reset fell",
                                           READ_STOP_EDGES));
        read_stop_open = 1'b0;
      end
    end
  endtask

  task automatic mem_drive();
    if (!beat_pending && (read_auto || read_phase)) begin
      rd_data = {8{random_word()}};
      if (!read_phase) begin
        next_tag = (next_tag + 1) % 8'hE0;
      end
      rd_tag = 8'(next_tag);
      rd_last = read_phase;
      beat_pending = 1'b1;
    end
    rd_valid = beat_pending;
  endtask

  initial begin : mem_domain
    forever begin
      @(posedge mem_clk);
      mem_edge();
      #(DRIVE_DELAY);
      mem_drive();
    end
  end

  // register ring: one write, answered one ring_clk cycle later
  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_kind = WRITE_REQUEST;
    ring_in_addr = {RING_BASE, address};
    ring_in_data = data;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_kind = READ_REQUEST;
    ring_in_addr = '0;
    ring_in_data = '0;
    @(posedge ring_clk);
    check(ring_out_valid === 1'b1 && ring_out_kind === WRITE_RESPONSE && ring_out_addr === {RING_BASE, address}
          && ring_out_data === data,
          $sformatf("write of %08h to %02h answered %b %0d %04h %08h", data, address, ring_out_valid, ring_out_kind,
                    ring_out_addr, ring_out_data));
    #(CONFIG_SETTLE);
  endtask

  // helpers
  // Steps end after the bench has sampled and driven, so that the state read
  // is that of the edge just passed.
  task automatic next_core();
    @(posedge core_clk);
    #(DRIVE_DELAY * 2);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) next_core();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    #1.3;
    mem_rst_n = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    #3.7;
    ring_rst_n = 1'b1;
    wait_core(60);
  endtask

  function automatic int pending();
    return headers_expected.size() + credits_expected.size() + (rsp_valid ? 1 : 0) + (crd_valid ? 1 : 0);
  endfunction

  // nothing offered or owed, the port silent and the readies low
  task automatic quiet(int extra);
    int waited;
    longint silent_from;
    waited = 0;
    silent_from = core_cycle;
    while (waited < 2000) begin
      next_core();
      waited++;
      if (phy_valid === 1'b1 || pending() > 0 || data_left > 0 || frame_seqs.size() > 0) silent_from = core_cycle;
      if (core_cycle - silent_from >= 40 && rsp_ready === 1'b0 && crd_ready === 1'b0) break;
    end
    check(waited < 2000, "port and response logic not quiet within 2000 cycles");
    wait_core(extra);
  endtask

  task automatic set_timeout(bit [31:0] value);
    gate_watch = 1'b0;
    ring_write(REG_IDLE_TIMEOUT, value);
    gate_timeout = int'(value[31:24]);
    wait_core(2);
    gate_watch = 1'b1;
  endtask

  task automatic offer(int kind, int edge_number, int mode);
    if (kind == HEADER) begin
      rsp_offer_mode = mode;
      rsp_offer_edge = edge_number;
    end else begin
      crd_offer_mode = mode;
      crd_offer_edge = edge_number;
    end
  endtask

  function automatic int taken_count(int kind);
    return (kind == HEADER) ? headers_taken : credits_taken;
  endfunction

  function automatic string kind_name(int kind);
    return (kind == HEADER) ? "header" : "credit return";
  endfunction

  // wait for a transfer of the kind; the edge that took it, or -1
  task automatic wait_taken(int kind, int earlier, int limit, output longint taken_edge);
    int waited;
    waited = 0;
    while (taken_count(kind) == earlier && waited < limit) begin
      next_core();
      waited++;
    end
    taken_edge = (taken_count(kind) == earlier) ? -1 : core_cycle;
  endtask

  task automatic wait_carried(int limit, string what);
    int waited;
    waited = 0;
    while (pending() > 0 && waited < limit) begin
      next_core();
      waited++;
    end
    check(pending() == 0, $sformatf("%s not carried within %0d cycles", what, limit));
  endtask

  // idle_stop: an offer at the edge where the response logic's idle time runs out
  // One offer is taken from rest; a second comes second_delay cycles after it,
  // or none. The edge of the next fall of the readies is returned, as cycles
  // after the first transfer.
  task automatic idle_trial(int first, int second, int second_delay, output int fall_delay);
    longint first_edge;
    longint second_edge;
    int stops;
    int waited;
    int earlier;
    fall_delay = -1;
    quiet(60);
    earlier = taken_count(first);
    offer(first, core_cycle + 3, SOURCE_HOLD);
    wait_taken(first, earlier, 3 + WAKE_CYCLES + 4, first_edge);
    check(first_edge >= 0, $sformatf("%s from rest not taken", kind_name(first)));
    if (first_edge < 0) return;
    stops = response_stops;
    if (second >= 0) begin
      earlier = taken_count(second);
      offer(second, first_edge + second_delay, SOURCE_HOLD);
      wait_taken(second, earlier, second_delay + WAKE_CYCLES + 4, second_edge);
      check(second_edge >= 0, $sformatf("%s offered %0d cycles after the first transfer not taken", kind_name(second),
                                        second_delay));
      if (second_edge < 0) return;
      note($sformatf("T %0d: %s taken at edge %0d, %s offered for edge %0d and taken at edge %0d", gate_timeout,
                     kind_name(first), first_edge, kind_name(second), first_edge + second_delay, second_edge));
      stops = response_stops;
      if (last_stop_cycle > first_edge && last_stop_cycle <= second_edge) begin
        note($sformatf("readies fell at edge %0d, before the second offer was taken", last_stop_cycle));
      end
    end
    wait_carried(300, kind_name(second >= 0 ? second : first));
    waited = 0;
    while (response_stops == stops && waited < gate_timeout + STOP_SPREAD + 60) begin
      next_core();
      waited++;
    end
    check(response_stops != stops, $sformatf("response readies never fell with timeout %0d", gate_timeout));
    if (response_stops != stops) fall_delay = int'(last_stop_cycle - first_edge);
  endtask

  task automatic run_idle_stop();
    int timeouts [3] = '{16, 5, 40};
    int fall_delay;
    int again;
    int trials;
    power_up();
    gate_timeout = 16;
    gate_watch = 1'b1;
    trials = 0;
    foreach (timeouts[t]) begin
      if (timeouts[t] != 16) set_timeout({8'(timeouts[t]), 24'h101010});
      for (int first = HEADER; first <= CREDIT; first++) begin
        idle_trial(first, -1, 0, fall_delay);
        idle_trial(first, -1, 0, again);
        note($sformatf("T %0d: readies fall %0d and %0d edges after a lone %s is taken", gate_timeout, fall_delay, again,
                       kind_name(first)));
        if (fall_delay != again) note("the two falls differ, the first is used");
        if (fall_delay < 0) continue;
        for (int second = HEADER; second <= CREDIT; second++) begin
          for (int shift = -2; shift <= 2; shift++) begin
            idle_trial(first, second, fall_delay - 1 + shift, again);
            trials++;
          end
        end
      end
    end
    check(trials == 60, $sformatf("%0d of 60 offers at the idle stop made", trials));
    note($sformatf("%0d offers around the idle stop, %0d response stops", trials, response_stops));
  endtask

  // zero_timeout: one-cycle offers with the response timeout at zero
  task automatic run_zero_timeout();
    bit [31:0] values [2] = '{32'h0000_0000, 32'h0010_1010};
    int kind;
    int gap;
    int rose;
    int earlier;
    longint pulse_edge;
    longint taken_edge;
    power_up();
    crd_fixed = 2;
    foreach (values[v]) begin
      set_timeout(values[v]);
      for (int round = 0; round < 6; round++) begin
        kind = round % 2;
        gap = 1 + 3 * (round / 2);
        quiet(gap);
        earlier = taken_count(kind);
        pulse_edge = core_cycle + 2;
        offer(kind, int'(pulse_edge), SOURCE_PULSE_RETRY);
        rose = -1;
        while (core_cycle < pulse_edge + WATCH_CYCLES && taken_count(kind) == earlier) begin
          next_core();
          if (rose < 0 && core_cycle > pulse_edge && ((kind == HEADER) ? rsp_ready_seen : crd_ready_seen)) begin
            rose = int'(core_cycle - pulse_edge);
          end
        end
        taken_edge = (taken_count(kind) == earlier) ? -1 : core_cycle;
        if (rose < 0) begin
          note($sformatf("IDLE_TIMEOUT %08h: %s offered for edge %0d alone, ready low for the %0d cycles watched",
                         values[v], kind_name(kind), pulse_edge, WATCH_CYCLES));
        end else begin
          note($sformatf("IDLE_TIMEOUT %08h: %s offered for edge %0d alone, ready back %0d cycles later, taken at edge %0d",
                         values[v], kind_name(kind), pulse_edge, rose, taken_edge));
        end
        check(rose >= 1 && rose <= WAKE_CYCLES, $sformatf("IDLE_TIMEOUT %08h: %s offered for one cycle, ready not back within four cycles",
                                                         values[v], kind_name(kind)));
        check(taken_edge >= 0, $sformatf("IDLE_TIMEOUT %08h: %s offered once and again on the ready never taken",
                                         values[v], kind_name(kind)));
        if (taken_edge < 0) begin
          rsp_retry = 1'b0;
          crd_retry = 1'b0;
          continue;
        end
        wait_carried(300, kind_name(kind));
      end
    end
    crd_fixed = 0;
  endtask

  // traffic for the reset cases
  task automatic traffic(bit on);
    read_auto = on;
    header_rate = on ? 40 : 0;
    credit_rate = on ? 6 : 0;
  endtask

  // wait until the port is sending with phy_ready as asked, then fall at offset after that edge
  task automatic flowing_edge(bit stalled, int limit, output bit found);
    int waited;
    waited = 0;
    found = 1'b0;
    while (waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (phy_valid === 1'b1 && phy_ready === !stalled && core_rst_n && !in_reset) begin
        found = 1'b1;
        return;
      end
    end
  endtask

  // A core reset falling at offset after the edge just passed: released width
  // later if held_edges is 0, otherwise held over held_edges edges and released
  // at the same offset after the last. The port is looked at just after the
  // fall and just earlier the next edge.
  task automatic core_reset_pulse(realtime offset, realtime width, int held_edges, string label);
    realtime edge_time;
    edge_time = $realtime;
    #(offset);
    core_rst_n = 1'b0;
    fork
      begin
        #(SOON);
        check_port_in_reset($sformatf("just after %s fell", label));
      end
      begin
        #(edge_time + core_period - EDGE_MARGIN - $realtime);
        check_port_in_reset($sformatf("just before the first edge after %s fell", label));
      end
      begin
        if (held_edges == 0) begin
          #(width);
        end else begin
          repeat (held_edges) @(posedge core_clk);
          #(offset);
        end
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_restart(int limit, string label);
    int earlier;
    int waited;
    earlier = beats_taken;
    waited = 0;
    while (beats_taken == earlier && waited < limit) begin
      next_core();
      waited++;
    end
    check(beats_taken != earlier, $sformatf("no beat sent within %0d cycles after %s", limit, label));
  endtask

  task automatic drain();
    int waited;
    traffic(1'b0);
    phy_ready_low_percent = 0;
    phy_ready_level = 1'b1;
    waited = 0;
    while (waited < 4000 && (pending() > 0 || data_left > 0 || frame_seqs.size() > 0 || beat_pending
           || (reads.size() > 0 && !reads[reads.size() - 1].droppable))) begin
      next_core();
      waited++;
    end
    wait_core(100);
    check(pending() == 0, $sformatf("%0d headers and %0d credit returns taken and never sent", headers_expected.size(),
                                    credits_expected.size()));
    check(frame_seqs.size() == 0, $sformatf("%0d frames never closed", frame_seqs.size()));
    check(data_left == 0, $sformatf("%0d data flits of a run never sent", data_left));
    foreach (reads[i]) begin
      if (!reads[i].droppable) begin
        fail($sformatf("read %0d of %0d unsent taken after the last core reset never sent", i, reads.size()));
        break;
      end
    end
    checked++;
  endtask

  function automatic realtime spread_offset(int number, realtime step);
    realtime offset;
    offset = 0.03 + step * number;
    while (offset >= core_period - 0.06) offset -= core_period - 0.07;
    return offset;
  endfunction

  // phy_reset: core resets with the port sending
  task automatic run_phy_reset();
    localparam int RESETS = 24;
    bit stalled;
    bit found;
    int held;
    realtime offset;
    realtime width;
    string label;
    power_up();
    traffic(1'b1);
    wait_core(400);
    for (int k = 0; k < RESETS; k++) begin
      stalled = (k % 4) >= 2;
      held = (k % 2 == 0) ? 1 + (k / 4) % 3 : 0;
      offset = spread_offset(k, 0.11);
      width = (core_period - EDGE_MARGIN - offset) * 0.5;
      label = $sformatf("core reset %0d (%s, phy_ready %0d, %0.3f ns after an edge)", k,
                        held > 0 ? $sformatf("held over %0d edges", held) : "released before the next edge",
                        !stalled, offset);
      if (stalled) begin
        phy_ready_level = 1'b0;
      end
      flowing_edge(stalled, 400, found);
      check(found, $sformatf("port not sending with phy_ready %0d before %s", !stalled, label));
      if (!found) begin
        phy_ready_level = 1'b1;
        continue;
      end
      core_reset_pulse(offset, width, held, label);
      wait_core(2);
      phy_ready_level = 1'b1;
      wait_restart(300, label);
      wait_core(random_range(20, 120));
    end
    drain();
  endtask

  // short_reset: core resets across at most one edge, at many phases and points in the traffic
  task automatic run_short_reset();
    localparam int PULSES = 96;
    realtime offset;
    realtime width;
    string label;
    power_up();
    traffic(1'b1);
    wait_core(400);
    for (int k = 0; k < PULSES; k++) begin
      phy_ready_low_percent = (k % 3 == 2) ? 15 : 0;
      phy_ready_level = k % 3 != 1;
      repeat (random_range(1, 140)) @(posedge core_clk);
      offset = spread_offset(k, 0.067);
      width = core_period * (0.06 + 0.9 * real'((k * 37) % 100) / 100.0);
      label = $sformatf("core reset pulse %0d (%0.3f ns after an edge, %0.3f ns long, phy_ready %s)", k, offset, width,
                        (k % 3 == 0) ? "high" : (k % 3 == 1) ? "low" : "random");
      core_reset_pulse(offset, width, 0, label);
      if (k % 3 == 1) begin
        wait_core(random_range(0, 6));
        phy_ready_level = 1'b1;
      end
      if (k % 4 == 3) wait_restart(300, label);
    end
    wait_core(200);
    drain();
  endtask

  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_cycles * core_period) #1000.0;
    fail($sformatf("watchdog: no end in %0d core_clk cycles", watchdog_cycles));
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    clock_settings();
    void'($value$plusargs("case=%s", which));
    void'($value$plusargs("failures_shown=%d", failures_shown));
    $display("repairs run, case %s, core_clk period %0.5f ns, mem_clk period %0.5f ns", which, core_period, mem_period);
    case (which)
      "idle_stop": run_idle_stop();
      "zero_timeout": run_zero_timeout();
      "phy_reset": run_phy_reset();
      "short_reset": run_short_reset();
      default: fail($sformatf("unknown case '%s'", which));
    endcase
    note($sformatf("%0d core resets, %0d reads taken and %0d sent, %0d headers taken and %0d carried, %0d credit returns taken and %0d carried, %0d control flits",
                   core_resets, reads_taken, reads_sent, headers_taken, headers_carried, credits_taken, credits_carried,
                   control_flits));
    $display("FIGURE repairs_%s_checked %0d", which, checked);
    if (failures == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
