{
  "top": "l2_top",
  "files": [
    "rtl/l2_pkg.sv",
    "rtl/lib/l2_clock_gate.sv",
    "rtl/lib/l2_reset_sync.sv",
    "rtl/lib/l2_sram_data.sv",
    "rtl/lib/l2_sram_parity.sv",
    "rtl/lib/l2_sram_tag.sv",
    "rtl/lib/l2_sync.sv",
    "rtl/slice/l2_check.sv",
    "rtl/slice/l2_issue.sv",
    "rtl/slice/l2_lookup.sv",
    "rtl/slice/l2_miss_unit.sv",
    "rtl/slice/l2_plru.sv",
    "rtl/slice/l2_repair_queue.sv",
    "rtl/slice/l2_request_queue.sv",
    "rtl/slice/l2_reset_walk.sv",
    "rtl/slice/l2_shift_queue.sv",
    "rtl/slice/l2_store_buffer.sv",
    "rtl/l2_slice.sv",
    "rtl/top/l2_apb_port.sv",
    "rtl/top/l2_column.sv",
    "rtl/top/l2_core_registers.sv",
    "rtl/top/l2_error_log.sv",
    "rtl/top/l2_fill_router.sv",
    "rtl/top/l2_memory_channel.sv",
    "rtl/top/l2_merge_skid.sv",
    "rtl/top/l2_request_arbiter.sv",
    "rtl/top/l2_request_buffer.sv",
    "rtl/top/l2_request_port.sv",
    "rtl/top/l2_reset_control.sv",
    "rtl/top/l2_response_port.sv",
    "rtl/top/l2_response_queue.sv",
    "rtl/l2_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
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
    "top": "l2_tb",
    "files": [
      "tb/l2_tb_pkg.sv",
      "tb/l2_tb_apb.sv",
      "tb/l2_tb_memory.sv",
      "tb/l2_tb_monitor.sv",
      "tb/l2_tb_coverage.sv",
      "tb/l2_tb_crossbar.sv",
      "tb/l2_tb_hazards.sv",
      "tb/l2_tb_requester.sv",
      "tb/l2_tb_review.sv",
      "tb/l2_tb_tests.sv",
      "tb/l2_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=power_up_parity,latency +seed=12 +sram_random",
      "+test=victim_store,evict_order,misses +seed=2",
      "+test=partial,drain_merge +seed=3",
      "+test=meet,repair_depth,port_order_random +seed=4",
      "+test=errors,log_order +seed=5",
      "+test=tag_error,two_way_errors,drain_copies +seed=6",
      "+test=core_reset,replacement,row_image +seed=7",
      "+test=apb_reset,clear_report,clear_lost +seed=8",
      "+test=repair_six +seed=9",
      "+test=apb,repair_burst +seed=10",
      "+test=random,crossbar,port_order +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/l2_model.py",
  "macros": [
    "l2_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/l2_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The PA-8500 processor paper, sections 2.2 and 2.5"
    ]
  }
}
