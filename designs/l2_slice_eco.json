{
  "top": "l2_slice",
  "files": [
    "build/eco/rtl/l2_pkg.sv",
    "build/eco/rtl/lib/l2_clock_gate.sv",
    "build/eco/rtl/lib/l2_reset_sync.sv",
    "build/eco/rtl/lib/l2_sram_data.sv",
    "build/eco/rtl/lib/l2_sram_parity.sv",
    "build/eco/rtl/lib/l2_sram_tag.sv",
    "build/eco/rtl/lib/l2_sync.sv",
    "build/eco/rtl/slice/l2_check.sv",
    "build/eco/rtl/slice/l2_issue.sv",
    "build/eco/rtl/slice/l2_lookup.sv",
    "build/eco/rtl/slice/l2_miss_unit.sv",
    "build/eco/rtl/slice/l2_plru.sv",
    "build/eco/rtl/slice/l2_repair_queue.sv",
    "build/eco/rtl/slice/l2_request_queue.sv",
    "build/eco/rtl/slice/l2_reset_walk.sv",
    "build/eco/rtl/slice/l2_shift_queue.sv",
    "build/eco/rtl/slice/l2_store_buffer.sv",
    "build/eco/rtl/l2_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2_tb",
    "files": [
      "build/eco/rtl/top/l2_apb_port.sv",
      "build/eco/rtl/top/l2_column.sv",
      "build/eco/rtl/top/l2_core_registers.sv",
      "build/eco/rtl/top/l2_error_log.sv",
      "build/eco/rtl/top/l2_fill_router.sv",
      "build/eco/rtl/top/l2_memory_channel.sv",
      "build/eco/rtl/top/l2_merge_skid.sv",
      "build/eco/rtl/top/l2_request_arbiter.sv",
      "build/eco/rtl/top/l2_request_buffer.sv",
      "build/eco/rtl/top/l2_request_port.sv",
      "build/eco/rtl/top/l2_reset_control.sv",
      "build/eco/rtl/top/l2_response_port.sv",
      "build/eco/rtl/top/l2_response_queue.sv",
      "build/eco/rtl/l2_top.sv",
      "build/eco/tb/l2_tb_pkg.sv",
      "build/eco/tb/l2_tb_apb.sv",
      "build/eco/tb/l2_tb_memory.sv",
      "build/eco/tb/l2_tb_monitor.sv",
      "build/eco/tb/l2_tb_coverage.sv",
      "build/eco/tb/l2_tb_crossbar.sv",
      "build/eco/tb/l2_tb_hazards.sv",
      "build/eco/tb/l2_tb_requester.sv",
      "build/eco/tb/l2_tb_review.sv",
      "build/eco/tb/l2_tb_tests.sv",
      "build/eco/tb/l2_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=power_up_parity,latency +seed=12 +sram_random",
      "+test=victim_store,evict_order,misses +seed=2",
      "+test=partial,drain_merge +seed=3",
      "+test=meet,repair_depth,repair_ahead,port_order_random +seed=4",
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
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/l2_slice.func.sdc"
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
