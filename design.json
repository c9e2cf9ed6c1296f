{
  "top": "sparrow_rrs",
  "files": [
    "rtl/rrs_bank_table.v",
    "rtl/rrs_clock_gate.v",
    "rtl/rrs_copy_buf.v",
    "rtl/rrs_ent_bridge.v",
    "rtl/rrs_epoch.v",
    "rtl/rrs_hash.v",
    "rtl/rrs_hash_inv.v",
    "rtl/rrs_mbist.v",
    "rtl/rrs_partner.v",
    "rtl/rrs_reg_bridge.v",
    "rtl/rrs_regs.v",
    "rtl/rrs_req_in.v",
    "rtl/rrs_reset_sync.v",
    "rtl/rrs_rit.v",
    "rtl/rrs_sram_256x256.v",
    "rtl/rrs_sram_256x64.v",
    "rtl/rrs_swap_seq.v",
    "rtl/rrs_sync.v",
    "rtl/rrs_timing.v",
    "rtl/rrs_tracker.v",
    "rtl/rrs_unswap.v",
    "rtl/rrs_window.v",
    "rtl/sparrow_rrs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sparrow_rrs_tb",
    "files": [
      "tb/rrs_tb_pkg.sv",
      "tb/rrs_tb_scheduler.sv",
      "tb/rrs_tb_dram.sv",
      "tb/rrs_tb_monitor.sv",
      "tb/rrs_tb_entropy.sv",
      "tb/sparrow_rrs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=swap,claim_queue_slot",
      "+test=capacity",
      "+test=epoch,walker_moved_resident",
      "+test=regs,mbist,mbist_pin_reset",
      "+test=reset_core",
      "+test=reset_reg,resets_min",
      "+test=timing,slot1_earliest_issue,pre_closed_bank,closed_bank_row,ref_spacing",
      "+test=stall,reserved_code_hold,full_rate_depth",
      "+test=tracker_dropped_act,epoch_refs_zero,walker_urgent_first",
      "+test=reg_w1c_repeat,wr_lat_high"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrs_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BIST technique of digital circuits based on improved Tent chaotic sequence",
      "Research on deterministic BIST with low test cost"
    ]
  }
}
