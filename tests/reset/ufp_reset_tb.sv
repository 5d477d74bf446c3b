`timescale 1ns/10ps

module ufp_reset_tb;

  localparam real CORE_PERIOD = 0.94118;
  localparam real MEM_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int  ACTED_EDGES = 4;
  localparam int  HEADERS = 4;
  localparam int  OFFER_CYCLES = 64;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(MEM_PERIOD / 2) mem_clk = !mem_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // inputs
  // Data fields are unknown whenever their valid is low. The ring kind stays known, because the ring
  // passes it on whether or not a packet is valid and ring_out_kind is checked.
  logic         phy_ready = 1'b1;
  logic [255:0] rd_data = 'x;
  logic [7:0]   rd_tag = 'x;
  logic         rd_last = 1'bx;
  logic         rd_valid = 1'b0;
  logic         err_valid = 1'b0;
  logic [7:0]   err_tag = 'x;
  logic [55:0]  rsp_header = 'x;
  logic         rsp_valid = 1'b0;
  logic [5:0]   crd_count = 'x;
  logic         crd_valid = 1'b0;
  logic         ack_valid = 1'b0;
  logic [4:0]   ack_count = 'x;
  logic         ack_replay = 1'bx;
  logic [7:0]   ack_seq = 'x;
  logic         ring_in_valid = 1'b0;
  logic [1:0]   ring_in_kind = '0;
  logic [15:0]  ring_in_addr = 'x;
  logic [31:0]  ring_in_data = 'x;

  // outputs
  wire  [255:0] phy_data;
  wire          phy_valid;
  wire          phy_last;
  wire          rd_ready;
  wire          rsp_ready;
  wire          crd_ready;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_kind;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [15:0]  scan_out;

  ufp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .mem_clk        (mem_clk),
    .mem_rst_n      (mem_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .phy_last       (phy_last),
    .phy_ready      (phy_ready),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .err_valid      (err_valid),
    .err_tag        (err_tag),
    .rsp_header     (rsp_header),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .crd_count      (crd_count),
    .crd_valid      (crd_valid),
    .crd_ready      (crd_ready),
    .ack_valid      (ack_valid),
    .ack_count      (ack_count),
    .ack_replay     (ack_replay),
    .ack_seq        (ack_seq),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("%0.2f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  // reset progress, counted in edges of each domain's own clock
  int  core_edges_in_reset = 0;
  int  mem_edges_in_reset = 0;
  int  ring_edges_in_reset = 0;
  int  mem_edges_in_core_reset = 0;
  bit  core_acted = 0;
  bit  mem_acted = 0;
  bit  ring_acted = 0;

  always @(posedge core_clk) begin
    core_edges_in_reset <= core_rst_n ? 0 : core_edges_in_reset + 1;
    if (core_edges_in_reset >= ACTED_EDGES) begin
      core_acted <= 1'b1;
    end
  end

  always @(posedge mem_clk) begin
    mem_edges_in_reset <= mem_rst_n ? 0 : mem_edges_in_reset + 1;
    mem_edges_in_core_reset <= core_rst_n ? 0 : mem_edges_in_core_reset + 1;
    if (mem_edges_in_reset >= ACTED_EDGES) begin
      mem_acted <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges_in_reset <= ring_rst_n ? 0 : ring_edges_in_reset + 1;
    if (ring_edges_in_reset >= ACTED_EDGES) begin
      ring_acted <= 1'b1;
    end
  end

  // output checks, in the middle of each clock's cycle
  always @(negedge core_clk) begin
    if (core_acted) begin
      if ($isunknown({phy_valid, phy_last, rsp_ready, crd_ready})) begin
        fail($sformatf("core control unknown: phy_valid %b phy_last %b rsp_ready %b crd_ready %b",
                       phy_valid, phy_last, rsp_ready, crd_ready));
      end
      if ($isunknown(phy_data)) begin
        fail("phy_data unknown");
      end
      if (core_edges_in_reset >= ACTED_EDGES && (phy_valid || rsp_ready || crd_ready)) begin
        fail($sformatf("in core reset: phy_valid %b rsp_ready %b crd_ready %b", phy_valid, rsp_ready,
                       crd_ready));
      end
    end
  end

  always @(negedge mem_clk) begin
    if (mem_acted) begin
      if ($isunknown(rd_ready)) begin
        fail("rd_ready unknown");
      end
      if ((mem_edges_in_reset >= ACTED_EDGES || mem_edges_in_core_reset >= 2 * ACTED_EDGES) && rd_ready) begin
        fail("rd_ready high in reset");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_acted) begin
      if ($isunknown({ring_out_valid, ring_out_kind})) begin
        fail($sformatf("ring control unknown: ring_out_valid %b ring_out_kind %b", ring_out_valid,
                       ring_out_kind));
      end
      if (ring_edges_in_reset >= ACTED_EDGES && ring_out_valid) begin
        fail("ring_out_valid high in ring reset");
      end
    end
  end

  // beats sent
  int beats = 0;

  always @(posedge core_clk) begin
    if (phy_valid === 1'b1 && phy_ready) begin
      beats <= beats + 1;
    end
  end

  // stimulus
  task automatic expect_rd_ready(input string after);
    fork
      wait (rd_ready === 1'b1);
      #2000.0;
    join_any
    disable fork;
    if (rd_ready !== 1'b1) begin
      fail($sformatf("rd_ready still low 2 us after %s", after));
    end
  endtask

  task automatic offer_header(input logic [55:0] header);
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    rsp_valid = 1'b1;
    rsp_header = header;
    for (int cycle = 0; cycle <= OFFER_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (rsp_ready === 1'b1) begin
        break;
      end
      if (cycle == OFFER_CYCLES) begin
        fail($sformatf("rsp_valid not taken in %0d cycles", OFFER_CYCLES));
      end
    end
    #(CORE_PERIOD / 4);
    rsp_valid = 1'b0;
    rsp_header = 'x;
  endtask

  task automatic offer_credits(input logic [5:0] count);
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    crd_valid = 1'b1;
    crd_count = count;
    for (int cycle = 0; cycle <= OFFER_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (crd_ready === 1'b1) begin
        break;
      end
      if (cycle == OFFER_CYCLES) begin
        fail($sformatf("crd_valid not taken in %0d cycles", OFFER_CYCLES));
      end
    end
    #(CORE_PERIOD / 4);
    crd_valid = 1'b0;
    crd_count = 'x;
  endtask

  task automatic pulse_reset(ref logic rst_n, input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  initial begin
    #20000.0;
    $error("RESET FAIL: the sequence did not end in 20 us");
    $finish;
  end

  initial begin
    // from the unknown start, released core, memory, then ring
    #100.0;
    core_rst_n = 1'b1;
    #20.0;
    mem_rst_n = 1'b1;
    #23.0;
    ring_rst_n = 1'b1;
    if (!(core_acted && mem_acted && ring_acted)) begin
      fail("a reset had not acted before its release");
    end
    expect_rd_ready("the first reset");
    #500.0;

    // a little traffic through the response path
    for (int header = 0; header < HEADERS; header++) begin
      offer_header(56'h5A_0000_0000_0000 + 56'(header));
    end
    offer_credits(6'd5);
    #300.0;
    if (beats == 0) begin
      fail("no beat sent for the headers");
    end

    // each domain alone
    pulse_reset(mem_rst_n, 30.0);
    expect_rd_ready("the memory reset");
    #300.0;
    pulse_reset(core_rst_n, 30.0);
    expect_rd_ready("the core reset");
    #300.0;
    pulse_reset(ring_rst_n, 50.0);
    #300.0;

    $display("%0d beats sent, %0d errors", beats, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
