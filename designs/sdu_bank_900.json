{
  "top": "sdu_bank",
  "files": [
    "build/grade_900/src/rtl/sdu_pkg.sv",
    "build/grade_900/src/rtl/sdu_bank.sv",
    "build/grade_900/src/rtl/sdu_bank_input.sv",
    "build/grade_900/src/rtl/sdu_bank_keep_flop.sv",
    "build/grade_900/src/rtl/sdu_bank_response.sv",
    "build/grade_900/src/rtl/sdu_check_enable.sv",
    "build/grade_900/src/rtl/sdu_clock_gate.sv",
    "build/grade_900/src/rtl/sdu_coalesce.sv",
    "build/grade_900/src/rtl/sdu_coalesce_merge.sv",
    "build/grade_900/src/rtl/sdu_coalesce_victim.sv",
    "build/grade_900/src/rtl/sdu_counter_ram.sv",
    "build/grade_900/src/rtl/sdu_ecc_decode.sv",
    "build/grade_900/src/rtl/sdu_ecc_encode.sv",
    "build/grade_900/src/rtl/sdu_fire_output.sv",
    "build/grade_900/src/rtl/sdu_skid.sv",
    "build/grade_900/src/rtl/sdu_sram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sdu_tb",
    "files": [
      "build/grade_900/src/rtl/sdu_apb.sv",
      "build/grade_900/src/rtl/sdu_apb_core.sv",
      "build/grade_900/src/rtl/sdu_apb_port.sv",
      "build/grade_900/src/rtl/sdu_crossbar.sv",
      "build/grade_900/src/rtl/sdu_descriptor_table.sv",
      "build/grade_900/src/rtl/sdu_dispatch.sv",
      "build/grade_900/src/rtl/sdu_fire_queue.sv",
      "build/grade_900/src/rtl/sdu_fire_queue_class.sv",
      "build/grade_900/src/rtl/sdu_fire_queue_log.sv",
      "build/grade_900/src/rtl/sdu_ingress.sv",
      "build/grade_900/src/rtl/sdu_reset.sv",
      "build/grade_900/src/rtl/sdu_round_robin.sv",
      "build/grade_900/src/rtl/sdu_sram_256x128.sv",
      "build/grade_900/src/rtl/sdu_sram_64x64.sv",
      "build/grade_900/src/rtl/sdu_sync.sv",
      "build/grade_900/src/rtl/sdu_top.sv",
      "build/grade_900/src/tb/sdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade_900/verify/cases/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +case=build/grade_900/verify/cases/tests/cases/workload.txt",
      "+test=latency +case=build/grade_900/verify/cases/tests/cases/latency.txt",
      "+test=random +seed=1 +case=build/grade_900/verify/cases/tests/cases/random_1.txt",
      "+test=random +seed=2 +case=build/grade_900/verify/cases/tests/cases/random_2.txt",
      "+test=counters +case=build/grade_900/verify/cases/tests/cases/counters.txt",
      "+test=ecc +case=build/grade_900/verify/cases/tests/cases/ecc.txt",
      "+test=backpressure +case=build/grade_900/verify/cases/tests/cases/backpressure.txt",
      "+test=reset_traffic +case=build/grade_900/verify/cases/tests/cases/reset_traffic.txt",
      "+test=reset_sweep +case=build/grade_900/verify/cases/tests/cases/reset_sweep.txt",
      "+test=murphi +case=build/grade_900/verify/cases/tests/cases/murphi.txt",
      "+test=refire_order +case=build/grade_900/verify/cases/tests/cases/refire_order.txt",
      "+test=overcount +case=build/grade_900/verify/cases/tests/cases/overcount.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_900/src/model/sdu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdu_bank_900/config.mk",
    "sdc": [
      "constraints/sdu_bank_900.sdc"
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
