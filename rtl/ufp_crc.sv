module ufp_crc
  import ufp_pkg::*;
(
  input  logic [BEAT_BITS-1:0] beat,
  input  logic [RUN_MAX-1:0]   bad,
  input  logic [CRC_BITS-1:0]  running,
  input  logic [CRC_BITS-1:0]  fresh,
  input  logic                 fresh_continue,
  output logic [CRC_BITS-1:0]  running_next,
  output logic [CRC_BITS-1:0]  fresh_next
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  // matrices of the serial CRC over one beat, as x^k mod G

  function automatic logic [CRC_BITS-1:0] times_x(logic [CRC_BITS-1:0] value);
    return {value[CRC_BITS-2:0], 1'b0} ^ (value[CRC_BITS-1] ? CRC_POLY : '0);
  endfunction

  // beat bit j enters at x^36 and is then shifted by the 255 - j bits after it
  function automatic logic [CRC_BITS*BEAT_BITS-1:0] beat_columns();
    logic [CRC_BITS*BEAT_BITS-1:0] columns;
    logic [CRC_BITS-1:0] power;
    power = CRC_POLY;
    for (int j = BEAT_BITS - 1; j >= 0; j--) begin
      columns[j*CRC_BITS +: CRC_BITS] = power;
      power = times_x(power);
    end
    return columns;
  endfunction

  function automatic logic [CRC_BITS*HALF_BITS-1:0] half_rows(int offset);
    logic [CRC_BITS*BEAT_BITS-1:0] columns;
    logic [CRC_BITS*HALF_BITS-1:0] rows;
    columns = beat_columns();
    for (int i = 0; i < CRC_BITS; i++) begin
      for (int j = 0; j < HALF_BITS; j++) begin
        rows[i*HALF_BITS + j] = columns[(offset + j)*CRC_BITS + i];
      end
    end
    return rows;
  endfunction

  function automatic logic [CRC_BITS*RUN_MAX-1:0] bad_rows();
    logic [CRC_BITS*BEAT_BITS-1:0] columns;
    logic [CRC_BITS*RUN_MAX-1:0] rows;
    columns = beat_columns();
    for (int i = 0; i < CRC_BITS; i++) begin
      for (int j = 0; j < RUN_MAX; j++) begin
        rows[i*RUN_MAX + j] = columns[(LINK_BAD_LSB + j)*CRC_BITS + i];
      end
    end
    return rows;
  endfunction

  // state bit j moves to x^(256 + j)
  function automatic logic [CRC_BITS*CRC_BITS-1:0] fold_rows();
    logic [CRC_BITS-1:0] power;
    logic [CRC_BITS*CRC_BITS-1:0] rows;
    power = CRC_BITS'(1);
    for (int n = 0; n < BEAT_BITS; n++) begin
      power = times_x(power);
    end
    for (int j = 0; j < CRC_BITS; j++) begin
      for (int i = 0; i < CRC_BITS; i++) begin
        rows[i*CRC_BITS + j] = power[i];
      end
      power = times_x(power);
    end
    return rows;
  endfunction

  function automatic logic [CRC_BITS-1:0] fold_of(logic [CRC_BITS-1:0] state);
    logic [CRC_BITS*CRC_BITS-1:0] rows;
    logic [CRC_BITS-1:0] result;
    rows = fold_rows();
    for (int i = 0; i < CRC_BITS; i++) begin
      result[i] = ^(state & rows[i*CRC_BITS +: CRC_BITS]);
    end
    return result;
  endfunction

  localparam logic [CRC_BITS*HALF_BITS-1:0] LOW_ROWS = half_rows(0);
  localparam logic [CRC_BITS*HALF_BITS-1:0] HIGH_ROWS = half_rows(HALF_BITS);
  localparam logic [CRC_BITS*RUN_MAX-1:0] BAD_ROWS = bad_rows();
  localparam logic [CRC_BITS*CRC_BITS-1:0] FOLD_ROWS = fold_rows();
  localparam logic [CRC_BITS-1:0] INIT_FOLDED = fold_of(CRC_INIT);

  logic [CRC_BITS-1:0] low_term;
  logic [CRC_BITS-1:0] high_term;
  logic [CRC_BITS-1:0] beat_term;
  logic [CRC_BITS-1:0] bad_term;
  logic [CRC_BITS-1:0] running_folded;
  logic [CRC_BITS-1:0] fresh_folded;

  // partial trees
  ufp_crc_tree #(
    .HALF_BITS (HALF_BITS),
    .MASKS     (LOW_ROWS)
  ) u_tree_low (
    .data (beat[HALF_BITS-1:0]),
    .term (low_term)
  );

  ufp_crc_tree #(
    .HALF_BITS (HALF_BITS),
    .MASKS     (HIGH_ROWS)
  ) u_tree_high (
    .data (beat[BEAT_BITS-1:HALF_BITS]),
    .term (high_term)
  );

  assign beat_term = low_term ^ high_term;

  // state fold and bad-data term
  always_comb begin
    for (int i = 0; i < CRC_BITS; i++) begin
      running_folded[i] = ^(running & FOLD_ROWS[i*CRC_BITS +: CRC_BITS]);
      fresh_folded[i] = ^(fresh & FOLD_ROWS[i*CRC_BITS +: CRC_BITS]);
      bad_term[i] = ^(bad & BAD_ROWS[i*RUN_MAX +: RUN_MAX]);
    end
  end

  // bad bits join at the last XOR so that a late verdict skips the trees
  assign running_next = (running_folded ^ beat_term) ^ bad_term;
  assign fresh_next = ((fresh_continue ? fresh_folded : INIT_FOLDED) ^ beat_term) ^ bad_term;

endmodule
