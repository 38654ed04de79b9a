{
  "top": "binner",
  "files": [
    "build/grade_1200/build/eco/reset_crossings/src/rtl/clock_gate.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/sync_bit.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/fifo_reg.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/sram_bank.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/sram_table.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/sram_mask.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/slice_in.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/bin_walk.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/bin_test.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/hit_pack.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/append_pipe.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/list_write.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/list_read.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/table_clear.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/bin_slice.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/reset_sync.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/prim_in.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/range_calc.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/bcast_pipe.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/pass_ctrl.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/req_in.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/ret_merge.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/ring_node.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/cfg_cross.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/stat_cross.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/sensor_if.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/drop_count.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/droop_temp_sensor.sv",
    "build/grade_1200/build/eco/reset_crossings/src/rtl/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "binner_tb",
    "files": [
      "build/grade_1200/build/eco/reset_crossings/src/tb/sensor_stim_pkg.sv",
      "build/grade_1200/build/eco/reset_crossings/src/model/binner_model.sv",
      "build/grade_1200/build/eco/reset_crossings/src/tb/binner_tb.sv"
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
  "model": "build/grade_1200/build/eco/reset_crossings/src/model/binner_model.sv",
  "macros": [
    "bin_slice",
    "droop_temp_sensor",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/grade_1200/flow/binner/config.mk",
    "sdc": [
      "constraints/grade_1200/binner_func.sdc"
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
