{
  "top": "grk_top",
  "files": [
    "rtl/grk_pkg.sv",
    "rtl/grk_coeff_pkg.sv",
    "rtl/grk_apb_regs.sv",
    "rtl/grk_bank.sv",
    "rtl/grk_clock_gate.sv",
    "rtl/grk_cmd_cdc.sv",
    "rtl/grk_command.sv",
    "rtl/grk_control.sv",
    "rtl/grk_delta.sv",
    "rtl/grk_func_exp.sv",
    "rtl/grk_func_interp.sv",
    "rtl/grk_func_log.sv",
    "rtl/grk_func_log2e.sv",
    "rtl/grk_func_normalize.sv",
    "rtl/grk_func_pipe.sv",
    "rtl/grk_func_recip.sv",
    "rtl/grk_func_round.sv",
    "rtl/grk_gray_sync.sv",
    "rtl/grk_mul.sv",
    "rtl/grk_poly_eval.sv",
    "rtl/grk_refresh_queue.sv",
    "rtl/grk_reset_sync.sv",
    "rtl/grk_sequencer.sv",
    "rtl/grk_sram_prior.sv",
    "rtl/grk_sram_record.sv",
    "rtl/grk_stream.sv",
    "rtl/grk_sync.sv",
    "rtl/grk_tick_in.sv",
    "rtl/grk_tile.sv",
    "rtl/grk_tile_mul.sv",
    "rtl/grk_tile_normal_index.sv",
    "rtl/grk_top.sv",
    "rtl/grk_top_issue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "grk_tb",
    "files": [
      "tb/grk_tb_pkg.sv",
      "tb/grk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_command",
      "+test=table",
      "+test=saturation",
      "+test=contract",
      "+test=races",
      "+test=spot_refresh",
      "+test=clear_ticks",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/grk_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "grk_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grk_top/config.mk",
    "sdc": [
      "constraints/grk_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
