[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["sim/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in by the layout flow after synthesis, and scan_en is low in functional operation"

# scan ports, timed against the clock of their chain in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# functional ports in shift keep their functional shares of the 10 ns clocks
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "core_rst_n is asynchronous and clears only the core_clk reset synchronizer, which releases core_reset two edges later"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["mem_rst_n"]
to = ["u_mem_reset_sync.stages"]
reason = "mem_rst_n is asynchronous and clears only the mem_clk reset synchronizer, which releases mem_reset two edges later"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stages"]
reason = "ring_rst_n is asynchronous and clears only the ring_clk reset synchronizer, which releases ring_reset two edges later"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["core_rst_n", "mem_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stages", "u_mem_reset_sync.stages", "u_ring_reset_sync.stages"]
reason = "the reset synchronizers have an asynchronous clear, so they stay out of the scan chains and see the raw resets in shift as in functional operation"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_core_sync.stages"]
reason = "ring_rst_n also clears the core_clk synchronizer that clears the status request toggle, which releases two core_clk edges later"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["ring_rst_n"]
to = ["u_ring_reset_core_sync.stages"]
reason = "the synchronizer has an asynchronous clear, so it stays out of the scan chains and sees the raw reset in shift as in functional operation"

# pointers and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_mem.wr_flit_gray", "u_ingress_core.rd_flit_gray", "u_ingress_core.release_gray", "u_error_fifo.write_gray", "u_error_fifo.read_gray"]
reason = "Gray-coded FIFO pointers and the release count, registered in their own domain and taken by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_core.core_ready", "u_mem_reset_sync.stages[1]"]
reason = "core_ready into mem_clk and the memory reset into core_clk are registered levels taken by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_request", "u_ring_node.status_ack", "u_config_sync.cfg_ack", "u_config_sync.cfg_loaded", "u_config_sync.status_request"]
reason = "toggle handshake and loaded level between ring_clk and core_clk, each a register taken by a two-flop synchronizer"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_tag_store.entry_tag", "u_tag_store.entry_framing"]
to = ["u_ingress_core.alloc_tag", "u_ingress_core.alloc_framing"]
reason = "tag store entries are written on mem_clk and read on core_clk at the allocation pointer. alloc_tag is loaded, and alloc_framing counted, only after alloc_next, which needs the synchronized write pointer to cover the entry"

[[crossing]]
scheme = "qualified"
from = ["u_error_fifo.entry_tag"]
to = ["u_tracker.entry_bad", "u_tracker.ev_late_error"]
reason = "error FIFO entries are written on mem_clk and used on core_clk only with err_valid_core, which follows from the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_held_window", "u_ring_node.cfg_held_idle_timeout", "u_ring_node.cfg_held_gate_force", "u_ring_node.cfg_held_frame_policy"]
to = ["u_config_sync.cfg_window", "u_config_sync.cfg_timeout", "u_config_sync.cfg_force", "u_config_sync.cfg_run_limit"]
reason = "the ring side loads the held configuration only with a cfg_request toggle, never at a reset, and holds it until the acknowledgment returns. core_clk captures it only while the synchronized request differs from cfg_ack"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_held_replays", "u_config_sync.status_held_ignored", "u_config_sync.status_held_late_errors", "u_config_sync.status_held_poisoned", "u_config_sync.status_held_framing_errors"]
to = ["u_ring_node.replays", "u_ring_node.ignored", "u_ring_node.late_errors", "u_ring_node.poisoned", "u_ring_node.framing_errors"]
reason = "status copies are loaded with status_request and held while the handshake is open, and ring_clk captures them only when the synchronized request differs from status_ack"
