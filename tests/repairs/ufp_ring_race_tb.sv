`timescale 1ns / 1ps

module ufp_ring_race_tb #(
  parameter bit NODE_LOCAL_RESET = 1'b1
);

  import ufp_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int MAX_FAILURES = 40;

  // copies: A at index 0, B at index 1, mixes of the two from index 2 on
  localparam int COPIES = 2;
  localparam int MIX_COPIES = 32;
  localparam int NODES = COPIES + MIX_COPIES;

  // mixes per race edge
  localparam int EXHAUSTIVE_BITS = 6;
  localparam int RANDOM_MIXES = 24;
  localparam bit [31:0] MASK_SEED = 32'h6C07_8965;

  // trial timeline in ring_clk edges
  localparam int SETTLE_EDGES = 40;
  localparam int PACKET_EDGE = 4;
  localparam int TRIAL_EDGES = 40;
  localparam int RESET_EDGES = 3;
  localparam int SWEEP_BEFORE = 2;
  localparam int SWEEP_AFTER = 3;

  // held configuration as one vector: WINDOW, IDLE_TIMEOUT, GATE_FORCE, FRAME_POLICY
  localparam int HELD_BITS = 46;
  typedef logic [HELD_BITS-1:0] held_t;

  localparam bit [31:0] OLD_WINDOW = 32'd42;
  localparam bit [31:0] OLD_IDLE_TIMEOUT = 32'h1010_1010;
  localparam bit [31:0] OLD_GATE_FORCE = 32'h0;
  localparam bit [31:0] OLD_FRAME_POLICY = 32'h8;

  // every register of the node, in the order of the field tables below
  typedef struct packed {
    logic        local_reset;
    logic [5:0]  window;
    logic [31:0] idle_timeout;
    logic [3:0]  gate_force;
    logic [3:0]  frame_policy;
    logic [15:0] replays;
    logic [15:0] ignored;
    logic [15:0] late_errors;
    logic [15:0] poisoned;
    logic [15:0] framing_errors;
    logic        ring_out_valid;
    logic [1:0]  ring_out_kind;
    logic [15:0] ring_out_addr;
    logic [31:0] ring_out_data;
    logic [2:0]  sync_meta;
    logic [2:0]  sync_q;
    logic [1:0]  settle;
    logic        pending;
    logic        cfg_request;
    logic [5:0]  cfg_held_window;
    logic [31:0] cfg_held_idle_timeout;
    logic [3:0]  cfg_held_gate_force;
    logic [3:0]  cfg_held_frame_policy;
    logic        status_ack;
  } flops_t;

  localparam int FLOP_BITS = $bits(flops_t);
  typedef bit [FLOP_BITS-1:0] mask_t;

  localparam int FIELDS = 24;
  localparam int FIELD_WIDTH [FIELDS] = '{1, 6, 32, 4, 4, 16, 16, 16, 16, 16, 1, 2, 16, 32, 3, 3, 2, 1, 1, 6, 32, 4, 4,
                                          1};
  // register file, packet and held copy, whose bits are also split among the copies
  localparam bit FIELD_SPLIT [FIELDS] = '{0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1, 1, 0};
  string field_name [FIELDS] = '{"local_reset", "window", "idle_timeout", "gate_force", "frame_policy", "replays",
                                 "ignored", "late_errors", "poisoned", "framing_errors", "ring_out_valid",
                                 "ring_out_kind", "ring_out_addr", "ring_out_data", "u_sync.meta", "u_sync.q",
                                 "settle", "pending", "cfg_request", "cfg_held_window", "cfg_held_idle_timeout",
                                 "cfg_held_gate_force", "cfg_held_frame_policy", "status_ack"};

  flops_t node_flops [NODES];
  flops_t mix_state [NODES];
  event deposit_mix;
  bit mix_live = 1'b0;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reset [COPIES];
  logic mix_run = 1'b1;
  logic mix_enable = 1'b1;
  wire mix_clk = ring_clk & mix_enable;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_kind = '0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;

  wire ring_out_valid [NODES];
  wire [1:0] ring_out_kind [NODES];
  wire [15:0] ring_out_addr [NODES];
  wire [31:0] ring_out_data [NODES];
  wire [5:0] held_window [NODES];
  wire [31:0] held_idle_timeout [NODES];
  wire [3:0] held_gate_force [NODES];
  wire [3:0] held_frame_policy [NODES];
  wire cfg_request [NODES];
  wire status_ack [NODES];

  // core side of each copy
  logic cfg_ack [NODES];
  logic cfg_loaded [NODES];
  logic status_request [NODES];
  logic [15:0] status_count [NODES];
  logic [1:0] request_seen [NODES];
  logic [1:0] status_ack_seen [NODES];
  held_t core_copy [NODES];
  bit core_reset = 1'b1;

  // The mixed copies run as copy A until the race edge, which their clock
  // skips. Their flops then take the mix while they still show the state
  // before the edge, as a real flop does within its clock-to-output delay.
  always @(ring_clk or mix_run) begin
    if (!ring_clk) mix_enable = mix_run;
  end

  for (genvar copy = 0; copy < NODES; copy++) begin : node
    logic local_flop;

    ufp_ring_node u_node (
      .clk                        ((copy < COPIES) ? ring_clk : mix_clk),
      .reset                      (reset[(copy < COPIES) ? copy : 0]),
      .ring_in_valid              (ring_in_valid),
      .ring_in_kind               (ring_in_kind),
      .ring_in_addr               (ring_in_addr),
      .ring_in_data               (ring_in_data),
      .ring_out_valid             (ring_out_valid[copy]),
      .ring_out_kind              (ring_out_kind[copy]),
      .ring_out_addr              (ring_out_addr[copy]),
      .ring_out_data              (ring_out_data[copy]),
      .cfg_held_window            (held_window[copy]),
      .cfg_held_idle_timeout      (held_idle_timeout[copy]),
      .cfg_held_gate_force        (held_gate_force[copy]),
      .cfg_held_frame_policy      (held_frame_policy[copy]),
      .cfg_request                (cfg_request[copy]),
      .cfg_ack                    (cfg_ack[copy]),
      .cfg_loaded                 (cfg_loaded[copy]),
      .status_held_replays        (status_count[copy]),
      .status_held_ignored        (status_count[copy] + 16'd1),
      .status_held_late_errors    (status_count[copy] + 16'd2),
      .status_held_poisoned       (status_count[copy] + 16'd3),
      .status_held_framing_errors (status_count[copy] + 16'd4),
      .status_request             (status_request[copy]),
      .status_ack                 (status_ack[copy])
    );

    if (NODE_LOCAL_RESET) begin : with_local_reset
      assign local_flop = u_node.local_reset;
    end else begin : without_local_reset
      assign local_flop = 1'b0;
    end

    always_comb begin
      node_flops[copy] = {local_flop, u_node.window, u_node.idle_timeout, u_node.gate_force, u_node.frame_policy,
                          u_node.replays, u_node.ignored, u_node.late_errors, u_node.poisoned,
                          u_node.framing_errors, u_node.ring_out_valid, u_node.ring_out_kind, u_node.ring_out_addr,
                          u_node.ring_out_data, u_node.u_sync.meta, u_node.u_sync.q, u_node.settle, u_node.pending,
                          u_node.cfg_request, u_node.cfg_held_window, u_node.cfg_held_idle_timeout,
                          u_node.cfg_held_gate_force, u_node.cfg_held_frame_policy, u_node.status_ack};
    end

    // mixed state into the flops, each forced and let go at once
    if (copy >= COPIES) begin : deposit
      if (NODE_LOCAL_RESET) begin : with_local_reset
        always @(deposit_mix) begin
          force u_node.local_reset = mix_state[copy].local_reset;
          release u_node.local_reset;
        end
      end

      always @(deposit_mix) begin
        force u_node.window = mix_state[copy].window;
        force u_node.idle_timeout = mix_state[copy].idle_timeout;
        force u_node.gate_force = mix_state[copy].gate_force;
        force u_node.frame_policy = mix_state[copy].frame_policy;
        force u_node.replays = mix_state[copy].replays;
        force u_node.ignored = mix_state[copy].ignored;
        force u_node.late_errors = mix_state[copy].late_errors;
        force u_node.poisoned = mix_state[copy].poisoned;
        force u_node.framing_errors = mix_state[copy].framing_errors;
        force u_node.ring_out_valid = mix_state[copy].ring_out_valid;
        force u_node.ring_out_kind = mix_state[copy].ring_out_kind;
        force u_node.ring_out_addr = mix_state[copy].ring_out_addr;
        force u_node.ring_out_data = mix_state[copy].ring_out_data;
        force u_node.u_sync.meta = mix_state[copy].sync_meta;
        force u_node.u_sync.q = mix_state[copy].sync_q;
        force u_node.settle = mix_state[copy].settle;
        force u_node.pending = mix_state[copy].pending;
        force u_node.cfg_request = mix_state[copy].cfg_request;
        force u_node.cfg_held_window = mix_state[copy].cfg_held_window;
        force u_node.cfg_held_idle_timeout = mix_state[copy].cfg_held_idle_timeout;
        force u_node.cfg_held_gate_force = mix_state[copy].cfg_held_gate_force;
        force u_node.cfg_held_frame_policy = mix_state[copy].cfg_held_frame_policy;
        force u_node.status_ack = mix_state[copy].status_ack;
        release u_node.window;
        release u_node.idle_timeout;
        release u_node.gate_force;
        release u_node.frame_policy;
        release u_node.replays;
        release u_node.ignored;
        release u_node.late_errors;
        release u_node.poisoned;
        release u_node.framing_errors;
        release u_node.ring_out_valid;
        release u_node.ring_out_kind;
        release u_node.ring_out_addr;
        release u_node.ring_out_data;
        release u_node.u_sync.meta;
        release u_node.u_sync.q;
        release u_node.settle;
        release u_node.pending;
        release u_node.cfg_request;
        release u_node.cfg_held_window;
        release u_node.cfg_held_idle_timeout;
        release u_node.cfg_held_gate_force;
        release u_node.cfg_held_frame_policy;
        release u_node.status_ack;
      end
    end

    // The core side takes the held copy when the request level differs from
    // its acknowledgment, and sends a counter set whenever the last is taken.
    always @(posedge core_clk) begin
      if (core_reset) begin
        request_seen[copy] <= '0;
        status_ack_seen[copy] <= '0;
        cfg_ack[copy] <= 1'b0;
        cfg_loaded[copy] <= 1'b0;
        status_request[copy] <= 1'b0;
        status_count[copy] <= '0;
      end else begin
        request_seen[copy] <= {request_seen[copy][0], cfg_request[copy]};
        status_ack_seen[copy] <= {status_ack_seen[copy][0], status_ack[copy]};
        if (request_seen[copy][1] != cfg_ack[copy]) begin
          core_copy[copy] <= held_of(copy);
          cfg_loaded[copy] <= 1'b1;
          if (copy >= COPIES && mix_live) check_capture(copy);
        end
        cfg_ack[copy] <= request_seen[copy][1];
        if (status_ack_seen[copy][1] == status_request[copy]) begin
          status_request[copy] <= !status_request[copy];
          status_count[copy] <= status_count[copy] + 16'd7;
        end
      end
    end
  end

  function automatic held_t held_of(int copy);
    return {held_window[copy], held_idle_timeout[copy], held_gate_force[copy], held_frame_policy[copy]};
  endfunction

  function automatic held_t held_set(bit [31:0] window, bit [31:0] idle_timeout, bit [31:0] gate_force,
                                     bit [31:0] frame_policy);
    return {window[5:0], idle_timeout, gate_force[3:0], frame_policy[3:0]};
  endfunction

  // clocks
  realtime core_period = BASE_CORE_PERIOD;

  initial begin : clocks
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    fork
      begin
        #2.9;
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
      begin
        #0.13;
        forever begin
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
    join
  end

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit [31:0] random_word();
    return next_random(random_state);
  endfunction

  // cases: up to two packets from PACKET_EDGE on, one edge apart
  typedef struct {
    string name;
    int packets;
    bit [1:0] kind [2];
    bit [15:0] addr [2];
    bit [31:0] data [2];
  } case_t;

  case_t cases [$];

  function automatic case_t one_packet(string name, bit [1:0] kind, bit [15:0] addr, bit [31:0] data);
    case_t item;
    item.name = name;
    item.packets = 1;
    item.kind[0] = kind;
    item.addr[0] = addr;
    item.data[0] = data;
    return item;
  endfunction

  function automatic bit [15:0] address(bit [7:0] offset);
    return {RING_BASE, offset};
  endfunction

  function automatic void make_cases();
    case_t item;
    cases.push_back(one_packet("WINDOW write 48", WRITE_REQUEST, address(REG_WINDOW), 32'd48));
    cases.push_back(one_packet("IDLE_TIMEOUT write 0x2c0820f0", WRITE_REQUEST, address(REG_IDLE_TIMEOUT),
                               32'h2C08_20F0));
    cases.push_back(one_packet("GATE_FORCE write 0xa", WRITE_REQUEST, address(REG_GATE_FORCE), 32'hA));
    cases.push_back(one_packet("FRAME_POLICY write 3", WRITE_REQUEST, address(REG_FRAME_POLICY), 32'd3));
    cases.push_back(one_packet("WINDOW write 43, one bit", WRITE_REQUEST, address(REG_WINDOW), 32'd43));
    item.name = "WINDOW write 48 then FRAME_POLICY write 3, sent at the acknowledgment";
    item.packets = 2;
    item.kind = '{WRITE_REQUEST, WRITE_REQUEST};
    item.addr = '{address(REG_WINDOW), address(REG_FRAME_POLICY)};
    item.data = '{32'd48, 32'd3};
    cases.push_back(item);
    cases.push_back(one_packet("WINDOW read", READ_REQUEST, address(REG_WINDOW), 32'h5A5A_0F0F));
    cases.push_back(one_packet("IDENT read", READ_REQUEST, address(REG_IDENT), 32'h0));
    cases.push_back(one_packet("REPLAYS read", READ_REQUEST, address(REG_REPLAYS), 32'h0));
    cases.push_back(one_packet("write to another node", WRITE_REQUEST, 16'h4004, 32'hDEAD_BEEF));
    cases.push_back(one_packet("read response passing", READ_RESPONSE, address(REG_WINDOW), 32'h1234_5678));
  endfunction

  // register model of each copy
  bit [31:0] model_window [COPIES];
  bit [31:0] model_idle_timeout [COPIES];
  bit [31:0] model_gate_force [COPIES];
  bit [31:0] model_frame_policy [COPIES];

  function automatic void model_reset(int copy);
    model_window[copy] = WINDOW_RESET;
    model_idle_timeout[copy] = IDLE_TIMEOUT_RESET;
    model_gate_force[copy] = GATE_FORCE_RESET;
    model_frame_policy[copy] = FRAME_POLICY_RESET;
  endfunction

  // the packet that a copy passes on for one input, and its register writes
  typedef struct {
    bit valid;
    bit [1:0] kind;
    bit [15:0] addr;
    bit [31:0] data;
    bit data_known;
  } packet_t;

  function automatic packet_t model_edge(int copy, bit in_reset, bit valid, bit [1:0] kind, bit [15:0] addr,
                                         bit [31:0] data);
    packet_t out;
    bit [7:0] offset;
    out.valid = valid && !in_reset;
    out.kind = kind;
    out.addr = addr;
    out.data = data;
    out.data_known = 1'b1;
    if (in_reset) begin
      model_reset(copy);
      return out;
    end
    if (!valid || kind[1] || addr[15:8] != RING_BASE) return out;
    offset = {addr[7:2], 2'b00};
    if (kind == WRITE_REQUEST) begin
      case (offset)
        REG_WINDOW: model_window[copy] = {26'b0, data[5:0]};
        REG_IDLE_TIMEOUT: model_idle_timeout[copy] = data;
        REG_GATE_FORCE: model_gate_force[copy] = {28'b0, data[3:0]};
        REG_FRAME_POLICY: model_frame_policy[copy] = {28'b0, data[3:0]};
        default: ;
      endcase
    end
    out.kind = {1'b1, kind[0]};
    case (offset)
      REG_IDENT: out.data = IDENT_VALUE;
      REG_WINDOW: out.data = model_window[copy];
      REG_IDLE_TIMEOUT: out.data = model_idle_timeout[copy];
      REG_GATE_FORCE: out.data = model_gate_force[copy];
      REG_FRAME_POLICY: out.data = model_frame_policy[copy];
      REG_REPLAYS, REG_IGNORED, REG_LATE_ERRORS, REG_POISONED, REG_FRAMING_ERRORS: out.data_known = 1'b0;
      default: out.data = '0;
    endcase
    return out;
  endfunction

  // ring driver, one edge at a time
  task automatic ring_edge(bit valid, bit [1:0] kind, bit [15:0] addr, bit [31:0] data, bit reset_a, bit reset_b,
                           output packet_t expected [COPIES]);
    ring_in_valid = valid;
    ring_in_kind = kind;
    ring_in_addr = addr;
    ring_in_data = data;
    reset[0] = reset_a;
    reset[1] = reset_b;
    for (int copy = 0; copy < COPIES; copy++) begin
      expected[copy] = model_edge(copy, reset[copy], valid, kind, addr, data);
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle_edge(bit reset_a, bit reset_b, output packet_t expected [COPIES]);
    bit [31:0] word;
    word = random_word();
    ring_edge(1'b0, word[1:0], {word[31:24], word[15:8]}, random_word(), reset_a, reset_b, expected);
  endtask

  function automatic void check_outputs(string where, packet_t expected [COPIES]);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (ring_out_valid[copy] !== expected[copy].valid || ring_out_kind[copy] !== expected[copy].kind
          || ring_out_addr[copy] !== expected[copy].addr
          || (expected[copy].data_known && ring_out_data[copy] !== expected[copy].data)) begin
        fail($sformatf("%s, copy %s: ring out valid %0d kind %0d addr %04h data %08h, expected %0d %0d %04h %08h", where,
                       (copy == 0) ? "A" : "B", ring_out_valid[copy], ring_out_kind[copy], ring_out_addr[copy],
                       ring_out_data[copy], expected[copy].valid, expected[copy].kind, expected[copy].addr,
                       expected[copy].data));
      end
    end
  endfunction

  // both copies from reset, then the old set written and sent
  held_t old_set;

  task automatic fresh_start();
    packet_t expected [COPIES];
    core_reset = 1'b1;
    for (int k = 0; k < 4; k++) idle_edge(1'b1, 1'b1, expected);
    core_reset = 1'b0;
    for (int k = 0; k < 4; k++) idle_edge(1'b0, 1'b0, expected);
    ring_edge(1'b1, WRITE_REQUEST, address(REG_WINDOW), OLD_WINDOW, 1'b0, 1'b0, expected);
    ring_edge(1'b1, WRITE_REQUEST, address(REG_IDLE_TIMEOUT), OLD_IDLE_TIMEOUT, 1'b0, 1'b0, expected);
    ring_edge(1'b1, WRITE_REQUEST, address(REG_GATE_FORCE), OLD_GATE_FORCE, 1'b0, 1'b0, expected);
    ring_edge(1'b1, WRITE_REQUEST, address(REG_FRAME_POLICY), OLD_FRAME_POLICY, 1'b0, 1'b0, expected);
    for (int k = 0; k < SETTLE_EDGES; k++) idle_edge(1'b0, 1'b0, expected);
    for (int copy = 0; copy < NODES; copy++) begin
      if (held_of(copy) !== old_set || core_copy[copy] !== old_set || cfg_request[copy] !== cfg_ack[copy]) begin
        fail($sformatf("copy %0d did not settle on the old set: held %012h, core %012h", copy, held_of(copy),
                       core_copy[copy]));
      end
      if (node_flops[copy] !== node_flops[0]) fail($sformatf("copy %0d does not follow copy A", copy));
    end
  endtask

  // values of one field that a mix of two copies can take besides their own
  function automatic string field_mixes(string name, bit [31:0] first, bit [31:0] second, bit decimal);
    bit [31:0] differ;
    bit [31:0] value;
    int positions [$];
    bit [31:0] values [$];
    string text;
    differ = first ^ second;
    if (differ == 0) return "";
    for (int position = 0; position < 32; position++) begin
      if (differ[position]) positions.push_back(position);
    end
    if (positions.size() > 6) begin
      value = second;
      value[positions[0]] = first[positions[0]];
      return $sformatf("; %s %0h or %0h can take %0d other values, such as %0h", name, second, first,
                       (longint'(1) << positions.size()) - 2, value);
    end
    for (int pattern = 1; pattern < (1 << positions.size()) - 1; pattern++) begin
      value = second;
      foreach (positions[k]) begin
        if (pattern[k]) value[positions[k]] = first[positions[k]];
      end
      values.push_back(value);
    end
    values.sort();
    text = "";
    foreach (values[k]) text = {text, decimal ? $sformatf(" %0d", values[k]) : $sformatf(" %0h", values[k])};
    if (decimal) return $sformatf("; %s %0d or %0d can become%s", name, second, first, text);
    return $sformatf("; %s %0h or %0h can become%s", name, second, first, text);
  endfunction

  // every set that the case's writes can send, the old one first
  held_t reset_set;
  held_t legal_sets [$];

  function automatic bit legal(held_t value);
    foreach (legal_sets[k]) begin
      if (value === legal_sets[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_held(string where);
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!legal(held_of(copy))) begin
        fail($sformatf("%s: held copy %012h in copy %s is no set that was written", where, held_of(copy),
                       (copy == 0) ? "A" : "B"));
      end
    end
  endfunction

  int checked = 0;
  int held_races = 0;
  int packet_races = 0;
  int sends_seen = 0;

  // A and B each hold a whole set, so every mix of them is a whole set only
  // when they differ in one bit at most
  function automatic void check_held_mix(string where);
    held_t first;
    held_t second;
    held_t differ;
    first = held_of(0);
    second = held_of(1);
    differ = first ^ second;
    if ($countones(differ) <= 1) return;
    held_races++;
    fail($sformatf("%s: held copies differ in %0d bits, so %0d mixes are no whole set%s%s%s%s", where,
                   $countones(differ), (longint'(1) << $countones(differ)) - 2,
                   field_mixes("WINDOW", 32'(first[45:40]), 32'(second[45:40]), 1'b1),
                   field_mixes("IDLE_TIMEOUT", first[39:8], second[39:8], 1'b0),
                   field_mixes("GATE_FORCE", 32'(first[7:4]), 32'(second[7:4]), 1'b0),
                   field_mixes("FRAME_POLICY", 32'(first[3:0]), 32'(second[3:0]), 1'b1)));
  endfunction

  // a packet valid in either copy is the same packet in both
  function automatic void check_packet_mix(string where);
    string kinds;
    if (ring_out_valid[0] !== 1'b1 && ring_out_valid[1] !== 1'b1) return;
    if (ring_out_kind[0] === ring_out_kind[1] && ring_out_addr[0] === ring_out_addr[1]
        && ring_out_data[0] === ring_out_data[1]) return;
    packet_races++;
    kinds = "";
    for (int kind = 0; kind < 4; kind++) begin
      if (((2'(kind) ^ ring_out_kind[0]) & ~(ring_out_kind[0] ^ ring_out_kind[1])) != 0) continue;
      kinds = {kinds, (kinds == "") ? "" : " or ", $sformatf("%0d", kind)};
    end
    fail($sformatf("%s: A leaves valid %0d kind %0d addr %04h data %08h, B valid %0d kind %0d addr %04h data %08h, so a mix can leave valid with kind %s%s",
                   where, ring_out_valid[0], ring_out_kind[0], ring_out_addr[0], ring_out_data[0], ring_out_valid[1],
                   ring_out_kind[1], ring_out_addr[1], ring_out_data[1], kinds,
                   (ring_out_data[0] == ring_out_data[1]) ? "" :
                   $sformatf(" and %0d data bits from either copy", $countones(ring_out_data[0] ^ ring_out_data[1]))));
  endfunction

  // mixes of A and B after the race edge
  mask_t mixes [$];
  int mix_index [NODES];
  string mix_text [NODES];
  bit mix_failed [NODES];
  string trial_where;
  int mixes_run = 0;
  int mixes_failed = 0;
  int case_mixes = 0;
  int case_mixes_failed = 0;

  function automatic int field_lsb(int field);
    int lsb;
    lsb = FLOP_BITS;
    for (int k = 0; k <= field; k++) lsb -= FIELD_WIDTH[k];
    return lsb;
  endfunction

  function automatic mask_t differing(flops_t first, flops_t second);
    mask_t differ;
    for (int position = 0; position < FLOP_BITS; position++) differ[position] = first[position] !== second[position];
    return differ;
  endfunction

  function automatic void add_mix(mask_t mask, ref bit seen [string]);
    string key;
    key = $sformatf("%h", mask);
    if (seen.exists(key)) return;
    seen[key] = 1'b1;
    mixes.push_back(mask);
  endfunction

  // A set mask bit takes that flop from B. Where A and B differ in a few bits
  // every mask is run. Otherwise each register is taken whole from the other
  // copy, and the split registers in parts too, starting once from all of A
  // and once from all of B, and random masks follow.
  function automatic void make_mixes(flops_t first, flops_t second);
    mask_t differ;
    mask_t field_mask;
    mask_t split;
    mask_t bases [2];
    int positions [$];
    int bits [$];
    int lsb;
    bit [31:0] word;
    bit [31:0] mask_state;
    bit seen [string];
    mixes.delete();
    mask_state = MASK_SEED;
    differ = differing(first, second);
    for (int position = 0; position < FLOP_BITS; position++) begin
      if (differ[position]) positions.push_back(position);
    end
    if (positions.size() <= EXHAUSTIVE_BITS) begin
      for (int pattern = 0; pattern < (1 << positions.size()); pattern++) begin
        split = '0;
        foreach (positions[k]) split[positions[k]] = pattern[k];
        add_mix(split, seen);
      end
      return;
    end
    bases = '{'0, differ};
    add_mix(bases[0], seen);
    add_mix(bases[1], seen);
    foreach (bases[base]) begin
      for (int field = 0; field < FIELDS; field++) begin
        lsb = field_lsb(field);
        bits.delete();
        field_mask = '0;
        for (int position = lsb; position < lsb + FIELD_WIDTH[field]; position++) begin
          if (!differ[position]) continue;
          bits.push_back(position);
          field_mask[position] = 1'b1;
        end
        if (bits.size() == 0) continue;
        add_mix(bases[base] ^ field_mask, seen);
        if (!FIELD_SPLIT[field] || bits.size() < 2) continue;
        if (bits.size() <= 4) begin
          for (int pattern = 1; pattern < (1 << bits.size()) - 1; pattern++) begin
            split = '0;
            foreach (bits[k]) split[bits[k]] = pattern[k];
            add_mix(bases[base] ^ split, seen);
          end
        end else begin
          // one bit alone, all but one, halves and alternate bits
          foreach (bits[k]) begin
            split = '0;
            split[bits[k]] = 1'b1;
            add_mix(bases[base] ^ split, seen);
            add_mix(bases[base] ^ field_mask ^ split, seen);
          end
          for (int kind = 0; kind < 4; kind++) begin
            split = '0;
            foreach (bits[k]) begin
              case (kind)
                0: split[bits[k]] = k < bits.size() / 2;
                1: split[bits[k]] = k >= bits.size() / 2;
                2: split[bits[k]] = k % 2 == 0;
                default: split[bits[k]] = k % 2 == 1;
              endcase
            end
            add_mix(bases[base] ^ split, seen);
          end
        end
      end
    end
    for (int k = 0; k < RANDOM_MIXES; k++) begin
      for (int position = 0; position < FLOP_BITS; position++) begin
        if (position % 32 == 0) word = next_random(mask_state);
        split[position] = word[position % 32];
      end
      add_mix(split & differ, seen);
    end
  endfunction

  // the registers in which A and B differ, as A/B->mix
  function automatic string mix_description(flops_t first, flops_t second, flops_t mixed);
    string text;
    int lsb;
    mask_t differ;
    mask_t field_mask;
    differ = differing(first, second);
    text = "";
    for (int field = 0; field < FIELDS; field++) begin
      lsb = field_lsb(field);
      field_mask = '0;
      for (int position = lsb; position < lsb + FIELD_WIDTH[field]; position++) field_mask[position] = 1'b1;
      if ((differ & field_mask) == '0) continue;
      text = {text, (text == "") ? "" : ", ", $sformatf("%s %0h/%0h->%0h", field_name[field],
              (first & field_mask) >> lsb, (second & field_mask) >> lsb, (mixed & field_mask) >> lsb)};
    end
    if (text == "") return "A and B equal";
    return text;
  endfunction

  function automatic void mix_fail(int copy, string text);
    if (mix_failed[copy]) return;
    mix_failed[copy] = 1'b1;
    if (mix_index[copy] >= 0) begin
      mixes_failed++;
      case_mixes_failed++;
    end
    fail($sformatf("%s, %s (%s): %s", trial_where,
                   (mix_index[copy] >= 0) ? $sformatf("mix %0d", mix_index[copy]) : "spare copy", mix_text[copy], text));
  endfunction

  function automatic void check_capture(int copy);
    if (!legal(held_of(copy))) begin
      mix_fail(copy, $sformatf("the core takes held copy %012h, which is no set that was written", held_of(copy)));
    end
  endfunction

  // a packet leaves from a mix only as one that A or B sends whole
  function automatic void check_mix_packets(string where);
    bit same;
    for (int copy = COPIES; copy < NODES; copy++) begin
      if (ring_out_valid[copy] === 1'b0) continue;
      same = 1'b0;
      for (int other = 0; other < COPIES; other++) begin
        if (ring_out_valid[other] === 1'b1 && ring_out_kind[copy] === ring_out_kind[other]
            && ring_out_addr[copy] === ring_out_addr[other] && ring_out_data[copy] === ring_out_data[other]) begin
          same = 1'b1;
        end
      end
      if (!same) begin
        mix_fail(copy, $sformatf("%s: leaves valid %0d kind %0d addr %04h data %08h, A valid %0d kind %0d data %08h, B valid %0d kind %0d data %08h",
                                 where, ring_out_valid[copy], ring_out_kind[copy], ring_out_addr[copy],
                                 ring_out_data[copy], ring_out_valid[0], ring_out_kind[0], ring_out_data[0],
                                 ring_out_valid[1], ring_out_kind[1], ring_out_data[1]));
      end
    end
  endfunction

  // The mixed copies, which skipped the race edge, take this batch of mixes,
  // and the spare ones all of A.
  task automatic start_mixes(int batch, output int mix_total);
    flops_t first;
    flops_t second;
    int index;
    first = node_flops[0];
    second = node_flops[1];
    make_mixes(first, second);
    mix_total = mixes.size();
    for (int copy = COPIES; copy < NODES; copy++) begin
      index = batch * MIX_COPIES + copy - COPIES;
      mix_index[copy] = (index < mixes.size()) ? index : -1;
      mix_state[copy] = (index < mixes.size()) ? flops_t'((first & ~mixes[index]) | (second & mixes[index])) : first;
      mix_text[copy] = mix_description(first, second, mix_state[copy]);
      mix_failed[copy] = 1'b0;
      if (index < mixes.size()) begin
        mixes_run++;
        case_mixes++;
      end
    end
    -> deposit_mix;
    #0;
    for (int copy = COPIES; copy < NODES; copy++) begin
      if (node_flops[copy] !== mix_state[copy]) begin
        fail($sformatf("%s: copy %0d holds %h after the deposit of %h", trial_where, copy, node_flops[copy],
                       mix_state[copy]));
      end
    end
    mix_live = 1'b1;
    mix_run = 1'b1;
  endtask

  function automatic string signed_edge(int edge_index);
    return $sformatf("%s%0d", (edge_index >= PACKET_EDGE) ? "+" : "", edge_index - PACKET_EDGE);
  endfunction

  // One trial: the case's packets from PACKET_EDGE on and, at edge race_edge,
  // copy A with its reset low and copy B with it high. Both then stay in reset
  // for RESET_EDGES more edges, and so do the mixed copies, which take the
  // given batch of mixes after the race edge. Returns the edges at which A
  // sent a set and the number of mixes at the race edge.
  task automatic trial(int index, int race_edge, int batch, output int send_edges [$], output int mix_total);
    packet_t expected [COPIES];
    bit reset_a;
    bit reset_b;
    bit last_request;
    string where;
    case_t item;
    item = cases[index];
    send_edges.delete();
    mix_total = 0;
    mix_live = 1'b0;
    mix_run = 1'b1;
    fresh_start();
    last_request = cfg_request[0];
    for (int edge_index = 0; edge_index < TRIAL_EDGES; edge_index++) begin
      reset_a = race_edge >= 0 && edge_index > race_edge && edge_index <= race_edge + RESET_EDGES;
      reset_b = race_edge >= 0 && edge_index >= race_edge && edge_index <= race_edge + RESET_EDGES;
      if (edge_index == race_edge) mix_run = 1'b0;
      if (edge_index >= PACKET_EDGE && edge_index < PACKET_EDGE + item.packets) begin
        ring_edge(1'b1, item.kind[edge_index - PACKET_EDGE], item.addr[edge_index - PACKET_EDGE],
                  item.data[edge_index - PACKET_EDGE], reset_a, reset_b, expected);
      end else begin
        idle_edge(reset_a, reset_b, expected);
      end
      // Near the reset the copies may act a cycle later, so outputs are held to
      // the model only before the race and once the reset has settled.
      where = $sformatf("%s, reset at packet edge %s", item.name, signed_edge(race_edge));
      trial_where = where;
      if (race_edge < 0 || edge_index < race_edge || edge_index > race_edge + RESET_EDGES + 2) begin
        check_outputs($sformatf("%s, edge %s", where, signed_edge(edge_index)), expected);
      end
      check_held($sformatf("%s, edge %s", where, signed_edge(edge_index)));
      if (edge_index == race_edge) begin
        if (batch == 0) begin
          check_held_mix(where);
          check_packet_mix(where);
        end
        start_mixes(batch, mix_total);
      end
      if (mix_live) check_mix_packets($sformatf("edge %s", signed_edge(edge_index)));
      if (cfg_request[0] !== last_request && !reset[0]) send_edges.push_back(edge_index);
      last_request = cfg_request[0];
    end
    mix_live = 1'b0;
  endtask

  initial begin : main
    int send_edges [$];
    int ignored [$];
    int sweep [$];
    int mix_total;
    int batch_total;
    int batches;
    bit [31:0] trial_state;
    held_t set;
    string edges;
    int field_bits;
    reset[0] = 1'b1;
    reset[1] = 1'b1;
    make_cases();
    old_set = held_set(OLD_WINDOW, OLD_IDLE_TIMEOUT, OLD_GATE_FORCE, OLD_FRAME_POLICY);
    reset_set = held_set(WINDOW_RESET, IDLE_TIMEOUT_RESET, GATE_FORCE_RESET, FRAME_POLICY_RESET);
    field_bits = 0;
    for (int field = 0; field < FIELDS; field++) field_bits += FIELD_WIDTH[field];
    if (field_bits != FLOP_BITS) fail($sformatf("the field table holds %0d bits of %0d", field_bits, FLOP_BITS));
    $display("ring race run: %0d cases, ring_clk period %0.1f ns, core_clk period %0.5f ns", cases.size(), RING_PERIOD,
             core_period);

    foreach (cases[index]) begin
      // the sets after each of the case's writes
      legal_sets = '{old_set, reset_set};
      set = old_set;
      for (int packet = 0; packet < cases[index].packets; packet++) begin
        if (cases[index].kind[packet] != WRITE_REQUEST || cases[index].addr[packet][15:8] != RING_BASE) continue;
        case ({cases[index].addr[packet][7:2], 2'b00})
          REG_WINDOW: set[45:40] = cases[index].data[packet][5:0];
          REG_IDLE_TIMEOUT: set[39:8] = cases[index].data[packet];
          REG_GATE_FORCE: set[7:4] = cases[index].data[packet][3:0];
          REG_FRAME_POLICY: set[3:0] = cases[index].data[packet][3:0];
          default: ;
        endcase
        legal_sets.push_back(set);
      end

      // a dry run finds the send edges, then the reset sweeps the edges around them and the packets
      trial(index, -1, 0, send_edges, mix_total);
      sends_seen += send_edges.size();
      sweep.delete();
      for (int offset = -SWEEP_BEFORE; offset <= SWEEP_AFTER; offset++) sweep.push_back(PACKET_EDGE + offset);
      foreach (send_edges[k]) begin
        for (int offset = -SWEEP_BEFORE; offset <= SWEEP_AFTER; offset++) begin
          if (!(send_edges[k] + offset inside {sweep})) sweep.push_back(send_edges[k] + offset);
        end
      end
      sweep.sort();
      edges = "";
      foreach (send_edges[k]) edges = {edges, $sformatf(" %0d", send_edges[k] - PACKET_EDGE)};
      if (edges == "") edges = " none";
      $display("case %0d, %s: sends at edges%s from the packet, reset swept over %0d edges", index, cases[index].name,
               edges, sweep.size());
      case_mixes = 0;
      case_mixes_failed = 0;
      foreach (sweep[k]) begin
        // later batches repeat the trial with the same ring traffic
        trial_state = random_state;
        trial(index, sweep[k], 0, ignored, mix_total);
        checked++;
        batches = (mix_total + MIX_COPIES - 1) / MIX_COPIES;
        for (int batch = 1; batch < batches; batch++) begin
          random_state = trial_state;
          trial(index, sweep[k], batch, ignored, batch_total);
          if (batch_total != mix_total) begin
            fail($sformatf("%s: the repeat for batch %0d finds %0d mixes, the first run %0d", trial_where, batch,
                           batch_total, mix_total));
          end
        end
      end
      $display("case %0d: %0d mixes run on after the race edge, %0d failed", index, case_mixes, case_mixes_failed);
    end

    $display("%0d trials, %0d with a held copy that mixes, %0d with a packet that mixes, %0d sends in the dry runs",
             checked, held_races, packet_races, sends_seen);
    if (sends_seen == 0) fail("no configuration send seen");
    if (mixes_run == 0) fail("no mix run on after a race edge");
    $display("%0d mixes of A and B run on after the race edge, %0d failed", mixes_run, mixes_failed);
    $display("FIGURE ring_race_checked %0d", checked);
    $display("FIGURE ring_race_mixes_checked %0d", mixes_run);
    $display("FIGURE ring_race_mixes_failed %0d", mixes_failed);
    $display("FIGURE ring_race_held_mixed %0d", held_races);
    $display("FIGURE ring_race_packets_mixed %0d", packet_races);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
