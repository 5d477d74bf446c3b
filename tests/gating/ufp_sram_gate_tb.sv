`timescale 1ns / 1ps

// one macro clock pin, its enable pin and the clock at its gate
module ufp_sram_gate_monitor #(
  parameter string NAME = "",
  parameter int GROUP = 0
) (
  input logic source_clk,
  input logic macro_clk,
  input logic enable,
  input logic scan_en,
  input bit   checking,
  input int   window
);

  localparam int WINDOWS = 5;
  localparam int WINDOW_IDLE = 3;
  localparam realtime SETTLE = 0.01;
  localparam int MAX_REPORTS = 4;

  int source_edges [WINDOWS] = '{default: 0};
  int accesses [WINDOWS] = '{default: 0};
  int edges [WINDOWS] = '{default: 0};
  int failures = 0;
  realtime source_time = -1.0;
  realtime macro_time = -1.0;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("SRAM GATE FAIL at %0.3f ns: %s: %s", $realtime, NAME, text);
    end
  endfunction

  // accesses: enable high at an edge of the gate's input clock
  always @(posedge source_clk) begin
    if (checking) begin
      automatic realtime now = $realtime;
      automatic logic sampled_enable = enable;
      automatic logic sampled_scan = scan_en;
      automatic int sampled_window = window;
      source_time = now;
      source_edges[sampled_window]++;
      if (sampled_enable === 1'b1) accesses[sampled_window]++;
      #(SETTLE);
      if ($isunknown(sampled_enable)) begin
        fail("enable pin unknown at a clock edge");
      end else if (sampled_enable && macro_time != now) begin
        fail("access with no edge at the clock pin");
      end else if (sampled_scan === 1'b1 && macro_time != now) begin
        fail("scan_en high and no edge at the clock pin");
      end
    end
  end

  // edges: each with the enable high, or with scan_en high, and never in idle
  always @(posedge macro_clk) begin
    if (checking) begin
      automatic realtime now = $realtime;
      automatic logic sampled_enable = enable;
      automatic logic sampled_scan = scan_en;
      automatic int sampled_window = window;
      macro_time = now;
      edges[sampled_window]++;
      if (sampled_window == WINDOW_IDLE) begin
        fail("clock edge in the idle stretch");
      end else if (sampled_scan !== 1'b1 && sampled_enable !== 1'b1) begin
        fail("clock edge with the enable pin low");
      end
      #(SETTLE);
      if (source_time != now) fail("clock edge with no edge at the gate's input");
    end
  end

endmodule

module ufp_sram_gate_tb;

  import ufp_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int READS = 1024;
  localparam int TAG_LIMIT = 8'hE0;
  localparam int MAX_FAILURES = 30;

  // windows in which the edges are counted
  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_WORKLOAD = 1;
  localparam int WINDOW_REPLAY = 2;
  localparam int WINDOW_IDLE = 3;
  localparam int WINDOW_SCAN = 4;
  localparam int WINDOWS = 5;

  // macro groups, one a gate enable net
`ifdef REPLAY_256X256
  localparam int GROUPS = 4;
  localparam int MACROS = 12;
  localparam int REPLAY_GROUPS = 1;
  localparam int REPLAY_MACROS = 2;
  localparam string GROUP_NAME [GROUPS] = '{"replay", "fifo_write", "fifo_read", "header"};
  localparam bit GROUP_ON_MEM_CLK [GROUPS] = '{0, 1, 0, 0};
`else
  localparam int GROUPS = 5;
  localparam int MACROS = 14;
  localparam int REPLAY_GROUPS = 2;
  localparam int REPLAY_MACROS = 4;
  localparam string GROUP_NAME [GROUPS] = '{"replay_beat0", "replay_beat1", "fifo_write", "fifo_read", "header"};
  localparam bit GROUP_ON_MEM_CLK [GROUPS] = '{0, 0, 1, 0, 0};
`endif
  localparam int GROUP_FIFO_WRITE = REPLAY_GROUPS;
  localparam int GROUP_FIFO_READ = REPLAY_GROUPS + 1;
  localparam int GROUP_HEADER = REPLAY_GROUPS + 2;

  // workload and stretches, in reads and core cycles
  localparam int WORKLOAD_READS = 700;
  localparam int WORKLOAD_WARMUP = 300;
  localparam int FINAL_READS = 40;
  localparam int ACK_LAG = 8;
  localparam int REPLAY_READS = 30;
  localparam int REPLAY_DEPTH = 20;
  localparam int QUIET_CYCLES = 64;
  localparam int STOP_WAIT = 120;
  localparam int IDLE_CYCLES = 1500;
  localparam int SCAN_CYCLES = 100;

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
  logic ack_replay = 1'b0;
  logic [7:0] ack_seq = '0;
  wire ring_out_valid;
  wire [1:0] ring_out_kind;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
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
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run control
  int failures = 0;
  bit checking = 1'b0;
  int window = WINDOW_NONE;
  realtime watchdog_ns = 40000.0;

  // mem_clk follows core_clk by the ratio of the speed grades
  realtime core_period = BASE_CORE_PERIOD;
  realtime mem_period = BASE_CORE_PERIOD * MEM_CLOCK_RATIO;

  function automatic void clock_settings();
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    mem_period = core_period * MEM_CLOCK_RATIO;
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("SRAM GATE FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  bit [31:0] random_state = 32'h510E_527F;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return random_word() % 100 < 32'(percent);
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

  // macro clock pins
`ifdef REPLAY_256X256
  // Both replay macros take a beat 1 write and a read of either beat, never a beat 0 write. The monitors
  // take that access from the wrapper's ports rather than from ce_in, so that a macro also enabled on a
  // beat 0 write fails.
  wire replay_write = dut.u_replay.u_ram.write;
  wire [1:0] replay_beats = dut.u_replay.u_ram.beat_enable;
  wire replay_access = replay_write ? replay_beats[1] : |replay_beats;

  ufp_sram_gate_monitor #(.NAME("u_replay.u_ram.u_rpl0"), .GROUP(0)) u_monitor_rpl0 (
    .source_clk(dut.u_replay.u_ram.u_gate_rpl0.clk), .macro_clk(dut.u_replay.u_ram.u_rpl0.clk),
    .enable(replay_access), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_replay.u_ram.u_rpl1"), .GROUP(0)) u_monitor_rpl1 (
    .source_clk(dut.u_replay.u_ram.u_gate_rpl1.clk), .macro_clk(dut.u_replay.u_ram.u_rpl1.clk),
    .enable(replay_access), .scan_en(scan_en), .checking(checking), .window(window));

  int replay_enable_mismatches = 0;

  always @(posedge dut.u_replay.u_ram.clk) begin
    if (checking && (dut.u_replay.u_ram.u_rpl0.ce_in !== replay_access
                     || dut.u_replay.u_ram.u_rpl1.ce_in !== replay_access)) begin
      replay_enable_mismatches++;
      if (replay_enable_mismatches <= 4) begin
        $display("SRAM GATE FAIL at %0.3f ns: replay macro ce_in differs from the access (write %b, beat_enable %b)",
                 $realtime, replay_write, replay_beats);
      end
    end
  end
`else
  ufp_sram_gate_monitor #(.NAME("u_replay.u_ram.u_rpl0"), .GROUP(0)) u_monitor_rpl0 (
    .source_clk(dut.u_replay.u_ram.u_gate_rpl0.clk), .macro_clk(dut.u_replay.u_ram.u_rpl0.clk),
    .enable(dut.u_replay.u_ram.u_rpl0.ce_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_replay.u_ram.u_rpl2"), .GROUP(0)) u_monitor_rpl2 (
    .source_clk(dut.u_replay.u_ram.u_gate_rpl2.clk), .macro_clk(dut.u_replay.u_ram.u_rpl2.clk),
    .enable(dut.u_replay.u_ram.u_rpl2.ce_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_replay.u_ram.u_rpl1"), .GROUP(1)) u_monitor_rpl1 (
    .source_clk(dut.u_replay.u_ram.u_gate_rpl1.clk), .macro_clk(dut.u_replay.u_ram.u_rpl1.clk),
    .enable(dut.u_replay.u_ram.u_rpl1.ce_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_replay.u_ram.u_rpl3"), .GROUP(1)) u_monitor_rpl3 (
    .source_clk(dut.u_replay.u_ram.u_gate_rpl3.clk), .macro_clk(dut.u_replay.u_ram.u_rpl3.clk),
    .enable(dut.u_replay.u_ram.u_rpl3.ce_in), .scan_en(scan_en), .checking(checking), .window(window));

  int replay_enable_mismatches = 0;
`endif
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo0 write"), .GROUP(GROUP_FIFO_WRITE)) u_monitor_write0 (
    .source_clk(dut.u_fifo_ram.u_gate_write0.clk), .macro_clk(dut.u_fifo_ram.u_fifo0.wclk),
    .enable(dut.u_fifo_ram.u_fifo0.wen_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo1 write"), .GROUP(GROUP_FIFO_WRITE)) u_monitor_write1 (
    .source_clk(dut.u_fifo_ram.u_gate_write1.clk), .macro_clk(dut.u_fifo_ram.u_fifo1.wclk),
    .enable(dut.u_fifo_ram.u_fifo1.wen_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo2 write"), .GROUP(GROUP_FIFO_WRITE)) u_monitor_write2 (
    .source_clk(dut.u_fifo_ram.u_gate_write2.clk), .macro_clk(dut.u_fifo_ram.u_fifo2.wclk),
    .enable(dut.u_fifo_ram.u_fifo2.wen_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo3 write"), .GROUP(GROUP_FIFO_WRITE)) u_monitor_write3 (
    .source_clk(dut.u_fifo_ram.u_gate_write3.clk), .macro_clk(dut.u_fifo_ram.u_fifo3.wclk),
    .enable(dut.u_fifo_ram.u_fifo3.wen_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo0 read"), .GROUP(GROUP_FIFO_READ)) u_monitor_read0 (
    .source_clk(dut.u_fifo_ram.u_gate_read0.clk), .macro_clk(dut.u_fifo_ram.u_fifo0.rclk),
    .enable(dut.u_fifo_ram.u_fifo0.ren_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo1 read"), .GROUP(GROUP_FIFO_READ)) u_monitor_read1 (
    .source_clk(dut.u_fifo_ram.u_gate_read1.clk), .macro_clk(dut.u_fifo_ram.u_fifo1.rclk),
    .enable(dut.u_fifo_ram.u_fifo1.ren_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo2 read"), .GROUP(GROUP_FIFO_READ)) u_monitor_read2 (
    .source_clk(dut.u_fifo_ram.u_gate_read2.clk), .macro_clk(dut.u_fifo_ram.u_fifo2.rclk),
    .enable(dut.u_fifo_ram.u_fifo2.ren_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_fifo_ram.u_fifo3 read"), .GROUP(GROUP_FIFO_READ)) u_monitor_read3 (
    .source_clk(dut.u_fifo_ram.u_gate_read3.clk), .macro_clk(dut.u_fifo_ram.u_fifo3.rclk),
    .enable(dut.u_fifo_ram.u_fifo3.ren_in), .scan_en(scan_en), .checking(checking), .window(window));
  ufp_sram_gate_monitor #(.NAME("u_response_queue.u_header_ram.u_hdr_lo"), .GROUP(GROUP_HEADER)) u_monitor_hdr_lo (
    .source_clk(dut.u_response_queue.u_header_ram.u_gate_lo.clk),
    .macro_clk(dut.u_response_queue.u_header_ram.u_hdr_lo.clk),
    .enable(dut.u_response_queue.u_header_ram.u_hdr_lo.ce_in), .scan_en(scan_en), .checking(checking),
    .window(window));
  ufp_sram_gate_monitor #(.NAME("u_response_queue.u_header_ram.u_hdr_hi"), .GROUP(GROUP_HEADER)) u_monitor_hdr_hi (
    .source_clk(dut.u_response_queue.u_header_ram.u_gate_hi.clk),
    .macro_clk(dut.u_response_queue.u_header_ram.u_hdr_hi.clk),
    .enable(dut.u_response_queue.u_header_ram.u_hdr_hi.ce_in), .scan_en(scan_en), .checking(checking),
    .window(window));

  // counts of every monitor, in group order
  int macro_group [MACROS];
  string macro_name [MACROS];
  int macro_edges [MACROS][WINDOWS];
  int macro_accesses [MACROS][WINDOWS];
  int macro_source_edges [MACROS][WINDOWS];
  int macro_failures [MACROS];

`define SRAM_GATE_TAKE(index, monitor) \
    macro_group[index] = monitor.GROUP; \
    macro_name[index] = monitor.NAME; \
    macro_failures[index] = monitor.failures; \
    for (int w = 0; w < WINDOWS; w++) begin \
      macro_edges[index][w] = monitor.edges[w]; \
      macro_accesses[index][w] = monitor.accesses[w]; \
      macro_source_edges[index][w] = monitor.source_edges[w]; \
    end

  function automatic void take_counts();
`ifdef REPLAY_256X256
    `SRAM_GATE_TAKE(0, u_monitor_rpl0)
    `SRAM_GATE_TAKE(1, u_monitor_rpl1)
`else
    `SRAM_GATE_TAKE(0, u_monitor_rpl0)
    `SRAM_GATE_TAKE(1, u_monitor_rpl2)
    `SRAM_GATE_TAKE(2, u_monitor_rpl1)
    `SRAM_GATE_TAKE(3, u_monitor_rpl3)
`endif
    `SRAM_GATE_TAKE(REPLAY_MACROS + 0, u_monitor_write0)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 1, u_monitor_write1)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 2, u_monitor_write2)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 3, u_monitor_write3)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 4, u_monitor_read0)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 5, u_monitor_read1)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 6, u_monitor_read2)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 7, u_monitor_read3)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 8, u_monitor_hdr_lo)
    `SRAM_GATE_TAKE(REPLAY_MACROS + 9, u_monitor_hdr_hi)
  endfunction

`undef SRAM_GATE_TAKE

  // cycles of the root clocks in each window
  int core_cycles [WINDOWS] = '{default: 0};
  int mem_cycles [WINDOWS] = '{default: 0};

  always @(posedge core_clk) if (checking) core_cycles[window]++;
  always @(posedge mem_clk) if (checking) mem_cycles[window]++;

  // the regional clocks must stand still in the idle stretch
  localparam string REGION_NAME [4] = '{"ingress", "replay", "assembly", "response"};
  int region_idle_edges [4] = '{default: 0};

  always @(posedge dut.clk_ingress) if (checking && window == WINDOW_IDLE) region_idle_edges[0]++;
  always @(posedge dut.clk_replay) if (checking && window == WINDOW_IDLE) region_idle_edges[1]++;
  always @(posedge dut.clk_assembly) if (checking && window == WINDOW_IDLE) region_idle_edges[2]++;
  always @(posedge dut.clk_response) if (checking && window == WINDOW_IDLE) region_idle_edges[3]++;

  // port stream
  // New flits are checked against the reads and headers taken, resent flits against their first copy.
  localparam int MODE_NEW = 0;
  localparam int MODE_MARKERS = 1;
  localparam int MODE_RESEND = 2;

  bit [511:0] read_data [READS];
  int reads_taken = 0;
  int reads_sent = 0;
  bit [55:0] headers_taken [$];
  int headers_sent = 0;
  int credits_taken = 0;
  int credits_sent = 0;
  flit_t sent_flits [REPLAY_SLOTS];
  int flits_new = 0;
  int flits_acked = 0;
  int flits_resent = 0;
  int frames_open = 0;
  int data_left = 0;
  int mode = MODE_NEW;
  int markers_left = 0;
  int resend_seq = 0;
  int resend_left = 0;
  bit in_flit = 1'b0;
  bit [255:0] beat0 = '0;
  longint core_cycle = 0;
  longint last_port_cycle = 0;

  function automatic void new_flit(flit_t flit);
    int headers;
    string problem;
    sent_flits[flits_new % REPLAY_SLOTS] = flit;
    flits_new++;
    if (data_left > 0) begin
      data_left--;
      if (reads_sent >= reads_taken) begin
        fail($sformatf("data flit %0d with %0d reads taken", reads_sent, reads_taken));
      end else if (flit != read_data[reads_sent % READS]) begin
        fail($sformatf("data flit for read %0d differs from the read", reads_sent));
      end
      reads_sent++;
      return;
    end
    problem = control_problem(flit);
    if (problem != "") fail($sformatf("control flit %0d: %s", flits_new - 1, problem));
    if (link_replay(flit)) fail("replay start flit with no replay asked");
    headers = link_headers(flit);
    for (int k = 0; k < headers; k++) begin
      if (headers_taken.size() == 0) begin
        fail("control flit carries a header that was never taken");
        break;
      end
      if (header_of(flit, k) != headers_taken[0]) begin
        fail($sformatf("header %0d differs from the one taken", headers_sent));
      end
      void'(headers_taken.pop_front());
      headers_sent++;
    end
    if (link_template(flit)) credits_sent += credit_of(flit);
    if (link_close(flit)) frames_open--;
    if (link_run(flit) > 0) frames_open++;
    data_left = link_run(flit);
  endfunction

  function automatic void port_flit(flit_t flit);
    case (mode)
      MODE_MARKERS: begin
        if (!is_marker(flit) || link_seq(flit) != resend_seq % REPLAY_SLOTS) begin
          fail($sformatf("flit %0d of the replay is not a replay start flit for %0d", MARKERS - markers_left,
                         resend_seq % REPLAY_SLOTS));
        end
        markers_left--;
        if (markers_left == 0) mode = (resend_left > 0) ? MODE_RESEND : MODE_NEW;
      end
      MODE_RESEND: begin
        if (flit != sent_flits[resend_seq % REPLAY_SLOTS]) begin
          fail($sformatf("resent flit %0d differs from its first copy", resend_seq % REPLAY_SLOTS));
        end
        flits_resent++;
        resend_seq++;
        resend_left--;
        if (resend_left == 0) mode = MODE_NEW;
      end
      default: new_flit(flit);
    endcase
  endfunction

  function automatic void port_beat(bit [255:0] data, bit last);
    last_port_cycle = core_cycle;
    if (!in_flit) begin
      if (last) fail("phy_last high on the first beat of a flit");
      beat0 = data;
      in_flit = 1'b1;
      return;
    end
    if (!last) fail("phy_last low on the second beat of a flit");
    in_flit = 1'b0;
    port_flit({data, beat0});
  endfunction

  // headers, credits and acknowledgments
  int header_rate = 0;
  int credit_rate = 0;
  bit acking = 1'b1;
  int ack_lag = ACK_LAG;
  int ack_words [$];

  task automatic core_drive();
    int unacked;
    if (!rsp_valid && chance(header_rate)) begin
      rsp_header = {random_word(), random_word()};
      rsp_valid = 1'b1;
    end
    if (!crd_valid && chance(credit_rate)) begin
      crd_count = 6'(1 + random_word() % 63);
      crd_valid = 1'b1;
    end
    ack_valid = 1'b0;
    ack_count = '0;
    ack_replay = 1'b0;
    ack_seq = '0;
    unacked = flits_new - flits_acked - ack_lag;
    if (ack_words.size() > 0) begin
      automatic int word = ack_words.pop_front();
      ack_valid = 1'b1;
      ack_count = 5'(word);
      ack_replay = word[8];
      ack_seq = 8'(word >> 16);
      flits_acked += int'(ack_count);
    end else if (acking && mode == MODE_NEW && unacked > 0) begin
      ack_valid = 1'b1;
      ack_count = 5'((unacked > 31) ? 31 : unacked);
      flits_acked += int'(ack_count);
    end
  endtask

  initial begin : core_domain
    bit header_taken;
    bit credit_taken;
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_rst_n && phy_valid === 1'b1 && phy_ready) port_beat(phy_data, phy_last);
      header_taken = rsp_valid && rsp_ready === 1'b1;
      credit_taken = crd_valid && crd_ready === 1'b1;
      #(DRIVE_DELAY);
      if (header_taken) begin
        headers_taken.push_back(rsp_header);
        rsp_valid = 1'b0;
      end
      if (credit_taken) begin
        credits_taken += int'(crd_count);
        crd_valid = 1'b0;
      end
      core_drive();
    end
  end

  // memory domain: reads offered back to back
  bit [511:0] read_plans [$];
  bit [511:0] read_now;
  bit read_active = 1'b0;
  int read_beat = 0;
  int next_tag = 0;

  function automatic void plan_reads(int count);
    bit [511:0] data;
    for (int r = 0; r < count; r++) begin
      for (int i = 0; i < 16; i++) data[32*i+:32] = random_word();
      read_plans.push_back(data);
    end
  endfunction

  initial begin : mem_domain
    bit taken;
    forever begin
      @(posedge mem_clk);
      taken = rd_valid && rd_ready === 1'b1;
      #(DRIVE_DELAY);
      if (taken) begin
        if (read_beat == 0) begin
          read_beat = 1;
        end else begin
          read_data[reads_taken % READS] = read_now;
          reads_taken++;
          read_beat = 0;
          read_active = 1'b0;
          next_tag = (next_tag + 1) % TAG_LIMIT;
        end
      end
      if (!read_active && read_plans.size() > 0) begin
        read_now = read_plans.pop_front();
        read_active = 1'b1;
      end
      rd_valid = read_active;
      rd_data = read_now[256*read_beat+:256];
      rd_tag = 8'(next_tag);
      rd_last = read_beat == 1;
    end
  end

  // helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // windows change between edges
  task automatic set_window(int value);
    #(DRIVE_DELAY);
    window = value;
  endtask

  // everything taken has left the port and every frame is closed
  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    header_rate = 0;
    credit_rate = 0;
    while (waited < limit && !(read_plans.size() == 0 && !read_active && reads_sent == reads_taken
           && headers_taken.size() == 0 && !rsp_valid && !crd_valid && credits_sent == credits_taken
           && frames_open == 0 && mode == MODE_NEW && core_cycle - last_port_cycle >= QUIET_CYCLES)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s not drained: %0d reads taken, %0d sent, %0d headers waiting, %0d frames open", what,
                     reads_taken, reads_sent, headers_taken.size(), frames_open));
    end
  endtask

  task automatic ack_all();
    ack_lag = 0;
    acking = 1'b1;
    while (flits_acked < flits_new) @(posedge core_clk);
    wait_core(2);
  endtask

  task automatic start();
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
    checking = 1'b1;
  endtask

  // sustained reads, headers offered in nine cycles of ten and some credits, acknowledged as they arrive
  task automatic workload();
    header_rate = 90;
    credit_rate = 5;
    ack_lag = ACK_LAG;
    plan_reads(WORKLOAD_READS);
    wait_core(WORKLOAD_WARMUP);
    set_window(WINDOW_WORKLOAD);
    while (read_plans.size() > 0) @(posedge core_clk);
    set_window(WINDOW_NONE);
    drain(3000, "workload");
  endtask

  // a replay from inside the unacknowledged flits at a quiet port
  task automatic replay();
    int start_flit;
    ack_all();
    acking = 1'b0;
    header_rate = 50;
    plan_reads(REPLAY_READS);
    wait_core(100);
    drain(2000, "flits before the replay");
    start_flit = flits_new - REPLAY_DEPTH;
    if (start_flit < flits_acked) fail($sformatf("replay from flit %0d, already acknowledged", start_flit));
    set_window(WINDOW_REPLAY);
    resend_seq = start_flit;
    resend_left = flits_new - start_flit;
    markers_left = MARKERS;
    mode = MODE_MARKERS;
    ack_words.push_back(int'(1'b1) << 8 | (start_flit % REPLAY_SLOTS) << 16);
    drain(1000, "replay");
    set_window(WINDOW_NONE);
    if (flits_resent != REPLAY_DEPTH) fail($sformatf("%0d flits resent, expected %0d", flits_resent, REPLAY_DEPTH));
  endtask

  // every flit acknowledged and nothing offered, for longer than any region's timeout
  task automatic idle();
    ack_all();
    wait_core(STOP_WAIT);
    set_window(WINDOW_IDLE);
    wait_core(IDLE_CYCLES);
    set_window(WINDOW_NONE);
    for (int r = 0; r < 4; r++) begin
      if (region_idle_edges[r] != 0) begin
        fail($sformatf("the %s region's clock ran %0d cycles in the idle stretch", REGION_NAME[r],
                       region_idle_edges[r]));
      end
    end
  endtask

  // test enable of every gate, from the idle state
  task automatic scan_stretch();
    wait_core(4);
    set_window(WINDOW_SCAN);
    scan_en = 1'b1;
    wait_core(SCAN_CYCLES);
    set_window(WINDOW_NONE);
    scan_en = 1'b0;
    wait_core(20);
  endtask

  initial begin : watchdog
    #(watchdog_ns);
    fail($sformatf("watchdog: no end in %0.0f ns", watchdog_ns));
    $display("SRAM GATE FAIL %0d failures", failures);
    $finish;
  end

  function automatic real per_kcycle(int count, int cycles);
    return (cycles > 0) ? 1000.0 * real'(count) / real'(cycles) : 0.0;
  endfunction

  task automatic report();
    int group_macros;
    int edges;
    int accesses;
    int source_edges;
    int cycles;
    int idle_edges;
    int scan_missing;
    int checked;
    int monitor_failures;
    take_counts();
    idle_edges = 0;
    scan_missing = 0;
    checked = 0;
    monitor_failures = 0;
    for (int m = 0; m < MACROS; m++) begin
      monitor_failures += macro_failures[m];
      idle_edges += macro_edges[m][WINDOW_IDLE];
      cycles = GROUP_ON_MEM_CLK[macro_group[m]] ? mem_cycles[WINDOW_SCAN] : core_cycles[WINDOW_SCAN];
      if (macro_edges[m][WINDOW_SCAN] != cycles) begin
        scan_missing++;
        fail($sformatf("%s: %0d edges in %0d cycles with scan_en high", macro_name[m], macro_edges[m][WINDOW_SCAN],
                       cycles));
      end
      for (int w = 0; w < WINDOWS; w++) checked += macro_source_edges[m][w];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_macros = 0;
      edges = 0;
      accesses = 0;
      source_edges = 0;
      for (int m = 0; m < MACROS; m++) begin
        if (macro_group[m] != g) continue;
        group_macros++;
        edges += macro_edges[m][WINDOW_WORKLOAD];
        accesses += macro_accesses[m][WINDOW_WORKLOAD];
        source_edges += macro_source_edges[m][WINDOW_WORKLOAD];
        if (macro_accesses[m][WINDOW_WORKLOAD] == 0) fail($sformatf("%s: no access in the workload", macro_name[m]));
        if (g < REPLAY_GROUPS && macro_accesses[m][WINDOW_REPLAY] == 0) fail($sformatf("%s: no access in the replay", macro_name[m]));
      end
      cycles = group_macros * (GROUP_ON_MEM_CLK[g] ? mem_cycles[WINDOW_WORKLOAD] : core_cycles[WINDOW_WORKLOAD]);
      $display("FIGURE sram_gate_%s_edges_per_kcycle %0.1f", GROUP_NAME[g], per_kcycle(edges, cycles));
      $display("FIGURE sram_gate_%s_accesses_per_kcycle %0.1f", GROUP_NAME[g], per_kcycle(accesses, cycles));
      $display("FIGURE sram_gate_%s_gate_input_edges_per_kcycle %0.1f", GROUP_NAME[g], per_kcycle(source_edges, cycles));
    end
    if (idle_edges != 0) fail($sformatf("%0d clock edges reached the macros in the idle stretch", idle_edges));
    $display("FIGURE sram_gate_macros %0d", MACROS);
    $display("FIGURE sram_gate_idle_edges %0d", idle_edges);
    $display("FIGURE sram_gate_idle_core_cycles %0d", core_cycles[WINDOW_IDLE]);
    $display("FIGURE sram_gate_scan_pins_short %0d", scan_missing);
    $display("FIGURE sram_gate_edges_checked %0d", checked);
    if (core_cycles[WINDOW_WORKLOAD] == 0 || core_cycles[WINDOW_IDLE] == 0 || core_cycles[WINDOW_SCAN] == 0
        || core_cycles[WINDOW_REPLAY] == 0) begin
      fail("a stretch of the run has no cycles");
    end
    failures += monitor_failures + replay_enable_mismatches;
  endtask

  initial begin : main
    clock_settings();
    $display("SRAM gate run, core_clk period %0.5f ns, mem_clk period %0.5f ns", core_period, mem_period);
    start();

    workload();
    replay();
    idle();
    scan_stretch();

    // the block still works after the stretches
    header_rate = 50;
    credit_rate = 5;
    plan_reads(FINAL_READS);
    wait_core(100);
    drain(2000, "last reads");
    ack_all();

    note($sformatf("%0d reads, %0d headers, %0d credits, %0d new flits, %0d resent", reads_taken, headers_sent,
                   credits_sent, flits_new, flits_resent));
    report();
    if (failures == 0) begin
      $display("SRAM GATE PASS");
    end else begin
      $display("SRAM GATE FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
