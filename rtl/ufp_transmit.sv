module ufp_transmit
  import ufp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 asm_valid,
  input  logic [BEAT_BITS-1:0] asm_data,
  input  logic                 asm_last,
  input  logic                 asm_control,
  input  logic                 asm_closes,
  input  logic [3:0]           asm_data_left,
  input  logic [RUN_MAX-1:0]   close_bad,
  output logic                 close_done,

  input  logic                 marker_valid,
  input  logic                 marker_last,
  input  logic [SEQ_BITS-1:0]  marker_seq,
  input  logic [3:0]           marker_run,
  input  logic                 replay_valid,
  input  logic [BEAT_BITS-1:0] replay_data,
  input  logic                 replay_last,

  output logic                 twin_valid,
  output logic [BEAT_BITS-1:0] twin_data,
  output logic                 twin_last,
  output logic [3:0]           twin_data_left,

  output logic                 advance,
  output logic                 pipe_empty,

  output logic [BEAT_BITS-1:0] phy_data,
  output logic                 phy_valid,
  output logic                 phy_last,
  input  logic                 phy_ready
);

  logic                 source_valid;
  logic [BEAT_BITS-1:0] marker_beat;

  // stage T
  logic                 t_valid;
  logic                 t_new;
  logic                 t_marker;
  logic                 t_last;
  logic                 t_control;
  logic                 t_link;
  logic                 t_closing;
  logic [3:0]           t_data_left;
  logic [BEAT_BITS-1:0] t_port;
  logic [BEAT_BITS-1:0] t_crc;

  // fold
  logic                 moving;
  logic [RUN_MAX-1:0]   bad;
  logic [CRC_BITS-1:0]  crc_running;
  logic [CRC_BITS-1:0]  crc_fresh;
  logic [CRC_BITS-1:0]  running_next;
  logic [CRC_BITS-1:0]  fresh_next;
  logic [BEAT_BITS-1:0] merged;

  // stage O and skid
  logic                 o_valid;
  logic [BEAT_BITS-1:0] o_data;
  logic                 o_last;
  logic                 port_free;
  logic                 port_live;
  logic                 skid_valid;
  logic                 skid_load;
  logic [BEAT_BITS-1:0] skid_data;
  logic                 skid_last;

  assign advance = ~skid_valid;
  assign moving = advance & t_valid;
  assign pipe_empty = ~t_valid & ~o_valid & ~skid_valid;

  // replay start flit
  always_comb begin
    marker_beat = '0;
    if (marker_last) begin
      marker_beat[LINK_RUN_LSB +: 4] = marker_run;
      marker_beat[LINK_REPLAY_BIT] = 1'b1;
      marker_beat[LINK_SEQ_LSB +: SEQ_BITS] = marker_seq;
    end
  end

  // T load
  assign source_valid = asm_valid | marker_valid | replay_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
    end else if (advance) begin
      t_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & source_valid) begin
      t_new <= asm_valid;
      t_marker <= marker_valid;
      t_control <= asm_control;
      t_data_left <= asm_data_left;
      t_link <= asm_valid & asm_control & asm_last | marker_valid & marker_last;
      t_closing <= asm_valid & asm_control & asm_last & asm_closes;
      if (asm_valid) begin
        t_last <= asm_last;
        t_port <= asm_data;
      end else if (marker_valid) begin
        t_last <= marker_last;
        t_port <= marker_beat;
      end else begin
        t_last <= replay_last;
        t_port <= replay_data;
      end
    end
  end

  // the CRC copy skips replayed beats, which bypass the fold
  always_ff @(posedge clk) begin
    if (advance & asm_valid) begin
      t_crc <= asm_data;
    end else if (advance & marker_valid) begin
      t_crc <= marker_beat;
    end
  end

  // CRC fold and bad-data merge, with the beat's role decoded at the T load
  assign bad = t_closing ? close_bad : '0;
  assign close_done = moving & t_closing;

  ufp_crc u_crc (
    .beat           (t_crc),
    .bad            (bad),
    .running        (crc_running),
    .fresh          (crc_fresh),
    .fresh_continue (t_last),
    .running_next   (running_next),
    .fresh_next     (fresh_next)
  );

  always_comb begin
    merged = t_port;
    merged[LINK_BAD_LSB +: RUN_MAX] = t_port[LINK_BAD_LSB +: RUN_MAX] | bad;
    if (t_link) begin
      merged[LINK_CRC_LSB +: CRC_BITS] = t_marker ? fresh_next : running_next;
    end
  end

  // running CRC, restarted after each control flit; replayed flits and
  // replay start flits leave it alone
  always_ff @(posedge clk) begin
    if (reset) begin
      crc_running <= CRC_INIT;
    end else if (moving & t_new) begin
      crc_running <= (t_control & t_last) ? CRC_INIT : running_next;
    end
  end

  // replay start flits carry a CRC over themselves alone
  always_ff @(posedge clk) begin
    if (moving & ~t_last & t_marker) begin
      crc_fresh <= fresh_next;
    end
  end

  // port output register
  assign port_free = ~o_valid | phy_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      o_valid <= 1'b0;
      o_data <= '0;
      o_last <= 1'b0;
    end else if (port_free) begin
      o_valid <= skid_valid | moving;
      if (skid_valid) begin
        o_data <= skid_data;
        o_last <= skid_last;
      end else if (moving) begin
        o_data <= merged;
        o_last <= t_last;
      end
    end
  end

  // A core reset clears port_live at once, which lowers phy_valid and shows
  // zeros on phy_data and phy_last until the edge after the reset, by when the
  // output register holds zeros.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      port_live <= 1'b0;
    end else begin
      port_live <= 1'b1;
    end
  end
  // verilator lint_on SYNCASYNCNET

  assign phy_data = o_data & {BEAT_BITS{port_live}};
  assign phy_valid = o_valid & port_live;
  assign phy_last = o_last & port_live;

  // skid register
  assign skid_load = moving & o_valid & ~phy_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~phy_ready;
    end else begin
      skid_valid <= skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= merged;
      skid_last <= t_last;
    end
  end

  // replay twin, written to the replay macros in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      twin_valid <= 1'b0;
    end else begin
      twin_valid <= moving & t_new;
    end
  end

  // twin_last starts high so that the beat order check below sees a flit end
  always_ff @(posedge clk) begin
    if (reset) begin
      twin_last <= 1'b1;
    end else if (moving & t_new) begin
      twin_last <= t_last;
    end
  end

  always_ff @(posedge clk) begin
    if (moving & t_new) begin
      twin_data <= merged;
      twin_data_left <= t_data_left;
    end
  end

  // checks

  // one source at a time, and control beats arrive with empty CRC and bad fields
  assert property (@(posedge clk) disable iff (reset) $onehot0({asm_valid, marker_valid, replay_valid}));
  assert property (@(posedge clk) disable iff (reset) asm_valid && asm_control && asm_last |-> asm_data[LINK_CRC_LSB +: CRC_BITS] == '0 && asm_data[LINK_BAD_LSB +: RUN_MAX] == '0);

  // no beat lost or repeated between the fold and the port
  assert property (@(posedge clk) disable iff (reset) skid_valid |-> o_valid);
  assert property (@(posedge clk) disable iff (reset) phy_valid && !phy_ready |=> phy_valid && $stable(phy_data) && $stable(phy_last));
  assert property (@(posedge clk) disable iff (reset) skid_valid && !phy_ready |=> skid_valid && $stable(skid_data) && $stable(skid_last));
  assert property (@(posedge clk) disable iff (reset) skid_valid && phy_ready |=> phy_valid && !skid_valid && phy_data == $past(skid_data) && phy_last == $past(skid_last));
  assert property (@(posedge clk) disable iff (reset) moving && port_free |=> phy_valid && phy_data == $past(merged) && phy_last == $past(t_last));
  assert property (@(posedge clk) disable iff (reset) moving && !port_free |=> skid_valid && skid_data == $past(merged) && skid_last == $past(t_last));
  assert property (@(posedge clk) disable iff (reset) phy_valid && phy_ready && !skid_valid && !moving |=> !phy_valid);

  // replayed beats leave exactly as stored and are not stored again
  assert property (@(posedge clk) disable iff (reset) moving && !t_new && !t_marker |-> merged == t_port);
  assert property (@(posedge clk) disable iff (reset) moving && !t_new |=> !twin_valid);

  // the twin takes new beats in flit order
  assert property (@(posedge clk) disable iff (reset) moving && t_new |-> t_last != twin_last);

endmodule
