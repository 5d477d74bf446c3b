`timescale 1ns / 1ps

module ufp_tb;

  import ufp_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int READS = 4096;
  localparam int FLIT_LOG = 8192;
  localparam int WINDOW_COVERS = 42;
  localparam int ERROR_FIRST = 2;
  localparam int ERROR_LAST = 28;
  localparam int ERROR_SURE_MISS = 60;
  localparam int ERROR_DROPPED_AFTER = 6;
  localparam int MAX_FAILURES = 30;
  localparam int FRAME_SLOTS = 16;
  localparam int FRAMES_OPEN = 8;

  // A flit is visible on the core side no later than visible_within() after its
  // second beat is taken (two mem_clk and three core cycles, with a cycle of each
  // for phase and one more core cycle to wake the tracker's clock). Once the
  // port has run freely for STEADY_EDGES, a control flit was chosen DECIDE_LEAD
  // cycles before its second beat reaches the port: six through the beat
  // pipeline and two for the registered close flag.
  localparam int VISIBLE_MEM_CYCLES = 3;
  localparam int VISIBLE_CORE_CYCLES = 5;
  localparam int DECIDE_LEAD = 8;
  localparam int ISOLATED_LIMIT = 24;
  localparam int STEADY_EDGES = 16;

  // Spans in mem_clk cycles, set in ns at the base grade. A WINDOW write reaches
  // flits visible within 20 ns of acceptance, and counts are left open from 5 ns
  // before a core reset and 10 ns before a memory reset to 100 ns after either.
  localparam int VISIBLE_SPAN = 16;
  localparam int CORE_RESET_LEAD = 4;
  localparam int MEM_RESET_LEAD = 8;
  localparam int RESET_TRAIL = 80;

  // verdicts and states of a read
  localparam int GOOD = 0;
  localparam int BAD = 1;
  localparam int EITHER = 2;
  localparam int QUEUED = 0;
  localparam int SENT = 1;
  localparam int CLOSED = 2;
  localparam int DROPPED = 3;

  // port stream modes
  localparam int MODE_NEW = 0;
  localparam int MODE_MARKERS = 1;
  localparam int MODE_REPLAY = 2;

  // phy_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_ONE_IN_17 = 2;
  localparam int READY_RANDOM_17 = 3;
  localparam int READY_RANDOM = 4;

  // tags 0xE0 to 0xEF are for deliberate repeats, 0xF0 to 0xFF are never read
  localparam int TAG_AUTO_LIMIT = 8'hE0;
  localparam int TAG_REPEAT = 8'hE0;
  localparam int TAG_UNUSED = 8'hF0;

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
  logic phy_ready = 1'b0;
  logic [255:0] rd_data = '0;
  logic [7:0] rd_tag = '0;
  logic rd_last = 1'b0;
  logic rd_valid = 1'b0;
  wire rd_ready;
  logic err_valid = 1'b0;
  logic [7:0] err_tag = '0;
  logic [55:0] rsp_header = '0;
  logic rsp_valid = 1'b0;
  wire rsp_ready;
  logic [5:0] crd_count = '0;
  logic crd_valid = 1'b0;
  wire crd_ready;
  logic ack_valid = 1'b0;
  logic [4:0] ack_count = '0;
  logic ack_replay = 1'b0;
  logic [7:0] ack_seq = '0;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_kind = '0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [1:0] ring_out_kind;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .err_valid(err_valid),
    .err_tag(err_tag),
    .rsp_header(rsp_header),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .crd_count(crd_count),
    .crd_valid(crd_valid),
    .crd_ready(crd_ready),
    .ack_valid(ack_valid),
    .ack_count(ack_count),
    .ack_replay(ack_replay),
    .ack_seq(ack_seq),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  int watchdog_cycles = 100000;

  // mem_clk follows core_clk by the ratio of the speed grades, and only its phase may be chosen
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
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  // random numbers, the same in every simulator
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic flit_t random_flit();
    flit_t value;
    for (int i = 0; i < 16; i++) begin
      value[32*i+:32] = random_word();
    end
    return value;
  endfunction

  function automatic realtime visible_within();
    return VISIBLE_MEM_CYCLES * mem_period + VISIBLE_CORE_CYCLES * core_period;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // clocks
  // Every edge is placed at its own ideal time, rounded to the picosecond. Half
  // periods rounded one by one added up their error and drove 0.836 ns for
  // 0.8366 ns and 1.112 ns for 1.11111 ns, a ratio 0.15% off.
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

  // scoreboard state

  // reads, indexed by read number
  bit [511:0] read_data [READS];
  bit [7:0] read_tag [READS];
  realtime read_time [READS];
  longint read_cycle [READS];
  int read_verdict [READS];
  int read_state [READS];
  bit read_droppable [READS];
  bit read_filler [READS];
  bit read_closed_bad [READS];
  bit read_window_cut [READS];
  realtime read_close_time [READS];
  int read_framing [READS];
  int read_error_cycles [READS];
  int read_count = 0;
  int expected_reads [$];
  int unreleased = 0;

  // open frames, oldest at the head
  int frame_seq [FRAME_SLOTS];
  int frame_length [FRAME_SLOTS];
  int frame_reads [FRAME_SLOTS][RUN_MAX];
  int frame_filled [FRAME_SLOTS];
  int frame_head = 0;
  int frame_tail = 0;
  int frames_closed = 0;
  int largest_open = 0;

  // memory side pairing
  int rd_phase = 0;
  bit [255:0] rd_first_data = '0;
  bit [7:0] rd_first_tag = '0;
  int rd_first_framing = 0;
  bit sb_flushing = 1'b0;
  bit sb_drop_next = 1'b0;
  int flush_edges = 0;
  int flush_phase_seen [2] = '{0, 0};

  // port stream
  int sb_sent = 0;
  int sb_acked = 0;
  bit [35:0] sb_frame = CRC_INIT;
  int sb_data_left = 0;
  int sb_mode = MODE_NEW;
  int sb_awaiting = -1;
  int sb_waited = 0;
  int sb_markers = 0;
  int sb_replay_next = 0;
  int sb_replay_end = 0;
  int replays_done = 0;
  int replay_flits_seen = 0;
  bit marker_run_seen [RUN_MAX+1];
  bit have_beat0 = 1'b0;
  bit [255:0] beat0_data = '0;
  realtime beat0_time = 0.0;
  bit [511:0] store_flit [REPLAY_SLOTS];
  int store_left [REPLAY_SLOTS];
  bit expect_silence = 1'b0;
  int ready_steady = 0;
  realtime last_disturbance = 0.0;

  // log of first transmissions since the last core reset
  int log_control [FLIT_LOG];
  int log_run [FLIT_LOG];
  int log_frame_bad [FLIT_LOG];
  int log_read [FLIT_LOG];

  // headers and credits accepted and not yet sent
  bit [55:0] header_queue [$];
  realtime header_times [$];
  int credit_queue [$];
  realtime credit_times [$];

  // counters expected since the last core reset
  int exp_replays = 0;
  int exp_ignored = 0;
  int exp_poisoned = 0;
  int late_low = 0;
  bit late_exact = 1'b0;
  int late_high = 0;
  int framing_low = 0;
  int framing_high = 0;

  // statistics
  int fillers_seen = 0;
  int largest_run = 0;
  int data_flits_seen = 0;
  realtime last_flit_time = 0.0;
  int control_flits_seen = 0;
  realtime first_data_time [READS];
  realtime last_data_time [READS];

  // response clock stop
  localparam int STOP_SPREAD = 8;
  localparam int POP_AHEAD = 6;
  localparam int WAKE_CYCLES = 4;
  bit gate_watch = 1'b0;
  bit gate_armed = 1'b0;
  bit gate_late_seen = 1'b0;
  int gate_timeout = 0;
  longint response_offer_cycle = 0;
  longint response_sent_cycle = 0;
  bit readies_were_high = 1'b0;
  int offer_wait = 0;
  int response_stops = 0;

  // figures
  realtime figure_start = 1.0e12;
  realtime figure_end = 1.0e12;
  int figure_port_beats = 0;
  int figure_read_beats = 0;
  int peak_unreleased = 0;

  // configuration as the core may see it
  realtime cfg_time [$];
  realtime cfg_settle [$];
  int cfg_window [$];
  int cfg_limit [$];

  // a write that a ring reset may cut off before it is sent leaves both values possible
  realtime cfg_settle_next = 50.0;

  // ring side registers
  bit [31:0] reg_window = WINDOW_RESET;
  bit [31:0] reg_idle_timeout = IDLE_TIMEOUT_RESET;
  bit [31:0] reg_gate_force = GATE_FORCE_RESET;
  bit [31:0] reg_frame_policy = FRAME_POLICY_RESET;

  // reset bookkeeping
  int core_low_edges = 0;
  int core_high_edges = 0;
  int mem_low_edges = 0;
  int mem_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit core_checks = 1'b0;
  bit mem_checks = 1'b0;
  bit ring_checks = 1'b0;
  realtime core_reset_start = -1.0e9;
  realtime core_reset_end = -1.0e9;
  realtime mem_reset_start = -1.0e9;
  realtime mem_reset_end = -1.0e9;
  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  longint mem_cycle = 0;

  // configuration tracking

  function automatic void push_config(realtime at, realtime settle);
    cfg_time.push_back(at);
    cfg_settle.push_back(settle);
    cfg_window.push_back(window_of(reg_window));
    cfg_limit.push_back(run_limit_of(reg_frame_policy));
  endfunction

  function automatic void push_default_config(realtime at);
    cfg_time.push_back(at);
    cfg_settle.push_back(0.0);
    cfg_window.push_back(int'(WINDOW_RESET));
    cfg_limit.push_back(run_limit_of(FRAME_POLICY_RESET));
  endfunction

  // every window and run limit that may apply
  function automatic void config_range(realtime at, output int window_low, output int window_high,
                                       output int limit_low, output int limit_high);
    int index;
    index = cfg_time.size() - 1;
    while (index > 0 && cfg_time[index] > at) begin
      index--;
    end
    window_low = cfg_window[index];
    window_high = cfg_window[index];
    limit_low = cfg_limit[index];
    limit_high = cfg_limit[index];
    for (int j = index; j > 0; j--) begin
      if (at >= cfg_time[j] + cfg_settle[j]) begin
        break;
      end
      window_low = min_int(window_low, cfg_window[j-1]);
      window_high = max_int(window_high, cfg_window[j-1]);
      limit_low = min_int(limit_low, cfg_limit[j-1]);
      limit_high = max_int(limit_high, cfg_limit[j-1]);
    end
  endfunction

  function automatic int window_at(realtime at);
    int window_low;
    int window_high;
    int limit_low;
    int limit_high;
    config_range(at, window_low, window_high, limit_low, limit_high);
    return window_low;
  endfunction

  function automatic int window_high_at(realtime at);
    int window_low;
    int window_high;
    int limit_low;
    int limit_high;
    config_range(at, window_low, window_high, limit_low, limit_high);
    return window_high;
  endfunction

  // scoreboard, memory side

  // a WINDOW write applies to flits visible after it arrives, shortly after acceptance
  function automatic int flit_window(int index);
    return min_int(window_at(read_time[index]), window_at(read_time[index] + VISIBLE_SPAN * mem_period));
  endfunction

  function automatic int flit_window_high(int index);
    return max_int(window_high_at(read_time[index]), window_high_at(read_time[index] + VISIBLE_SPAN * mem_period));
  endfunction

  function automatic void sb_read_beat(bit [255:0] data, bit [7:0] tag, bit last);
    int index;
    int framing;
    framing = (last != rd_phase[0]) ? 1 : 0;
    framing_high += framing;
    if (sb_flushing || sb_drop_next) begin
      sb_drop_next = 1'b0;
      rd_phase ^= 1;
      return;
    end
    if (rd_phase == 0) begin
      rd_first_data = data;
      rd_first_tag = tag;
      rd_first_framing = framing;
      rd_phase = 1;
      return;
    end
    rd_phase = 0;
    index = read_count % READS;
    read_data[index] = {data, rd_first_data};
    read_tag[index] = rd_first_tag;
    read_time[index] = $realtime;
    read_cycle[index] = mem_cycle;
    read_verdict[index] = GOOD;
    read_state[index] = QUEUED;
    read_droppable[index] = 1'b0;
    read_filler[index] = 1'b0;
    read_closed_bad[index] = 1'b0;
    read_window_cut[index] = 1'b0;
    read_close_time[index] = 0.0;
    read_framing[index] = rd_first_framing + framing;
    read_error_cycles[index] = -1;
    first_data_time[index] = 0.0;
    expected_reads.push_back(read_count);
    read_count++;
    unreleased++;
  endfunction

  function automatic bit near_reset(realtime at);
    realtime core_from;
    realtime mem_from;
    realtime trail;
    core_from = core_reset_start - CORE_RESET_LEAD * mem_period;
    mem_from = mem_reset_start - MEM_RESET_LEAD * mem_period;
    trail = RESET_TRAIL * mem_period;
    if (at >= core_from && at <= core_reset_end + trail) return 1'b1;
    if (core_reset_end < core_reset_start && at >= core_from) return 1'b1;
    if (at >= mem_from && at <= mem_reset_end + trail) return 1'b1;
    if (mem_reset_end < mem_reset_start && at >= mem_from) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void sb_error(bit [7:0] tag);
    bit required;
    bit either;
    int index;
    longint cycles;
    required = 1'b0;
    either = 1'b0;
    for (int number = read_count - 1; number >= 0 && number >= read_count - 256; number--) begin
      index = number % READS;
      if (read_tag[index] != tag) continue;
      cycles = mem_cycle - read_cycle[index];
      if (cycles >= ERROR_SURE_MISS) break;
      if (read_error_cycles[index] < 0) begin
        read_error_cycles[index] = int'(cycles);
      end
      if ($realtime - read_time[index] >= flit_window_high(index) * core_period + ERROR_DROPPED_AFTER * mem_period) begin
        continue;
      end
      if (read_state[index] == DROPPED) begin
        either = 1'b1;
        continue;
      end
      if (late_exact && read_droppable[index] && read_state[index] == QUEUED) continue;
      if (cycles >= ERROR_FIRST && cycles <= ERROR_LAST && flit_window(index) >= WINDOW_COVERS) begin
        required = 1'b1;
        if (read_state[index] == CLOSED && !read_closed_bad[index]) begin
          fail($sformatf("read %0d had its verdict in time (%0d cycles) but closed good",
                         number, cycles));
        end
        read_verdict[index] = BAD;
      end else begin
        either = 1'b1;
        if (read_verdict[index] == GOOD) begin
          read_verdict[index] = EITHER;
        end
      end
    end
    if (!required) begin
      late_high++;
      if (!either && (late_exact || !near_reset($realtime))) begin
        late_low++;
      end
    end
  endfunction

  function automatic void sb_flush_end();
    sb_flushing = 1'b0;
    sb_drop_next = (rd_phase == 1);
    flush_phase_seen[rd_phase]++;
    note($sformatf("memory side out of the crossing at beat phase %0d", rd_phase));
  endfunction

  // a window open at a memory reset is closed bad, since its verdict can no longer arrive
  function automatic void mem_reset_verdict(int index, realtime now);
    read_window_cut[index] = 1'b1;
    if (flit_window(index) < WINDOW_COVERS) begin
      if (read_verdict[index] == GOOD) read_verdict[index] = EITHER;
    end else if (now - read_time[index] < ERROR_LAST * mem_period) begin
      read_verdict[index] = BAD;
    end else if (now - read_time[index] < (flit_window_high(index) + 40) * core_period) begin
      if (read_verdict[index] == GOOD) read_verdict[index] = EITHER;
    end
  endfunction

  function automatic void sb_mem_reset();
    realtime now;
    int index;
    now = $realtime;
    rd_phase = 0;
    sb_drop_next = 1'b0;
    foreach (expected_reads[i]) begin
      index = expected_reads[i] % READS;
      read_droppable[index] = 1'b1;
    end
    foreach (expected_reads[i]) mem_reset_verdict(expected_reads[i] % READS, now);
    for (int frame = frame_head; frame < frame_tail; frame++) begin
      for (int position = 0; position < frame_filled[frame % FRAME_SLOTS]; position++) begin
        mem_reset_verdict(frame_reads[frame % FRAME_SLOTS][position] % READS, now);
      end
    end
  endfunction

  // scoreboard, core side

  function automatic void sb_core_reset();
    foreach (expected_reads[i]) begin
      read_state[expected_reads[i] % READS] = DROPPED;
    end
    for (int frame = frame_head; frame < frame_tail; frame++) begin
      for (int position = 0; position < frame_filled[frame % FRAME_SLOTS]; position++) begin
        read_state[frame_reads[frame % FRAME_SLOTS][position] % READS] = DROPPED;
        unreleased--;
      end
    end
    unreleased -= expected_reads.size();
    expected_reads.delete();
    frame_head = 0;
    frame_tail = 0;
    header_queue.delete();
    header_times.delete();
    credit_queue.delete();
    credit_times.delete();
    sb_sent = 0;
    sb_acked = 0;
    sb_frame = CRC_INIT;
    sb_data_left = 0;
    sb_mode = MODE_NEW;
    sb_awaiting = -1;
    sb_markers = 0;
    have_beat0 = 1'b0;
    exp_replays = 0;
    exp_ignored = 0;
    exp_poisoned = 0;
    late_low = 0;
    late_high = 0;
    framing_low = 0;
    framing_high = 0;
    sb_flushing = 1'b1;
    flush_edges = 0;
    push_default_config($realtime);
  endfunction

  function automatic void sb_header(bit [55:0] value);
    header_queue.push_back(value);
    header_times.push_back($realtime);
  endfunction

  function automatic void sb_credit(int count);
    credit_queue.push_back(count);
    credit_times.push_back($realtime);
  endfunction

  function automatic void sb_ack(int count, bit replay, int seq, bit quiet);
    int unacked;
    int offset;
    unacked = sb_sent - sb_acked;
    if (count > unacked) begin
      if (quiet || count > unacked + 8) begin
        exp_ignored++;
      end else begin
        fail($sformatf("bench sent ack_count %0d with %0d unacknowledged: outcome not defined",
                       count, unacked));
      end
      return;
    end
    sb_acked += count;
    if (!replay) return;
    unacked = sb_sent - sb_acked;
    offset = (seq - sb_acked) & 255;
    if (offset < unacked) begin
      last_disturbance = $realtime;
      exp_replays++;
      sb_awaiting = seq;
      sb_waited = 0;
      sb_markers = 0;
    end else if (quiet || offset >= unacked + 8) begin
      exp_ignored++;
    end else begin
      fail($sformatf("bench asked a replay from %0d next to the newest flit", seq));
    end
  endfunction

  function automatic bit in_figure_window(realtime at);
    return at >= figure_start && at < figure_end;
  endfunction

  function automatic void sb_data_flit(realtime start, realtime at, flit_t flit);
    int number;
    int index;
    bit found;
    sb_data_left--;
    sb_frame = crc_flit(sb_frame, flit);
    found = 1'b0;
    while (expected_reads.size() > 0) begin
      number = expected_reads[0];
      index = number % READS;
      if (flit == read_data[index]) begin
        found = 1'b1;
        break;
      end
      if (read_droppable[index] && flit == '0) begin
        read_filler[index] = 1'b1;
        read_verdict[index] = BAD;
        fillers_seen++;
        found = 1'b1;
        break;
      end
      if (read_droppable[index]) begin
        read_state[index] = DROPPED;
        void'(expected_reads.pop_front());
        unreleased--;
        continue;
      end
      found = 1'b1;
      for (int ahead = 1; ahead < 8 && ahead < expected_reads.size(); ahead++) begin
        if (flit == read_data[expected_reads[ahead] % READS]) begin
          fail($sformatf("data flit %0d skips %0d reads from read %0d", sb_sent & 255, ahead, number));
          repeat (ahead) begin
            read_state[expected_reads[0] % READS] = DROPPED;
            void'(expected_reads.pop_front());
            unreleased--;
          end
          found = 1'b0;
          break;
        end
      end
      if (!found) begin
        found = 1'b1;
        break;
      end
      if (flit[255:0] == read_data[index][511:256] || flit[511:256] == read_data[index][255:0]) begin
        fail($sformatf("data flit %0d pairs halves of two reads near read %0d", sb_sent & 255, number));
      end else begin
        fail($sformatf("data flit %0d does not match read %0d", sb_sent & 255, number));
      end
      break;
    end
    if (!found) begin
      fail($sformatf("data flit %0d with no read accepted", sb_sent & 255));
      log_read[sb_sent % FLIT_LOG] = -1;
      return;
    end
    number = expected_reads.pop_front();
    index = number % READS;
    read_state[index] = SENT;
    first_data_time[index] = start;
    last_data_time[index] = at;
    framing_low += read_framing[index];
    if (frame_tail > frame_head) begin
      frame_reads[(frame_tail - 1) % FRAME_SLOTS][frame_filled[(frame_tail - 1) % FRAME_SLOTS]] = number;
      frame_filled[(frame_tail - 1) % FRAME_SLOTS]++;
    end
    log_read[sb_sent % FLIT_LOG] = number;
    data_flits_seen++;
  endfunction

  function automatic void sb_control_flit(realtime start, realtime at, flit_t flit);
    string problem;
    bit [35:0] expected_crc;
    int window_low;
    int window_high;
    int limit_low;
    int limit_high;
    int open_before;
    int slot;
    bit carries;
    realtime decided;
    bit decided_known;
    problem = control_problem(flit);
    if (problem != "") fail($sformatf("control flit %0d: %s", sb_sent & 255, problem));
    if (link_replay(flit)) fail($sformatf("replay bit set in new control flit %0d", sb_sent & 255));
    expected_crc = crc_flit(sb_frame, without_crc(flit));
    if (link_crc(flit) != expected_crc) begin
      fail($sformatf("control flit %0d crc %09h, expected %09h", sb_sent & 255, link_crc(flit),
                     expected_crc));
    end
    sb_frame = CRC_INIT;

    // where the block chose this flit, when the port has run freely long enough to tell
    decided_known = ready_steady >= STEADY_EDGES && at - last_disturbance > STEADY_EDGES * core_period
                    && sb_sent - sb_acked < REPLAY_SLOTS - 8;
    decided = at - DECIDE_LEAD * core_period;

    // close
    open_before = frame_tail - frame_head;
    if (link_close(flit)) begin
      close_frame(at, flit);
    end else if (decided_known && open_before > 0 && frame_ripe(frame_head, decided)) begin
      fail($sformatf("control flit %0d leaves without closing frame %0d, whose windows ended well before",
                     sb_sent & 255, frame_seq[frame_head % FRAME_SLOTS]));
    end

    // headers and credits
    for (int k = 0; k < link_headers(flit) && k < 8; k++) begin
      if (header_queue.size() == 0) begin
        fail($sformatf("control flit %0d carries a header never accepted", sb_sent & 255));
        break;
      end
      if (header_of(flit, k) != header_queue[0]) begin
        fail($sformatf("control flit %0d header %0d is %014h, expected %014h", sb_sent & 255, k,
                       header_of(flit, k), header_queue[0]));
      end
      void'(header_queue.pop_front());
      void'(header_times.pop_front());
    end
    if (link_template(flit)) begin
      remaining_credit(flit);
    end
    carries = link_headers(flit) > 0 || (link_template(flit) && credit_of(flit) > 0);
    if (!carries && link_run(flit) == 0 && !link_close(flit)) begin
      fail($sformatf("control flit %0d carries nothing, opens nothing and closes nothing", sb_sent & 255));
    end

    // open
    config_range(at, window_low, window_high, limit_low, limit_high);
    if (link_run(flit) > limit_high) begin
      fail($sformatf("control flit %0d opens a run of %0d above the limit %0d", sb_sent & 255,
                     link_run(flit), limit_high));
    end
    if (link_run(flit) > 0 && open_before >= FRAMES_OPEN) begin
      fail($sformatf("control flit %0d opens a frame with %0d open", sb_sent & 255, open_before));
    end
    if (decided_known && open_before < FRAMES_OPEN - 3) begin
      check_run_length(flit, decided, limit_low);
    end
    largest_run = max_int(largest_run, link_run(flit));
    log_control[sb_sent % FLIT_LOG] = 1;
    log_run[sb_sent % FLIT_LOG] = link_run(flit);
    log_frame_bad[sb_sent % FLIT_LOG] = -1;
    log_read[sb_sent % FLIT_LOG] = -1;
    if (link_run(flit) > 0 && frame_tail - frame_head < FRAME_SLOTS) begin
      slot = frame_tail % FRAME_SLOTS;
      frame_seq[slot] = sb_sent & 255;
      frame_length[slot] = link_run(flit);
      frame_filled[slot] = 0;
      frame_tail++;
      largest_open = max_int(largest_open, frame_tail - frame_head);
    end
    sb_data_left = link_run(flit);
    control_flits_seen++;
    if (carries) begin
      response_sent_cycle = core_cycle;
    end
  endfunction

  function automatic void remaining_credit(flit_t flit);
    int remaining;
    remaining = credit_of(flit);
    while (remaining > 0 && credit_queue.size() > 0) begin
      remaining -= credit_queue.pop_front();
      void'(credit_times.pop_front());
    end
    if (remaining != 0) begin
      fail($sformatf("control flit %0d returns %0d credits, no sum of whole returns", sb_sent & 255,
                     credit_of(flit)));
    end
  endfunction

  // every read of the frame surely past its window at the given time; fillers have none
  function automatic bit frame_ripe(int frame, realtime at);
    int index;
    int slot;
    slot = frame % FRAME_SLOTS;
    if (frame_filled[slot] != frame_length[slot]) return 1'b0;
    for (int position = 0; position < frame_filled[slot]; position++) begin
      index = frame_reads[slot][position] % READS;
      if (read_filler[index] || read_window_cut[index]) continue;
      if (at < read_time[index] + visible_within() + (flit_window_high(index) + 1) * core_period) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void close_frame(realtime at, flit_t flit);
    int slot;
    int bad;
    int index;
    int number;
    int seq;
    if (frame_tail == frame_head) begin
      fail($sformatf("control flit %0d closes frame %0d with no frame open", sb_sent & 255, link_seq(flit)));
      return;
    end
    slot = frame_head % FRAME_SLOTS;
    seq = frame_seq[slot];
    bad = link_bad(flit);
    if (link_seq(flit) != seq) begin
      fail($sformatf("control flit %0d closes frame %0d, expected the oldest open frame %0d", sb_sent & 255,
                     link_seq(flit), seq));
    end
    if (frame_filled[slot] != frame_length[slot]) begin
      fail($sformatf("control flit %0d closes frame %0d before its run was sent", sb_sent & 255, seq));
    end
    if ((bad >> frame_length[slot]) != 0) begin
      fail($sformatf("control flit %0d bad bits %02h beyond a run of %0d", sb_sent & 255, bad,
                     frame_length[slot]));
    end
    for (int position = 0; position < frame_filled[slot]; position++) begin
      number = frame_reads[slot][position];
      index = number % READS;
      if (read_verdict[index] == BAD && !bad[position]) begin
        fail($sformatf("read %0d closed good by flit %0d, expected bad (tag %h accepted %0.1f, verdict after %0d mem_clk cycles, window %0d, filler %0d)",
                       number, sb_sent & 255, read_tag[index], read_time[index], read_error_cycles[index],
                       flit_window(index), read_filler[index]));
      end
      if (read_verdict[index] == GOOD && bad[position]) begin
        fail($sformatf("read %0d closed bad by flit %0d, expected good", number, sb_sent & 255));
      end
      if (!read_filler[index] && !read_window_cut[index]
          && at < read_time[index] + flit_window(index) * core_period) begin
        fail($sformatf("read %0d closed %0.1f ns after acceptance, inside its %0d-cycle window",
                       number, at - read_time[index], flit_window(index)));
      end
      read_state[index] = CLOSED;
      read_closed_bad[index] = bad[position];
      read_close_time[index] = at;
      unreleased--;
    end
    if (sb_sent - seq_distance(seq) >= 0) begin
      log_frame_bad[(sb_sent - seq_distance(seq)) % FLIT_LOG] = bad;
    end
    exp_poisoned += $countones(bad[7:0]);
    frame_head++;
    frames_closed++;
  endfunction

  // flits sent since the new flit with this sequence number
  function automatic int seq_distance(int seq);
    return (sb_sent - seq) & 255;
  endfunction

  // a run is as long as the reads surely visible when it was chosen allow
  function automatic void check_run_length(flit_t flit, realtime decided, int limit);
    int visible;
    int index;
    visible = 0;
    foreach (expected_reads[i]) begin
      index = expected_reads[i] % READS;
      if (read_droppable[index] || near_reset(read_time[index])) break;
      if (read_time[index] + visible_within() > decided - 2 * core_period) break;
      visible++;
    end
    if (link_run(flit) < min_int(limit, visible)) begin
      fail($sformatf("control flit %0d opens a run of %0d with %0d reads visible for a while and the limit at %0d",
                     sb_sent & 255, link_run(flit), visible, limit));
    end
  endfunction

  function automatic void sb_new_flit(realtime start, realtime at, flit_t flit);
    int slot;
    bit counted;
    if (expect_silence) fail("flit sent with nothing to send");
    if (sb_sent - sb_acked >= REPLAY_SLOTS) begin
      fail("new flit with 256 flits unacknowledged");
    end
    slot = sb_sent & 255;
    store_flit[slot] = flit;
    store_left[slot] = sb_data_left;
    log_control[sb_sent % FLIT_LOG] = 0;
    counted = 1'b0;
    if (sb_data_left > 0) begin
      sb_data_flit(start, at, flit);
      counted = 1'b1;
    end else begin
      sb_control_flit(start, at, flit);
      counted = link_headers(flit) > 0 || (link_template(flit) && credit_of(flit) > 0);
    end
    if (counted) begin
      if (in_figure_window(start)) figure_port_beats++;
      if (in_figure_window(at)) figure_port_beats++;
    end
    sb_sent++;
  endfunction

  function automatic void sb_flit(realtime start, realtime at, flit_t flit);
    int expected_run;
    if (sb_awaiting >= 0 && is_marker(flit)) begin
      if (link_seq(flit) != sb_awaiting) begin
        fail($sformatf("replay start flit for %0d, asked %0d", link_seq(flit), sb_awaiting));
      end
      expected_run = store_left[link_seq(flit)];
      if (link_run(flit) != expected_run) begin
        fail($sformatf("replay start flit for %0d has run %0d, expected %0d", link_seq(flit),
                       link_run(flit), expected_run));
      end
      if (sb_markers == 0 && sb_mode == MODE_NEW) begin
        sb_replay_end = sb_sent;
      end
      marker_run_seen[link_run(flit)] = 1'b1;
      last_disturbance = $realtime;
      sb_markers++;
      sb_mode = MODE_MARKERS;
      return;
    end
    if (sb_mode == MODE_MARKERS) begin
      if (sb_markers != MARKERS) fail($sformatf("%0d replay start flits, expected 9", sb_markers));
      sb_mode = MODE_REPLAY;
      sb_replay_next = sb_acked + ((sb_awaiting - sb_acked) & 255);
      sb_awaiting = -1;
      sb_markers = 0;
    end else if (sb_awaiting >= 0) begin
      sb_waited++;
      if (sb_waited > 4) begin
        fail($sformatf("no replay start flits within 4 flits of the request for %0d", sb_awaiting));
        sb_awaiting = -1;
      end
    end
    if (sb_mode == MODE_REPLAY) begin
      if (flit != store_flit[sb_replay_next & 255]) begin
        fail($sformatf("replayed flit %0d differs from its first transmission", sb_replay_next & 255));
      end
      replay_flits_seen++;
      last_disturbance = $realtime;
      sb_replay_next++;
      if (sb_replay_next >= sb_replay_end) begin
        sb_mode = MODE_NEW;
        replays_done++;
      end
      return;
    end
    if (sb_data_left == 0 && is_marker(flit)) begin
      fail("replay start flit with no replay asked");
      return;
    end
    sb_new_flit(start, at, flit);
  endfunction

  function automatic void sb_beat(bit [255:0] data, bit last);
    if (!have_beat0) begin
      if (last) begin
        fail("phy_last high on the first beat of a flit");
        return;
      end
      have_beat0 = 1'b1;
      beat0_data = data;
      beat0_time = $realtime;
      return;
    end
    if (!last) begin
      fail("phy_last low on the second beat of a flit");
      beat0_data = data;
      beat0_time = $realtime;
      return;
    end
    have_beat0 = 1'b0;
    last_flit_time = $realtime;
    sb_flit(beat0_time, $realtime, {data, beat0_data});
  endfunction

  function automatic bit sb_idle();
    return expected_reads.size() == 0 && frame_tail == frame_head && sb_data_left == 0
        && header_queue.size() == 0 && credit_queue.size() == 0 && sb_mode == MODE_NEW
        && sb_awaiting < 0 && !have_beat0;
  endfunction

  // stimulus state

  // reads
  typedef struct {
    bit [511:0] data;
    bit [7:0] tag;
    int error_cycles;
    bit [1:0] last_flip;
  } read_plan_t;

  read_plan_t read_plans [$];
  read_plan_t read_now;
  bit read_active = 1'b0;
  int read_beat = 0;
  bit read_auto = 1'b0;
  int read_rate = 100;
  int read_gap_rate = 0;
  int error_percent = 0;
  int error_min = ERROR_FIRST;
  int error_max = ERROR_LAST;
  int next_tag = 0;
  bit rd_taken = 1'b0;
  int error_due_cycle [$];
  bit [7:0] error_due_tag [$];
  int reads_taken = 0;
  int rd_ready_low_run = 0;
  int read_beats_seen = 0;

  // headers, credits, acknowledgments and the PHY
  bit header_auto = 1'b0;
  int header_requests = 0;
  int credit_requests = 0;
  int header_rate = 100;
  int headers_taken = 0;
  bit rsp_taken = 1'b0;
  bit credit_auto = 1'b0;
  int credit_rate = 0;
  int credits_taken = 0;
  bit crd_taken = 1'b0;
  bit ack_auto = 1'b0;
  int ack_rate = 50;
  int ack_keep = 4;
  int ack_request_count [$];
  bit ack_request_replay [$];
  int ack_request_seq [$];
  bit ack_request_quiet [$];
  int acks_driven = 0;
  int acks_auto_sent = 0;
  bit ack_quiet_now = 1'b0;
  int ready_mode = READY_HIGH;
  int ready_low_percent = 10;
  bit [2:0] ready_history = '0;
  bit idle_check = 1'b0;

  // phy output holding
  bit [255:0] hold_data = '0;
  bit hold_last = 1'b0;
  bit prev_stalled = 1'b0;
  bit [255:0] prev_data = '0;
  bit prev_last = 1'b0;

  // ring
  bit ring_request_valid [$];
  bit [1:0] ring_request_kind [$];
  bit [15:0] ring_request_addr [$];
  bit [31:0] ring_request_data [$];
  int ring_request_id [$];
  int ring_next_id = 0;
  int ring_done_id = -1;
  bit [31:0] ring_result = '0;
  int ring_in_id = -1;
  int ring_taken_id = -1;
  realtime ring_taken_time = 0.0;
  int ring_noise = 0;
  bit ring_first_access = 1'b0;
  bit ring_expect_valid = 1'b0;
  bit ring_expect_counter = 1'b0;
  int ring_expect_id = -1;
  bit exp_out_valid = 1'b0;
  bit [1:0] exp_out_kind = '0;
  bit [15:0] exp_out_addr = '0;
  bit [31:0] exp_out_data = '0;

  // core domain

  // The response logic goes idle when the assembler takes the last header or
  // credit, up to POP_AHEAD cycles before the flit that carries it leaves the port.
  function automatic void check_response_gate();
    bit high;
    bit offered;
    longint since_offer;
    longint since_sent;
    if (!gate_watch || !core_rst_n) begin
      gate_armed = 1'b0;
      offer_wait = 0;
      return;
    end
    offered = rsp_valid || crd_valid;
    high = rsp_ready === 1'b1;
    if (offered) begin
      gate_armed = 1'b1;
      gate_late_seen = 1'b0;
    end
    if (!gate_armed) begin
      readies_were_high = high;
      return;
    end
    if (rsp_ready !== crd_ready) fail("rsp_ready and crd_ready differ with the queue and the count far from full");
    since_offer = core_cycle - response_offer_cycle;
    since_sent = core_cycle - response_sent_cycle;

    // fall
    if (readies_were_high && !high) begin
      response_stops++;
      note($sformatf("response readies fell %0d cycles after the last offer, %0d after the last header or credit left",
                     since_offer, since_sent));
      if (header_queue.size() > 0 || credit_queue.size() > 0) begin
        fail("rsp_ready fell with a header or credit still to send");
      end else if (since_offer <= gate_timeout || since_sent < gate_timeout - POP_AHEAD) begin
        fail($sformatf("response readies fell %0d cycles after the last offer and %0d after the last flit, timeout %0d",
                       since_offer, since_sent, gate_timeout));
      end
    end

    // still running too long
    if (high && !offered && header_queue.size() == 0 && credit_queue.size() == 0 && !gate_late_seen
        && since_offer > gate_timeout + STOP_SPREAD + 2 && since_sent > gate_timeout + STOP_SPREAD + 2) begin
      gate_late_seen = 1'b1;
      fail($sformatf("response readies still high %0d cycles after the last header or credit left, timeout %0d",
                     since_sent, gate_timeout));
    end

    // wake
    if (offered && !high) begin
      offer_wait++;
      if (offer_wait == WAKE_CYCLES + 1) fail("response ready not back within four cycles of an offer");
    end else begin
      if (offer_wait > 0) note($sformatf("response ready back after %0d cycles", offer_wait));
      offer_wait = 0;
    end
    if (offered) response_offer_cycle = core_cycle;
    readies_were_high = high;
  endfunction

  task automatic core_edge();
    bit valid;
    bit last;
    bit ready;
    bit [255:0] data;
    bit in_reset;
    core_cycle++;
    ready_steady = phy_ready ? ready_steady + 1 : 0;
    if (!core_rst_n) last_disturbance = $realtime;
    valid = phy_valid;
    last = phy_last;
    data = phy_data;
    ready = phy_ready;
    rsp_taken = 1'b0;
    crd_taken = 1'b0;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4) core_checks = 1'b1;
    end else begin
      core_high_edges++;
    end
    in_reset = !core_rst_n || core_high_edges <= 2;
    if (!core_checks) return;

    // readies in reset
    if (in_reset) begin
      if (rsp_ready !== 1'b0) fail("rsp_ready high at an edge in core reset");
      if (crd_ready !== 1'b0) fail("crd_ready high at an edge in core reset");
    end
    if ($isunknown({rsp_ready, crd_ready})) fail("rsp_ready or crd_ready unknown");

    // PHY port
    if (!core_rst_n && core_low_edges >= 2 && phy_valid !== 1'b0) begin
      fail("phy_valid high in core reset");
    end
    if (core_rst_n || core_low_edges >= 4) begin
      if ($isunknown(phy_valid)) begin
        fail("phy_valid unknown");
      end else if (!phy_valid) begin
        if (phy_data !== hold_data || phy_last !== hold_last) begin
          fail("phy_data or phy_last changed while phy_valid low");
        end
        if (have_beat0 && core_rst_n && ready_history == 3'b111 && ready) begin
          fail("phy_valid low inside a flit with phy_ready high");
        end
      end
      if (prev_stalled && core_rst_n) begin
        if (phy_valid !== 1'b1 || phy_data !== prev_data || phy_last !== prev_last) begin
          fail("beat withdrawn or changed before the PHY took it");
        end
      end
      prev_stalled = (phy_valid === 1'b1) && !ready && core_rst_n;
      prev_data = phy_data;
      prev_last = phy_last;
      if (phy_valid === 1'b1 && ready && core_rst_n) begin
        if ($isunknown({phy_data, phy_last})) fail("phy_data or phy_last unknown in a beat");
        hold_data = data;
        hold_last = last;
        sb_beat(data, last);
      end
    end
    ready_history = {ready_history[1:0], ready};

    // port idle while headers wait
    if (idle_check && core_rst_n && ready_history == 3'b111 && phy_valid === 1'b0
        && sb_mode == MODE_NEW && sb_awaiting < 0 && header_times.size() > 0) begin
      if (header_times[0] < $realtime - 12.0 * core_period) begin
        fail("port idle while headers wait");
      end
    end
    if (in_figure_window($realtime)) begin
      peak_unreleased = max_int(peak_unreleased, unreleased);
    end

    // inputs taken at this edge
    if (core_rst_n) begin
      if (rsp_valid && rsp_ready === 1'b1) begin
        sb_header(rsp_header);
        rsp_taken = 1'b1;
        headers_taken++;
      end
      if (crd_valid && crd_ready === 1'b1) begin
        sb_credit(int'(crd_count));
        crd_taken = 1'b1;
        credits_taken++;
      end
      if (ack_valid) begin
        sb_ack(int'(ack_count), ack_replay, int'(ack_seq), ack_quiet_now);
      end
    end
    check_response_gate();
  endtask

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_ONE_IN_17: return (core_cycle % 17) != 0;
      READY_RANDOM_17: return !chance(6);
      default: begin
        if (!phy_ready) return !chance(50);
        return !chance(ready_low_percent);
      end
    endcase
  endfunction

  task automatic core_drive();
    int unacked;
    phy_ready = next_ready();

    // headers
    if (rsp_taken) rsp_valid = 1'b0;
    if (!rsp_valid && (header_requests > 0 || (header_auto && chance(header_rate)))) begin
      if (header_requests > 0) header_requests--;
      rsp_header = {random_word(), random_word()};
      rsp_valid = 1'b1;
    end

    // credits
    if (crd_taken) crd_valid = 1'b0;
    if (!crd_valid && (credit_requests > 0 || (credit_auto && chance(credit_rate)))) begin
      if (credit_requests > 0) credit_requests--;
      crd_count = 6'(random_range(1, 63));
      crd_valid = 1'b1;
    end

    // acknowledgments
    ack_valid = 1'b0;
    ack_replay = 1'b0;
    ack_quiet_now = 1'b0;
    if (!core_rst_n) begin
      ack_request_count.delete();
      ack_request_replay.delete();
      ack_request_seq.delete();
      ack_request_quiet.delete();
    end else if (ack_request_count.size() > 0) begin
      ack_valid = 1'b1;
      ack_count = 5'(ack_request_count.pop_front());
      ack_replay = ack_request_replay.pop_front();
      ack_seq = 8'(ack_request_seq.pop_front());
      ack_quiet_now = ack_request_quiet.pop_front();
      acks_driven++;
    end else if (ack_auto && sb_mode == MODE_NEW && sb_awaiting < 0 && chance(ack_rate)) begin
      unacked = sb_sent - sb_acked - ack_keep;
      if (unacked > 0) begin
        ack_valid = 1'b1;
        ack_count = 5'(min_int(unacked, random_range(1, 31)));
        ack_seq = random_word()[7:0];
        acks_auto_sent++;
      end
    end
    if (!ack_valid) begin
      ack_count = random_word()[4:0];
      ack_seq = random_word()[7:0];
    end
  endtask

  initial begin : core_domain
    forever begin
      @(posedge core_clk);
      core_edge_time = $realtime;
      core_edge();
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  // memory domain

  task automatic mem_edge();
    bit in_reset;
    mem_cycle++;
    if (!mem_rst_n) last_disturbance = $realtime;
    rd_taken = 1'b0;
    if (!mem_rst_n) begin
      mem_low_edges++;
      mem_high_edges = 0;
      if (mem_low_edges >= 2) mem_checks = 1'b1;
    end else begin
      mem_high_edges++;
    end
    in_reset = !mem_rst_n || mem_high_edges <= 2;
    if (!mem_checks) return;
    if ($isunknown(rd_ready)) fail("rd_ready unknown");
    if (in_reset && rd_ready !== 1'b0) fail("rd_ready high at an edge in memory reset");
    if (rd_valid && rd_ready === 1'b1) begin
      rd_taken = 1'b1;
      read_beats_seen++;
      if (in_figure_window($realtime)) figure_read_beats++;
      sb_read_beat(rd_data, rd_tag, rd_last);
    end
    if (sb_flushing) begin
      flush_edges++;
      // A reset that falls just after a mem_clk edge reaches rd_ready one edge
      // later, so the last accepting edge is the third or the fourth.
      if (flush_edges >= 4 && rd_ready === 1'b0) begin
        sb_flush_end();
      end else if (flush_edges == 8) begin
        fail("rd_ready still high 8 mem_clk edges after a core reset");
      end
    end
    rd_ready_low_run = (rd_ready === 1'b0) ? rd_ready_low_run + 1 : 0;
    if (err_valid && mem_rst_n) sb_error(err_tag);
  endtask

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % TAG_AUTO_LIMIT;
    return tag;
  endfunction

  function automatic read_plan_t new_read();
    read_plan_t plan;
    plan.data = random_flit();
    plan.tag = 8'(take_tag());
    plan.error_cycles = chance(error_percent) ? random_range(error_min, error_max) : -1;
    plan.last_flip = 2'b00;
    return plan;
  endfunction

  function automatic void plan_read(int error_cycles, int tag, bit [1:0] last_flip);
    read_plan_t plan;
    plan.data = random_flit();
    plan.tag = (tag < 0) ? 8'(take_tag()) : 8'(tag);
    plan.error_cycles = error_cycles;
    plan.last_flip = last_flip;
    read_plans.push_back(plan);
  endfunction

  function automatic void schedule_error(int cycle, bit [7:0] tag);
    int position;
    position = error_due_cycle.size();
    while (position > 0 && error_due_cycle[position-1] > cycle) begin
      position--;
    end
    error_due_cycle.insert(position, cycle);
    error_due_tag.insert(position, tag);
  endfunction

  task automatic mem_drive();
    if (!mem_rst_n) begin
      rd_valid = 1'b0;
      read_active = 1'b0;
      read_beat = 0;
      err_valid = 1'b0;
      error_due_cycle.delete();
      error_due_tag.delete();
      return;
    end

    // reads
    if (rd_taken) begin
      if (read_beat == 0) begin
        read_beat = 1;
      end else begin
        reads_taken++;
        if (read_now.error_cycles >= 0) begin
          schedule_error(int'(mem_cycle) + read_now.error_cycles, read_now.tag);
        end
        read_active = 1'b0;
        read_beat = 0;
      end
      rd_valid = 1'b0;
    end
    if (!read_active) begin
      if (read_plans.size() > 0) begin
        read_now = read_plans.pop_front();
        read_active = 1'b1;
      end else if (read_auto && chance(read_rate)) begin
        read_now = new_read();
        read_active = 1'b1;
      end
    end
    if (read_active && !rd_valid) begin
      if (read_beat == 1 || !chance(read_gap_rate)) begin
        rd_valid = 1'b1;
      end
    end
    if (read_active) begin
      rd_data = read_now.data[256*read_beat+:256];
      rd_tag = read_now.tag;
      rd_last = (read_beat == 1) ^ read_now.last_flip[read_beat];
    end else begin
      rd_valid = 1'b0;
    end

    // late errors
    err_valid = 1'b0;
    if (error_due_cycle.size() > 0 && error_due_cycle[0] <= mem_cycle + 1) begin
      err_valid = 1'b1;
      err_tag = error_due_tag[0];
      void'(error_due_cycle.pop_front());
      void'(error_due_tag.pop_front());
    end else begin
      err_tag = random_word()[7:0];
    end
  endtask

  initial begin : mem_domain
    forever begin
      @(posedge mem_clk);
      mem_edge();
      #(DRIVE_DELAY);
      mem_drive();
    end
  end

  // ring domain

  function automatic bit is_counter(bit [7:0] address);
    case ({address[7:2], 2'b00})
      REG_REPLAYS, REG_IGNORED, REG_LATE_ERRORS, REG_POISONED, REG_FRAMING_ERRORS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int counter_high(bit [7:0] address);
    case ({address[7:2], 2'b00})
      REG_REPLAYS: return exp_replays;
      REG_IGNORED: return exp_ignored;
      REG_LATE_ERRORS: return late_high;
      REG_POISONED: return exp_poisoned;
      default: return framing_high;
    endcase
  endfunction

  function automatic int counter_low(bit [7:0] address);
    case ({address[7:2], 2'b00})
      REG_REPLAYS: return exp_replays;
      REG_IGNORED: return exp_ignored;
      REG_LATE_ERRORS: return late_low;
      REG_POISONED: return exp_poisoned;
      default: return framing_low;
    endcase
  endfunction

  function automatic bit [31:0] register_value(bit [7:0] address);
    case ({address[7:2], 2'b00})
      REG_IDENT: return IDENT_VALUE;
      REG_WINDOW: return reg_window;
      REG_IDLE_TIMEOUT: return reg_idle_timeout;
      REG_GATE_FORCE: return reg_gate_force;
      REG_FRAME_POLICY: return reg_frame_policy;
      default: return '0;
    endcase
  endfunction

  function automatic bit register_write(bit [7:0] address, bit [31:0] data);
    case ({address[7:2], 2'b00})
      REG_WINDOW: reg_window = data & 32'h3F;
      REG_IDLE_TIMEOUT: reg_idle_timeout = data;
      REG_GATE_FORCE: reg_gate_force = data & 32'hF;
      REG_FRAME_POLICY: reg_frame_policy = data & 32'hF;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void reset_registers();
    reg_window = WINDOW_RESET;
    reg_idle_timeout = IDLE_TIMEOUT_RESET;
    reg_gate_force = GATE_FORCE_RESET;
    reg_frame_policy = FRAME_POLICY_RESET;
  endfunction

  task automatic ring_edge();
    bit in_reset;
    bit valid;
    bit [1:0] kind;
    bit [15:0] address;
    bit [31:0] data;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 2) ring_checks = 1'b1;
    end else begin
      ring_high_edges++;
    end
    in_reset = !ring_rst_n || ring_high_edges <= 2;

    // outputs from the packet of the previous edge
    if (ring_checks && ring_expect_valid) begin
      if (ring_out_valid !== exp_out_valid || ring_out_kind !== exp_out_kind
          || ring_out_addr !== exp_out_addr) begin
        fail($sformatf("ring out %b %0d %04h, expected %b %0d %04h", ring_out_valid, ring_out_kind,
                       ring_out_addr, exp_out_valid, exp_out_kind, exp_out_addr));
      end else if (ring_expect_counter) begin
        if (ring_out_data[31:16] !== 16'h0 || $isunknown(ring_out_data)) begin
          fail($sformatf("counter %02h reads %08h", exp_out_addr[7:0], ring_out_data));
        end else if ($realtime > core_reset_end + 500.0
                     && int'(ring_out_data) > min_int(counter_high(exp_out_addr[7:0]), 16'hFFFF)) begin
          fail($sformatf("counter %02h reads %0d, above the %0d possible", exp_out_addr[7:0],
                         ring_out_data, counter_high(exp_out_addr[7:0])));
        end
      end else if (ring_out_data !== exp_out_data) begin
        fail($sformatf("ring out data %08h for %04h, expected %08h", ring_out_data, exp_out_addr,
                       exp_out_data));
      end
      if (ring_expect_id >= 0) begin
        ring_result = ring_out_data;
        ring_done_id = ring_expect_id;
      end
    end

    // expectation for the packet taken at this edge
    ring_expect_id = -1;
    if (in_reset) begin
      reset_registers();
      ring_expect_valid = 1'b0;
      ring_in_id = -1;
      return;
    end
    ring_expect_valid = ring_checks;
    if (ring_in_id >= 0) begin
      ring_taken_id = ring_in_id;
      ring_taken_time = $realtime;
    end
    valid = ring_in_valid;
    kind = ring_in_kind;
    address = ring_in_addr;
    data = ring_in_data;
    ring_expect_id = ring_in_id;
    ring_expect_counter = 1'b0;
    exp_out_valid = valid;
    exp_out_kind = kind;
    exp_out_addr = address;
    exp_out_data = data;
    if (valid && kind <= WRITE_REQUEST && address[15:8] == RING_BASE) begin
      exp_out_kind = kind + 2'd2;
      if (kind == WRITE_REQUEST && register_write(address[7:0], data)) begin
        push_config($realtime, cfg_settle_next);
        cfg_settle_next = 50.0;
      end
      exp_out_data = register_value(address[7:0]);
      ring_expect_counter = is_counter(address[7:0]);
    end
  endtask

  task automatic ring_drive();
    bit [15:0] address;
    ring_in_id = -1;
    if (!ring_rst_n) begin
      ring_in_valid = chance(50);
      ring_in_kind = random_word()[1:0];
      ring_in_addr = random_word()[15:0];
      ring_in_data = random_word();
      return;
    end
    if (ring_request_valid.size() > 0 && (!ring_first_access || ring_high_edges == 2)) begin
      ring_in_valid = ring_request_valid.pop_front();
      ring_in_kind = ring_request_kind.pop_front();
      ring_in_addr = ring_request_addr.pop_front();
      ring_in_data = ring_request_data.pop_front();
      ring_in_id = ring_request_id.pop_front();
      ring_first_access = 1'b0;
      return;
    end
    address = random_word()[15:0];
    if (chance(ring_noise)) begin
      ring_in_valid = 1'b1;
      if (chance(50)) begin
        if (address[15:8] == RING_BASE) address[15:8] = 8'h31;
        ring_in_kind = random_word()[1:0];
      end else begin
        address[15:8] = RING_BASE;
        ring_in_kind = chance(50) ? READ_RESPONSE : WRITE_RESPONSE;
      end
    end else begin
      ring_in_valid = 1'b0;
      if (chance(50)) address[15:8] = RING_BASE;
      ring_in_kind = random_word()[1:0];
    end
    ring_in_addr = address;
    ring_in_data = random_word();
  endtask

  initial begin : ring_domain
    forever begin
      @(posedge ring_clk);
      ring_edge();
      #(DRIVE_DELAY);
      ring_drive();
    end
  end

  // helpers for the runs

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_mem(int cycles);
    repeat (cycles) @(posedge mem_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_access(bit [1:0] kind, bit [7:0] address, bit [31:0] data,
                             output bit [31:0] result);
    int id;
    int waited;
    id = ring_next_id;
    ring_next_id++;
    ring_request_valid.push_back(1'b1);
    ring_request_kind.push_back(kind);
    ring_request_addr.push_back({RING_BASE, address});
    ring_request_data.push_back(data);
    ring_request_id.push_back(id);
    waited = 0;
    while (ring_done_id < id && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    #(DRIVE_DELAY * 2);
    if (ring_done_id < id) fail($sformatf("no ring response for address %02h", address));
    result = ring_result;
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] result);
    ring_access(READ_REQUEST, address, 32'h0, result);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] result;
    ring_access(WRITE_REQUEST, address, data, result);
  endtask

  task automatic send_ack(int count, bit replay, int seq, bit quiet);
    int target;
    target = acks_driven + ack_request_count.size() + 1;
    ack_request_count.push_back(count);
    ack_request_replay.push_back(replay);
    ack_request_seq.push_back(seq & 255);
    ack_request_quiet.push_back(quiet);
    while (acks_driven < target) @(posedge core_clk);
    @(posedge core_clk);
    #(DRIVE_DELAY * 2);
  endtask

  task automatic wait_replay(int done_before, int limit);
    int waited;
    waited = 0;
    while ((replays_done <= done_before || sb_mode != MODE_NEW || sb_awaiting >= 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("replay did not finish");
  endtask

  task automatic start_bench();
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    push_default_config(0.0);
    wait_ring(4);
    #1.3;
    mem_rst_n = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    #3.7;
    ring_rst_n = 1'b1;
    core_reset_end = $realtime;
    mem_reset_end = $realtime;
    wait_ring(3);
    wait_core(8);
  endtask

  task automatic stop_sources();
    read_auto = 1'b0;
    header_auto = 1'b0;
    credit_auto = 1'b0;
  endtask

  task automatic drain(int limit);
    int waited;
    stop_sources();
    ready_mode = READY_HIGH;
    waited = 0;
    while (waited < limit && !(sb_idle() && read_plans.size() == 0 && !read_active && !rsp_valid
           && !crd_valid && error_due_cycle.size() == 0)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained: %0d reads, %0d frames open, %0d data left, %0d headers, %0d credits, mode %0d, %0d unacknowledged, last flit at %0.1f ns, readies rd %b rsp %b crd %b",
                     expected_reads.size(), frame_tail - frame_head, sb_data_left, header_queue.size(),
                     credit_queue.size(), sb_mode, sb_sent - sb_acked, last_flit_time, rd_ready, rsp_ready,
                     crd_ready));
    end
    expect_silence = 1'b1;
    wait_core(120);
    expect_silence = 1'b0;
  endtask

  task automatic check_counters();
    bit [31:0] value;
    bit [7:0] addresses [5];
    string names [5];
    addresses = '{REG_REPLAYS, REG_IGNORED, REG_LATE_ERRORS, REG_POISONED, REG_FRAMING_ERRORS};
    names = '{"REPLAYS", "IGNORED", "LATE_ERRORS", "POISONED", "FRAMING_ERRORS"};
    wait_ring(30);
    foreach (addresses[i]) begin
      ring_read(addresses[i], value);
      if (int'(value) < min_int(counter_low(addresses[i]), 16'hFFFF)
          || int'(value) > min_int(counter_high(addresses[i]), 16'hFFFF)) begin
        fail($sformatf("%s is %0d, expected %0d to %0d", names[i], value,
                       counter_low(addresses[i]), counter_high(addresses[i])));
      end else begin
        note($sformatf("%s %0d", names[i], value));
      end
    end
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    core_reset_start = $realtime;
    core_low_edges = 0;
    hold_data = '0;
    hold_last = 1'b0;
    prev_stalled = 1'b0;
    sb_core_reset();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    core_reset_end = $realtime;
    push_config($realtime, 400.0);
  endtask

  task automatic assert_mem_reset();
    mem_rst_n = 1'b0;
    mem_reset_start = $realtime;
    // marked at the pin, since a flit leaving at this very core edge was chosen before it
    last_disturbance = $realtime;
    mem_low_edges = 0;
    sb_mem_reset();
  endtask

  task automatic release_mem_reset();
    @(posedge mem_clk);
    #0.3;
    mem_rst_n = 1'b1;
    mem_reset_end = $realtime;
  endtask

  // rd_ready must come back in bounded time after a memory reset
  task automatic await_rd_ready(realtime limit_ns, string label);
    realtime started;
    started = $realtime;
    while (rd_ready !== 1'b1 && $realtime - started < limit_ns) begin
      @(posedge mem_clk);
    end
    if (rd_ready !== 1'b1) fail($sformatf("rd_ready stayed low %0.1f ns after %s", limit_ns, label));
    else note($sformatf("rd_ready back %0.1f ns after %s", $realtime - started, label));
  endtask

  task automatic check_vectors();
    bit [583:0] crc_rows [64];
    bit [523:0] marker_rows [18];
    int failed;
    foreach (crc_rows[i]) crc_rows[i] = '1;
    foreach (marker_rows[i]) marker_rows[i] = '1;
    $readmemh("tests/cases/crc_vectors.hex", crc_rows);
    $readmemh("tests/cases/marker_vectors.hex", marker_rows);
    if (crc_rows[63] == '1 || marker_rows[17] == '1) begin
      fail("vector files in tests/cases not read (run from the project root)");
      return;
    end
    failed = 0;
    foreach (crc_rows[i]) begin
      if (crc_flit(crc_rows[i][583:548], crc_rows[i][547:36]) != crc_rows[i][35:0]) failed++;
    end
    foreach (marker_rows[i]) begin
      if (make_marker(int'(marker_rows[i][523:516]), int'(marker_rows[i][515:512]))
          != marker_rows[i][511:0] || !is_marker(marker_rows[i][511:0])) begin
        failed++;
      end
    end
    if (failed != 0) fail($sformatf("%0d CRC or replay start vectors disagree with the model", failed));
  endtask

  task automatic traffic(int reads, int headers, int credits);
    read_auto = reads > 0;
    read_rate = reads;
    header_auto = headers > 0;
    header_rate = headers;
    credit_auto = credits > 0;
    credit_rate = credits;
  endtask

  // runs

  task automatic run_workload();
    realtime start;
    realtime stop;
    int port_figure;
    int read_figure;
    start_bench();
    ack_auto = 1'b1;
    ack_rate = 60;
    traffic(100, 100, 3);
    wait_core(2000);
    start = $realtime;
    stop = start + 10000 * core_period;
    figure_start = start;
    figure_end = stop;
    wait_core(10001);
    port_figure = int'(figure_port_beats * 1000.0 * core_period / (stop - start));
    read_figure = int'(figure_read_beats * 1000.0 * mem_period / (stop - start));
    $display("FIGURE steady_start_ns %0d", int'(start));
    $display("FIGURE steady_end_ns %0d", int'(stop));
    $display("FIGURE port_beats_per_kcycle %0d", port_figure);
    $display("FIGURE read_beats_per_kcycle %0d", read_figure);
    $display("FIGURE peak_unreleased_flits %0d", peak_unreleased);
    if (port_figure < 990) fail($sformatf("port carries %0d beats per 1000 cycles, below 990", port_figure));
    if (read_figure < 990) fail($sformatf("reads take %0d beats per 1000 cycles, below 990", read_figure));
    drain(3000);
    check_counters();
  endtask

  // reads after the header keep the assembly busy while the response logic idles
  task automatic response_stop(bit [31:0] timeouts, int read_cycles);
    int stops;
    int waited;
    ring_write(REG_IDLE_TIMEOUT, timeouts);
    wait_core(80);
    gate_timeout = int'(timeouts[31:24]);
    gate_watch = 1'b1;
    for (int kind = 0; kind < 2; kind++) begin
      stops = response_stops;
      if (kind == 0) header_requests = 1;
      else credit_requests = 1;
      if (kind == 0 && read_cycles > 0) begin
        wait_core(2);
        traffic(100, 0, 0);
        wait_core(read_cycles);
        stop_sources();
      end
      waited = 0;
      while (response_stops == stops && waited < gate_timeout + 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (response_stops == stops) fail($sformatf("response readies never fell with timeout %0d", gate_timeout));
      wait_core(20);
    end
    gate_watch = 1'b0;
    drain(400);
  endtask

  task automatic run_idle();
    bit [31:0] value;
    realtime start;
    int rd_low;
    int headers_before;
    start_bench();
    wait_core(300);
    start = $realtime;
    rd_low = 0;
    expect_silence = 1'b1;
    $display("FIGURE idle_start_ns %0d", int'(start));
    repeat (2400) begin
      @(posedge mem_clk);
      if (rd_ready !== 1'b1) rd_low++;
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    expect_silence = 1'b0;
    if (rd_low != 0) fail($sformatf("rd_ready low in %0d idle mem_clk cycles", rd_low));
    if (phy_valid !== 1'b0 || phy_data !== '0 || phy_last !== 1'b0) fail("PHY outputs not zero at rest");

    // registers at reset
    for (int address = 0; address < 8'h40; address += 4) begin
      ring_read(8'(address), value);
    end
    ring_read(8'h81, value);
    ring_read(8'hFE, value);

    // one of each after the long rest
    headers_before = headers_taken;
    plan_read(-1, -1, 2'b00);
    header_requests = 1;
    credit_requests = 1;
    wait_core(13);
    if (headers_taken != headers_before + 1) fail("header offered after rest not taken within 12 cycles");
    if (credits_taken != 1) fail("credit return offered after rest not taken within 12 cycles");
    await_rd_ready(16 * mem_period, "rest");
    drain(400);
    if (data_flits_seen != 1) fail("read offered after rest not sent");

    // response timeout apart from the other regions
    response_stop(32'hC814_0514, 0);
    response_stop(32'hC814_0514, 320);
    response_stop(32'h14C8_C8C8, 0);
    response_stop(32'h14C8_C8C8, 120);
    ring_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    drain(400);
    check_counters();
  endtask

  // the port stopped for 200 cycles at full read rate, with a verdict for the
  // last read taken before rd_ready fell
  task automatic port_stops();
    int waited;
    int stall;
    error_percent = 10;
    traffic(100, 30, 3);
    for (int round = 0; round < 2; round++) begin
      wait_core(700 + 37 * round);
      ready_mode = READY_LOW;
      stall = 0;
      waited = 0;
      while (waited < 200) begin
        @(posedge core_clk);
        waited++;
        if (read_beats_seen - 2 * data_flits_seen > 80) begin
          fail("more beats taken than the FIFO and pipeline hold");
        end
        if (rd_ready_low_run == 3 && stall == 0) begin
          stall = 1;
          if (mem_cycle - read_cycle[(read_count - 1) % READS] <= ERROR_LAST - 4) begin
            schedule_error(int'(mem_cycle) + 1, read_tag[(read_count - 1) % READS]);
          end else begin
            note("last read taken too long ago for a verdict in its window");
          end
        end
      end
      if (stall == 0) fail("rd_ready never fell with the port stopped for 200 cycles");
      ready_mode = READY_HIGH;
    end
    wait_core(500);
  endtask

  task automatic run_paced();
    start_bench();
    ack_auto = 1'b1;
    error_percent = 10;
    traffic(100, 60, 4);
    ready_mode = READY_ONE_IN_17;
    wait_core(3400);
    ready_mode = READY_RANDOM_17;
    wait_core(3400);
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    read_gap_rate = 20;
    wait_core(1500);
    ready_mode = READY_HIGH;
    read_gap_rate = 0;
    port_stops();
    drain(2000);
    if (acks_auto_sent == 0) fail("no acknowledgments sent");
    if (exp_replays != 0) fail("a replay was asked in the paced run");
    check_counters();
  endtask

  // frame C(k), D(k+1) to D(k+3) with the error for D(k+3) in its last allowed cycle
  function automatic int find_frame();
    int best;
    int number;
    best = -1;
    for (int k = 0; k + 4 < sb_sent && k + 4 < FLIT_LOG; k++) begin
      if (log_control[k] != 1 || log_run[k] != 3 || log_frame_bad[k] < 0) continue;
      number = log_read[k+3];
      if (number < 0) continue;
      if (read_error_cycles[number % READS] != ERROR_LAST) continue;
      if (((log_frame_bad[k] >> 2) & 1) != 1) continue;
      if (best < 0 || (k - 40) * (k - 40) < (best - 40) * (best - 40)) best = k;
    end
    return best;
  endfunction

  // flits outstanding through a rest longer than every timeout
  task automatic rest_with_outstanding(int count);
    int freed;
    int done_before;
    while (sb_sent - sb_acked > count) begin
      send_ack(min_int(31, sb_sent - sb_acked - count), 1'b0, 0, 1'b0);
    end
    if (sb_sent - sb_acked != count) begin
      fail($sformatf("%0d flits outstanding before the rest, expected %0d", sb_sent - sb_acked, count));
      return;
    end
    expect_silence = 1'b1;
    wait_core(300);
    expect_silence = 1'b0;
    freed = (count > 1) ? 1 : 0;
    send_ack(freed, 1'b0, 0, 1'b0);
    done_before = replays_done;
    send_ack(0, 1'b1, sb_acked, 1'b0);
    wait_replay(done_before, 2000);
    if (freed > 0) send_ack(0, 1'b1, sb_acked - 1, 1'b0);
    wait_core(30);
  endtask

  // exact counter values once the status copies have caught up
  task automatic expect_counter(bit [7:0] address, string name, int expected);
    int value;
    counter_now(address, value);
    if (value != expected) fail($sformatf("%s is %0d, expected %0d", name, value, expected));
  endtask

  task automatic await_flits(int count, int limit);
    int waited;
    waited = 0;
    while (sb_sent < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (sb_sent < count) fail($sformatf("%0d flits sent, expected %0d", sb_sent, count));
  endtask

  // A core reset lands while replay start flits leave, and the next replay is
  // asked while new flits are on their way. The replay sequencer's marker flag
  // has no reset, so that replay must drain the flits and start afresh.
  task automatic reset_in_markers();
    int done_before;
    int waited;
    ack_auto = 1'b0;
    for (int i = 0; i < 2; i++) begin
      header_requests = 1;
      await_flits(sb_sent + 1, 100);
    end
    send_ack(0, 1'b1, sb_acked, 1'b0);
    waited = 0;
    while (sb_markers == 0 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (sb_markers == 0) fail("no replay start flit before the core reset");
    assert_core_reset();
    wait_core(8);
    release_core_reset();
    wait_core(200);

    traffic(0, 100, 0);
    await_flits(30, 400);
    done_before = replays_done;
    send_ack(0, 1'b1, sb_acked + 2, 1'b0);
    wait_replay(done_before, 500);
    stop_sources();
    ack_auto = 1'b1;
    drain(1000);
  endtask

  // M1 and M3 of the link model, from a core reset: a flit lost whole is
  // recovered only by the host's repeated request, and a request for the next
  // flit to be sent is ignored until that flit exists
  task automatic link_cases();
    int done_before;
    ack_auto = 1'b0;
    assert_core_reset();
    wait_core(8);
    release_core_reset();
    wait_core(500);

    // M1: flit 0 lost, silence, then the host asks again
    header_requests = 1;
    await_flits(1, 100);
    expect_silence = 1'b1;
    wait_core(500);
    expect_silence = 1'b0;
    done_before = replays_done;
    send_ack(0, 1'b1, 0, 1'b0);
    wait_replay(done_before, 500);
    expect_counter(REG_REPLAYS, "REPLAYS", 1);
    send_ack(1, 1'b0, 0, 1'b0);
    send_ack(0, 1'b1, 1, 1'b1);
    expect_silence = 1'b1;
    wait_core(200);
    expect_silence = 1'b0;
    expect_counter(REG_IGNORED, "IGNORED", 1);
    expect_counter(REG_REPLAYS, "REPLAYS", 1);

    // M3: the next flit, once sent, can be asked for
    header_requests = 1;
    await_flits(2, 100);
    wait_core(20);
    done_before = replays_done;
    marker_run_seen[0] = 1'b0;
    send_ack(0, 1'b1, 1, 1'b0);
    wait_replay(done_before, 500);
    if (!marker_run_seen[0]) fail("no replay start flit with run 0 for the request from flit 1");
    expect_counter(REG_REPLAYS, "REPLAYS", 2);
    send_ack(1, 1'b0, 0, 1'b0);
    ack_auto = 1'b1;
  endtask

  task automatic run_replay();
    int frame;
    int first_new;
    int done_before;
    int target;
    int unacked;
    int waited;
    int run_starts [3] = '{1, 4, 0};
    int rest_counts [5] = '{48, 31, 17, 16, 1};
    start_bench();
    ring_write(REG_FRAME_POLICY, 32'h3);
    wait_ring(6);

    // lone headers move the sequence toward 40
    for (int i = 0; i < 34; i++) begin
      header_requests = 1;
      wait_core(8);
    end
    wait_core(20);

    // Where the runs of three fall in this sequence depends on the clock phases,
    // so no read position goes without the verdict for sure.
    for (int i = 0; i < 36; i++) begin
      plan_read((i % 3 != 1 || chance(50)) ? ERROR_LAST : -1, -1, 2'b00);
    end
    wait_mem(100);
    drain(1500);
    frame = find_frame();
    if (frame < 0) begin
      fail($sformatf("no frame of three data flits with the last verdict at %0d cycles", ERROR_LAST));
      return;
    end
    note($sformatf("frame C%0d, D%0d to D%0d; error for D%0d at %0d mem_clk cycles", frame,
                   frame + 1, frame + 3, frame + 3, ERROR_LAST));

    // replay from the first data flit, then from the control flit
    done_before = replays_done;
    send_ack(0, 1'b1, frame + 1, 1'b0);
    wait_replay(done_before, 2000);
    done_before = replays_done;
    send_ack(0, 1'b1, frame, 1'b0);
    wait_replay(done_before, 2000);

    // a request during a replay restarts it
    done_before = replays_done;
    target = replay_flits_seen + 5;
    send_ack(0, 1'b1, 0, 1'b0);
    waited = 0;
    while (replay_flits_seen < target && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    send_ack(0, 1'b1, frame + 2, 1'b0);
    wait_replay(done_before, 2000);
    if (replays_done != done_before + 1) fail("restarted replay counted wrong");

    // ignored requests
    while (sb_sent - sb_acked > 6) begin
      send_ack(min_int(31, sb_sent - sb_acked - 6), 1'b0, 0, 1'b0);
    end
    wait_core(20);
    unacked = sb_sent - sb_acked;
    send_ack(unacked + 10, 1'b0, 0, 1'b1);
    send_ack(0, 1'b1, sb_acked - 3, 1'b0);
    send_ack(0, 1'b1, sb_sent + 40, 1'b0);
    send_ack(2, 1'b1, sb_acked, 1'b0);
    if (exp_ignored != 4) fail($sformatf("bench expected 4 ignored words, counted %0d", exp_ignored));
    wait_core(50);
    if (sb_mode != MODE_NEW || sb_awaiting >= 0) fail("ignored request started a replay");

    // new flits wait with 256 outstanding
    ack_auto = 1'b0;
    traffic(60, 50, 2);
    waited = 0;
    while (sb_sent - sb_acked < 256 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (sb_sent - sb_acked != 256) fail($sformatf("only %0d flits outstanding", sb_sent - sb_acked));
    done_before = sb_sent;
    wait_core(300);
    if (sb_sent != done_before) fail("new flits sent with 256 outstanding");
    done_before = replays_done;
    send_ack(0, 1'b1, sb_acked, 1'b0);
    wait_replay(done_before, 2000);
    ack_auto = 1'b1;
    wait_core(600);
    drain(3000);

    // a replay from the first data flit of a run of eight that is still being sent
    ack_auto = 1'b0;
    ring_write(REG_FRAME_POLICY, 32'h8);
    wait_ring(6);
    traffic(100, 0, 0);
    ready_mode = READY_LOW;
    wait_core(100);
    first_new = sb_sent;
    ready_mode = READY_HIGH;
    frame = -1;
    waited = 0;
    while (frame < 0 && waited < 300) begin
      @(posedge core_clk);
      waited++;
      for (int k = first_new; k + 2 < sb_sent && frame < 0; k++) begin
        if (log_control[k % FLIT_LOG] == 1 && log_run[k % FLIT_LOG] == RUN_MAX) frame = k;
      end
    end
    if (frame < 0) begin
      fail("no run of eight after the port stopped");
    end else begin
      marker_run_seen[RUN_MAX] = 1'b0;
      done_before = replays_done;
      send_ack(0, 1'b1, frame + 1, 1'b0);
      wait_replay(done_before, 3000);
      if (!marker_run_seen[RUN_MAX]) fail("no replay start flit with run 8 for a replay inside a run being sent");
    end
    stop_sources();
    drain(2000);

    // replays from the first and fourth data flit of a run of eight and from its control flit
    traffic(100, 10, 2);
    ready_mode = READY_LOW;
    wait_core(100);
    ready_mode = READY_HIGH;
    wait_core(150);
    drain(2000);
    frame = -1;
    for (int k = sb_sent - 2; k >= sb_acked && frame < 0; k--) begin
      if (log_control[k % FLIT_LOG] == 1 && log_run[k % FLIT_LOG] == RUN_MAX) frame = k;
    end
    if (frame < 0) begin
      fail($sformatf("no run of eight among the %0d unacknowledged flits (largest run %0d)", sb_sent - sb_acked, largest_run));
    end else begin
      foreach (marker_run_seen[i]) marker_run_seen[i] = 1'b0;
      foreach (run_starts[i]) begin
        done_before = replays_done;
        send_ack(0, 1'b1, frame + run_starts[i], 1'b0);
        wait_replay(done_before, 3000);
      end
      if (!marker_run_seen[8] || !marker_run_seen[5] || !marker_run_seen[0]) begin
        fail("replay start flits with runs of 8, 5 and 0 not all seen");
      end
    end

    // acknowledgments and a replay after a long rest with flits outstanding
    foreach (rest_counts[i]) begin
      rest_with_outstanding(rest_counts[i]);
    end
    while (sb_sent - sb_acked > 0) begin
      send_ack(min_int(31, sb_sent - sb_acked), 1'b0, 0, 1'b0);
    end
    ack_auto = 1'b1;
    drain(1000);
    check_counters();
    reset_in_markers();
    check_counters();
    link_cases();
    drain(1000);
    check_counters();
  endtask

  // reads at a fixed clock phase

  // A read whose second beat is taken at the same core_clk phase each time
  // crosses with the same synchronizer delays, and so does its verdict, so the
  // verdict reaches the tracker in the same cycle of the flit's window. The
  // band is given in core_clk periods, 0.35 to 0.45 ns at the base grade.
  localparam real PHASE_LOW = 0.372;
  localparam real PHASE_HIGH = 0.478;
  localparam realtime PHASE_GUARD = 0.005;
  localparam int PHASE_BANDS = 4;

  // from the last edge as the simulator placed it
  function automatic realtime core_phase(realtime at);
    realtime since;
    since = at - core_edge_time;
    return since - core_period * $floor(since / core_period);
  endfunction

  function automatic bit in_phase(realtime at);
    return core_phase(at) >= PHASE_LOW * core_period && core_phase(at) < PHASE_HIGH * core_period;
  endfunction

  // Returns at the mem_clk edge from which a read planned at once has its
  // second beat taken in a band as wide as the phase band, from the given
  // phase. Each edge lies up to half a picosecond off its ideal time, so a
  // phase predicted at the end of the band can come out just past it; the
  // guard keeps the choice clear of both ends.
  task automatic wait_read_band(int edges_ahead, realtime low);
    int waited;
    realtime high;
    realtime phase;
    waited = 0;
    high = low + (PHASE_HIGH - PHASE_LOW) * core_period;
    @(posedge mem_clk);
    phase = core_phase($realtime + edges_ahead * mem_period);
    while (!(phase >= low + PHASE_GUARD && phase < high - PHASE_GUARD) && waited < 300) begin
      @(posedge mem_clk);
      waited++;
      phase = core_phase($realtime + edges_ahead * mem_period);
    end
  endtask

  task automatic wait_read_phase(int edges_ahead);
    wait_read_band(edges_ahead, PHASE_LOW * core_period);
  endtask

  task automatic await_read(int number, output bit taken);
    int waited;
    waited = 0;
    while (read_count <= number && waited < 100) begin
      @(posedge mem_clk);
      waited++;
    end
    #(DRIVE_DELAY * 2);
    taken = read_count > number && in_phase(read_time[number % READS]);
    if (!taken) fail($sformatf("read %0d not taken at the planned phase", number));
  endtask

  task automatic await_close(int number, int limit);
    int waited;
    waited = 0;
    while (read_state[number % READS] != CLOSED && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (read_state[number % READS] != CLOSED) fail($sformatf("read %0d not closed in %0d cycles", number, limit));
  endtask

  task automatic counter_now(bit [7:0] address, output int value);
    bit [31:0] result;
    wait_ring(30);
    ring_read(address, result);
    value = int'(result);
  endtask

  // one read in phase with its verdict at the given delay, after a rest that
  // leaves the block in the same state each time
  task automatic edge_probe(int window, int error_cycles, output bit marked, output realtime delay);
    int number;
    bit taken;
    ring_write(REG_WINDOW, 32'(window));
    wait_core(200);
    wait_read_phase(2);
    number = read_count;
    plan_read(error_cycles, -1, 2'b00);
    await_read(number, taken);
    await_close(number, window + 200);
    marked = read_closed_bad[number % READS];
    delay = (read_close_time[number % READS] - read_time[number % READS]) / core_period;
  endtask

  // The error reaches the tracker d mem_clk cycles after the flit became
  // visible, give or take the difference of the two crossings, so the smallest
  // window that marks the read lies within two cycles of d * 1.328125.
  // Windows one cycle apart move only the end of the window, so at the smallest
  // one the error lands in the window's last cycle and one cycle short of it
  // lands in the first cycle after. The first probe of a sweep only brings the
  // clock gates to the state that the others start from. With nothing else to
  // send, the closing flit leaves a fixed time after the window ends, so there
  // each step of WINDOW must delay it by exactly one cycle.
  task automatic window_edge(int error_cycles, string label, bit idle_port, output int marking_window);
    int expected;
    bit marked [64];
    realtime delay [64];
    bit unused_mark;
    realtime unused_delay;
    int late_before;
    int late_after;
    int poisoned_before;
    int poisoned_after;
    bit again;
    expected = int'($ceil(error_cycles * mem_period / core_period));
    marking_window = -1;
    edge_probe(expected, error_cycles, unused_mark, unused_delay);
    for (int window = expected - 4; window <= expected + 3; window++) begin
      edge_probe(window, error_cycles, marked[window], delay[window]);
      if (idle_port && window > expected - 4 && (delay[window] - delay[window-1] < 0.75 || delay[window] - delay[window-1] > 1.25)) begin
        fail($sformatf("%s: frame closed %0.2f cycles after its read with WINDOW %0d and %0.2f with %0d", label,
                       delay[window-1], window - 1, delay[window], window));
      end
      if (marked[window] && marking_window < 0) marking_window = window;
      if (!marked[window] && marking_window >= 0) begin
        fail($sformatf("%s: error %0d cycles late marked with WINDOW %0d but not with %0d", label,
                       error_cycles, marking_window, window));
      end
    end
    note($sformatf("%s: error %0d mem_clk cycles after the read first marks it with WINDOW %0d (expected %0d)",
                   label, error_cycles, marking_window, expected));
    if (marking_window < expected - 2 || marking_window > expected + 2
        || (error_cycles == ERROR_LAST && marking_window > int'(WINDOW_RESET))) begin
      fail($sformatf("%s: error %0d cycles late marks from WINDOW %0d, expected %0d to %0d", label,
                     error_cycles, marking_window, expected - 2, expected + 2));
      return;
    end

    // the pair again, with the counters
    counter_now(REG_LATE_ERRORS, late_before);
    counter_now(REG_POISONED, poisoned_before);
    edge_probe(marking_window - 1, error_cycles, again, unused_delay);
    if (again) fail($sformatf("%s: error one cycle after the window marked the read", label));
    counter_now(REG_LATE_ERRORS, late_after);
    counter_now(REG_POISONED, poisoned_after);
    if (late_after != late_before + 1 || poisoned_after != poisoned_before) begin
      fail($sformatf("%s: error one cycle after the window moved LATE_ERRORS %0d to %0d and POISONED %0d to %0d",
                     label, late_before, late_after, poisoned_before, poisoned_after));
    end
    edge_probe(marking_window, error_cycles, again, unused_delay);
    if (!again) fail($sformatf("%s: error in the last cycle of the window lost", label));
    counter_now(REG_LATE_ERRORS, late_before);
    counter_now(REG_POISONED, poisoned_before);
    if (late_before != late_after || poisoned_before != poisoned_after + 1) begin
      fail($sformatf("%s: error in the last cycle of the window moved LATE_ERRORS %0d to %0d and POISONED %0d to %0d",
                     label, late_after, late_before, poisoned_after, poisoned_before));
    end
  endtask

  // M2: frames of one flit, the second read 0 to 9 mem_clk cycles after the
  // first with its verdict in the last cycle of its window. Headers keep a
  // control flit due at every flit boundary, so a closing flit for the second
  // frame issued while the first one's is on its way would miss the verdict.
  task automatic close_in_order(int marking_window);
    int first;
    int second;
    bit taken;
    ring_write(REG_FRAME_POLICY, 32'h1);
    ring_write(REG_WINDOW, 32'(marking_window));
    wait_core(100);
    for (int gap = 0; gap < 10; gap++) begin
      wait_read_phase(4 + gap);
      first = read_count;
      plan_read(-1, -1, 2'b00);
      repeat (2 + gap) @(posedge mem_clk);
      second = first + 1;
      plan_read(ERROR_LAST, -1, 2'b00);
      await_read(second, taken);
      if (taken) read_verdict[second % READS] = BAD;
      await_close(second, marking_window + 200);
      wait_core(60);
    end
    ring_write(REG_WINDOW, WINDOW_RESET);
    ring_write(REG_FRAME_POLICY, 32'h8);
    wait_core(100);
  endtask

  // M2 as the protocol model found it: one read, headers always queued, the
  // verdict at each delay the interface allows. The last delay is tried again
  // from every phase band, since whether it lands in the window's last cycle
  // depends on the read's phase.
  task automatic verdict_delays();
    int number;
    int reads;
    int poisoned_before;
    int poisoned_after;
    counter_now(REG_POISONED, poisoned_before);
    for (int delay = ERROR_FIRST; delay <= ERROR_LAST; delay++) begin
      number = read_count;
      plan_read(delay, 8'h2A, 2'b00);
      await_close(number, 300);
    end
    for (int band = 0; band < PHASE_BANDS; band++) begin
      wait_read_band(2, band * core_period / PHASE_BANDS);
      number = read_count;
      plan_read(ERROR_LAST, 8'h2A, 2'b00);
      await_close(number, 300);
    end
    reads = ERROR_LAST - ERROR_FIRST + 1 + PHASE_BANDS;
    counter_now(REG_POISONED, poisoned_after);
    if (poisoned_after != poisoned_before + reads) begin
      fail($sformatf("POISONED moved from %0d to %0d over %0d reads each with a verdict in time", poisoned_before,
                     poisoned_after, reads));
    end
  endtask

  // M4-1: a tag reused at the shortest distance the interface allows, WINDOW
  // core cycles plus 4 mem_clk cycles after the second beat of the read that
  // last carried it, with the verdict for one read at either end of its
  // delays. Only the read that failed may leave marked. The first read's
  // second beat is taken in bands spread over the core_clk period, since
  // whether a verdict lands in the last cycle of a window depends on that
  // phase. Runs at the default window, which must not have been written since
  // the reset.
  task automatic tag_reuse();
    localparam bit [7:0] TAG = 8'(TAG_REPEAT + 2);
    int window;
    int distance;
    int first;
    int second;
    int failing;
    int other;
    int delay;
    string names [2];
    names = '{"first", "second"};
    window = int'(WINDOW_RESET);
    distance = int'($ceil(window * core_period / mem_period)) + 4;
    for (int trial = 0; trial < 4 * PHASE_BANDS; trial++) begin
      failing = (trial / 2) % 2;
      other = 1 - failing;
      delay = (trial % 2 == 0) ? ERROR_FIRST : ERROR_LAST;

      wait_read_band(2, (trial / 4) * core_period / PHASE_BANDS);
      first = read_count;
      plan_read((failing == 0) ? delay : -1, TAG, 2'b00);
      while (read_count <= first) @(posedge mem_clk);
      #(DRIVE_DELAY * 2);

      // a read planned after the drive of edge n has its second beat taken at edge n + 3
      while (mem_cycle < read_cycle[first % READS] + distance - 3) begin
        @(posedge mem_clk);
        #(DRIVE_DELAY * 2);
      end
      second = first + 1;
      plan_read((failing == 1) ? delay : -1, TAG, 2'b00);
      while (read_count <= second) @(posedge mem_clk);
      #(DRIVE_DELAY * 2);
      if (read_cycle[second % READS] - read_cycle[first % READS] != distance) begin
        fail($sformatf("tag reuse: second read taken %0d mem_clk cycles after the first, planned %0d",
                       read_cycle[second % READS] - read_cycle[first % READS], distance));
      end
      await_close(second, 400);

      if (!read_closed_bad[(first + failing) % READS]) begin
        fail($sformatf("tag %02h reused %0d mem_clk cycles later: verdict %0d cycles after the %s read not carried",
                       TAG, distance, delay, names[failing]));
      end
      if (read_closed_bad[(first + other) % READS]) begin
        fail($sformatf("tag %02h reused %0d mem_clk cycles later: verdict %0d cycles after the %s read marked the %s read",
                       TAG, distance, delay, names[failing], names[other]));
      end
      wait_mem(80);
    end
  endtask

  task automatic run_poison();
    int marking_window;
    int other_window;
    start_bench();
    ack_auto = 1'b1;
    traffic(0, 30, 2);

    // verdicts at both ends of the window, inside it, missing and far too late
    for (int i = 0; i < 80; i++) begin
      case (i % 6)
        0: plan_read(ERROR_FIRST, -1, 2'b00);
        1: plan_read(ERROR_LAST, -1, 2'b00);
        2: plan_read(random_range(ERROR_FIRST + 1, ERROR_LAST - 1), -1, 2'b00);
        3: plan_read(-1, -1, 2'b00);
        4: plan_read(chance(50) ? 70 : -1, -1, 2'b00);
        default: plan_read(chance(30) ? ERROR_FIRST + 1 : -1, -1, 2'b00);
      endcase
      if (i % 10 == 9) begin
        while (read_plans.size() > 0) @(posedge mem_clk);
        wait_mem(random_range(0, 40));
      end
    end
    while (read_plans.size() > 0) @(posedge mem_clk);
    wait_mem(100);

    // one verdict marks both reads of a repeated tag
    plan_read(-1, TAG_REPEAT, 2'b00);
    plan_read(4, TAG_REPEAT, 2'b00);
    plan_read(-1, TAG_REPEAT + 1, 2'b00);
    plan_read(-1, -1, 2'b00);
    plan_read(-1, TAG_REPEAT + 1, 2'b00);
    plan_read(ERROR_LAST - 4, TAG_REPEAT + 1, 2'b00);
    wait_mem(100);
    tag_reuse();

    // verdicts that match nothing
    for (int i = 0; i < 6; i++) begin
      schedule_error(int'(mem_cycle) + 3, 8'(TAG_UNUSED + i));
      wait_mem(random_range(5, 30));
    end

    // at full rate with random verdicts
    error_percent = 40;
    error_min = ERROR_FIRST;
    error_max = ERROR_LAST;
    traffic(100, 50, 2);
    wait_core(1500);

    // frames of one and two flits, so that more frames wait for their windows
    error_percent = 50;
    traffic(60, 30, 2);
    ring_write(REG_FRAME_POLICY, 32'h1);
    wait_core(600);
    ring_write(REG_FRAME_POLICY, 32'h2);
    wait_core(600);
    ring_write(REG_FRAME_POLICY, 32'h8);
    drain(2000);

    // the end of the window, exactly, from an idle block and with headers flowing
    error_percent = 0;
    window_edge(ERROR_LAST, "idle", 1'b1, marking_window);
    header_auto = 1'b1;
    header_rate = 100;
    window_edge(ERROR_LAST, "headers", 1'b0, marking_window);
    close_in_order(marking_window);
    window_edge(12, "headers", 1'b0, other_window);
    ring_write(REG_WINDOW, WINDOW_RESET);
    wait_core(100);
    verdict_delays();
    drain(2000);
    if (exp_poisoned < 40) fail($sformatf("only %0d flits marked bad", exp_poisoned));
    check_counters();
  endtask

  // A memory reset frees the entries of the flits it drops, so verdicts for them
  // once rd_ready is back count as late. A header flit fills the stopped port
  // before the probe reads arrive, so that no run can open on them, WINDOW is at
  // its widest so that a stale entry would still be open, and the reads between
  // rounds move the probes over every entry.
  task automatic dropped_verdicts();
    int taken;
    ring_write(REG_WINDOW, 32'd63);
    wait_ring(6);
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 5; i++) plan_read(-1, -1, 2'b00);
      while (read_plans.size() > 0 || read_active) @(posedge mem_clk);
      wait_core(120);
      ready_mode = READY_LOW;
      header_requests = 1;
      wait_core(20);
      taken = reads_taken + 8;
      for (int i = 0; i < 8; i++) plan_read(-1, TAG_REPEAT + i, 2'b00);
      while (reads_taken < taken) @(posedge mem_clk);
      wait_mem(4);
      #0.2;
      assert_mem_reset();
      wait_mem(2);
      release_mem_reset();
      await_rd_ready((63 + 60 + 10) * core_period + 5 * mem_period, "a memory reset");
      late_exact = 1'b1;
      for (int i = 0; i < 8; i++) schedule_error(int'(mem_cycle) + 1 + i, 8'(TAG_REPEAT + 7 - i));
      wait_mem(12);
      late_exact = 1'b0;
      ready_mode = READY_HIGH;
      wait_core(60);
    end
    ring_write(REG_WINDOW, WINDOW_RESET);
    wait_ring(6);

    // later reads settle the flits that the last reset dropped
    for (int i = 0; i < 4; i++) plan_read(-1, -1, 2'b00);
  endtask

  // Memory resets asserted and released at ten phases of core_clk each, in full traffic. A read with
  // its verdict is offered from the first mem_clk cycle after the pin rises and must be taken as soon
  // as rd_ready is back, which must not happen before every frame open at the reset has closed. In
  // every other reset, the first included, the port stops shortly before it and restarts 30 cycles
  // after the release, so that frames are still open when the memory side could first open again.
  localparam int RESET_PHASES = 10;
  localparam int PORT_RESTART = 30;

  task automatic offer_read_now();
    read_now = read_plans.pop_front();
    read_active = 1'b1;
    read_beat = 0;
    rd_valid = 1'b1;
    rd_data = read_now.data[255:0];
    rd_tag = read_now.tag;
    rd_last = read_now.last_flip[0];
  endtask

  task automatic reset_phases();
    int number;
    int opened;
    int ready_cycles;
    int worst;
    int waited;
    bit port_stopped;
    string port_text;
    real assert_phase;
    real release_phase;
    realtime released;
    realtime limit;
    worst = 0;
    error_percent = 10;
    traffic(100, 50, 3);
    for (int k = 0; k < RESET_PHASES; k++) begin
      port_stopped = k % 2 == 0;
      wait_core(random_range(150, 250));
      number = reads_taken + 3;
      plan_read(22, -1, 2'b00);
      plan_read(14, -1, 2'b00);
      while (reads_taken < number) @(posedge mem_clk);
      if (port_stopped) ready_mode = READY_LOW;
      wait_mem(random_range(0, 3));

      // phases in tenths of a period from the edge, away from the edge itself
      assert_phase = (k + 0.5) / RESET_PHASES;
      release_phase = ((3 * k + 5) % RESET_PHASES + 0.5) / RESET_PHASES;
      @(posedge core_clk);
      #(assert_phase * core_period);
      assert_phase = core_phase($realtime) / core_period;
      assert_mem_reset();
      wait_mem(3 + k % 4);
      read_auto = 1'b0;
      @(posedge core_clk);
      #(release_phase * core_period);
      release_phase = core_phase($realtime) / core_period;
      mem_rst_n = 1'b1;
      mem_reset_end = $realtime;
      released = $realtime;
      number = read_count;
      plan_read(12, -1, 2'b00);
      offer_read_now();
      if (port_stopped) begin
        fork
          begin
            wait_core(PORT_RESTART);
            ready_mode = READY_HIGH;
          end
        join_none
      end

      waited = 0;
      while (rd_ready !== 1'b1 && waited < 300) begin
        @(posedge mem_clk);
        waited++;
      end
      ready_cycles = int'(($realtime - released) / core_period);
      opened = frame_tail;
      port_text = "";
      if (port_stopped) port_text = " with the port stopped";
      note($sformatf("memory reset at phase %0.2f, released at phase %0.2f%s: rd_ready back after %0d core cycles",
                     assert_phase, release_phase, port_text, ready_cycles));
      limit = (WINDOW_COVERS + 60 + 10 + (port_stopped ? PORT_RESTART : 0)) * core_period + 5 * mem_period;
      if (!port_stopped) worst = max_int(worst, ready_cycles);
      if ($realtime - released > limit || rd_ready !== 1'b1) begin
        fail($sformatf("rd_ready back %0d core cycles after a memory reset released at phase %0.2f", ready_cycles,
                       release_phase));
      end
      @(posedge mem_clk);
      #(DRIVE_DELAY * 2);
      if (read_count <= number) begin
        fail($sformatf("read offered from the release at phase %0.2f not taken at the first two edges with rd_ready back",
                       release_phase));
      end
      traffic(100, 50, 3);
      wait_core(8);
      if (frame_head < opened) begin
        fail($sformatf("rd_ready back with %0d frames of the reset at phase %0.2f still open", opened - frame_head,
                       assert_phase));
      end
    end
    wait_core(300);
    note($sformatf("rd_ready back at most %0d core cycles after a release with the port free", worst));
  endtask

  task automatic run_reset_mem();
    int accepted;
    start_bench();
    ack_auto = 1'b1;
    error_percent = 10;
    traffic(100, 50, 3);
    wait_core(800);
    reset_phases();

    // a verdict due inside the reset, asserted just after an marking_window with rd_valid high
    accepted = reads_taken + 3;
    plan_read(20, -1, 2'b00);
    plan_read(16, -1, 2'b00);
    while (reads_taken < accepted) @(posedge mem_clk);
    wait_mem(3);
    while (!rd_valid) @(posedge mem_clk);
    #0.2;
    assert_mem_reset();
    wait_mem(12);
    release_mem_reset();
    await_rd_ready((WINDOW_COVERS + 60 + 10) * core_period + 5 * mem_period, "a memory reset");
    wait_core(1500);

    // reset with the FIFO full, then throughput must recover
    ready_mode = READY_LOW;
    while (rd_ready_low_run < 20) @(posedge mem_clk);
    while (!rd_valid) @(posedge mem_clk);
    #0.2;
    assert_mem_reset();
    wait_mem(10);
    release_mem_reset();
    ready_mode = READY_HIGH;
    await_rd_ready(200 * core_period, "a memory reset with the FIFO full");
    wait_mem(60);
    accepted = read_beats_seen;
    wait_mem(400);
    accepted = read_beats_seen - accepted;
    if (accepted < 380) fail($sformatf("reads took only %0d beats in 400 cycles after the reset", accepted));

    // flits already at the port, with verdicts due in the reset
    accepted = reads_taken + 4;
    plan_read(22, -1, 2'b00);
    plan_read(-1, -1, 2'b00);
    plan_read(18, -1, 2'b00);
    while (reads_taken < accepted) @(posedge mem_clk);
    wait_mem(8);
    #0.2;
    assert_mem_reset();
    wait_mem(16);
    release_mem_reset();
    await_rd_ready((WINDOW_COVERS + 60 + 10) * core_period + 5 * mem_period, "a memory reset");
    wait_core(600);

    // a long run announced just before the port stops again, held past every
    // window: its unread flits leave as fillers, marked bad from the run's
    // record although their windows have ended
    accepted = fillers_seen;
    ready_mode = READY_LOW;
    wait_core(60);
    ready_mode = READY_HIGH;
    wait_core(10);
    ready_mode = READY_LOW;
    wait_core(120);
    @(posedge mem_clk);
    #0.2;
    assert_mem_reset();
    wait_mem(6);
    release_mem_reset();
    ready_mode = READY_HIGH;
    await_rd_ready(200 * core_period, "a memory reset with a run announced");
    wait_core(200);
    if (fillers_seen - accepted < 3) fail($sformatf("only %0d fillers after a reset inside a long run", fillers_seen - accepted));
    wait_core(400);

    // resets at random points of a run
    for (int i = 0; i < 4; i++) begin
      wait_core(random_range(400, 900));
      @(posedge mem_clk);
      #((0.16 + 0.08 * random_range(0, 9)) * mem_period);
      assert_mem_reset();
      wait_mem(random_range(3, 30));
      release_mem_reset();
      await_rd_ready((WINDOW_COVERS + 60 + 10) * core_period + 5 * mem_period, "a memory reset");
    end
    wait_core(600);
    note($sformatf("%0d filler flits seen", fillers_seen));
    drain(3000);
    dropped_verdicts();
    drain(3000);
    check_counters();
  endtask

  // The core's copy of WINDOW takes its reset value at a core reset, and the
  // ring node sends its set again a few ring cycles later, often before
  // rd_ready is back. A ring reset held across the core reset keeps that send
  // back, so a read taken meanwhile runs with the core's own reset value. It
  // must close at the time of a read at the same phase from the same rest with
  // the reset value written over the ring. The ring's held copy is set to
  // another value first, which the core must not take while the ring is in reset.
  task automatic core_window_at_reset();
    localparam int HELD_WINDOW = 20;
    int number;
    bit taken;
    bit marked;
    realtime reference;
    realtime delay;
    int seen;
    edge_probe(int'(WINDOW_RESET), ERROR_LAST, marked, reference);
    ring_write(REG_WINDOW, HELD_WINDOW);
    wait_core(100);

    @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1'b0;
    ring_low_edges = 0;
    wait_ring(2);
    assert_core_reset();
    wait_core(8);
    release_core_reset();
    wait_core(200);
    wait_read_phase(2);
    number = read_count;
    plan_read(ERROR_LAST, -1, 2'b00);
    await_read(number, taken);
    wait_core(20);
    @(posedge ring_clk);
    #0.4;
    ring_rst_n = 1'b1;
    await_close(number, 300);
    if (!taken || read_state[number % READS] != CLOSED) return;

    delay = (read_close_time[number % READS] - read_time[number % READS]) / core_period;
    seen = int'(WINDOW_RESET) + int'(delay - reference);
    note($sformatf("read after a core reset closed %0.2f cycles after it was taken, %0.2f with WINDOW %0d written",
                   delay, reference, WINDOW_RESET));
    if (seen != int'(WINDOW_RESET)) begin
      fail($sformatf("core works with WINDOW %0d after a core reset, before the ring sends its set, expected the reset value %0d",
                     seen, WINDOW_RESET));
    end
    if (!read_closed_bad[number % READS]) begin
      fail($sformatf("verdict %0d mem_clk cycles after a read taken after a core reset, before the ring sends its set, not carried",
                     ERROR_LAST));
    end
  endtask

  task automatic run_reset_core();
    int taken;
    int resets;
    start_bench();
    ack_auto = 1'b1;

    // a reset after a long rest, with every regional clock stopped
    wait_core(400);
    header_auto = 1'b1;
    header_rate = 100;
    credit_auto = 1'b1;
    credit_rate = 100;
    assert_core_reset();
    wait_core(8);
    release_core_reset();
    taken = headers_taken;
    wait_core(6);
    if (headers_taken == taken) fail("header offered after a core reset not taken within 6 cycles");
    header_auto = 1'b0;
    credit_auto = 1'b0;
    ring_write(REG_FRAME_POLICY, 32'h2);
    error_percent = 10;
    traffic(100, 60, 5);
    wait_core(700);

    // resets at each beat phase of a read, each just after an marking_window with valid high
    resets = 0;
    while (resets < 12 && (resets < 4 || flush_phase_seen[0] == 0 || flush_phase_seen[1] == 0)) begin
      send_ack(0, 1'b1, sb_sent + 60, 1'b0);
      wait_core(random_range(100, 300));
      header_auto = 1'b1;
      header_rate = 100;
      credit_auto = 1'b1;
      credit_rate = 100;
      wait_core(2);
      @(posedge mem_clk);
      #0.05;
      while (!(rd_taken && rd_phase == 1)) begin
        @(posedge mem_clk);
        #0.05;
      end
      #((resets % 6) * 0.176 * mem_period);
      assert_core_reset();
      wait_core(random_range(6, 12));
      release_core_reset();
      taken = headers_taken;
      wait_core(6);
      if (headers_taken == taken) fail("header offered after a core reset not taken within 6 cycles");
      traffic(100, 60, 5);
      wait_core(600);
      largest_run = 0;
      wait_core(400);
      if (largest_run != 2) begin
        fail($sformatf("largest run %0d after the configuration was sent again", largest_run));
      end
      resets++;
    end
    note($sformatf("%0d core resets, %0d split a read", resets, flush_phase_seen[1]));
    if (flush_phase_seen[0] == 0 || flush_phase_seen[1] == 0) fail("core resets did not hit both beat phases");
    drain(3000);
    core_window_at_reset();
    drain(1000);
    check_counters();
  endtask

  // configuration seen through the ports

  // a stopped port leaves more visible flits than any limit, so the first run after it is full
  task automatic observe_limit(output int limit);
    largest_run = 0;
    traffic(100, 0, 0);
    ready_mode = READY_LOW;
    wait_core(40);
    ready_mode = READY_HIGH;
    wait_core(60);
    stop_sources();
    limit = largest_run;
    settle(1000);
  endtask

  // with headers always queued a frame closes a few cycles after its window
  task automatic observe_close_delay(output int delay);
    int number;
    header_auto = 1'b1;
    header_rate = 100;
    wait_core(20);
    number = read_count;
    plan_read(-1, -1, 2'b00);
    await_close(number, 300);
    delay = int'((read_close_time[number % READS] - read_time[number % READS]) / core_period);
    header_auto = 1'b0;
    settle(1000);
  endtask

  task automatic settle(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(sb_idle() && read_plans.size() == 0 && !read_active && !rsp_valid && !crd_valid)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("traffic not settled");
  endtask

  // W-5: a ring reset swept in steps of 0.7 ns across the send of a
  // configuration write, which leaves the node at the ring_clk edge after the
  // one that takes the request, and across the core_clk cycles that capture it.
  // The core must keep the old set or take the new one whole, never one with
  // ring reset values in it, until the next write.
  task automatic ring_reset_in_capture();
    localparam int OLD_WINDOW = 10;
    localparam int OLD_LIMIT = 2;
    localparam int NEW_WINDOW = 60;
    localparam int NEW_LIMIT = 3;
    localparam int CLOSE_AFTER_WINDOW = 12;
    bit [31:0] value;
    int id;
    int limit;
    int delay;
    int new_window;
    int new_limit;
    int kept;
    int taken;
    realtime offset;
    kept = 0;
    taken = 0;
    for (int trial = 0; trial < 12; trial++) begin
      ring_write(REG_WINDOW, OLD_WINDOW);
      ring_write(REG_FRAME_POLICY, OLD_LIMIT);
      wait_core(100);
      new_window = (trial % 2 == 0) ? NEW_WINDOW : OLD_WINDOW;
      new_limit = (trial % 2 == 0) ? OLD_LIMIT : NEW_LIMIT;
      offset = 8.3 + 0.7 * trial;
      id = ring_next_id;
      cfg_settle_next = 1.0e9;
      fork
        begin
          if (trial % 2 == 0) ring_access(WRITE_REQUEST, REG_WINDOW, NEW_WINDOW, value);
          else ring_access(WRITE_REQUEST, REG_FRAME_POLICY, NEW_LIMIT, value);
        end
        begin
          wait (ring_taken_id == id);
          #(ring_taken_time + offset - $realtime);
          ring_rst_n = 1'b0;
          ring_low_edges = 0;
          wait_ring(2);
          #0.4;
          ring_rst_n = 1'b1;
        end
      join
      wait_ring(3);
      ring_read(REG_FRAME_POLICY, value);
      if (value != FRAME_POLICY_RESET) fail($sformatf("FRAME_POLICY %08h after a ring reset", value));

      observe_limit(limit);
      observe_close_delay(delay);
      note($sformatf("ring reset %0.1f ns after the write was taken: run limit %0d, frame closed %0d cycles after its read",
                     offset, limit, delay));
      if (limit == OLD_LIMIT && delay - CLOSE_AFTER_WINDOW <= OLD_WINDOW + 6) begin
        kept++;
      end else if (limit == new_limit && (delay - CLOSE_AFTER_WINDOW - new_window) * (delay - CLOSE_AFTER_WINDOW - new_window) <= 36) begin
        taken++;
      end else begin
        fail($sformatf("core runs with run limit %0d and frames closing %0d cycles after their read, neither the old set (%0d, window %0d) nor the new one (%0d, window %0d)",
                       limit, delay, OLD_LIMIT, OLD_WINDOW, new_limit, new_window));
      end
    end
    note($sformatf("%0d trials kept the old set, %0d took the new one", kept, taken));
    if (kept == 0 || taken == 0) fail("ring resets did not fall on both sides of the send");

    // the next write sends the ring's reset values with it
    ring_write(REG_GATE_FORCE, 32'h0);
    wait_core(100);
    observe_limit(limit);
    observe_close_delay(delay);
    if (limit != run_limit_of(FRAME_POLICY_RESET) || (delay - CLOSE_AFTER_WINDOW - int'(WINDOW_RESET)) * (delay - CLOSE_AFTER_WINDOW - int'(WINDOW_RESET)) > 4) begin
      fail($sformatf("after the next write the core runs with run limit %0d and closes %0d cycles after a read, expected %0d and about %0d",
                     limit, delay, run_limit_of(FRAME_POLICY_RESET), CLOSE_AFTER_WINDOW + int'(WINDOW_RESET)));
    end
  endtask

  task automatic run_reset_ring();
    bit [31:0] value;
    int waited;
    start_bench();
    ack_auto = 1'b1;
    ring_noise = 30;
    ring_write(REG_FRAME_POLICY, 32'h3);
    ring_write(REG_WINDOW, 32'd48);
    error_percent = 10;
    traffic(100, 50, 3);
    wait_core(1000);

    // ring reset in mid-traffic, then a read in the first cycle after it ends
    @(posedge ring_clk);
    #0.2;
    ring_rst_n = 1'b0;
    ring_low_edges = 0;
    wait_ring(3);
    #0.4;
    ring_rst_n = 1'b1;
    ring_first_access = 1'b1;
    ring_read(REG_FRAME_POLICY, value);
    if (value != FRAME_POLICY_RESET) fail($sformatf("FRAME_POLICY %08h after a ring reset", value));
    ring_read(REG_WINDOW, value);
    if (value != WINDOW_RESET) begin
      fail($sformatf("WINDOW reads %0d after a ring reset, expected the reset value %0d", value, WINDOW_RESET));
    end
    largest_run = 0;
    wait_core(1500);
    if (largest_run != 3) fail($sformatf("largest run %0d after a ring reset, expected the kept 3", largest_run));

    // the next write sends the whole set
    ring_write(REG_GATE_FORCE, 32'h0);
    wait_ring(5);
    largest_run = 0;
    waited = 0;
    while (largest_run <= 3 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (largest_run <= 3) fail("run limit of the ring reset values not applied after a write");
    drain(3000);
    stop_sources();
    ack_auto = 1'b1;
    ring_reset_in_capture();
    drain(3000);
    check_counters();
  endtask

  // Reads taken at one phase, with nothing else to send, close a fixed time
  // after they are taken. One read for each tracker entry, and more, with an
  // odd WINDOW so that a lost low bit shows.
  task automatic same_window_everywhere();
    int number;
    bit taken;
    realtime delay;
    realtime first_delay;
    ring_write(REG_WINDOW, 32'd35);
    wait_core(100);
    for (int i = 0; i < 64; i++) begin
      wait_read_phase(2);
      number = read_count;
      plan_read(-1, -1, 2'b00);
      await_read(number, taken);
      await_close(number, 300);
      delay = (read_close_time[number % READS] - read_time[number % READS]) / core_period;
      if (i == 0) first_delay = delay;
      if (delay < first_delay - 0.25 || delay > first_delay + 0.25) begin
        fail($sformatf("read %0d closed %0.2f cycles after it was taken, the first %0.2f", number, delay, first_delay));
      end
      wait_core(30);
    end
    ring_write(REG_WINDOW, WINDOW_RESET);
    wait_core(100);
  endtask

  // Isolated reads at an idle port, at changing phases and after gaps that stop
  // the regional clocks or not. A flit is not visible before its second beat is
  // taken, so the time from that edge bounds the latency from visibility from
  // above, and a beat that leaves within WINDOW cycles of that edge leaves inside
  // its window.
  task automatic run_isolated();
    int number;
    int index;
    int count;
    realtime cycles;
    realtime worst;
    realtime total;
    start_bench();
    ack_auto = 1'b1;
    wait_core(100);
    count = 0;
    worst = 0.0;
    total = 0.0;
    for (int i = 0; i < 48; i++) begin
      if (i == 32) begin
        ring_write(REG_IDLE_TIMEOUT, 32'h0202_0202);
        wait_core(40);
      end
      number = read_count;
      plan_read(-1, -1, 2'b00);
      await_close(number, 400);
      index = number % READS;
      if (read_state[index] == CLOSED) begin
        cycles = (first_data_time[index] - read_time[index]) / core_period;
        if (last_data_time[index] > read_time[index] + flit_window(index) * core_period) begin
          fail($sformatf("read %0d left %0.1f ns after it was taken, after the end of its %0d-cycle window", number,
                         last_data_time[index] - read_time[index], flit_window(index)));
        end
        worst = (cycles > worst) ? cycles : worst;
        total = total + cycles;
        count++;
      end
      wait_core(random_range(4, 80));
    end
    ring_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    $display("FIGURE isolated_worst_cycles %0.1f", worst);
    $display("FIGURE isolated_mean_cycles %0.1f", total / max_int(count, 1));
    if (worst > ISOLATED_LIMIT) begin
      fail($sformatf("an isolated read took %0.1f cycles to the port, above %0d", worst, ISOLATED_LIMIT));
    end
    drain(1000);
    same_window_everywhere();
    check_counters();
  endtask

  task automatic run_ring();
    bit [31:0] value;
    int limits [8];
    int waited;
    start_bench();
    ack_auto = 1'b1;
    ring_noise = 40;

    // every register and some unused addresses
    for (int address = 0; address < 8'h40; address += 4) ring_read(8'(address), value);
    ring_read(8'h23, value);
    ring_read(8'h42, value);
    ring_read(8'hFC, value);
    ring_access(WRITE_REQUEST, REG_IDENT, 32'hFFFF_FFFF, value);
    ring_access(WRITE_REQUEST, REG_POISONED, 32'h1234, value);
    ring_access(WRITE_REQUEST, 8'h18, 32'h5555_5555, value);
    ring_access(WRITE_REQUEST, REG_WINDOW, 32'hFFFF_FFC0 | 32'd50, value);
    ring_read(REG_WINDOW, value);
    ring_access(WRITE_REQUEST, REG_FRAME_POLICY + 8'd3, 32'hFFFF_FFE8, value);
    ring_read(REG_FRAME_POLICY, value);
    ring_write(REG_FRAME_POLICY, 32'h8);
    for (int address = 0; address < 8'h40; address += 4) ring_read(8'(address), value);

    // wider window with verdicts at its end
    error_percent = 30;
    traffic(100, 50, 3);
    wait_core(1000);
    ring_write(REG_WINDOW, 32'd0);
    error_percent = 0;
    wait_core(600);
    ring_write(REG_WINDOW, WINDOW_RESET);
    error_percent = 20;

    // run limits, out-of-range values included; a stopped port leaves more
    // visible flits than any limit, so the first runs after it are full
    // Short runs can hold the tracker nearly full, and rd_ready low through the
    // stop, so the reads pause before each stop until every flit is released.
    limits = '{1, 2, 5, 0, 9, 15, 3, 8};
    foreach (limits[i]) begin
      ring_write(REG_FRAME_POLICY, 32'(limits[i]));
      traffic(0, 50, 3);
      waited = 0;
      while (unreleased > 0 && waited < 600) begin
        @(posedge core_clk);
        waited++;
      end
      if (unreleased > 0) fail($sformatf("%0d flits not released 600 cycles after the reads paused", unreleased));
      traffic(100, 50, 3);
      wait_core(60);
      largest_run = 0;
      ready_mode = READY_LOW;
      wait_core(40);
      ready_mode = READY_HIGH;
      wait_core(300);
      if (largest_run != run_limit_of(32'(limits[i]))) begin
        fail($sformatf("largest run %0d after a stop with FRAME_POLICY %0d", largest_run, limits[i]));
      end
    end

    // clock gates forced on, then short and long idle timeouts with gaps in the traffic
    ring_write(REG_GATE_FORCE, 32'hF);
    traffic(100, 50, 3);
    wait_core(400);
    ring_write(REG_GATE_FORCE, 32'h0);
    ring_write(REG_IDLE_TIMEOUT, 32'h0101_0101);
    for (int i = 0; i < 8; i++) begin
      traffic(100, 50, 3);
      wait_core(random_range(20, 120));
      traffic(0, 0, 0);
      wait_core(random_range(10, 200));
    end
    ring_write(REG_IDLE_TIMEOUT, 32'hFFFF_FFFF);
    traffic(60, 30, 3);
    wait_core(300);
    ring_write(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);

    // rd_last against the beat phase, more than 128 times so that the count carries into bit 7
    plan_read(-1, -1, 2'b01);
    plan_read(-1, -1, 2'b10);
    plan_read(-1, -1, 2'b00);
    plan_read(-1, -1, 2'b01);
    for (int i = 0; i < 132; i++) plan_read(-1, -1, (i % 2 == 0) ? 2'b01 : 2'b10);
    wait_core(600);
    drain(3000);
    check_counters();
  endtask


  task automatic run_headers();
    int taken;
    int stalled;
    start_bench();
    ack_auto = 1'b1;

    // one read behind a full header queue, and the port must not idle
    ready_mode = READY_LOW;
    plan_read(-1, -1, 2'b00);
    traffic(0, 100, 0);
    wait_core(150);
    stalled = headers_taken;
    if (stalled < 72) fail($sformatf("queue took %0d headers with the port stopped, expected 72", stalled));
    if (rsp_ready !== 1'b0) fail("rsp_ready high with the queue full");
    header_auto = 1'b0;
    idle_check = 1'b1;
    ready_mode = READY_HIGH;
    wait_core(200);

    // rsp_valid high for 512 cycles while the port drains
    header_auto = 1'b1;
    header_rate = 100;
    taken = headers_taken;
    plan_read(-1, -1, 2'b00);
    wait_core(512);
    taken = headers_taken - taken;
    note($sformatf("%0d headers taken in 512 cycles", taken));
    if (taken < 256) fail($sformatf("only %0d headers taken in 512 cycles", taken));
    header_auto = 1'b0;
    wait_core(150);

    // with the queue empty, one header a cycle
    header_auto = 1'b1;
    taken = headers_taken;
    wait_core(200);
    taken = headers_taken - taken;
    if (taken < 190) fail($sformatf("only %0d headers taken in 200 cycles from empty", taken));

    // credits with headers: template 1
    credit_auto = 1'b1;
    credit_rate = 100;
    wait_core(200);
    idle_check = 1'b0;
    drain(2000);
    check_counters();
  endtask

  task automatic run_random();
    bit [31:0] value;
    start_bench();
    ack_auto = 1'b1;
    repeat (28) begin
      traffic(random_below(4) * 33 + (chance(30) ? 1 : 0), random_below(101), random_below(10));
      read_gap_rate = chance(30) ? random_below(50) : 0;
      ready_mode = random_below(5);
      if (ready_mode == READY_LOW) ready_mode = chance(50) ? READY_HIGH : READY_RANDOM;
      ready_low_percent = random_range(1, 40);
      error_percent = random_below(60);
      error_min = chance(70) ? ERROR_FIRST : 0;
      error_max = chance(70) ? ERROR_LAST : 70;
      ack_rate = random_range(5, 100);
      ack_keep = random_range(0, 30);
      ring_noise = random_below(60);
      note($sformatf("reads %0d%%, headers %0d%%, credits %0d%%, phy_ready pattern %0d, verdicts %0d%% at %0d to %0d",
                     read_rate * read_auto, header_rate * header_auto, credit_rate * credit_auto, ready_mode,
                     error_percent, error_min, error_max));
      case (random_below(12))
        0: begin
          value = random_word() & 32'h1F;
          note($sformatf("FRAME_POLICY %02h", value));
          ring_write(REG_FRAME_POLICY, value);
        end
        1: begin
          value = random_word();
          note($sformatf("GATE_FORCE %08h", value));
          ring_write(REG_GATE_FORCE, value);
        end
        2: begin
          value = random_word() & 32'h0F0F_0F0F;
          note($sformatf("IDLE_TIMEOUT %08h", value));
          ring_write(REG_IDLE_TIMEOUT, value);
        end
        3: begin
          if (sb_sent - sb_acked > 2 && sb_mode == MODE_NEW) begin
            value = sb_acked + random_below(sb_sent - sb_acked);
            note($sformatf("replay from %0d", value & 255));
            send_ack(0, 1'b1, value, 1'b0);
          end
        end
        4: begin
          note("replay request outside the window");
          send_ack(0, 1'b1, sb_sent + 30 + random_below(100), 1'b0);
        end
        5: begin
          plan_read(-1, -1, 2'(random_range(1, 2)));
        end
        6: schedule_error(int'(mem_cycle) + 2, 8'(TAG_UNUSED + random_below(16)));
        7: begin
          if (chance(30)) begin
            note("memory reset");
            assert_mem_reset();
            wait_mem(random_range(2, 20));
            release_mem_reset();
          end
        end
        8: begin
          if (chance(30)) begin
            note("core reset");
            assert_core_reset();
            wait_core(random_range(4, 12));
            release_core_reset();
          end
        end
        9: begin
          if (chance(40)) begin
            note("ring reset");
            @(posedge ring_clk);
            #0.3;
            ring_rst_n = 1'b0;
            ring_low_edges = 0;
            wait_ring(random_range(1, 3));
            #0.2;
            ring_rst_n = 1'b1;
          end
        end
        default: ;
      endcase
      wait_core(random_range(200, 700));
    end
    ready_mode = READY_HIGH;
    drain(4000);
    check_counters();
  endtask

  // clocks as driven to the block
  // The ratio is held to a constant of its own rather than MEM_CLOCK_RATIO, so
  // that a wrong derivation of mem_clk fails the run.
  localparam real GRADE_RATIO = 1.328125;
  localparam real CLOCK_TOLERANCE = 0.001;
  localparam int CLOCK_EDGES_MIN = 1000;
  longint core_edges = 0;
  longint mem_edges = 0;
  realtime core_first_edge = 0.0;
  realtime core_last_edge = 0.0;
  realtime mem_first_edge = 0.0;
  realtime mem_last_edge = 0.0;

  always @(posedge core_clk) begin
    if (core_edges == 0) core_first_edge = $realtime;
    core_last_edge = $realtime;
    core_edges++;
  end

  always @(posedge mem_clk) begin
    if (mem_edges == 0) mem_first_edge = $realtime;
    mem_last_edge = $realtime;
    mem_edges++;
  end

  function automatic bit off_tolerance(real value, real intended);
    return value > intended * (1.0 + CLOCK_TOLERANCE) || value < intended * (1.0 - CLOCK_TOLERANCE);
  endfunction

  function automatic void check_clocks();
    realtime core_driven;
    realtime mem_driven;
    real ratio;
    if (core_edges < CLOCK_EDGES_MIN || mem_edges < CLOCK_EDGES_MIN) begin
      fail($sformatf("clocks not measured: %0d core_clk and %0d mem_clk edges", core_edges, mem_edges));
      return;
    end
    core_driven = (core_last_edge - core_first_edge) / (core_edges - 1);
    mem_driven = (mem_last_edge - mem_first_edge) / (mem_edges - 1);
    ratio = mem_driven / core_driven;
    $display("clocks as driven over %0d core_clk edges: core_clk %0.5f ns, mem_clk %0.5f ns, ratio %0.5f",
             core_edges, core_driven, mem_driven, ratio);
    if (off_tolerance(core_driven, core_period)) begin
      fail($sformatf("core_clk driven at %0.5f ns, intended %0.5f ns", core_driven, core_period));
    end
    if (off_tolerance(mem_driven, mem_period)) begin
      fail($sformatf("mem_clk driven at %0.5f ns, intended %0.5f ns", mem_driven, mem_period));
    end
    if (off_tolerance(ratio, GRADE_RATIO)) begin
      fail($sformatf("mem_clk to core_clk ratio %0.5f as driven, off %0.6f by more than 0.1%%", ratio, GRADE_RATIO));
    end
  endfunction

  // main

  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_cycles * core_period) #1000.0;
    fail($sformatf("watchdog: run %s did not end in %0d core_clk cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    clock_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    $display("run %s, seed %0d, core_clk period %0.5f ns, mem_clk period %0.5f ns from %0.3f ns", test_name, seed,
             core_period, mem_period, mem_phase);
    check_vectors();
    case (test_name)
      "workload": begin
        watchdog_cycles = 30000;
        run_workload();
      end
      "idle": begin
        watchdog_cycles = 10000;
        run_idle();
      end
      "paced": begin
        watchdog_cycles = 30000;
        run_paced();
      end
      "replay": begin
        watchdog_cycles = 30000;
        run_replay();
      end
      "poison": begin
        watchdog_cycles = 40000;
        run_poison();
      end
      "reset_mem": begin
        watchdog_cycles = 25000;
        run_reset_mem();
      end
      "reset_core": begin
        watchdog_cycles = 25000;
        run_reset_core();
      end
      "reset_ring": begin
        watchdog_cycles = 40000;
        run_reset_ring();
      end
      "ring": begin
        watchdog_cycles = 40000;
        run_ring();
      end
      "isolated": begin
        watchdog_cycles = 20000;
        run_isolated();
      end
      "headers": begin
        watchdog_cycles = 10000;
        run_headers();
      end
      "random": begin
        watchdog_cycles = 40000;
        run_random();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    check_clocks();
    $display("run %s: %0d data flits, %0d control flits, %0d frames closed, at most %0d open, %0d replays, %0d failures",
             test_name, data_flits_seen, control_flits_seen, frames_closed, largest_open, replays_done, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
