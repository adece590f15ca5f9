{
  "top": "sumbing_tdq",
  "files": [
    "rtl/tdq_pkg.sv",
    "rtl/tdq_sync.sv",
    "rtl/tdq_clock_gate.sv",
    "rtl/tdq_macro_clock_gate.sv",
    "rtl/tdq_sram_256x64.sv",
    "rtl/tdq_sram_64x21.sv",
    "rtl/tdq_quantizer.sv",
    "rtl/tdq_write_queue.sv",
    "rtl/tdq_cmd_queue.sv",
    "rtl/tdq_bank_arbiter.sv",
    "rtl/tdq_credit_fifo.sv",
    "rtl/tdq_scale_store.sv",
    "rtl/tdq_store.sv",
    "rtl/tdq_fp8_product.sv",
    "rtl/tdq_fp32_adder.sv",
    "rtl/tdq_bf16_round.sv",
    "rtl/tdq_combine_buffer.sv",
    "rtl/tdq_combine.sv",
    "rtl/tdq_slice.sv",
    "rtl/tdq_reset_ctrl.sv",
    "rtl/tdq_cdc_handshake.sv",
    "rtl/tdq_ahb_regs.sv",
    "rtl/tdq_dispatch.sv",
    "rtl/tdq_exp_reduce.sv",
    "rtl/tdq_store_ctrl.sv",
    "rtl/tdq_token_queue.sv",
    "rtl/tdq_descriptor.sv",
    "rtl/tdq_output_stage.sv",
    "rtl/tdq_egress_out.sv",
    "rtl/tdq_combine_dist.sv",
    "rtl/sumbing_tdq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.2725,
      "target_ns": 2.2725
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
    "top": "tdq_tb",
    "files": [
      "tb/tdq_tb_formats.sv",
      "tb/tdq_tb_pkg.sv",
      "tb/tdq_dispatch_agent.sv",
      "tb/tdq_scheduler_model.sv",
      "tb/tdq_ni_model.sv",
      "tb/tdq_combine_agent.sv",
      "tb/tdq_ahb_master.sv",
      "tb/tdq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=combine",
      "+test=quant",
      "+test=stalls",
      "+test=store_full",
      "+test=eight_rank",
      "+test=resets",
      "+test=ahb",
      "+test=wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x21",
    "tdq_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
