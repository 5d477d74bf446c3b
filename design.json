{
  "top": "ufp",
  "files": [
    "rtl/ufp_pkg.sv",
    "rtl/ufp.sv",
    "rtl/ufp_assembler.sv",
    "rtl/ufp_clock_gate.sv",
    "rtl/ufp_config_sync.sv",
    "rtl/ufp_crc.sv",
    "rtl/ufp_crc_tree.sv",
    "rtl/ufp_credit_counter.sv",
    "rtl/ufp_error_fifo.sv",
    "rtl/ufp_fifo_ram.sv",
    "rtl/ufp_gate_control.sv",
    "rtl/ufp_header_ram.sv",
    "rtl/ufp_ingress_core.sv",
    "rtl/ufp_ingress_mem.sv",
    "rtl/ufp_replay.sv",
    "rtl/ufp_replay_ram.sv",
    "rtl/ufp_reset_sync.sv",
    "rtl/ufp_response_queue.sv",
    "rtl/ufp_ring_node.sv",
    "rtl/ufp_sync.sv",
    "rtl/ufp_tag_store.sv",
    "rtl/ufp_tracker.sv",
    "rtl/ufp_transmit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "mem_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ufp_tb",
    "files": [
      "tb/ufp_tb_pkg.sv",
      "tb/ufp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_vectors.hex",
      "tests/cases/marker_vectors.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=paced",
      "+test=replay",
      "+test=poison",
      "+test=reset_mem",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=headers",
      "+test=isolated",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ufp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ufp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
