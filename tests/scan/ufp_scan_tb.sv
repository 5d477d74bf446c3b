`timescale 1ns/10ps

module ufp_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA_BITS = 96;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic ring_clk = 1'b0;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [2:0]  clocks = {ring_clk, mem_clk, core_clk};

  int   errors = 0;
  int   finished = 0;

  // The clocks are staggered, so that a flop clocked later than the flop before it on its chain takes
  // the bit that flop took in the same cycle, and the chain comes out short.
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    #(PERIOD / 2 + 3.0);
    forever #(PERIOD / 2) mem_clk = !mem_clk;
  end

  initial begin
    #(PERIOD / 2 + 6.0);
    forever #(PERIOD / 2) ring_clk = !ring_clk;
  end

  ufp dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .mem_clk        (mem_clk),
    .mem_rst_n      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .phy_data       (),
    .phy_valid      (),
    .phy_last       (),
    .phy_ready      (1'b0),
    .rd_data        ('0),
    .rd_tag         ('0),
    .rd_last        (1'b0),
    .rd_valid       (1'b0),
    .rd_ready       (),
    .err_valid      (1'b0),
    .err_tag        ('0),
    .rsp_header     ('0),
    .rsp_valid      (1'b0),
    .rsp_ready      (),
    .crd_count      ('0),
    .crd_valid      (1'b0),
    .crd_ready      (),
    .ack_valid      (1'b0),
    .ack_count      ('0),
    .ack_replay     (1'b0),
    .ack_seq        ('0),
    .ring_in_valid  (1'b0),
    .ring_in_kind   ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_kind  (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // one shifter and checker a chain, on the chain's own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam int BITS = LENGTH + EXTRA_BITS;

    wire chain_clk = clocks[CHAIN_CLOCK[chain]];
    bit  pattern [BITS];
    int  first_known = -1;
    int  mismatches = 0;

    initial begin
      pattern[0] = 1'b0;
      pattern[1] = 1'b1;
      pattern[2] = 1'b1;
      pattern[3] = 1'b0;
      for (int k = 4; k < BITS; k++) begin
        pattern[k] = $urandom_range(1);
      end

      // Bit k is applied before edge k + 1 and shows at scan_out after edge k + LENGTH.
      scan_in[chain] = pattern[0];
      for (int edges = 1; edges <= BITS; edges++) begin
        @(posedge chain_clk);
        #(PERIOD / 4);
        if (edges < BITS) begin
          scan_in[chain] = pattern[edges];
        end
        if (first_known < 0 && !$isunknown(scan_out[chain])) begin
          first_known = edges;
        end
        if (edges >= LENGTH && scan_out[chain] !== (pattern[edges - LENGTH] ^ CHAIN_INVERTS[chain])) begin
          if (mismatches < 4) begin
            $display("chain %0d: after edge %0d scan_out is %b, expected bit %0d of the pattern, %b",
                     chain, edges, scan_out[chain], edges - LENGTH,
                     pattern[edges - LENGTH] ^ CHAIN_INVERTS[chain]);
          end
          mismatches++;
        end
      end

      // from an unknown start the output must stay unknown until the first bit arrives
      if (first_known != LENGTH) begin
        $display("chain %0d: scan_out first known after edge %0d, expected after edge %0d", chain,
                 first_known, LENGTH);
        mismatches++;
      end
      $display("chain %0d: %0d flops on %s, %0d bits out, %0d mismatches", chain, LENGTH,
               CHAIN_CLOCK[chain] == 0 ? "core_clk" : CHAIN_CLOCK[chain] == 1 ? "mem_clk" : "ring_clk",
               BITS - LENGTH + 1, mismatches);
      errors += mismatches;
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (TRACE_FINDINGS != 0) begin
      $display("the chain trace has %0d findings", TRACE_FINDINGS);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
