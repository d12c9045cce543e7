{
  "top": "trg",
  "files": [
    "rtl/trg_clock_buffer.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_core_regs.sv",
    "rtl/trg_former.sv",
    "rtl/trg_servo.sv",
    "rtl/trg_edge_encoder.sv",
    "rtl/trg_hist_queue.sv",
    "rtl/trg_hist_ram.sv",
    "rtl/trg_hist_bank.sv",
    "rtl/trg_patch_sum.sv",
    "rtl/trg_rate_counter.sv",
    "rtl/trg_row_sum.sv",
    "rtl/trg_slice.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_apb_slave.sv",
    "rtl/trg_bridge_core.sv",
    "rtl/trg_clock_cell_nand.sv",
    "rtl/trg_clock_cell_merge.sv",
    "rtl/trg_clock_cell_mux.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_clock_mux.sv",
    "rtl/trg_drain_control.sv",
    "rtl/trg_system.sv",
    "rtl/trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bp",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_loc",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "port": "core_rst_n",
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
    "top": "trg_tb",
    "files": [
      "tb/trg_tb_pkg.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trigger_directed.cfg",
      "tests/cases/trigger_directed.expect",
      "tests/cases/trigger_directed.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=trigger",
      "+test=backpressure",
      "+test=hist_hazard",
      "+test=hist_read",
      "+test=servo",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=clock",
      "+test=clock_nobp"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hist_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
