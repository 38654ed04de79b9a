{
  "top": "bin_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/fifo_reg.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_table.sv",
    "rtl/sram_mask.sv",
    "rtl/slice_in.sv",
    "rtl/bin_walk.sv",
    "rtl/bin_test.sv",
    "rtl/hit_pack.sv",
    "rtl/append_pipe.sv",
    "rtl/list_write.sv",
    "rtl/list_read.sv",
    "rtl/table_clear.sv",
    "rtl/bin_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "binner_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/prim_in.sv",
      "rtl/range_calc.sv",
      "rtl/bcast_pipe.sv",
      "rtl/pass_ctrl.sv",
      "rtl/req_in.sv",
      "rtl/ret_merge.sv",
      "rtl/ring_node.sv",
      "rtl/cfg_cross.sv",
      "rtl/stat_cross.sv",
      "build/grade_1200/rtl/sensor_if.sv",
      "rtl/drop_count.sv",
      "rtl/binner.sv",
      "build/grade_1200/tb/sensor_stim_pkg.sv",
      "macros/droop_temp_sensor_model.sv",
      "build/grade_1200/model/binner_model.sv",
      "build/grade_1200/tb/binner_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=return_stall",
      "+test=ready_interleave",
      "+test=end_then_request",
      "+test=begin_in_flight",
      "+test=config",
      "+test=overflow",
      "+test=strips",
      "+test=ring",
      "+test=sensor",
      "+test=reset_alone +verilator+rand+reset+2",
      "+test=reset_cross +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_1200/model/binner_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/grade_1200/flow/bin_slice/config.mk",
    "sdc": [
      "constraints/grade_1200/bin_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
