{
  "top": "rxtl",
  "files": [
    "rtl/common/rxtl_pkg.sv",
    "rtl/common/rxtl_clock_gate.sv",
    "rtl/common/rxtl_keep_ao21.sv",
    "rtl/common/rxtl_keep_tie_hi.sv",
    "rtl/common/rxtl_keep_tie_lo.sv",
    "rtl/common/rxtl_sync2.sv",
    "rtl/sram/rxtl_regfile_128x64.sv",
    "rtl/sram/rxtl_sram_64x256.sv",
    "rtl/flit_check/fc_beat_queue.sv",
    "rtl/flit_check/fc_check_tree.sv",
    "rtl/flit_check/fc_correct.sv",
    "rtl/flit_check/fc_fec_decode.sv",
    "rtl/flit_check/fc_ingress.sv",
    "rtl/flit_check/fc_seq_tracker.sv",
    "rtl/flit_check/fc_slot_build.sv",
    "rtl/flit_check/fc_status.sv",
    "rtl/flit_check/fc_syndrome.sv",
    "rtl/flit_check/fc_tlp_parse.sv",
    "rtl/flit_check/fc_walk.sv",
    "rtl/flit_check/fc_walk_prep.sv",
    "rtl/flit_check/flit_check.sv",
    "rtl/queue_bank/qb_class_queue.sv",
    "rtl/queue_bank/qb_header_store.sv",
    "rtl/queue_bank/qb_out_chain.sv",
    "rtl/queue_bank/qb_payload_group.sv",
    "rtl/queue_bank/qb_read_seq.sv",
    "rtl/queue_bank/qb_realign.sv",
    "rtl/queue_bank/qb_seg_ctrl.sv",
    "rtl/queue_bank/queue_bank.sv",
    "rtl/top/rt_counters.sv",
    "rtl/top/rt_fabric_credit.sv",
    "rtl/top/rt_fabric_out.sv",
    "rtl/top/rt_fc_return.sv",
    "rtl/top/rt_handshake_dst.sv",
    "rtl/top/rt_handshake_src.sv",
    "rtl/top/rt_issue.sv",
    "rtl/top/rt_link_out.sv",
    "rtl/top/rt_regfile.sv",
    "rtl/top/rt_reset.sv",
    "rtl/top/rt_status_clk.sv",
    "rtl/top/rxtl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxtl_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "model/rxtl_ref_pkg.sv",
      "tb/rxtl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=seqwrap",
      "+test=tlpformat",
      "+test=dense",
      "+test=ordering",
      "+test=credits",
      "+test=ahb",
      "+test=reset",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=counters"
    ]
  },
  "spec": null,
  "model": "model/rxtl_ref_pkg.sv",
  "macros": [
    "flit_check",
    "queue_bank",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rxtl.tcl",
    "sdc": [
      "constraints/rxtl.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
