`timescale 1ns / 1ps

module ufp_replay_restart_tb;

  import ufp_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime CORE_PHASE = 0.13;
  localparam int MAX_FAILURES = 30;

  // flits of a replay that may still leave after a request restarts it
  localparam int PIPE_FLITS = 4;

  // The sweep runs until the first beat of this resent flit of the first
  // replay, counted from 1.
  localparam int RESENT_REACH = 6;

  // silent edges that end a trial, far above the wait for a first replay start flit
  localparam int QUIET_EDGES = 40;
  localparam int TRIAL_LIMIT = 2000;
  localparam int SETTLE_EDGES = 30;

  localparam int STALL_PERCENT = 30;

  localparam int STREAM_IDLE = 0;
  localparam int STREAM_SETUP = 1;
  localparam int STREAM_TRIAL = 2;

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

  // run control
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
    void'($value$plusargs("seed=%d", seed));
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  bit [31:0] random_state = 32'h2F6B_91C3;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string brief_flit(flit_t flit);
    return $sformatf("beat0 %08h..%08h beat1 %016h..%08h", flit[255:224], flit[31:0], flit[511:448], flit[287:256]);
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

  // sources
  int header_requests = 0;
  int read_requests = 0;
  int stall_percent = 0;
  bit ready_level = 1'b1;
  bit [55:0] headers_taken [$];
  flit_t reads_taken [$];
  int header_count = 0;
  int read_count = 0;

  // flits as first sent, by sequence number
  flit_t stored [REPLAY_SLOTS];
  bit is_data [REPLAY_SLOTS];
  int run_left [REPLAY_SLOTS];
  int run_position [REPLAY_SLOTS];
  int sent = 0;
  int data_left = 0;
  int frame_run = 0;
  int open_frames [$];
  bit [35:0] crc_state = CRC_INIT;

  // port
  longint core_cycle = 0;
  int stream_mode = STREAM_IDLE;
  bit in_flit = 1'b0;
  bit [255:0] beat0 = '0;
  longint beat0_edge = 0;
  int silent_edges = 0;
  bit idle_check = 1'b0;

  // trial
  // A flit counts as after a request when its first beat is taken at the edge
  // that carries the request or later, so a first beat held on the port by
  // phy_ready low at that edge counts as after it. Flits whose first beat was
  // taken earlier are under way and do not count toward the four.
  longint first_request_edge = -1;
  longint second_request_edge = -1;
  longint trial_edge = 0;
  int trial_k = 0;
  int trial_a = 0;
  int trial_b = 0;
  string trial_pass = "";
  flit_t first_stream [$];
  flit_t second_stream [$];
  int first_next = 0;
  int second_next = 0;
  int first_late = 0;
  bit second_started = 1'b0;
  bit trial_broken = 1'b0;
  longint first_taken_edge [$];
  longint last_taken_edge [$];

  function automatic string trial_name();
    return $sformatf("%s pass, k %0d, a %0d, b %0d", trial_pass, trial_k, trial_a, trial_b);
  endfunction

  // first copies
  function automatic void new_flit(flit_t flit);
    string problem;
    bit [35:0] crc;
    if (sent >= REPLAY_SLOTS) begin
      fail("more flits than the replay buffer holds in the setup");
      return;
    end
    stored[sent] = flit;
    if (data_left > 0) begin
      is_data[sent] = 1'b1;
      run_left[sent] = data_left;
      run_position[sent] = frame_run - data_left + 1;
      data_left--;
      crc_state = crc_flit(crc_state, flit);
      if (reads_taken.size() == 0) begin
        fail($sformatf("data flit %0d matches no read taken", sent));
      end else begin
        if (flit != reads_taken[0]) fail($sformatf("data flit %0d is not the oldest read unsent", sent));
        void'(reads_taken.pop_front());
      end
    end else begin
      is_data[sent] = 1'b0;
      run_left[sent] = 0;
      run_position[sent] = 0;
      problem = control_problem(flit);
      if (problem != "") fail($sformatf("control flit %0d: %s", sent, problem));
      if (link_replay(flit)) fail($sformatf("control flit %0d has the replay bit with no replay asked", sent));
      crc = crc_flit(crc_state, without_crc(flit));
      if (link_crc(flit) != crc) fail($sformatf("control flit %0d: crc %09h, expected %09h", sent, link_crc(flit), crc));
      crc_state = CRC_INIT;
      if (link_close(flit)) begin
        if (open_frames.size() == 0 || link_seq(flit) != open_frames[0]) begin
          fail($sformatf("control flit %0d closes frame %0d, not the oldest open", sent, link_seq(flit)));
        end
        if (open_frames.size() > 0) void'(open_frames.pop_front());
      end
      for (int k = 0; k < link_headers(flit); k++) begin
        if (headers_taken.size() == 0 || header_of(flit, k) != headers_taken[0]) begin
          fail($sformatf("control flit %0d header %0d is not the oldest taken", sent, k));
        end
        if (headers_taken.size() > 0) void'(headers_taken.pop_front());
      end
      data_left = link_run(flit);
      frame_run = data_left;
      if (data_left > 0) open_frames.push_back(sent);
    end
    sent++;
  endfunction

  function automatic void trial_failure(flit_t flit, longint first_edge, string text);
    string expected;
    expected = "";
    if (!second_started && first_next < first_stream.size()) begin
      expected = $sformatf(" expected %s (replay from a, flit %0d of %0d)", brief_flit(first_stream[first_next]),
                           first_next + 1, first_stream.size());
    end
    if (second_request_edge >= 0 && second_next < second_stream.size()) begin
      expected = {expected, $sformatf("%s %s (replay from b, flit %0d of %0d)", expected == "" ? " expected" : " or",
                                      brief_flit(second_stream[second_next]), second_next + 1,
                                      second_stream.size())};
    end
    fail($sformatf("%s: flit with first beat taken %0d edges after the first request %s: %s;%s", trial_name(),
                   first_edge - trial_edge, text, brief_flit(flit), expected));
    trial_broken = 1'b1;
  endfunction

  // strict model of the stream from the first request on
  function automatic void trial_flit(flit_t flit, longint first_edge, longint last_edge);
    bit after;
    if (trial_broken) return;
    after = second_request_edge >= 0 && first_edge >= second_request_edge;
    if (!second_started) begin
      if (first_next < first_stream.size() && flit == first_stream[first_next] && (!after || first_late < PIPE_FLITS)) begin
        first_taken_edge[first_next] = first_edge;
        last_taken_edge[first_next] = last_edge;
        first_next++;
        if (after) first_late++;
        return;
      end
      if (second_request_edge >= 0 && first_edge > second_request_edge && flit == second_stream[0]) begin
        second_started = 1'b1;
        second_next = 1;
        return;
      end
      if (after && first_late >= PIPE_FLITS && first_next < first_stream.size() && flit == first_stream[first_next]) begin
        trial_failure(flit, first_edge, $sformatf("is a flit of the first replay beyond the %0d allowed after the second request", PIPE_FLITS));
      end else begin
        trial_failure(flit, first_edge, "is not the next flit expected");
      end
      return;
    end
    if (second_next < second_stream.size() && flit == second_stream[second_next]) begin
      second_next++;
      return;
    end
    trial_failure(flit, first_edge, second_next < second_stream.size() ? "is not the next flit expected" :
                                    "follows the end of the second replay");
  endfunction

  function automatic void port_flit(flit_t flit, longint first_edge, longint last_edge);
    case (stream_mode)
      STREAM_SETUP: new_flit(flit);
      STREAM_TRIAL: trial_flit(flit, first_edge, last_edge);
      default: fail($sformatf("flit with no replay asked and no traffic offered: %s", brief_flit(flit)));
    endcase
  endfunction

  task automatic port_edge();
    if ($isunknown(phy_valid)) begin
      fail("phy_valid unknown");
      return;
    end
    if (phy_valid) begin
      silent_edges = 0;
    end else begin
      silent_edges++;
      if (in_flit && idle_check && phy_ready) begin
        fail($sformatf("phy_valid low inside a flit with phy_ready held high (%s)", trial_name()));
      end
    end
    if (!(phy_valid && phy_ready)) return;
    if ($isunknown({phy_data, phy_last})) fail("phy_data or phy_last unknown in a beat taken");
    if (!phy_last) begin
      if (in_flit) fail($sformatf("first beat taken before the second beat of the flit under way: %08h..%08h",
                                  beat0[255:224], beat0[31:0]));
      beat0 = phy_data;
      beat0_edge = core_cycle;
      in_flit = 1'b1;
    end else if (!in_flit) begin
      fail($sformatf("second beat taken with no first beat: %016h..%08h", phy_data[255:192], phy_data[31:0]));
    end else begin
      in_flit = 1'b0;
      port_flit({phy_data, beat0}, beat0_edge, core_cycle);
    end
  endtask

  // core side
  task automatic core_drive(bit header_taken);
    phy_ready = (stall_percent > 0) ? (random_word() % 100) >= stall_percent : ready_level;

    // headers
    if (header_taken) rsp_valid = 1'b0;
    if (!rsp_valid && header_requests > 0) begin
      header_requests--;
      header_count++;
      rsp_header = {16'(header_count), random_word()[7:0], random_word()};
      rsp_valid = 1'b1;
    end

    // replay requests
    ack_valid = 1'b0;
    ack_count = '0;
    ack_replay = 1'b0;
    ack_seq = '0;
    if (core_cycle + 1 == first_request_edge || core_cycle + 1 == second_request_edge) begin
      ack_valid = 1'b1;
      ack_replay = 1'b1;
      ack_seq = 8'((core_cycle + 1 == first_request_edge) ? trial_a : trial_b);
    end
  endtask

  initial begin : core_domain
    bit header_taken;
    forever begin
      @(posedge core_clk);
      core_cycle++;
      header_taken = rsp_valid && rsp_ready === 1'b1;
      if (header_taken) headers_taken.push_back(rsp_header);
      if (core_rst_n) port_edge();
      #(DRIVE_DELAY);
      core_drive(header_taken);
    end
  end

  // memory side
  initial begin : mem_domain
    bit second_beat;
    bit [255:0] first_beat;
    bit taken;
    second_beat = 1'b0;
    first_beat = '0;
    forever begin
      @(posedge mem_clk);
      taken = rd_valid && rd_ready === 1'b1;
      if (taken) begin
        if (second_beat) begin
          reads_taken.push_back({rd_data, first_beat});
        end else begin
          first_beat = rd_data;
        end
        second_beat = !second_beat;
      end
      #(DRIVE_DELAY);
      if (taken) rd_valid = 1'b0;
      if (!rd_valid && (second_beat || read_requests > 0)) begin
        if (!second_beat) begin
          read_requests--;
          read_count++;
        end
        rd_data = {8{random_word()}};
        rd_tag = 8'(read_count);
        rd_last = second_beat;
        rd_valid = 1'b1;
      end
    end
  end

  // helpers
  task automatic next_core();
    @(posedge core_clk);
    #(DRIVE_DELAY * 2);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) next_core();
  endtask

  task automatic wait_silent(int edges, int limit, output bit found);
    int waited;
    waited = 0;
    while (silent_edges < edges && waited < limit) begin
      next_core();
      waited++;
    end
    found = silent_edges >= edges;
  endtask

  // setup: lone headers, then two bursts of reads held back by the PHY so that runs build up
  task automatic setup_traffic();
    bit found;
    int waited;
    stream_mode = STREAM_SETUP;
    header_requests = 2;
    wait_core(40);

    ready_level = 1'b0;
    header_requests = 1;
    read_requests = 6;
    wait_core(70);
    ready_level = 1'b1;
    wait_core(100);

    header_requests = 3;
    read_requests = 3;
    wait_core(12);
    ready_level = 1'b0;
    read_requests = 7;
    wait_core(60);
    ready_level = 1'b1;

    waited = 0;
    while (waited < 3000 && (header_requests > 0 || read_requests > 0 || rd_valid || rsp_valid
           || headers_taken.size() > 0 || reads_taken.size() > 0 || data_left > 0 || open_frames.size() > 0)) begin
      next_core();
      waited++;
    end
    wait_silent(2 * QUIET_EDGES, 1000, found);
    if (!found || waited >= 3000) fail("port not quiet after the setup traffic");
    if (open_frames.size() > 0) fail($sformatf("%0d frames of the setup never closed", open_frames.size()));
    if (headers_taken.size() > 0 || reads_taken.size() > 0) fail("headers or reads of the setup never sent");
    stream_mode = STREAM_IDLE;
    wait_core(SETTLE_EDGES);
  endtask

  function automatic string layout();
    string text;
    text = "";
    for (int s = 0; s < sent; s++) begin
      if (is_data[s]) begin
        text = {text, $sformatf(" %0d:D%0d/%0d", s, run_position[s], run_position[s] + run_left[s] - 1)};
      end else begin
        text = {text, $sformatf(" %0d:C(run %0d, %0d headers%s)", s, link_run(stored[s]), link_headers(stored[s]),
                                link_close(stored[s]) ? $sformatf(", closes %0d", link_seq(stored[s])) : "")};
      end
    end
    return text;
  endfunction

  function automatic void expected_stream(int from, ref flit_t stream [$]);
    stream.delete();
    repeat (MARKERS) stream.push_back(make_marker(from, run_left[from]));
    for (int s = from; s < sent; s++) stream.push_back(stored[s]);
  endfunction

  // one replay request from a, then from b k cycles later (none when k is 0)
  task automatic trial(string pass_name, int a, int b, int k, output bit during_markers, output bit past_markers);
    int waited;
    longint end_edge;
    during_markers = 1'b0;
    past_markers = 1'b0;
    trial_pass = pass_name;
    trial_a = a;
    trial_b = b;
    trial_k = k;
    expected_stream(a, first_stream);
    expected_stream(b, second_stream);
    first_next = 0;
    second_next = 0;
    first_late = 0;
    second_started = 1'b0;
    trial_broken = 1'b0;
    first_taken_edge.delete();
    last_taken_edge.delete();
    foreach (first_stream[i]) begin
      first_taken_edge.push_back(-1);
      last_taken_edge.push_back(-1);
    end
    idle_check = stall_percent == 0;
    stream_mode = STREAM_TRIAL;
    first_request_edge = core_cycle + 2;
    trial_edge = first_request_edge;
    second_request_edge = (k > 0) ? first_request_edge + k : -1;
    end_edge = ((k > 0) ? second_request_edge : first_request_edge) + QUIET_EDGES;

    waited = 0;
    while (waited < TRIAL_LIMIT && (core_cycle < end_edge || silent_edges < QUIET_EDGES)) begin
      next_core();
      waited++;
    end
    if (waited >= TRIAL_LIMIT) fail($sformatf("%s: port not quiet within %0d cycles", trial_name(), TRIAL_LIMIT));
    stream_mode = STREAM_IDLE;
    idle_check = 1'b0;
    if (in_flit) fail($sformatf("%s: port quiet after a first beat alone", trial_name()));

    if (!trial_broken) begin
      if (k == 0) begin
        if (first_next != first_stream.size()) begin
          fail($sformatf("%s: replay from a sent %0d of %0d flits", trial_name(), first_next, first_stream.size()));
        end
      end else if (!second_started || second_next != second_stream.size()) begin
        fail($sformatf("%s: replay from b sent %0d of %0d flits (%0d flits of the replay from a)", trial_name(),
                       second_next, second_stream.size(), first_next));
      end
    end
    if (k > 0) begin
      during_markers = first_taken_edge[0] >= 0 && first_taken_edge[0] <= second_request_edge
                       && (last_taken_edge[MARKERS-1] < 0 || last_taken_edge[MARKERS-1] >= second_request_edge);
      past_markers = last_taken_edge[MARKERS-1] >= 0 && last_taken_edge[MARKERS-1] < second_request_edge;
    end
    first_request_edge = -1;
    second_request_edge = -1;
    wait_core(SETTLE_EDGES);
  endtask

  // targets
  int pair_a [$];
  int pair_b [$];
  string pair_name [$];

  task automatic choose_pairs();
    int oldest;
    int within_frame;
    int opener;
    int first_data;
    int closer;
    int late_within;
    int carrier;
    int reach;
    oldest = 0;
    within_frame = -1;
    opener = -1;
    first_data = -1;
    closer = -1;
    late_within = -1;
    carrier = -1;
    reach = MARKERS + RESENT_REACH + 4;
    for (int s = 0; s < sent; s++) begin
      if (sent - s < reach - MARKERS) break;
      if (is_data[s] && run_position[s] >= 2 && run_left[s] >= 2 && within_frame < 0) within_frame = s;
      if (!is_data[s] && link_run(stored[s]) >= 2 && opener < 0) opener = s;
      if (is_data[s] && run_position[s] == 1 && run_left[s] >= 2 && first_data < 0) first_data = s;
      if (is_data[s] && run_position[s] >= 2 && run_left[s] >= 2) late_within = s;
      if (!is_data[s] && link_headers(stored[s]) > 0 && s > 0) carrier = s;
    end
    for (int s = sent - 1; s > 0; s--) begin
      if (!is_data[s] && link_close(stored[s]) && link_run(stored[s]) == 0) begin
        closer = s;
        break;
      end
    end
    if (within_frame < 0 || opener < 0 || first_data < 0 || closer < 0 || late_within <= within_frame || carrier <= 0
        || carrier == late_within) begin
      fail($sformatf("setup gave not every kind of target flit: %s", layout()));
      return;
    end
    pair_a = '{within_frame, opener, oldest, first_data, late_within, carrier};
    pair_b = '{opener, oldest, within_frame, closer, carrier, late_within};
    pair_name = '{"data flit inside a frame, then its frame's control flit", "control flit, then the oldest flit",
                  "oldest flit, then a data flit inside a frame", "first data flit of a frame, then a closing flit",
                  "later data flit inside a frame, then a control flit with headers",
                  "control flit with headers, then a later data flit inside a frame"};
  endtask

  // sweep
  int trials = 0;
  int during_total = 0;
  int ready_during = 0;
  int ready_span = 0;
  int reach_of [$];

  task automatic calibrate(string pass_name, int pair);
    bit during;
    bit past;
    longint first;
    longint start;
    longint stop;
    longint resent;
    trial(pass_name, pair_a[pair], pair_b[pair], 0, during, past);
    first = first_taken_edge[0];
    start = first - trial_edge;
    stop = last_taken_edge[MARKERS-1] - trial_edge;
    resent = first_taken_edge[MARKERS+RESENT_REACH-1] - trial_edge;
    if (first < 0 || last_taken_edge[MARKERS-1] < 0 || first_taken_edge[MARKERS+RESENT_REACH-1] < 0) begin
      fail($sformatf("%s pass: replay from %0d alone not seen whole enough to measure", pass_name, pair_a[pair]));
      if (stall_percent == 0) reach_of.push_back(0);
      return;
    end
    note($sformatf("%s pass, replay from %0d alone: replay start flits from edge %0d to %0d after the request, resent flit %0d starts at edge %0d",
                   pass_name, pair_a[pair], start, stop, RESENT_REACH, resent));
    if (stall_percent == 0) begin
      reach_of.push_back(int'(resent));
      ready_span += int'(stop - start + 1);
    end
  endtask

  task automatic sweep(string pass_name);
    bit during;
    bit past;
    int reach;
    int during_count;
    int pass_trials;
    int before_count;
    int past_count;
    int late_counts [PIPE_FLITS+1];
    bit reached;
    pass_trials = 0;
    during_count = 0;
    before_count = 0;
    past_count = 0;
    foreach (late_counts[i]) late_counts[i] = 0;
    foreach (pair_a[p]) begin
      calibrate(pass_name, p);
      reach = (stall_percent == 0) ? reach_of[p] : 2 * reach_of[p];
      note($sformatf("%s pass: %s (a %0d, b %0d), k 1 to %0d", pass_name, pair_name[p], pair_a[p], pair_b[p], reach));
      reached = 1'b0;
      for (int k = 1; k <= reach; k++) begin
        trial(pass_name, pair_a[p], pair_b[p], k, during, past);
        pass_trials++;
        if (during) during_count++;
        if (past) past_count++;
        if (!during && !past) before_count++;
        late_counts[first_late]++;
        if (past) reached = 1'b1;
      end
      if (!reached) fail($sformatf("%s pass, a %0d, b %0d: no second request after the last replay start flit of the first",
                                   pass_name, pair_a[p], pair_b[p]));
    end
    note($sformatf("%s pass: %0d trials, the second request before the first replay's start flits in %0d, among them in %0d and after them in %0d",
                   pass_name, pass_trials, before_count, during_count, past_count));
    note($sformatf("%s pass: 0, 1, 2, 3 and 4 flits of the first replay after the second request in %0d, %0d, %0d, %0d and %0d trials",
                   pass_name, late_counts[0], late_counts[1], late_counts[2], late_counts[3], late_counts[4]));
    trials += pass_trials;
    during_total += during_count;
    if (stall_percent == 0) ready_during = during_count;
  endtask

  initial begin : watchdog
    #1.0;
    while ($realtime < 400000 * core_period) #1000.0;
    fail("watchdog: the run did not end");
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    settings();
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    void'(random_word());
    $display("replay restart run, core_clk period %0.5f ns, mem_clk period %0.5f ns, seed %0d", core_period, mem_period,
             seed);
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
    wait_core(200);

    setup_traffic();
    note($sformatf("%0d flits stored:%s", sent, layout()));
    if (sent < 20 || sent > 60) fail($sformatf("setup sent %0d flits, 20 to 60 wanted", sent));
    choose_pairs();

    if (pair_a.size() > 0) begin
      stall_percent = 0;
      sweep("ready");
      stall_percent = STALL_PERCENT;
      sweep("stalled");
      stall_percent = 0;
      if (ready_during < ready_span) begin
        fail($sformatf("%0d trials of the ready pass asked during the first replay's start flits, which last %0d cycles in all",
                       ready_during, ready_span));
      end
    end

    $display("FIGURE replay_restart_trials %0d", trials);
    $display("FIGURE replay_restart_during_markers %0d", during_total);
    if (failures == 0 && trials > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in %0d trials", failures, trials);
    end
    $finish;
  end

endmodule
