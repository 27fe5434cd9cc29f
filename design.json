{
  "top": "ffd_top",
  "files": [
    "rtl/ffd_pkg.sv",
    "rtl/front/ffd_front_pkg.sv",
    "rtl/lib/ffd_clock_gate.sv",
    "rtl/lib/ffd_sync.sv",
    "rtl/lib/ffd_sync_clear.sv",
    "rtl/lib/ffd_reset_sync.sv",
    "rtl/lib/ffd_reset_stretch.sv",
    "rtl/mem/ffd_mem_rf128x64.sv",
    "rtl/mem/ffd_mem_rf64x64.sv",
    "rtl/mem/ffd_mem_ram256x128.sv",
    "rtl/apb/ffd_apb_slave.sv",
    "rtl/apb/ffd_regfile.sv",
    "rtl/front/ffd_front_input.sv",
    "rtl/front/ffd_front_locator.sv",
    "rtl/front/ffd_front_queue.sv",
    "rtl/front/ffd_front_map_clear.sv",
    "rtl/front/ffd_front_header.sv",
    "rtl/front/ffd_front_desc.sv",
    "rtl/front/ffd_front_issue.sv",
    "rtl/front/ffd_front.sv",
    "rtl/back/ffd_back_empty_flags.sv",
    "rtl/back/ffd_back_dict.sv",
    "rtl/back/ffd_back_extract.sv",
    "rtl/back/ffd_back_pack.sv",
    "rtl/back/ffd_back_adder.sv",
    "rtl/back/ffd_back_operator.sv",
    "rtl/back/ffd_back_lane.sv",
    "rtl/back/ffd_back_format.sv",
    "rtl/back/ffd_back.sv",
    "rtl/ffd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_apb", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ffd_tb",
    "files": ["tb/ffd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fields",
      "+test=header",
      "+test=operators",
      "+test=strings",
      "+test=banks",
      "+test=errors",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ffd_model/decoder.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/ffd_func.sdc"]},
  "goal": {"figure": "bench_fields_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
