{
  "top": "sdu_top",
  "files": [
    "rtl/sdu_pkg.sv",
    "rtl/sdu_apb.sv",
    "rtl/sdu_apb_core.sv",
    "rtl/sdu_apb_port.sv",
    "rtl/sdu_bank.sv",
    "rtl/sdu_bank_input.sv",
    "rtl/sdu_bank_keep_flop.sv",
    "rtl/sdu_bank_response.sv",
    "rtl/sdu_check_enable.sv",
    "rtl/sdu_clock_gate.sv",
    "rtl/sdu_coalesce.sv",
    "rtl/sdu_coalesce_merge.sv",
    "rtl/sdu_coalesce_victim.sv",
    "rtl/sdu_counter_ram.sv",
    "rtl/sdu_crossbar.sv",
    "rtl/sdu_descriptor_table.sv",
    "rtl/sdu_dispatch.sv",
    "rtl/sdu_ecc_decode.sv",
    "rtl/sdu_ecc_encode.sv",
    "rtl/sdu_fire_output.sv",
    "rtl/sdu_fire_queue.sv",
    "rtl/sdu_fire_queue_class.sv",
    "rtl/sdu_fire_queue_log.sv",
    "rtl/sdu_ingress.sv",
    "rtl/sdu_repeater.sv",
    "rtl/sdu_reset.sv",
    "rtl/sdu_round_robin.sv",
    "rtl/sdu_skid.sv",
    "rtl/sdu_sram_128x64.sv",
    "rtl/sdu_sram_256x128.sv",
    "rtl/sdu_sram_64x64.sv",
    "rtl/sdu_sync.sv",
    "rtl/sdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "sdu_tb",
    "files": [
      "tb/sdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counters",
      "+test=ecc",
      "+test=backpressure",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=murphi",
      "+test=refire_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdu_model.py",
  "macros": [
    "sdu_bank",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdu_top/config.mk",
    "sdc": [
      "constraints/sdu_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
