`timescale 1ns / 1ps

module ufp_header_gap_tb;

  import ufp_tb_pkg::*;

  parameter int TRACKED_FLITS = 48;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime CORE_PHASE = 0.13;
  localparam int MAX_FAILURES = 30;

  // port stream modes
  localparam int MODE_NEW = 0;
  localparam int MODE_MARKERS = 1;
  localparam int MODE_REPLAY = 2;

  // A header counts as queued from the twelfth core edge after the one that
  // took it. With none ahead of it, its slowest path on the interface page is a
  // write to the SRAM part at edge 2, a read at edge 4 (one in two cycles while
  // headers are written) and a flit chosen from edge 5, whose first beat
  // reaches phy_data five cycles later and is sampled at edge 11. One cycle
  // more is allowed, as in the testbench's headers run.
  localparam int HEADER_SETTLE = 12;

  // The first new flit after a replay is chosen as the last resent beat enters
  // the transmit stage and needs five cycles to reach phy_data, so the port may
  // idle for four edges after the replay.
  localparam int REPLAY_TAIL = 4;

  // The window counts a flit from its choice, up to three flits before it
  // reaches the port, and an acknowledgment from two edges after it is driven.
  // The window check therefore takes the acknowledgments driven eight edges
  // before.
  localparam int PIPE_FLITS = 3;
  localparam int ACK_LAG_EDGES = 8;

  // the core reset synchronizer releases two edges after the pin
  localparam int RESET_TAIL = 3;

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
  wire crd_ready;
  logic ack_valid = 1'b0;
  logic [4:0] ack_count = '0;
  logic ack_replay = 1'b0;
  logic [7:0] ack_seq = '0;
  wire ring_out_valid;
  wire [1:0] ring_out_kind;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  ufp #(
    .TRACKED_FLITS(TRACKED_FLITS)
  ) dut (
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
    .crd_count(6'h00),
    .crd_valid(1'b0),
    .crd_ready(crd_ready),
    .ack_valid(ack_valid),
    .ack_count(ack_count),
    .ack_replay(ack_replay),
    .ack_seq(ack_seq),
    .ring_in_valid(1'b0),
    .ring_in_kind(2'b00),
    .ring_in_addr(16'h0000),
    .ring_in_data(32'h0000_0000),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // traffic settings
  // Headers are offered at 40% to 60% a cycle, redrawn every segment, which
  // moves the phase of the SRAM part's writes against the flit boundaries. Few
  // reads and short replays every 100 to 200 cycles leave the SRAM part partly
  // filled when new flits resume.
  int traffic_cycles = 20000;
  int segment_cycles = 1000;
  int header_rate_min = 40;
  int header_rate_max = 60;
  int header_rate = 50;
  int burst_min = 3;
  int burst_max = 8;
  int pause_min = 150;
  int pause_max = 300;
  int ack_lag_min = 4;
  int ack_lag_max = 8;
  int ack_lag = 4;
  int replay_min = 100;
  int replay_max = 200;
  int replay_reach = 4;
  int seed = 1;
  int failures = 0;

  realtime core_period = BASE_CORE_PERIOD;
  realtime mem_period = BASE_CORE_PERIOD * MEM_CLOCK_RATIO;
  realtime mem_phase = 0.37;

  function automatic void settings();
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("mem_phase_ns=%f", value)) mem_phase = value;
    mem_period = core_period * MEM_CLOCK_RATIO;
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("segment_cycles=%d", segment_cycles));
    void'($value$plusargs("header_rate_min=%d", header_rate_min));
    void'($value$plusargs("header_rate_max=%d", header_rate_max));
    void'($value$plusargs("burst_min=%d", burst_min));
    void'($value$plusargs("burst_max=%d", burst_max));
    void'($value$plusargs("pause_min=%d", pause_min));
    void'($value$plusargs("pause_max=%d", pause_max));
    void'($value$plusargs("ack_lag_min=%d", ack_lag_min));
    void'($value$plusargs("ack_lag_max=%d", ack_lag_max));
    void'($value$plusargs("replay_min=%d", replay_min));
    void'($value$plusargs("replay_max=%d", replay_max));
    void'($value$plusargs("replay_reach=%d", replay_reach));
    void'($value$plusargs("seed=%d", seed));
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  bit [31:0] random_state = 32'h6C07_8965;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // clocks
  initial begin : core_clock
    longint half;
    settings();
    half = 0;
    forever begin
      #(CORE_PHASE + half * core_period / 2.0 - $realtime);
      core_clk = half % 2 == 0;
      half++;
    end
  end

  initial begin : mem_clock
    longint half;
    settings();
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

  bit traffic = 1'b0;
  bit replays_on = 1'b0;
  longint core_cycle = 0;
  longint check_from = 0;
  longint reset_edge = 0;

  // headers taken and not yet carried, oldest first
  bit [55:0] header_values [$];
  longint header_edges [$];
  longint headers_taken = 0;
  longint headers_carried = 0;
  int peak_queued = 0;

  // port stream
  bit in_flit = 1'b0;
  bit [255:0] beat0 = '0;
  int mode = MODE_NEW;
  int data_left = 0;
  longint sent = 0;
  longint control_flits = 0;
  flit_t stored [REPLAY_SLOTS];

  // acknowledgments, with the totals driven at the last edges
  longint acked = 0;
  longint acked_history [ACK_LAG_EDGES];

  // replay requests
  bit replay_open = 1'b0;
  longint replay_from = 0;
  longint replay_end = 0;
  longint replay_next = 0;
  longint replay_asked_edge = 0;
  longint replay_quiet_until = 0;
  longint next_replay_edge = 0;
  int markers = 0;
  int replays_asked = 0;
  int replays_done = 0;

  // gaps
  longint checked = 0;
  longint gaps = 0;
  longint skipped_replay = 0;
  longint skipped_window = 0;
  int gap_queued_min = 1000;
  int gap_queued_max = 0;

  function automatic void carry_headers(flit_t flit);
    for (int k = 0; k < link_headers(flit); k++) begin
      if (header_values.size() == 0) begin
        fail($sformatf("control flit %0d carries a header never taken", sent & 255));
        return;
      end
      if (header_of(flit, k) != header_values[0]) begin
        fail($sformatf("control flit %0d header %0d is %014h, expected %014h", sent & 255, k, header_of(flit, k),
                       header_values[0]));
      end
      void'(header_values.pop_front());
      void'(header_edges.pop_front());
      headers_carried++;
    end
  endfunction

  function automatic void new_flit(flit_t flit);
    string problem;
    if (data_left > 0) begin
      data_left--;
    end else begin
      problem = control_problem(flit);
      if (problem != "") fail($sformatf("control flit %0d: %s", sent & 255, problem));
      carry_headers(flit);
      data_left = link_run(flit);
      control_flits++;
    end
    stored[sent & 255] = flit;
    sent++;
  endfunction

  function automatic void port_flit(flit_t flit);
    if (mode == MODE_NEW && is_marker(flit)) begin
      if (!replay_open) begin
        fail("replay start flit with no replay asked");
      end else if (link_seq(flit) != (replay_from & 255)) begin
        fail($sformatf("replay start flit for %0d, asked %0d", link_seq(flit), replay_from & 255));
      end
      replay_end = sent;
      replay_next = replay_from;
      markers = 1;
      mode = MODE_MARKERS;
      return;
    end
    if (mode == MODE_MARKERS) begin
      if (is_marker(flit)) begin
        markers++;
        return;
      end
      if (markers != MARKERS) fail($sformatf("%0d replay start flits, expected 9", markers));
      mode = MODE_REPLAY;
    end
    if (mode == MODE_REPLAY) begin
      if (flit != stored[replay_next & 255]) begin
        fail($sformatf("resent flit %0d differs from its first transmission", replay_next & 255));
      end
      replay_next++;
      if (replay_next >= replay_end) begin
        mode = MODE_NEW;
        replay_open = 1'b0;
        replay_quiet_until = core_cycle + REPLAY_TAIL;
        replays_done++;
      end
      return;
    end
    new_flit(flit);
  endfunction

  // a port cycle with phy_ready high and a header queued, outside the exclusions
  function automatic bit port_due();
    if (core_cycle < check_from || core_cycle - reset_edge <= RESET_TAIL) return 1'b0;
    if (header_edges.size() == 0 || core_cycle - header_edges[0] < HEADER_SETTLE) return 1'b0;
    if (replay_open || core_cycle <= replay_quiet_until) begin
      if (phy_valid === 1'b0) skipped_replay++;
      return 1'b0;
    end
    if (sent + PIPE_FLITS - acked_history[ACK_LAG_EDGES-1] >= REPLAY_SLOTS) begin
      if (phy_valid === 1'b0) skipped_window++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void port_gap();
    int queued;
    queued = header_values.size();
    gaps++;
    if (queued < gap_queued_min) gap_queued_min = queued;
    if (queued > gap_queued_max) gap_queued_max = queued;
    fail($sformatf("phy_valid low with phy_ready high and %0d headers queued, the oldest taken %0d cycles ago",
                   queued, core_cycle - header_edges[0]));
  endfunction

  // host: acknowledgments a few flits behind the stream, and replays
  task automatic host_drive();
    longint unacked;
    ack_valid = 1'b0;
    ack_replay = 1'b0;
    ack_count = '0;
    ack_seq = '0;
    unacked = sent - acked;
    if (!core_rst_n) begin
      return;
    end else if (replays_on && !replay_open && mode == MODE_NEW && core_cycle >= next_replay_edge && unacked > 0) begin
      replay_from = acked + random_range(0, int'((unacked - 1 < replay_reach) ? unacked - 1 : replay_reach));
      ack_valid = 1'b1;
      ack_replay = 1'b1;
      ack_seq = 8'(replay_from);
      replay_open = 1'b1;
      replay_asked_edge = core_cycle;
      replays_asked++;
      next_replay_edge = core_cycle + random_range(replay_min, replay_max);
    end else if (unacked > ack_lag) begin
      ack_valid = 1'b1;
      ack_count = 5'((unacked - ack_lag > 31) ? 31 : unacked - ack_lag);
      acked += ack_count;
    end
  endtask

  initial begin : core_domain
    bit taken;
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (!core_rst_n) reset_edge = core_cycle;
      taken = rsp_valid && rsp_ready === 1'b1;
      if (taken) begin
        header_values.push_back(rsp_header);
        header_edges.push_back(core_cycle);
        headers_taken++;
      end
      if (header_values.size() > peak_queued) peak_queued = header_values.size();

      // port
      if (port_due()) begin
        checked++;
        if (phy_valid !== 1'b1) port_gap();
      end
      if (phy_valid === 1'b1) begin
        if (phy_last !== in_flit) fail("phy_last out of order");
        if (!in_flit) begin
          beat0 = phy_data;
          in_flit = 1'b1;
        end else begin
          in_flit = 1'b0;
          port_flit({phy_data, beat0});
        end
      end else if (phy_valid !== 1'b0 && core_rst_n) begin
        fail("phy_valid unknown");
      end
      if (replay_open && mode == MODE_NEW && core_cycle - replay_asked_edge > 200) begin
        fail("no replay start flit within 200 cycles of the request");
        replay_open = 1'b0;
      end

      #(DRIVE_DELAY);
      if (taken || !rsp_valid) begin
        rsp_valid = traffic && random_range(1, 100) <= header_rate;
        rsp_header = {random_word(), random_word()};
      end
      host_drive();
      for (int k = ACK_LAG_EDGES - 1; k > 0; k--) acked_history[k] = acked_history[k-1];
      acked_history[0] = acked;
    end
  end

  // memory side: bursts of reads with pauses between them
  int read_beat = 0;
  int reads_taken = 0;
  int burst_left = 0;
  int pause_left = 0;

  initial begin : mem_domain
    bit taken;
    forever begin
      @(posedge mem_clk);
      taken = rd_valid && rd_ready === 1'b1;
      #(DRIVE_DELAY);
      if (taken) begin
        if (read_beat == 1) begin
          reads_taken++;
          burst_left--;
          if (burst_left == 0) pause_left = random_range(pause_min, pause_max);
        end
        read_beat = 1 - read_beat;
      end
      if (read_beat == 0 && burst_left == 0) begin
        if (pause_left > 0) begin
          pause_left--;
        end else if (traffic) begin
          burst_left = random_range(burst_min, burst_max);
        end
      end
      rd_valid = mem_rst_n && (read_beat == 1 || burst_left > 0);
      rd_data = {8{random_word()}};
      rd_tag = 8'(reads_taken % 8'hE0);
      rd_last = read_beat == 1;
    end
  end

  initial begin : watchdog
    #1.0;
    while ($realtime < (traffic_cycles + 20000) * core_period) #1000.0;
    fail("watchdog: the run did not end");
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    int waited;
    settings();
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    void'(random_word());
    $display("header gap run: TRACKED_FLITS %0d, core_clk period %0.5f ns, seed %0d, %0d cycles", TRACKED_FLITS,
             core_period, seed, traffic_cycles);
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
    repeat (RESET_TAIL) @(posedge core_clk);
    check_from = core_cycle;
    repeat (100) @(posedge core_clk);

    // traffic
    traffic = 1'b1;
    replays_on = 1'b1;
    next_replay_edge = core_cycle + random_range(replay_min, replay_max);
    for (int cycle = 0; cycle < traffic_cycles; cycle += segment_cycles) begin
      header_rate = random_range(header_rate_min, header_rate_max);
      ack_lag = random_range(ack_lag_min, ack_lag_max);
      repeat (segment_cycles) @(posedge core_clk);
    end

    // drain
    replays_on = 1'b0;
    traffic = 1'b0;
    ack_lag = 0;
    waited = 0;
    while (waited < 5000 && (header_values.size() > 0 || replay_open || burst_left > 0 || read_beat != 0)) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (200) @(posedge core_clk);
    if (header_values.size() > 0) fail($sformatf("%0d headers never carried", header_values.size()));
    if (replays_done != replays_asked) fail($sformatf("%0d of %0d replays seen", replays_done, replays_asked));
    if (headers_carried == 0 || replays_done == 0) fail("no header carried or no replay done");

    $display("%0d headers taken and carried in %0d control flits, %0d flits, %0d reads, %0d replays, peak %0d queued",
             headers_carried, control_flits, sent, reads_taken, replays_done, peak_queued);
    $display("%0d port cycles checked, %0d idle cycles skipped in replays and %0d with the window full", checked,
             skipped_replay, skipped_window);
    if (gaps > 0) $display("%0d gaps, with %0d to %0d headers queued", gaps, gap_queued_min, gap_queued_max);
    $display("FIGURE header_gap_checked %0d", checked);
    $display("FIGURE header_gap_gaps %0d", gaps);
    $display("FIGURE header_gap_peak_queued %0d", peak_queued);
    $display("FIGURE header_gap_replays %0d", replays_done);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
