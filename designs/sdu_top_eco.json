{
  "top": "sdu_top",
  "files": [
    "build/eco/src/rtl/sdu_pkg.sv",
    "build/eco/src/rtl/sdu_apb.sv",
    "build/eco/src/rtl/sdu_apb_core.sv",
    "build/eco/src/rtl/sdu_apb_port.sv",
    "build/eco/src/rtl/sdu_bank.sv",
    "build/eco/src/rtl/sdu_bank_input.sv",
    "build/eco/src/rtl/sdu_bank_keep_flop.sv",
    "build/eco/src/rtl/sdu_bank_response.sv",
    "build/eco/src/rtl/sdu_check_enable.sv",
    "build/eco/src/rtl/sdu_clock_gate.sv",
    "build/eco/src/rtl/sdu_coalesce.sv",
    "build/eco/src/rtl/sdu_coalesce_merge.sv",
    "build/eco/src/rtl/sdu_coalesce_victim.sv",
    "build/eco/src/rtl/sdu_counter_ram.sv",
    "build/eco/src/rtl/sdu_crossbar.sv",
    "build/eco/src/rtl/sdu_descriptor_table.sv",
    "build/eco/src/rtl/sdu_dispatch.sv",
    "build/eco/src/rtl/sdu_ecc_decode.sv",
    "build/eco/src/rtl/sdu_ecc_encode.sv",
    "build/eco/src/rtl/sdu_fire_output.sv",
    "build/eco/src/rtl/sdu_fire_queue.sv",
    "build/eco/src/rtl/sdu_fire_queue_class.sv",
    "build/eco/src/rtl/sdu_fire_queue_log.sv",
    "build/eco/src/rtl/sdu_ingress.sv",
    "build/eco/src/rtl/sdu_repeater.sv",
    "build/eco/src/rtl/sdu_reset.sv",
    "build/eco/src/rtl/sdu_round_robin.sv",
    "build/eco/src/rtl/sdu_skid.sv",
    "build/eco/src/rtl/sdu_sram_128x64.sv",
    "build/eco/src/rtl/sdu_sram_256x128.sv",
    "build/eco/src/rtl/sdu_sram_64x64.sv",
    "build/eco/src/rtl/sdu_sync.sv",
    "build/eco/src/rtl/sdu_top.sv"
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
      "build/eco/src/tb/sdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_verify/cases/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=build/eco_verify/cases/tests/cases/workload.txt",
      "+test=latency +case=build/eco_verify/cases/tests/cases/latency.txt",
      "+test=random +seed=1 +case=build/eco_verify/cases/tests/cases/random_1.txt",
      "+test=random +seed=2 +case=build/eco_verify/cases/tests/cases/random_2.txt",
      "+test=counters +case=build/eco_verify/cases/tests/cases/counters.txt",
      "+test=ecc +case=build/eco_verify/cases/tests/cases/ecc.txt",
      "+test=backpressure +case=build/eco_verify/cases/tests/cases/backpressure.txt",
      "+test=reset_traffic +case=build/eco_verify/cases/tests/cases/reset_traffic.txt",
      "+test=reset_sweep +case=build/eco_verify/cases/tests/cases/reset_sweep.txt",
      "+test=murphi +case=build/eco_verify/cases/tests/cases/murphi.txt",
      "+test=refire_order +case=build/eco_verify/cases/tests/cases/refire_order.txt",
      "+test=overcount +case=build/eco_verify/cases/tests/cases/overcount.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/sdu_model.py",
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
