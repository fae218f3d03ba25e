{
  "top": "utiel_tsu",
  "files": [
    "build/eco2/src/rtl/tsu_setup_pkg.sv",
    "build/eco2/src/rtl/tsu_admit.sv",
    "build/eco2/src/rtl/tsu_area_float.sv",
    "build/eco2/src/rtl/tsu_attr_buffer.sv",
    "build/eco2/src/rtl/tsu_carry_save_tree.sv",
    "build/eco2/src/rtl/tsu_clock_gate.sv",
    "build/eco2/src/rtl/tsu_core_link.sv",
    "build/eco2/src/rtl/tsu_counters.sv",
    "build/eco2/src/rtl/tsu_cull.sv",
    "build/eco2/src/rtl/tsu_depth.sv",
    "build/eco2/src/rtl/tsu_edge.sv",
    "build/eco2/src/rtl/tsu_first_set.sv",
    "build/eco2/src/rtl/tsu_fp_add.sv",
    "build/eco2/src/rtl/tsu_fp_mul.sv",
    "build/eco2/src/rtl/tsu_frame_hold.sv",
    "build/eco2/src/rtl/tsu_ingress.sv",
    "build/eco2/src/rtl/tsu_int_mul.sv",
    "build/eco2/src/rtl/tsu_live_chain.sv",
    "build/eco2/src/rtl/tsu_product_tree.sv",
    "build/eco2/src/rtl/tsu_read_port.sv",
    "build/eco2/src/rtl/tsu_recip.sv",
    "build/eco2/src/rtl/tsu_reset_sync.sv",
    "build/eco2/src/rtl/tsu_result_queue.sv",
    "build/eco2/src/rtl/tsu_ring.sv",
    "build/eco2/src/rtl/tsu_ring_node.sv",
    "build/eco2/src/rtl/tsu_ring_regs.sv",
    "build/eco2/src/rtl/tsu_setup.sv",
    "build/eco2/src/rtl/tsu_slot_fifo.sv",
    "build/eco2/src/rtl/tsu_snap.sv",
    "build/eco2/src/rtl/tsu_sram_attr.sv",
    "build/eco2/src/rtl/tsu_sram_queue.sv",
    "build/eco2/src/rtl/tsu_sync_bit.sv",
    "build/eco2/src/rtl/utiel_tsu.sv"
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
      "build/eco2/src/tb/utiel_tsu_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "build/eco2/src/tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=quarter +cases=build/eco2/src/tests/cases",
      "+test=idle +cases=build/eco2/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=streams +cases=build/eco2/src/tests/cases",
      "+test=edges +cases=build/eco2/src/tests/cases",
      "+test=fpspecial +cases=build/eco2/src/tests/cases",
      "+test=ring +cases=build/eco2/src/tests/cases",
      "+test=config +cases=build/eco2/src/tests/cases",
      "+test=core_reset +cases=build/eco2/src/tests/cases",
      "+test=ring_reset +cases=build/eco2/src/tests/cases",
      "+test=both_resets +verilator+rand+reset+2 +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/tsu_model.py",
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
