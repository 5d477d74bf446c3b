module ufp
  import ufp_pkg::*;
#(
  parameter int TRACKED_FLITS = 48,
  parameter logic [7:0] RING_BASE = 8'h30
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      mem_clk,
  input  logic                      mem_rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // phy transmit
  output logic [BEAT_BITS-1:0]      phy_data,
  output logic                      phy_valid,
  output logic                      phy_last,
  input  logic                      phy_ready,

  // read data
  input  logic [BEAT_BITS-1:0]      rd_data,
  input  logic [TAG_BITS-1:0]       rd_tag,
  input  logic                      rd_last,
  input  logic                      rd_valid,
  output logic                      rd_ready,

  // late ecc error
  input  logic                      err_valid,
  input  logic [TAG_BITS-1:0]       err_tag,

  // response headers
  input  logic [HEADER_BITS-1:0]    rsp_header,
  input  logic                      rsp_valid,
  output logic                      rsp_ready,

  // credit returns
  input  logic [5:0]                crd_count,
  input  logic                      crd_valid,
  output logic                      crd_ready,

  // acknowledgments and replay requests
  input  logic                      ack_valid,
  input  logic [4:0]                ack_count,
  input  logic                      ack_replay,
  input  logic [SEQ_BITS-1:0]       ack_seq,

  // register ring
  input  logic                      ring_in_valid,
  input  logic [1:0]                ring_in_kind,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic [1:0]                ring_out_kind,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  // scan
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  localparam int ADDRESS_BITS = $clog2(FIFO_BEATS);
  localparam int INDEX_BITS = $clog2(FIFO_FLITS);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int RELEASE_BITS = POINTER_BITS + 1;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic mem_reset;
  logic ring_reset;
  logic ring_reset_core;

  ufp_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  ufp_reset_sync u_mem_reset_sync (
    .clk   (mem_clk),
    .rst_n (mem_rst_n),
    .reset (mem_reset)
  );

  ufp_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // the ring's reset on core_clk, for the core end of the status handshake
  ufp_reset_sync u_ring_reset_core_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset_core)
  );

  // configuration copies
  logic [5:0]           cfg_window;
  logic [8*REGIONS-1:0] cfg_timeout;
  logic [REGIONS-1:0]   cfg_force;
  logic [3:0]           cfg_run_limit;

  // regional clock gates
  logic [REGIONS-1:0] region_idle;
  logic [REGIONS-1:0] region_wake;
  logic [REGIONS-1:0] region_enable;
  logic               assembly_running;
  logic [REGIONS-1:0] region_quiesce;
  logic [REGIONS-1:0] region_quiesce_next;
  logic               clk_ingress;
  logic               clk_replay;
  logic               clk_assembly;
  logic               clk_response;

  ufp_gate_control u_gate_control (
    .clk              (core_clk),
    .reset            (core_reset),
    .idle             (region_idle),
    .wake             (region_wake),
    .cfg_timeout      (cfg_timeout),
    .cfg_force        (cfg_force),
    .enable           (region_enable),
    .assembly_running (assembly_running),
    .quiesce          (region_quiesce),
    .quiesce_next     (region_quiesce_next)
  );

  ufp_clock_gate u_gate_ingress (
    .clk         (core_clk),
    .enable      (region_enable[REGION_INGRESS]),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  ufp_clock_gate u_gate_replay (
    .clk         (core_clk),
    .enable      (region_enable[REGION_REPLAY]),
    .test_enable (scan_en),
    .gated_clk   (clk_replay)
  );

  ufp_clock_gate u_gate_assembly (
    .clk         (core_clk),
    .enable      (region_enable[REGION_ASSEMBLY]),
    .test_enable (scan_en),
    .gated_clk   (clk_assembly)
  );

  ufp_clock_gate u_gate_response (
    .clk         (core_clk),
    .enable      (region_enable[REGION_RESPONSE]),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  // read-data ingress, memory side
  logic                    fifo_write_enable;
  logic [ADDRESS_BITS-1:0] fifo_write_address;
  logic [BEAT_BITS-1:0]    fifo_write_data;
  logic                    tag_write_enable;
  logic [INDEX_BITS-1:0]   tag_write_index;
  logic [TAG_BITS-1:0]     tag_write_tag;
  logic [1:0]              tag_write_framing;
  logic                    err_push;
  logic [TAG_BITS-1:0]     err_push_tag;
  logic                    mem_crossing_clear;
  logic [POINTER_BITS-1:0] wr_flit_gray;
  logic [POINTER_BITS-1:0] rd_flit_gray;
  logic [RELEASE_BITS-1:0] release_gray;
  logic                    core_ready;

  ufp_ingress_mem #(
    .TRACKED_FLITS (TRACKED_FLITS)
  ) u_ingress_mem (
    .clk                (mem_clk),
    .reset              (mem_reset),
    .scan_en            (scan_en),
    .rd_data            (rd_data),
    .rd_tag             (rd_tag),
    .rd_last            (rd_last),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .err_valid          (err_valid),
    .err_tag            (err_tag),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .tag_write_enable   (tag_write_enable),
    .tag_write_index    (tag_write_index),
    .tag_write_tag      (tag_write_tag),
    .tag_write_framing  (tag_write_framing),
    .err_push           (err_push),
    .err_push_tag       (err_push_tag),
    .crossing_clear     (mem_crossing_clear),
    .wr_flit_gray       (wr_flit_gray),
    .rd_flit_gray       (rd_flit_gray),
    .release_gray       (release_gray),
    .core_ready         (core_ready)
  );

  // crossing storage
  logic                    fifo_read_enable;
  logic [ADDRESS_BITS-1:0] fifo_read_address;
  logic [BEAT_BITS-1:0]    fifo_read_data;
  logic [INDEX_BITS-1:0]   tag_read_index;
  logic [TAG_BITS-1:0]     tag_read_tag;
  logic [1:0]              tag_read_framing;

  ufp_fifo_ram u_fifo_ram (
    .test_enable   (scan_en),
    .write_clk     (mem_clk),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (clk_ingress),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  ufp_tag_store u_tag_store (
    .write_clk     (mem_clk),
    .write_enable  (tag_write_enable),
    .write_index   (tag_write_index),
    .write_tag     (tag_write_tag),
    .write_framing (tag_write_framing),
    .read_index    (tag_read_index),
    .read_tag      (tag_read_tag),
    .read_framing  (tag_read_framing)
  );

  // read-data ingress, core side
  logic                 mem_reset_core;
  logic                 core_crossing_active;
  logic                 core_crossing_clear;
  logic                 alloc_valid;
  logic [TAG_BITS-1:0]  alloc_tag;
  logic                 ev_framing;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 read_beat;
  logic                 advance;
  logic                 release_pulse;
  logic                 tracker_empty;
  logic                 ingress_idle;
  logic                 ingress_wake;

  ufp_ingress_core u_ingress_core (
    .clk               (clk_ingress),
    .clk_free          (core_clk),
    .reset             (core_reset),
    .mem_reset         (mem_reset),
    .assembly_enable   (assembly_running),
    .wr_flit_gray      (wr_flit_gray),
    .rd_flit_gray      (rd_flit_gray),
    .release_gray      (release_gray),
    .core_ready        (core_ready),
    .mem_reset_core    (mem_reset_core),
    .crossing_active   (core_crossing_active),
    .crossing_clear    (core_crossing_clear),
    .fifo_read_enable  (fifo_read_enable),
    .fifo_read_address (fifo_read_address),
    .fifo_read_data    (fifo_read_data),
    .tag_read_index    (tag_read_index),
    .tag_read_tag      (tag_read_tag),
    .tag_read_framing  (tag_read_framing),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .ev_framing        (ev_framing),
    .beat_data         (beat_data),
    .read_beat         (read_beat),
    .advance           (advance),
    .release_pulse     (release_pulse),
    .tracker_empty     (tracker_empty),
    .ingress_idle      (ingress_idle),
    .ingress_wake      (ingress_wake)
  );

  // late errors
  logic                err_valid_core;
  logic [TAG_BITS-1:0] err_tag_core;
  logic                err_pop;
  logic                err_pending;

  ufp_error_fifo u_error_fifo (
    .write_clk      (mem_clk),
    .write_reset    (mem_reset),
    .write_clear    (mem_crossing_clear),
    .push           (err_push),
    .push_tag       (err_push_tag),
    .read_clk       (core_clk),
    .read_reset     (core_reset),
    .read_clear     (core_crossing_clear),
    .read_active    (core_crossing_active),
    .pop_enable     (assembly_running),
    .err_valid_core (err_valid_core),
    .err_tag_core   (err_tag_core),
    .err_pop        (err_pop),
    .err_pending    (err_pending)
  );

  // poison tracker
  logic               run_open;
  logic [3:0]         run_length;
  logic               flit_read;
  logic [SEQ_BITS-1:0] run_seq;
  logic               close_issue;
  logic [3:0]         run_ready;
  logic               close_ready;
  logic [SEQ_BITS-1:0] close_seq;
  logic               run_filler;
  logic               close_done;
  logic [RUN_MAX-1:0] close_bad;
  logic               ev_late_error;
  logic               ev_poisoned;

  ufp_tracker #(
    .TRACKED_FLITS (TRACKED_FLITS)
  ) u_tracker (
    .clk            (clk_assembly),
    .reset          (core_reset),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .err_valid_core (err_valid_core),
    .err_tag_core   (err_tag_core),
    .err_pop        (err_pop),
    .cfg_window     (cfg_window),
    .cfg_run_limit  (cfg_run_limit),
    .run_open       (run_open),
    .run_length     (run_length),
    .run_seq        (run_seq),
    .close_issue    (close_issue),
    .flit_read      (flit_read),
    .run_ready      (run_ready),
    .close_ready    (close_ready),
    .close_seq      (close_seq),
    .run_filler     (run_filler),
    .close_done     (close_done),
    .close_bad      (close_bad),
    .release_pulse  (release_pulse),
    .tracker_empty  (tracker_empty),
    .mem_reset_core (mem_reset_core),
    .ev_late_error  (ev_late_error),
    .ev_poisoned    (ev_poisoned)
  );

  // flit assembler
  logic [3:0]                         hdr_count;
  logic [HEADERS_MAX*HEADER_BITS-1:0] hdr_head;
  logic [3:0]                         hdr_pop;
  logic                               hdr_promised;
  logic [CREDIT_BITS-1:0]             crd_owed;
  logic                               crd_take;
  logic                               hold_new;
  logic                               window_full;
  logic                               asm_valid;
  logic [BEAT_BITS-1:0]               asm_data;
  logic                               asm_last;
  logic                               asm_control;
  logic                               asm_closes;
  logic [3:0]                         asm_data_left;
  logic                               asm_flit_issued;
  logic                               asm_idle;

  ufp_assembler u_assembler (
    .clk             (clk_assembly),
    .reset           (core_reset),
    .advance         (advance),
    .read_beat       (read_beat),
    .beat_data       (beat_data),
    .hdr_count       (hdr_count),
    .hdr_head        (hdr_head),
    .hdr_pop         (hdr_pop),
    .hdr_promised    (hdr_promised),
    .crd_owed        (crd_owed),
    .crd_take        (crd_take),
    .hold_new        (hold_new),
    .window_full     (window_full),
    .run_ready       (run_ready),
    .close_ready     (close_ready),
    .close_seq       (close_seq),
    .run_filler      (run_filler),
    .run_open        (run_open),
    .run_length      (run_length),
    .run_seq         (run_seq),
    .close_issue     (close_issue),
    .flit_read       (flit_read),
    .asm_valid       (asm_valid),
    .asm_data        (asm_data),
    .asm_last        (asm_last),
    .asm_control     (asm_control),
    .asm_closes      (asm_closes),
    .asm_data_left   (asm_data_left),
    .asm_flit_issued (asm_flit_issued),
    .asm_idle        (asm_idle)
  );

  // transmit stage
  logic                 marker_valid;
  logic                 marker_last;
  logic [SEQ_BITS-1:0]  marker_seq;
  logic [3:0]           marker_run;
  logic                 replay_valid;
  logic [BEAT_BITS-1:0] replay_data;
  logic                 replay_last;
  logic                 twin_valid;
  logic [BEAT_BITS-1:0] twin_data;
  logic                 twin_last;
  logic [3:0]           twin_data_left;
  logic                 pipe_empty;

  ufp_transmit u_transmit (
    .clk            (clk_assembly),
    .reset          (core_reset),
    .asm_valid      (asm_valid),
    .asm_data       (asm_data),
    .asm_last       (asm_last),
    .asm_control    (asm_control),
    .asm_closes     (asm_closes),
    .asm_data_left  (asm_data_left),
    .close_bad      (close_bad),
    .close_done     (close_done),
    .marker_valid   (marker_valid),
    .marker_last    (marker_last),
    .marker_seq     (marker_seq),
    .marker_run     (marker_run),
    .replay_valid   (replay_valid),
    .replay_data    (replay_data),
    .replay_last    (replay_last),
    .twin_valid     (twin_valid),
    .twin_data      (twin_data),
    .twin_last      (twin_last),
    .twin_data_left (twin_data_left),
    .advance        (advance),
    .pipe_empty     (pipe_empty),
    .phy_data       (phy_data),
    .phy_valid      (phy_valid),
    .phy_last       (phy_last),
    .phy_ready      (phy_ready)
  );

  // replay buffer and acknowledgments
  logic ev_replay;
  logic ev_ignored;
  logic unacked_zero;

  // the replay region counts issued flits on its own clock, so a flit counts
  // only in a cycle that ends with an assembly clock edge
  logic flit_issued;

  assign flit_issued = asm_flit_issued & assembly_running;

  ufp_replay u_replay (
    .clk             (clk_replay),
    .clk_free        (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ack_valid       (ack_valid),
    .ack_count       (ack_count),
    .ack_replay      (ack_replay),
    .ack_seq         (ack_seq),
    .asm_flit_issued (flit_issued),
    .asm_idle        (asm_idle),
    .hold_new        (hold_new),
    .window_full     (window_full),
    .advance         (advance),
    .pipe_empty      (pipe_empty),
    .twin_valid      (twin_valid),
    .twin_data       (twin_data),
    .twin_last       (twin_last),
    .twin_data_left  (twin_data_left),
    .marker_valid    (marker_valid),
    .marker_last     (marker_last),
    .marker_seq      (marker_seq),
    .marker_run      (marker_run),
    .replay_valid    (replay_valid),
    .replay_data     (replay_data),
    .replay_last     (replay_last),
    .ev_replay       (ev_replay),
    .ev_ignored      (ev_ignored),
    .unacked_zero    (unacked_zero)
  );

  // response queue and credits
  logic queue_idle;
  logic credit_idle;

  ufp_response_queue u_response_queue (
    .clk          (clk_response),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .quiesce_next (region_quiesce_next[REGION_RESPONSE]),
    .rsp_header   (rsp_header),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .hdr_pop      (hdr_pop),
    .hdr_promised (hdr_promised),
    .hdr_count    (hdr_count),
    .hdr_head     (hdr_head),
    .idle         (queue_idle)
  );

  ufp_credit_counter u_credit_counter (
    .clk          (clk_response),
    .reset        (core_reset),
    .quiesce_next (region_quiesce_next[REGION_RESPONSE]),
    .crd_count    (crd_count),
    .crd_valid    (crd_valid),
    .crd_ready    (crd_ready),
    .crd_take     (crd_take),
    .crd_owed     (crd_owed),
    .idle         (credit_idle)
  );

  // register ring and configuration crossing
  logic [5:0]         cfg_held_window;
  logic [31:0]        cfg_held_idle_timeout;
  logic [REGIONS-1:0] cfg_held_gate_force;
  logic [3:0]         cfg_held_frame_policy;
  logic               cfg_request;
  logic               cfg_ack;
  logic               cfg_loaded;
  logic [15:0]        status_held_replays;
  logic [15:0]        status_held_ignored;
  logic [15:0]        status_held_late_errors;
  logic [15:0]        status_held_poisoned;
  logic [15:0]        status_held_framing_errors;
  logic               status_request;
  logic               status_ack;

  ufp_ring_node #(
    .RING_BASE (RING_BASE)
  ) u_ring_node (
    .clk                        (ring_clk),
    .reset                      (ring_reset),
    .ring_in_valid              (ring_in_valid),
    .ring_in_kind               (ring_in_kind),
    .ring_in_addr               (ring_in_addr),
    .ring_in_data               (ring_in_data),
    .ring_out_valid             (ring_out_valid),
    .ring_out_kind              (ring_out_kind),
    .ring_out_addr              (ring_out_addr),
    .ring_out_data              (ring_out_data),
    .cfg_held_window            (cfg_held_window),
    .cfg_held_idle_timeout      (cfg_held_idle_timeout),
    .cfg_held_gate_force        (cfg_held_gate_force),
    .cfg_held_frame_policy      (cfg_held_frame_policy),
    .cfg_request                (cfg_request),
    .cfg_ack                    (cfg_ack),
    .cfg_loaded                 (cfg_loaded),
    .status_held_replays        (status_held_replays),
    .status_held_ignored        (status_held_ignored),
    .status_held_late_errors    (status_held_late_errors),
    .status_held_poisoned       (status_held_poisoned),
    .status_held_framing_errors (status_held_framing_errors),
    .status_request             (status_request),
    .status_ack                 (status_ack)
  );

  ufp_config_sync u_config_sync (
    .clk                        (core_clk),
    .reset                      (core_reset),
    .status_reset               (ring_reset_core),
    .cfg_held_window            (cfg_held_window),
    .cfg_held_idle_timeout      (cfg_held_idle_timeout),
    .cfg_held_gate_force        (cfg_held_gate_force),
    .cfg_held_frame_policy      (cfg_held_frame_policy),
    .cfg_request                (cfg_request),
    .cfg_ack                    (cfg_ack),
    .cfg_loaded                 (cfg_loaded),
    .cfg_window                 (cfg_window),
    .cfg_timeout                (cfg_timeout),
    .cfg_force                  (cfg_force),
    .cfg_run_limit              (cfg_run_limit),
    .ev_replay                  (ev_replay),
    .ev_ignored                 (ev_ignored),
    .ev_late_error              (ev_late_error),
    .ev_poisoned                (ev_poisoned),
    .ev_framing                 (ev_framing),
    .status_held_replays        (status_held_replays),
    .status_held_ignored        (status_held_ignored),
    .status_held_late_errors    (status_held_late_errors),
    .status_held_poisoned       (status_held_poisoned),
    .status_held_framing_errors (status_held_framing_errors),
    .status_request             (status_request),
    .status_ack                 (status_ack)
  );

  // region idle and wake
  logic work_for_assembly;

  assign work_for_assembly = ingress_wake | alloc_valid | err_pending | (hdr_count != '0) | (crd_owed != '0) | hold_new;

  assign region_idle[REGION_INGRESS] = ingress_idle;
  assign region_wake[REGION_INGRESS] = ingress_wake;

  assign region_idle[REGION_ASSEMBLY] = tracker_empty & asm_idle & pipe_empty & ~work_for_assembly;
  assign region_wake[REGION_ASSEMBLY] = work_for_assembly;

  // The replay region counts every issued flit and drives hold_new and
  // window_full, so it must run in every cycle where the assembly region
  // runs. Its wake is a superset of what keeps the assembly enable high at
  // the next edge.
  logic assembly_running_next;

  assign assembly_running_next = ~region_idle[REGION_ASSEMBLY] | region_wake[REGION_ASSEMBLY] | cfg_force[REGION_ASSEMBLY] | ~region_quiesce[REGION_ASSEMBLY];

  assign region_idle[REGION_REPLAY] = unacked_zero & ~hold_new & ~twin_valid;
  assign region_wake[REGION_REPLAY] = assembly_running_next | ~unacked_zero;

  assign region_idle[REGION_RESPONSE] = queue_idle & credit_idle;
  // an offer keeps the region busy in the cycle that it is made
  assign region_wake[REGION_RESPONSE] = rsp_valid | crd_valid;

endmodule
