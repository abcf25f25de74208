{
  "top": "wce_top",
  "files": [
    "rtl/wce_sync.v",
    "rtl/wce_clock_mux.v",
    "rtl/wce_clock_gate.v",
    "rtl/wce_root_clock.v",
    "rtl/wce_reset_sync.v",
    "rtl/wce_table_ram.v",
    "rtl/wce_log_ram.v",
    "rtl/wce_table.v",
    "rtl/wce_pin_sched.v",
    "rtl/wce_pin_cmp.v",
    "rtl/wce_pin.v",
    "rtl/wce_pg_seq.v",
    "rtl/wce_fail_gather.v",
    "rtl/wce_pgroup.v",
    "rtl/wce_clkgen.v",
    "rtl/wce_rstgen.v",
    "rtl/wce_rx.v",
    "rtl/wce_vecreg.v",
    "rtl/wce_dist_bank.v",
    "rtl/wce_collect.v",
    "rtl/wce_faillog.v",
    "rtl/wce_apb.v",
    "rtl/wce_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wce_tb",
    "files": [
      "tb/wce_model.sv",
      "tb/wce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=engine_reset",
      "+test=apb_reset",
      "+test=table_access",
      "+test=underrun",
      "+test=log",
      "+test=compare",
      "+test=framing",
      "+test=config",
      "+test=sequencer_hold",
      "+test=random +seed=1",
      "+test=fail_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wce_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "wce_pgroup"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wce_top.cfg.tcl",
    "sdc": [
      "constraints/wce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
