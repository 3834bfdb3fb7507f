{
  "top": "fte_slice",
  "files": [
    "rtl/fte_pkg.sv",
    "rtl/fte_clock_gate.sv",
    "rtl/fte_sram_1p_256x64.sv",
    "rtl/fte_sram_1p_256x32.sv",
    "rtl/fte_sram_2p_128x64.sv",
    "rtl/fte_slice_feedthrough.sv",
    "rtl/fte_slice_input.sv",
    "rtl/fte_slice_insert.sv",
    "rtl/fte_slice_list.sv",
    "rtl/fte_slice_output.sv",
    "rtl/fte_slice_wheel.sv",
    "rtl/fte_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fte_tb",
    "files": [
      "rtl/fte_sync.sv",
      "rtl/fte_reset_sync.sv",
      "rtl/fte_clock_mux.sv",
      "rtl/fte_top_replica.sv",
      "rtl/fte_top_late_select.sv",
      "rtl/fte_top_round_robin.sv",
      "rtl/fte_top_credit_fifo.sv",
      "rtl/fte_top_notice_fifo.sv",
      "rtl/fte_top_output_queue.sv",
      "rtl/fte_top_counter.sv",
      "rtl/fte_top_dispatcher.sv",
      "rtl/fte_top_dispatch_station.sv",
      "rtl/fte_top_return_station.sv",
      "rtl/fte_top_result_merger.sv",
      "rtl/fte_top_evict_merger.sv",
      "rtl/fte_top_icmp_merger.sv",
      "rtl/fte_top_tick.sv",
      "rtl/fte_top_registers.sv",
      "rtl/fte_top_cfg_port.sv",
      "rtl/fte_top_reset_tree.sv",
      "rtl/fte_top.sv",
      "tb/fte_tb_pkg.sv",
      "tb/fte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=wheel",
      "+test=limits",
      "+test=second_review",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_transfer",
      "+test=reset_random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fte_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fte_slice/setup.tcl",
    "sdc": [
      "constraints/fte_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_insert_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
