{
  "top": "formatter",
  "files": [
    "rtl/readout_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/merge.sv",
    "rtl/credit_control.sv",
    "rtl/header.sv",
    "rtl/pack.sv",
    "rtl/staging.sv",
    "rtl/stream_out.sv",
    "rtl/formatter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "readout_tb",
    "files": [
      "rtl/sram_256x128.sv",
      "rtl/desc_fetch.sv",
      "rtl/sort_window.sv",
      "rtl/read_planner.sv",
      "rtl/read_scheduler.sv",
      "rtl/return_buffer.sv",
      "rtl/slice_out.sv",
      "rtl/bank_slice.sv",
      "rtl/reset_pipe.sv",
      "rtl/skid_fifo.sv",
      "rtl/mem_ar_stage.sv",
      "rtl/mem_r_stage.sv",
      "rtl/dma_stage.sv",
      "rtl/reg_port_stage.sv",
      "rtl/spine_stage.sv",
      "rtl/formatter_stage.sv",
      "rtl/event_counter.sv",
      "rtl/byte_counter.sv",
      "rtl/reg_block.sv",
      "rtl/readout_ctrl.sv",
      "rtl/readout_top.sv",
      "tb/readout_tb_pkg.sv",
      "tb/mem_channel_model.sv",
      "tb/mem_port_checker.sv",
      "tb/dma_sink.sv",
      "tb/reg_master.sv",
      "tb/stream_scoreboard.sv",
      "tb/readout_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=large +seed=2",
      "+test=single +seed=3",
      "+test=drops +seed=4",
      "+test=malformed +seed=5",
      "+test=errors +seed=6",
      "+test=backpressure +seed=7",
      "+test=abort +seed=8",
      "+test=core_reset +seed=9",
      "+test=cfg_reset +seed=10",
      "+test=both_resets +seed=11",
      "+test=timestamps +seed=12"
    ],
    "instance": "dut.u_formatter"
  },
  "spec": "doc/specification.rst",
  "model": "model/readout_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/formatter/config.mk",
    "sdc": [
      "constraints/formatter.func.sdc"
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
