`timescale 1ns / 1ps

module ufp_status_tb;

  localparam real MEM_CLOCK_RATIO = 1.328125;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int MAX_FAILURES = 40;

  // ring packets and the five counters, in address order
  localparam bit [7:0] RING_BASE = 8'h30;
  localparam bit [1:0] READ_REQUEST = 2'd0;
  localparam bit [1:0] READ_RESPONSE = 2'd2;
  localparam int COUNTERS = 5;
  localparam bit [7:0] COUNTER_ADDRESS [COUNTERS] = '{8'h20, 8'h24, 8'h28, 8'h2C, 8'h30};
  localparam string COUNTER_NAME [COUNTERS] = '{"REPLAYS", "IGNORED", "LATE_ERRORS", "POISONED", "FRAMING_ERRORS"};

  // Every set made before a reset holds these counts: one replay, two oversized acknowledgments, three
  // errors for tags never read, four reads with a verdict and five with rd_last wrong on one beat.
  localparam int OLD_COUNT [COUNTERS] = '{1, 2, 3, 4, 5};

  // reset sweep: offsets from a capture edge across the three ring_clk cycles of one status handshake
  // Each step is 35/36 of a core_clk period, so every core cycle of the handshake takes a reset, and as
  // 35 and 36 have no common factor any 36 offsets in a row fall on 36 evenly spread core_clk phases.
  localparam int HANDSHAKE_RING_CYCLES = 3;
  localparam realtime OFFSET_FIRST = -15.0;
  localparam int PHASES = 36;
  localparam int PHASE_STRIDE = 35;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int CLEARED_WITHIN = 10;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_clk = 1'b0;
  logic mem_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [255:0] phy_data;
  wire phy_valid;
  wire phy_last;
  logic [255:0] rd_data = '0;
  logic [7:0] rd_tag = '0;
  logic rd_last = 1'b0;
  logic rd_valid = 1'b0;
  wire rd_ready;
  logic err_valid = 1'b0;
  logic [7:0] err_tag = '0;
  wire rsp_ready;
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
    .phy_ready(1'b1),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_last(rd_last),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .err_valid(err_valid),
    .err_tag(err_tag),
    .rsp_header(56'h0),
    .rsp_valid(1'b0),
    .rsp_ready(rsp_ready),
    .crd_count(6'h0),
    .crd_valid(1'b0),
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run control
  int failures = 0;
  realtime watchdog_ns = 100000.0;

  // mem_clk follows core_clk by the ratio of the speed grades
  realtime core_period = 0.94118;
  realtime mem_period = 0.94118 * MEM_CLOCK_RATIO;

  function automatic void clock_settings();
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    mem_period = core_period * MEM_CLOCK_RATIO;
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("STATUS FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  bit [31:0] random_state = 32'hBB67_AE85;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // clocks
  // Every edge is placed at its own ideal time, rounded to the picosecond, so
  // that the rounding does not add up over the run.
  localparam realtime CORE_PHASE = 0.13;
  localparam realtime MEM_PHASE = 0.37;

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
      #(MEM_PHASE + half * mem_period / 2.0 - $realtime);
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

  // status sets taken by the ring node
  // The node loads its copies at a ring_clk edge where the synchronized request differs from its
  // acknowledgment. Real flops take some bits old and some new if the core's held copy changes within
  // a core_clk period of that edge, which zero-delay RTL does not show, so the edge is judged against
  // the times at which the held copy changed.
  bit watching = 1'b0;
  realtime held_changes [$];
  realtime last_capture = -1.0e9;
  realtime capture_period = 0.0;
  int sets_checked = 0;
  int sets_mixed = 0;
  int trial = -1;
  int trial_mixed = 0;

  always @(dut.status_held_replays, dut.status_held_ignored, dut.status_held_late_errors, dut.status_held_poisoned,
           dut.status_held_framing_errors) begin
    held_changes.push_back($realtime);
    while (held_changes.size() > 0 && held_changes[0] < $realtime - 100.0) void'(held_changes.pop_front());
  end

  function automatic void judge_capture(realtime edge_time);
    realtime nearest;
    nearest = 1.0e9;
    foreach (held_changes[i]) begin
      if ((held_changes[i] - edge_time) * (held_changes[i] - edge_time) < nearest * nearest) begin
        nearest = held_changes[i] - edge_time;
      end
    end
    sets_checked++;
    if (nearest <= core_period && nearest >= -core_period) begin
      sets_mixed++;
      trial_mixed++;
      fail($sformatf("ring node took a status set at %0.3f ns, %0.3f ns from a change of the held copy (reset %0d)",
                     edge_time, nearest, trial));
    end
  endfunction

  always @(posedge ring_clk) begin
    if (watching && dut.u_ring_node.reset === 1'b0
        && dut.u_ring_node.status_request_seen !== dut.u_ring_node.status_ack) begin
      capture_period = $realtime - last_capture;
      last_capture = $realtime;
      fork
        begin
          automatic realtime edge_time = $realtime;
          #(core_period + 0.01);
          judge_capture(edge_time);
        end
      join_none
    end
  end

  // ring reads
  // Every response is classed as the old set, made before the reset, or the cleared one. No old value
  // may follow a cleared one, and every request taken CLEARED_WITHIN ring cycles after the release
  // must read cleared.
  bit ring_stream = 1'b0;
  int stream_next = 0;
  int pending_counter [$];
  realtime pending_time [$];
  realtime reset_start = 1.0e9;
  realtime reset_end = 1.0e9;
  realtime first_cleared = 1.0e9;
  int reads_checked = 0;
  int reads_old = 0;
  int reads_cleared = 0;
  bit [31:0] last_read [COUNTERS];

  function automatic void ring_response(int counter, realtime taken, bit [31:0] value);
    bit is_old;
    bit is_cleared;
    last_read[counter] = value;
    if (!watching) return;
    reads_checked++;
    is_old = value == 32'(OLD_COUNT[counter]);
    is_cleared = value == 32'h0;
    if (taken < reset_start) begin
      if (!is_old) fail($sformatf("%s reads %0d before reset %0d, expected %0d", COUNTER_NAME[counter], value, trial,
                                  OLD_COUNT[counter]));
      reads_old++;
      return;
    end
    if (!is_old && !is_cleared) begin
      fail($sformatf("%s reads %0d across reset %0d, neither the old %0d nor the cleared 0", COUNTER_NAME[counter],
                     value, trial, OLD_COUNT[counter]));
    end else if (is_old && taken > first_cleared) begin
      fail($sformatf("%s reads the old %0d after a cleared value across reset %0d", COUNTER_NAME[counter], value,
                     trial));
    end else if (is_old && taken >= reset_end + CLEARED_WITHIN * RING_PERIOD) begin
      fail($sformatf("%s still reads the old %0d %0d ring cycles after reset %0d ended", COUNTER_NAME[counter],
                     value, CLEARED_WITHIN, trial));
    end
    if (is_cleared && taken < first_cleared) first_cleared = taken;
    if (is_old) reads_old++;
    if (is_cleared) reads_cleared++;
  endfunction

  initial begin : ring_domain
    forever begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_kind === READ_RESPONSE && pending_counter.size() > 0) begin
        if (ring_out_addr !== {RING_BASE, COUNTER_ADDRESS[pending_counter[0]]}) begin
          fail($sformatf("ring response for %04h, expected %02h", ring_out_addr, COUNTER_ADDRESS[pending_counter[0]]));
        end
        ring_response(pending_counter.pop_front(), pending_time.pop_front(), ring_out_data);
      end else if (pending_counter.size() > 0) begin
        fail("no ring response for a status read");
        void'(pending_counter.pop_front());
        void'(pending_time.pop_front());
      end
      if (ring_in_valid) begin
        pending_counter.push_back(stream_next);
        pending_time.push_back($realtime);
        stream_next = (stream_next + 1) % COUNTERS;
      end
      #(DRIVE_DELAY);
      ring_in_valid = ring_stream && ring_rst_n;
      ring_in_kind = READ_REQUEST;
      ring_in_addr = {RING_BASE, COUNTER_ADDRESS[stream_next]};
      ring_in_data = '0;
    end
  end

  // core domain: the port is always ready, and flits are counted for the replay and acknowledgments
  int flits_seen = 0;
  int ack_words [$];

  initial begin : core_domain
    int word;
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) flits_seen = 0;
      else if (phy_valid === 1'b1 && phy_last === 1'b1) flits_seen++;
      #(DRIVE_DELAY);
      ack_valid = 1'b0;
      ack_count = '0;
      ack_replay = 1'b0;
      ack_seq = '0;
      if (core_rst_n && ack_words.size() > 0) begin
        word = ack_words.pop_front();
        ack_valid = 1'b1;
        ack_count = 5'(word);
        ack_replay = word[8];
        ack_seq = 8'(word >> 16);
      end
    end
  end

  task automatic send_ack(int count, bit replay, int seq);
    ack_words.push_back(count | (int'(replay) << 8) | (seq << 16));
    while (ack_words.size() > 0) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // memory domain
  typedef struct {
    bit [511:0] data;
    bit [7:0] tag;
    bit flip;
    int error;
  } read_plan_t;

  read_plan_t read_plans [$];
  read_plan_t read_now;
  bit read_active = 1'b0;
  int read_beat = 0;
  int next_tag = 0;
  int reads_taken = 0;
  longint mem_cycle = 0;
  longint error_due [$];
  bit [7:0] error_due_tag [$];

  function automatic void plan_read(bit flip, int error);
    read_plan_t plan;
    for (int i = 0; i < 16; i++) plan.data[32*i+:32] = random_word();
    plan.tag = 8'(next_tag);
    next_tag = (next_tag + 1) % 8'hE0;
    plan.flip = flip;
    plan.error = error;
    read_plans.push_back(plan);
  endfunction

  function automatic void schedule_error(longint due, bit [7:0] tag);
    int position;
    position = error_due.size();
    while (position > 0 && error_due[position-1] > due) position--;
    error_due.insert(position, due);
    error_due_tag.insert(position, tag);
  endfunction

  initial begin : mem_domain
    bit taken;
    forever begin
      @(posedge mem_clk);
      mem_cycle++;
      taken = rd_valid && rd_ready === 1'b1;
      if (err_valid) begin
        void'(error_due.pop_front());
        void'(error_due_tag.pop_front());
      end
      #(DRIVE_DELAY);
      if (taken) begin
        if (read_beat == 0) begin
          read_beat = 1;
        end else begin
          if (read_now.error >= 0) schedule_error(mem_cycle + read_now.error, read_now.tag);
          reads_taken++;
          read_beat = 0;
          read_active = 1'b0;
        end
      end
      if (!read_active && read_plans.size() > 0) begin
        read_now = read_plans.pop_front();
        read_active = 1'b1;
      end
      rd_valid = read_active;
      rd_data = read_now.data[256*read_beat+:256];
      rd_tag = read_now.tag;
      rd_last = (read_beat == 1) ^ (read_now.flip && read_beat == 0);
      err_valid = 1'b0;
      if (error_due.size() > 0 && error_due[0] <= mem_cycle + 1) begin
        err_valid = 1'b1;
        err_tag = error_due_tag[0];
      end
    end
  end

  // helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_flits(int count, int limit);
    int waited;
    waited = 0;
    while (flits_seen < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (flits_seen < count) fail($sformatf("%0d flits seen, expected %0d", flits_seen, count));
  endtask

  // the old set: every counter non-zero and each a different count
  task automatic make_counts();
    int flits;
    int taken;
    taken = reads_taken + 5;
    for (int i = 0; i < 5; i++) plan_read(1'b1, (i < 4) ? 6 + 4 * i : -1);
    while (reads_taken < taken) @(posedge mem_clk);
    for (int i = 0; i < 3; i++) schedule_error(mem_cycle + 3 + 2 * i, 8'(8'hF0 + i));
    wait_core(250);

    // one replay of every flit so far, then all of them acknowledged and two words that free too many
    flits = flits_seen;
    if (flits == 0 || flits > 31) fail($sformatf("%0d flits before the replay request", flits));
    send_ack(0, 1'b1, 0);
    wait_flits(2 * flits + 9, 400);
    send_ack(flits, 1'b0, 0);
    send_ack(31, 1'b0, 0);
    send_ack(31, 1'b0, 0);
    wait_core(20);
  endtask

  // Waits for a capture and returns the time of the one HANDSHAKE_RING_CYCLES later. A handshake with
  // two toggles in flight takes a set at every ring_clk edge, which still puts a capture there.
  int doubled = 0;

  task automatic next_capture(output realtime predicted);
    realtime seen;
    int cycles;
    seen = last_capture;
    while (last_capture == seen) @(posedge ring_clk);
    #(DRIVE_DELAY);
    cycles = int'(capture_period / RING_PERIOD);
    if (cycles == 1) begin
      doubled++;
      note($sformatf("status sets taken at every ring_clk edge before reset %0d", trial));
    end else if (cycles != HANDSHAKE_RING_CYCLES) begin
      fail($sformatf("status sets taken %0.1f ns apart, expected every %0d ring cycles", capture_period,
                     HANDSHAKE_RING_CYCLES));
    end
    predicted = last_capture + HANDSHAKE_RING_CYCLES * RING_PERIOD;
  endtask

  // core_clk phases reached by the resets
  // The offset modulo the core_clk period is taken in 36 bins centred on the first offset's phase,
  // so that the picosecond rounding of the reset edge cannot move a planned phase into the next bin.
  bit phase_seen [PHASES];
  int phases_reached = 0;

  function automatic void note_phase(realtime offset);
    int bin;
    bin = int'((offset - OFFSET_FIRST) / core_period * PHASES) % PHASES;
    if (bin < 0) bin += PHASES;
    if (!phase_seen[bin]) phases_reached++;
    phase_seen[bin] = 1'b1;
  endfunction

  task automatic reset_across_capture(realtime offset);
    realtime capture;
    int cleared_before;
    trial++;
    trial_mixed = 0;
    reset_start = 1.0e9;
    reset_end = 1.0e9;
    first_cleared = 1.0e9;
    make_counts();
    wait_ring(12);
    ring_stream = 1'b1;
    wait_ring(8);
    next_capture(capture);
    capture = capture + HANDSHAKE_RING_CYCLES * RING_PERIOD;
    #(capture + offset - $realtime);
    core_rst_n = 1'b0;
    reset_start = $realtime;
    note_phase(reset_start - capture);
    wait_core(RESET_CORE_CYCLES);
    #0.3;
    core_rst_n = 1'b1;
    reset_end = $realtime;
    cleared_before = reads_cleared;
    wait_ring(CLEARED_WITHIN + 2 * COUNTERS + 4);
    ring_stream = 1'b0;
    wait_ring(3);
    note($sformatf("reset %0d at %+0.3f ns from a capture: %0d sets taken within a core_clk period of a change",
                   trial, offset, trial_mixed));
    if (reads_cleared == cleared_before) fail($sformatf("no cleared counter read after reset %0d", trial));
  endtask

  initial begin : watchdog
    #(watchdog_ns);
    fail($sformatf("watchdog: no end in %0.0f ns", watchdog_ns));
    $display("STATUS FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    realtime offset;
    realtime offset_step;
    int offsets;
    clock_settings();
    $display("status run, core_clk period %0.5f ns, mem_clk period %0.5f ns", core_period, mem_period);
    offset_step = core_period * PHASE_STRIDE / PHASES;
    offsets = int'($ceil(HANDSHAKE_RING_CYCLES * RING_PERIOD / offset_step));
    if (offsets < PHASES) offsets = PHASES;
    note($sformatf("%0d resets from %0.2f ns in steps of %0.5f ns", offsets, OFFSET_FIRST, offset_step));
    wait_ring(4);
    #1.3;
    mem_rst_n = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    #3.7;
    ring_rst_n = 1'b1;
    wait_ring(20);
    watching = 1'b1;

    for (int k = 0; k < offsets; k++) begin
      offset = OFFSET_FIRST + k * offset_step;
      reset_across_capture(offset);
    end

    note($sformatf("%0d status reads checked, %0d old and %0d cleared", reads_checked, reads_old, reads_cleared));
    note($sformatf("status sets taken at every ring_clk edge before %0d of %0d resets", doubled, offsets));
    if (reads_old == 0 || reads_cleared == 0) fail("status reads did not see both sets");
    if (phases_reached < PHASES) begin
      fail($sformatf("resets reached %0d core_clk phases, %0d planned", phases_reached, PHASES));
    end
    $display("FIGURE status_sets_checked %0d", sets_checked);
    $display("FIGURE status_sets_mixed %0d", sets_mixed);
    $display("FIGURE status_reads_checked %0d", reads_checked);
    $display("FIGURE status_offset_step_ns %0.5f", offset_step);
    $display("FIGURE status_phases_reached %0d", phases_reached);
    if (sets_checked == 0) fail("no status set taken");
    if (failures == 0) begin
      $display("STATUS PASS");
    end else begin
      $display("STATUS FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
