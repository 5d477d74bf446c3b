`timescale 1ns / 1ps

module ufp_replay_ram_tb;

  import ufp_pkg::*;

  localparam realtime PERIOD = 1.0;
  localparam int OPERATIONS = 6000;
  localparam int HOT_ADDRESSES = 12;
  localparam int MAX_FAILURES = 20;

  logic                 clk = 1'b0;
  logic                 test_enable = 1'b0;
  logic [1:0]           beat_enable = 2'b00;
  logic                 write = 1'b0;
  logic [SEQ_BITS-1:0]  address = '0;
  logic [BEAT_BITS-1:0] write_data = '0;
  wire  [BEAT_BITS-1:0] read_beat0;
  wire  [BEAT_BITS-1:0] read_beat1;

  ufp_replay_ram dut (
    .clk         (clk),
    .test_enable (test_enable),
    .beat_enable (beat_enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_beat0  (read_beat0),
    .read_beat1  (read_beat1)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // random source
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return random_word() % 100 < 32'(percent);
  endfunction

  function automatic bit [BEAT_BITS-1:0] random_beat();
    bit [BEAT_BITS-1:0] beat;
    for (int i = 0; i < BEAT_BITS / 32; i++) beat[32*i+:32] = random_word();
    return beat;
  endfunction

  // flits written so far
  bit [BEAT_BITS-1:0] stored [2][2**SEQ_BITS];
  bit written [2**SEQ_BITS];
  int failures = 0;
  int flits_written = 0;
  int checked [2] = '{0, 0};
  int repeats = 0;
  int gaps = 0;
  int read_backs = 0;
  bit [SEQ_BITS-1:0] last_written;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) $display("REPLAY RAM FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // Inputs change at the falling edge, and the read data of an access is checked at the falling edge
  // after it, where the replay pipeline would take it at the next rising edge.
  task automatic cycle(bit [1:0] enable, bit is_write, bit [SEQ_BITS-1:0] where, bit [BEAT_BITS-1:0] data);
    beat_enable = enable;
    write = is_write;
    address = where;
    write_data = data;
    @(negedge clk);
    if (!is_write) begin
      for (int b = 0; b < 2; b++) begin
        automatic logic [BEAT_BITS-1:0] seen = b ? read_beat1 : read_beat0;
        if (!enable[b]) continue;
        checked[b]++;
        if ($isunknown(seen)) begin
          fail($sformatf("beat %0d read at address %0d: unknown bits", b, where));
        end else if (seen != stored[b][where]) begin
          fail($sformatf("beat %0d read at address %0d: %0d bits differ", b, where, $countones(seen ^ stored[b][where])));
        end
      end
    end
  endtask

  task automatic idle_cycle();
    cycle(2'b00, 1'b0, SEQ_BITS'(random_word()), random_beat());
  endtask

  task automatic idle_cycles(int most);
    int count;
    count = int'(random_word() % 32'(most + 1));
    gaps += count;
    repeat (count) idle_cycle();
  endtask

  function automatic bit [SEQ_BITS-1:0] pick_address(bit only_written);
    bit [SEQ_BITS-1:0] where;
    do begin
      where = chance(70) ? SEQ_BITS'(random_word() % HOT_ADDRESSES) : SEQ_BITS'(random_word());
    end while (only_written && !written[where]);
    return where;
  endfunction

  // beat 0 then beat 1 at one address, with idle cycles between
  task automatic write_flit(output bit [SEQ_BITS-1:0] where);
    bit [BEAT_BITS-1:0] beat [2];
    where = pick_address(1'b0);
    beat[0] = random_beat();
    beat[1] = random_beat();
    cycle(2'b01, 1'b1, where, beat[0]);
    if (chance(30)) idle_cycles(3);
    cycle(2'b10, 1'b1, where, beat[1]);
    stored[0][where] = beat[0];
    stored[1][where] = beat[1];
    written[where] = 1'b1;
    flits_written++;
  endtask

  // beat 0 then beat 1 at one address, each repeated while the pipeline stalls
  task automatic read_flit(bit [SEQ_BITS-1:0] where);
    for (int b = 0; b < 2; b++) begin
      automatic int times = chance(25) ? 2 + int'(random_word() % 3) : 1;
      repeats += times - 1;
      repeat (times) cycle(b ? 2'b10 : 2'b01, 1'b0, where, random_beat());
    end
  endtask

  initial begin : watchdog
    #(PERIOD * OPERATIONS * 20);
    fail("watchdog: no end");
    $display("REPLAY RAM FAIL %0d failures", failures);
    $finish;
  end

  initial begin : main
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("replay RAM unit run, seed state %08h", random_state);
    @(negedge clk);
    while (flits_written < HOT_ADDRESSES) write_flit(last_written);
    for (int n = 0; n < OPERATIONS; n++) begin
      case (random_word() % 10)
        0, 1: write_flit(last_written);
        2: begin
          write_flit(last_written);
          read_flit(last_written);
          read_backs++;
        end
        3: idle_cycles(2);
        default: read_flit(pick_address(1'b1));
      endcase
    end
    $display("FIGURE replay_ram_flits_written %0d", flits_written);
    $display("FIGURE replay_ram_beat0_reads_checked %0d", checked[0]);
    $display("FIGURE replay_ram_beat1_reads_checked %0d", checked[1]);
    $display("FIGURE replay_ram_repeated_reads %0d", repeats);
    $display("FIGURE replay_ram_idle_cycles %0d", gaps);
    $display("FIGURE replay_ram_read_backs %0d", read_backs);
    if (checked[0] == 0 || checked[1] == 0) fail("no read of a beat was checked");
    if (failures == 0) begin
      $display("REPLAY RAM PASS");
    end else begin
      $display("REPLAY RAM FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
