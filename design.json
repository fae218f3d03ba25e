{
  "top": "utiel_tsu",
  "files": [
    "rtl/tsu_setup_pkg.sv",
    "rtl/tsu_admit.sv",
    "rtl/tsu_area_float.sv",
    "rtl/tsu_attr_buffer.sv",
    "rtl/tsu_carry_save_tree.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_core_link.sv",
    "rtl/tsu_counters.sv",
    "rtl/tsu_cull.sv",
    "rtl/tsu_depth.sv",
    "rtl/tsu_edge.sv",
    "rtl/tsu_first_set.sv",
    "rtl/tsu_fp_add.sv",
    "rtl/tsu_fp_mul.sv",
    "rtl/tsu_frame_hold.sv",
    "rtl/tsu_ingress.sv",
    "rtl/tsu_int_mul.sv",
    "rtl/tsu_live_chain.sv",
    "rtl/tsu_product_tree.sv",
    "rtl/tsu_read_port.sv",
    "rtl/tsu_recip.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_result_queue.sv",
    "rtl/tsu_ring.sv",
    "rtl/tsu_ring_node.sv",
    "rtl/tsu_ring_regs.sv",
    "rtl/tsu_setup.sv",
    "rtl/tsu_slot_fifo.sv",
    "rtl/tsu_snap.sv",
    "rtl/tsu_sram_attr.sv",
    "rtl/tsu_sram_queue.sv",
    "rtl/tsu_sync_bit.sv",
    "rtl/utiel_tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "utiel_tsu_tb",
    "files": [
      "tb/utiel_tsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=streams",
      "+test=edges",
      "+test=fpspecial",
      "+test=ring",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/utiel_tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Comparison of QDI Adders"
    ]
  }
}
