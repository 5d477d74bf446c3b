`timescale 1ns / 1ps

module ufp_latency_tb;

  import ufp_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int ENTRIES = 48;
  localparam int FIFO_BEATS = 64;
  localparam int READS = 1024;
  localparam int ERROR_FIRST = 2;
  localparam int ERROR_LAST = 24;
  localparam int TAG_LIMIT = 8'hE0;
  localparam int TAG_UNUSED = 8'hF0;
  localparam int BAD_WAIT = 16;
  localparam int MAX_FAILURES = 30;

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
  logic phy_ready = 1'b1;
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

  // probes
  // The read end is the crossing FIFO's macro pins, the match end the error FIFO's read pointer, which
  // advances at the edge that ends the cycle in which the tracker compares the error, and the bad end
  // the tracker's registered entry bits, from which the closing control flit takes its bad bits.
  wire fifo_read_clock;
  wire [3:0] fifo_read_enable;
  wire [5:0] fifo_read_address [4];
  wire [3:0] error_read_count;
  wire [ENTRIES-1:0] entry_bad;

`ifdef LATENCY_GATES
  `include "latency_probes.svh"
`else
  assign fifo_read_clock = dut.u_fifo_ram.u_fifo0.rclk;
  assign fifo_read_enable = {dut.u_fifo_ram.u_fifo3.ren_in, dut.u_fifo_ram.u_fifo2.ren_in,
                             dut.u_fifo_ram.u_fifo1.ren_in, dut.u_fifo_ram.u_fifo0.ren_in};
  assign fifo_read_address[0] = dut.u_fifo_ram.u_fifo0.raddr_in;
  assign fifo_read_address[1] = dut.u_fifo_ram.u_fifo1.raddr_in;
  assign fifo_read_address[2] = dut.u_fifo_ram.u_fifo2.raddr_in;
  assign fifo_read_address[3] = dut.u_fifo_ram.u_fifo3.raddr_in;
  assign error_read_count = dut.u_error_fifo.read_count;
  assign entry_bad = dut.u_tracker.entry_bad;
`endif

  // run control
  int failures = 0;
  int fifo_limit = 8;
  int match_limit = 1;
  realtime watchdog_ns = 80000.0;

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
      $display("LATENCY FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  bit [31:0] random_state = 32'h6A09_E667;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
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

  // reads, in the order the block took them
  bit [511:0] read_data [READS];
  int read_error [READS];
  longint read_fifo_cycle [READS];
  int reads_taken = 0;
  int reads_fifo = 0;
  int reads_sent = 0;
  int reads_closed = 0;

  // measured figures
  int phase = 0;
  int fifo_count = 0;
  int fifo_worst = 0;
  int fifo_total = 0;
  int fifo_phase_worst [3] = '{0, 0, 0};
  int match_count = 0;
  int match_worst = 0;
  int unmatched_pops = 0;

  // crossing FIFO reads
  bit fifo_read_seen = 1'b0;
  bit [5:0] fifo_read_at = '0;
  int fifo_beats_read = 0;

  always @(posedge fifo_read_clock) begin
    if (core_rst_n && fifo_read_enable !== 4'b0000) begin
      if (fifo_read_enable !== 4'b1111) begin
        fail($sformatf("crossing FIFO macros read apart, read enables %b", fifo_read_enable));
      end else if (fifo_read_address[1] !== fifo_read_address[0] || fifo_read_address[2] !== fifo_read_address[0]
                   || fifo_read_address[3] !== fifo_read_address[0]) begin
        fail("crossing FIFO macros read different addresses");
      end
      fifo_read_seen = 1'b1;
      fifo_read_at = fifo_read_address[0];
    end
  end

  // core domain
  longint core_cycle = 0;
  bit [3:0] count_before;
  // Tracker entries have no reset, so a bad bit is unknown in the RTL until its entry is first
  // allocated. These copies are two-state, where that reads as 0.
  bit [ENTRIES-1:0] bad_before;
  bit [ENTRIES-1:0] bad_now;
  bit [ENTRIES-1:0] bad_rose;
  bit in_flit = 1'b0;
  bit [255:0] beat0 = '0;
  longint beat0_cycle = 0;
  int data_left = 0;
  int flits_sent = 0;
  int flits_acked = 0;
  int frame_start [$];
  int frame_length [$];
  int run_next = 0;

  // errors as the error FIFO holds them; the read number, or -1 for a tag never read
  int error_queue [$];
  int bad_wait_entry [$];
  int bad_wait_read [$];
  longint bad_wait_cycle [$];

  function automatic void fifo_read(bit [5:0] address);
    int expected;
    expected = fifo_beats_read % FIFO_BEATS;
    if (int'(address) != expected) begin
      fail($sformatf("crossing FIFO read of address %0d, expected %0d", address, expected));
    end
    if (fifo_beats_read % 2 == 0) begin
      if (reads_fifo >= reads_taken) begin
        fail($sformatf("crossing FIFO read of a flit with %0d reads taken", reads_taken));
      end else begin
        read_fifo_cycle[reads_fifo % READS] = core_cycle;
        reads_fifo++;
      end
    end
    fifo_beats_read++;
  endfunction

  function automatic void data_flit(bit [511:0] flit, longint first_cycle);
    int index;
    int cycles;
    index = reads_sent % READS;
    if (reads_sent >= reads_fifo) begin
      fail($sformatf("data flit %0d leaves before its crossing FIFO read", reads_sent));
      return;
    end
    if (flit != read_data[index]) begin
      fail($sformatf("data flit for read %0d differs from the read", reads_sent));
    end
    cycles = int'(first_cycle - read_fifo_cycle[index]);
    fifo_count++;
    fifo_total += cycles;
    if (cycles > fifo_worst) fifo_worst = cycles;
    if (cycles > fifo_phase_worst[phase]) fifo_phase_worst[phase] = cycles;
    if (cycles > fifo_limit) begin
      fail($sformatf("read %0d reached phy_data %0d cycles after its crossing FIFO read, above %0d",
                     reads_sent, cycles, fifo_limit));
    end
    reads_sent++;
  endfunction

  function automatic void control_flit(bit [511:0] flit);
    int first;
    int length;
    int bad;
    bit expected;
    if (link_replay(flit)) fail("replay start flit with no replay asked");
    if (link_close(flit)) begin
      if (frame_start.size() == 0) begin
        fail("control flit closes a frame with none open");
      end else begin
        first = frame_start.pop_front();
        length = frame_length.pop_front();
        bad = link_bad(flit);
        for (int position = 0; position < length; position++) begin
          expected = read_error[(first + position) % READS] >= 0;
          if (bad[position] != expected) begin
            fail($sformatf("read %0d closed with bad bit %0d, expected %0d", first + position, bad[position],
                           expected));
          end
        end
        reads_closed += length;
      end
    end
    if (link_run(flit) > 0) begin
      frame_start.push_back(run_next);
      frame_length.push_back(link_run(flit));
      run_next += link_run(flit);
    end
    data_left = link_run(flit);
  endfunction

  function automatic void port_beat(bit [255:0] data, bit last);
    if (!in_flit) begin
      if (last) fail("phy_last high on the first beat of a flit");
      beat0 = data;
      beat0_cycle = core_cycle;
      in_flit = 1'b1;
      return;
    end
    if (!last) fail("phy_last low on the second beat of a flit");
    in_flit = 1'b0;
    flits_sent++;
    if (data_left > 0) begin
      data_left--;
      data_flit({data, beat0}, beat0_cycle);
    end else begin
      control_flit({data, beat0});
    end
  endfunction

  // The match is compared in the cycle that ends with the pop, and the bad bit must be in place at
  // the end of the next one at the latest: at the pop edge itself counts as one cycle.
  function automatic void error_pops(bit [3:0] count_old, bit [3:0] count_new);
    int pops;
    int number;
    pops = int'(4'(count_new - count_old));
    if (pops > 1) fail($sformatf("error FIFO read pointer moved by %0d in one cycle", pops));
    if (pops == 0) return;
    if (error_queue.size() == 0) begin
      fail("error FIFO popped with no error sent");
      return;
    end
    number = error_queue.pop_front();
    if (number < 0) begin
      unmatched_pops++;
      return;
    end
    bad_wait_entry.push_back(number % ENTRIES);
    bad_wait_read.push_back(number);
    bad_wait_cycle.push_back(core_cycle);
  endfunction

  // An entry allocated at the edge of its own match may hold a stale bad bit from its last read
  // before that edge, so the bad end is the bit's value after an edge rather than its rise.
  function automatic void bad_marks();
    int cycles;
    bit [ENTRIES-1:0] waiting;
    waiting = '0;
    foreach (bad_wait_entry[i]) waiting[bad_wait_entry[i]] = 1'b1;
    if ((bad_rose & ~waiting) != '0) fail($sformatf("entry bits %h set with no matching error", bad_rose & ~waiting));
    for (int i = bad_wait_entry.size() - 1; i >= 0; i--) begin
      cycles = int'(core_cycle - bad_wait_cycle[i]) + 1;
      if (bad_now[bad_wait_entry[i]]) begin
        match_count++;
        if (cycles > match_worst) match_worst = cycles;
        if (cycles > match_limit) begin
          fail($sformatf("entry %0d of read %0d bad %0d cycles after the match, above %0d", bad_wait_entry[i],
                         bad_wait_read[i], cycles, match_limit));
        end
      end else if (cycles <= BAD_WAIT) begin
        continue;
      end else begin
        fail($sformatf("entry %0d of read %0d not bad %0d cycles after its error matched", bad_wait_entry[i],
                       bad_wait_read[i], BAD_WAIT));
        if (match_worst < cycles) match_worst = cycles;
      end
      bad_wait_entry.delete(i);
      bad_wait_read.delete(i);
      bad_wait_cycle.delete(i);
    end
  endfunction

  // headers, credits and acknowledgments
  int header_rate = 0;
  int credit_rate = 0;

  task automatic core_drive(bit header_taken, bit credit_taken);
    int unacked;
    if (header_taken) rsp_valid = 1'b0;
    if (!rsp_valid && chance(header_rate)) begin
      rsp_header = {random_word(), random_word()};
      rsp_valid = 1'b1;
    end
    if (credit_taken) crd_valid = 1'b0;
    if (!crd_valid && chance(credit_rate)) begin
      crd_count = 6'(random_range(1, 63));
      crd_valid = 1'b1;
    end
    unacked = flits_sent - flits_acked - 8;
    ack_valid = 1'b0;
    ack_count = '0;
    if (core_rst_n && unacked > 0) begin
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
      count_before = error_read_count;
      bad_before = entry_bad;
      header_taken = rsp_valid && rsp_ready === 1'b1;
      credit_taken = crd_valid && crd_ready === 1'b1;
      if (core_rst_n && phy_valid === 1'b1 && phy_ready) port_beat(phy_data, phy_last);
      #(DRIVE_DELAY);
      if (fifo_read_seen) begin
        fifo_read(fifo_read_at);
        fifo_read_seen = 1'b0;
      end
      if (core_rst_n) begin
        if ($isunknown(error_read_count)) fail("error FIFO read pointer unknown out of reset");
        bad_now = entry_bad;
        bad_rose = bad_now & ~bad_before;
        error_pops(count_before, error_read_count);
        bad_marks();
      end
      core_drive(header_taken, credit_taken);
    end
  end

  // memory domain
  typedef struct {
    bit [511:0] data;
    bit [7:0] tag;
    int error;
  } read_plan_t;

  read_plan_t read_plans [$];
  read_plan_t read_now;
  bit read_active = 1'b0;
  int read_beat = 0;
  int next_tag = 0;
  longint mem_cycle = 0;
  longint error_due [$];
  bit [7:0] error_due_tag [$];
  int error_due_read [$];

  function automatic void plan_read(int error);
    read_plan_t plan;
    for (int i = 0; i < 16; i++) plan.data[32*i+:32] = random_word();
    plan.tag = 8'(next_tag);
    next_tag = (next_tag + 1) % TAG_LIMIT;
    plan.error = error;
    read_plans.push_back(plan);
  endfunction

  function automatic void schedule_error(longint due, bit [7:0] tag, int number);
    int position;
    position = error_due.size();
    while (position > 0 && error_due[position-1] > due) position--;
    error_due.insert(position, due);
    error_due_tag.insert(position, tag);
    error_due_read.insert(position, number);
  endfunction

  initial begin : mem_domain
    bit taken;
    forever begin
      @(posedge mem_clk);
      mem_cycle++;
      taken = rd_valid && rd_ready === 1'b1;
      if (err_valid) error_queue.push_back(error_due_read[0]);
      if (err_valid) begin
        void'(error_due.pop_front());
        void'(error_due_tag.pop_front());
        void'(error_due_read.pop_front());
      end
      #(DRIVE_DELAY);
      if (taken) begin
        if (read_beat == 0) begin
          read_beat = 1;
        end else begin
          read_data[reads_taken % READS] = read_now.data;
          read_error[reads_taken % READS] = read_now.error;
          if (read_now.error >= 0) schedule_error(mem_cycle + read_now.error, read_now.tag, reads_taken);
          reads_taken++;
          read_beat = 0;
          read_active = 1'b0;
        end
        rd_valid = 1'b0;
      end
      if (!read_active && read_plans.size() > 0) begin
        read_now = read_plans.pop_front();
        read_active = 1'b1;
      end
      rd_valid = read_active;
      rd_data = read_now.data[256*read_beat+:256];
      rd_tag = read_now.tag;
      rd_last = read_beat == 1;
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

  task automatic await_reads(int limit);
    int waited;
    waited = 0;
    while ((read_plans.size() > 0 || read_active) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail("reads not taken");
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    header_rate = 0;
    credit_rate = 0;
    while (waited < limit && !(read_plans.size() == 0 && !read_active && reads_closed == reads_taken
           && error_due.size() == 0 && error_queue.size() == 0 && bad_wait_entry.size() == 0 && !rsp_valid
           && !crd_valid)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained: %0d reads taken, %0d read from the FIFO, %0d sent, %0d closed, %0d errors queued",
                     reads_taken, reads_fifo, reads_sent, reads_closed, error_queue.size()));
    end
  endtask

  // single reads at an idle port, at delays that let the clock gates stop or not, each with its
  // error at another delay from 2 to 24 mem_clk cycles, and errors for tags never read between them
  task automatic isolated_reads();
    phase = 0;
    for (int i = 0; i < 32; i++) begin
      plan_read((i % 4 == 3) ? -1 : ERROR_FIRST + (i * 7) % (ERROR_LAST - ERROR_FIRST + 1));
      await_reads(200);
      if (i % 8 == 5) schedule_error(mem_cycle + 3, 8'(TAG_UNUSED + i % 16), -1);
      wait_core(random_range(40, 140));
    end
  endtask

  // reads at the full rate, with and without headers and credits to share the port
  task automatic full_rate(int reads, int headers, int credits, int errors);
    header_rate = headers;
    credit_rate = credits;
    for (int i = 0; i < reads; i++) begin
      plan_read(chance(errors) ? random_range(ERROR_FIRST, ERROR_LAST) : -1);
    end
    await_reads(reads * 8);
    header_rate = 0;
    credit_rate = 0;
  endtask

  task automatic start();
    wait_core(40);
    #1.3;
    mem_rst_n = 1'b1;
    #2.1;
    core_rst_n = 1'b1;
    #3.7;
    ring_rst_n = 1'b1;
    wait_core(200);
    if (error_read_count !== 4'd0) begin
      fail($sformatf("error FIFO read pointer reads %b after reset, expected 0", error_read_count));
    end
  endtask

  initial begin : watchdog
    #(watchdog_ns);
    fail($sformatf("watchdog: no end in %0.0f ns", watchdog_ns));
    $display("LATENCY FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    void'($value$plusargs("fifo_to_phy_limit=%d", fifo_limit));
    void'($value$plusargs("match_to_bad_limit=%d", match_limit));
    clock_settings();
    $display("latency run, core_clk period %0.5f ns, mem_clk period %0.5f ns, limits %0d and %0d cycles", core_period,
             mem_period, fifo_limit, match_limit);
    start();

    isolated_reads();
    drain(2000);
    phase = 1;
    full_rate(160, 0, 0, 40);
    drain(3000);
    phase = 2;
    full_rate(120, 60, 5, 40);
    drain(3000);

    note($sformatf("%0d reads, %0d errors compared that match no read", reads_taken, unmatched_pops));
    note($sformatf("worst from the FIFO read to phy_data: %0d isolated, %0d at the full rate, %0d with headers",
                   fifo_phase_worst[0], fifo_phase_worst[1], fifo_phase_worst[2]));
    if (fifo_count < reads_taken || fifo_count == 0) begin
      fail($sformatf("%0d of %0d reads measured from the FIFO read to the port", fifo_count, reads_taken));
    end
    if (match_count == 0 || unmatched_pops == 0) fail("no error compared against the tracker");
    $display("FIGURE fifo_to_phy_cycles %0d", fifo_worst);
    $display("FIGURE fifo_to_phy_mean_cycles %0.2f", real'(fifo_total) / real'((fifo_count > 0) ? fifo_count : 1));
    $display("FIGURE fifo_to_phy_reads %0d", fifo_count);
    $display("FIGURE match_to_bad_cycles %0d", match_worst);
    $display("FIGURE match_to_bad_errors %0d", match_count);
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
