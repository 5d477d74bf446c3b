`timescale 1ns / 1ps

module ufp_restart_tb;

  import ufp_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int MAX_FAILURES = 30;

  // The crossing reopens after a reset through a fixed chain: the memory reset's synchronizer (two
  // mem_clk edges), its copy on core_clk (two core edges), twelve core cycles with the tracker empty,
  // core_ready's synchronizer on mem_clk (two edges), four edges with it high, and the rd_ready
  // register. The return is held to that chain within one mem_clk edge either way.
  localparam int RESET_SYNC_EDGES = 2;
  localparam int CROSSING_SYNC_EDGES = 2;
  localparam int RESTART_CYCLES = 12;
  localparam int OPEN_EDGES = 4;
  localparam int TOLERANCE_EDGES = 1;

  localparam int MEM_RESETS = 24;
  localparam int CORE_RESETS = 16;
  localparam int RESET_MEM_CYCLES = 6;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int QUIET_CYCLES = 60;
  localparam int READY_LIMIT = 200;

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
  logic [255:0] rd_data = '0;
  logic [7:0] rd_tag = '0;
  logic rd_last = 1'b0;
  logic rd_valid = 1'b0;
  wire rd_ready;
  wire rsp_ready;
  wire crd_ready;
  logic ack_valid = 1'b0;
  logic [4:0] ack_count = '0;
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
    .err_valid(1'b0),
    .err_tag(8'h00),
    .rsp_header(56'h0),
    .rsp_valid(1'b0),
    .rsp_ready(rsp_ready),
    .crd_count(6'h00),
    .crd_valid(1'b0),
    .crd_ready(crd_ready),
    .ack_valid(ack_valid),
    .ack_count(ack_count),
    .ack_replay(1'b0),
    .ack_seq(8'h00),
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
  string which = "mem";
  int failures = 0;
  int watchdog_cycles = 30000;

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

  bit [31:0] random_state = 32'h9B05_688C;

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

  // edges that end the steps of the expected return
  // A flop at an edge takes what was set strictly before it.
  task automatic mem_edges_after(int count, inout realtime mark);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge mem_clk);
      if ($realtime > mark) seen++;
    end
    mark = $realtime;
  endtask

  task automatic core_edges_after(int count, inout realtime mark);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge core_clk);
      if ($realtime > mark) seen++;
    end
    mark = $realtime;
  endtask

  // port: flits are counted and acknowledged, and frames followed until they close
  bit in_flit = 1'b0;
  bit [255:0] beat0 = '0;
  int data_left = 0;
  int frames_open = 0;
  int flits_sent = 0;
  int flits_acked = 0;
  int reads_sent = 0;
  longint core_cycle = 0;
  longint last_port_cycle = 0;

  function automatic void port_flit(flit_t flit);
    flits_sent++;
    if (data_left > 0) begin
      data_left--;
      reads_sent++;
      return;
    end
    if (link_close(flit)) frames_open--;
    if (link_run(flit) > 0) frames_open++;
    data_left = link_run(flit);
  endfunction

  initial begin : core_domain
    int unacked;
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (!core_rst_n) begin
        in_flit = 1'b0;
        data_left = 0;
        frames_open = 0;
        flits_sent = 0;
        flits_acked = 0;
      end else if (phy_valid === 1'b1) begin
        last_port_cycle = core_cycle;
        if (!in_flit) begin
          beat0 = phy_data;
          in_flit = 1'b1;
        end else begin
          in_flit = 1'b0;
          port_flit({phy_data, beat0});
        end
      end
      #(DRIVE_DELAY);
      unacked = flits_sent - flits_acked;
      ack_valid = core_rst_n && unacked > 0;
      ack_count = 5'((unacked > 31) ? 31 : unacked);
      if (ack_valid) flits_acked += int'(ack_count);
    end
  end

  // memory side: one read offered from the release of each reset
  bit read_offered = 1'b0;
  int read_beat = 0;
  int reads_taken = 0;
  realtime first_ready_time = -1.0;
  realtime watch_from = 1.0e12;

  initial begin : mem_domain
    bit taken;
    forever begin
      @(posedge mem_clk);
      if (rd_ready === 1'b1 && $realtime > watch_from && first_ready_time < 0.0) begin
        first_ready_time = $realtime;
        if (rd_valid !== 1'b1) fail("no read offered at the first edge with rd_ready back");
      end
      taken = rd_valid && rd_ready === 1'b1;
      #(DRIVE_DELAY);
      if (taken) begin
        if (read_beat == 1) begin
          reads_taken++;
          read_offered = 1'b0;
        end
        read_beat = 1 - read_beat;
      end
      rd_valid = read_offered && mem_rst_n;
      rd_data = {8{random_word()}};
      rd_tag = 8'(reads_taken % 8'hE0);
      rd_last = read_beat == 1;
    end
  end

  // helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_mem(int cycles);
    repeat (cycles) @(posedge mem_clk);
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    while (waited < 2000 && (read_offered || reads_sent != reads_taken || frames_open != 0 || data_left != 0
           || core_cycle - last_port_cycle < QUIET_CYCLES)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("port not quiet: %0d of %0d reads sent, %0d frames open", reads_sent, reads_taken,
                                   frames_open));
  endtask

  // the expected edge: the first at which rd_ready is sampled high
  task automatic expected_return(realtime release_time, bit memory, output realtime expected);
    realtime mark;
    mark = release_time;
    if (memory) begin
      mem_edges_after(RESET_SYNC_EDGES, mark);
      core_edges_after(CROSSING_SYNC_EDGES, mark);
    end else begin
      core_edges_after(RESET_SYNC_EDGES, mark);
    end
    core_edges_after(RESTART_CYCLES, mark);
    mem_edges_after(CROSSING_SYNC_EDGES + OPEN_EDGES + 1, mark);
    expected = mark;
  endtask

  // release phases spread over a period, in steps that are no fraction of it
  function automatic realtime release_offset(int number, realtime period);
    realtime offset;
    offset = 0.05 + 0.11 * number;
    while (offset >= period - 0.02) offset -= period - 0.07;
    return offset;
  endfunction

  int checked = 0;
  int worst_early = 0;
  int worst_late = 0;

  task automatic one_reset(bit memory, realtime offset, int number);
    realtime release_time;
    realtime expected;
    int edges;
    string kind;
    kind = "core";
    if (memory) kind = "memory";
    settle();

    // assert between edges, release at the given offset after an edge of the domain's clock
    if (memory) begin
      @(posedge mem_clk);
      #(DRIVE_DELAY);
      mem_rst_n = 1'b0;
      wait_mem(RESET_MEM_CYCLES);
      #(offset);
      mem_rst_n = 1'b1;
    end else begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b0;
      wait_core(RESET_CORE_CYCLES);
      #(offset);
      core_rst_n = 1'b1;
    end
    release_time = $realtime;
    first_ready_time = -1.0;
    watch_from = release_time;
    read_offered = 1'b1;

    expected_return(release_time, memory, expected);
    edges = 0;
    while (first_ready_time < 0.0 && edges < READY_LIMIT) begin
      @(posedge mem_clk);
      edges++;
    end
    #(DRIVE_DELAY);
    if (first_ready_time < 0.0) begin
      fail($sformatf("%s reset %0d: rd_ready not back within %0d mem_clk cycles of the expected edge",
                     kind, number, READY_LIMIT));
      return;
    end
    edges = int'((first_ready_time - expected) / mem_period);
    checked++;
    note($sformatf("%s reset %0d released %0.3f ns after an edge: rd_ready back after %0.3f ns, %0d edges from the expected",
                   kind, number, offset, first_ready_time - release_time, edges));
    if (edges < worst_early) worst_early = edges;
    if (edges > worst_late) worst_late = edges;
    if (edges < -TOLERANCE_EDGES) begin
      fail($sformatf("%s reset %0d released %0.3f ns after an edge: rd_ready back %0d mem_clk edges before the restart allows (%0.3f ns, expected %0.3f ns)",
                     kind, number, offset, -edges, first_ready_time - release_time,
                     expected - release_time));
    end else if (edges > TOLERANCE_EDGES) begin
      fail($sformatf("%s reset %0d released %0.3f ns after an edge: rd_ready back %0d mem_clk edges after the restart allows (%0.3f ns, expected %0.3f ns)",
                     kind, number, offset, edges, first_ready_time - release_time,
                     expected - release_time));
    end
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

  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_cycles * core_period) #1000.0;
    fail($sformatf("watchdog: no end in %0d core_clk cycles", watchdog_cycles));
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    clock_settings();
    void'($value$plusargs("reset=%s", which));
    $display("restart run (%s resets), core_clk period %0.5f ns, mem_clk period %0.5f ns from %0.3f ns", which,
             core_period, mem_period, mem_phase);
    if (which != "mem" && which != "core") begin
      fail($sformatf("unknown reset kind '%s'", which));
    end
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_core(40);
    #1.3;
    mem_rst_n = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    #3.7;
    ring_rst_n = 1'b1;
    wait_core(200);

    if (which == "mem") begin
      for (int k = 0; k < MEM_RESETS; k++) one_reset(1'b1, release_offset(k, mem_period), k);
    end else begin
      for (int k = 0; k < CORE_RESETS; k++) one_reset(1'b0, release_offset(k, core_period), k);
    end
    settle();
    check_clocks();

    note($sformatf("%0d resets checked, rd_ready back from %0d to %0d mem_clk edges off the expected edge, %0d reads taken",
                   checked, worst_early, worst_late, reads_taken));
    if (checked != ((which == "mem") ? MEM_RESETS : CORE_RESETS)) fail($sformatf("%0d resets checked", checked));
    if (reads_taken != checked) fail($sformatf("%0d reads taken after %0d resets", reads_taken, checked));
    $display("FIGURE restart_resets_checked %0d", checked);
    $display("FIGURE restart_edges_early %0d", -worst_early);
    $display("FIGURE restart_edges_late %0d", worst_late);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
