{
  "top": "binner",
  "files": [
    "build/eco/alarm_hold/src/rtl/clock_gate.sv",
    "build/eco/alarm_hold/src/rtl/sync_bit.sv",
    "build/eco/alarm_hold/src/rtl/fifo_reg.sv",
    "build/eco/alarm_hold/src/rtl/sram_bank.sv",
    "build/eco/alarm_hold/src/rtl/sram_table.sv",
    "build/eco/alarm_hold/src/rtl/sram_mask.sv",
    "build/eco/alarm_hold/src/rtl/slice_in.sv",
    "build/eco/alarm_hold/src/rtl/bin_walk.sv",
    "build/eco/alarm_hold/src/rtl/bin_test.sv",
    "build/eco/alarm_hold/src/rtl/hit_pack.sv",
    "build/eco/alarm_hold/src/rtl/append_pipe.sv",
    "build/eco/alarm_hold/src/rtl/list_write.sv",
    "build/eco/alarm_hold/src/rtl/list_read.sv",
    "build/eco/alarm_hold/src/rtl/table_clear.sv",
    "build/eco/alarm_hold/src/rtl/bin_slice.sv",
    "build/eco/alarm_hold/src/rtl/reset_sync.sv",
    "build/eco/alarm_hold/src/rtl/prim_in.sv",
    "build/eco/alarm_hold/src/rtl/range_calc.sv",
    "build/eco/alarm_hold/src/rtl/bcast_pipe.sv",
    "build/eco/alarm_hold/src/rtl/pass_ctrl.sv",
    "build/eco/alarm_hold/src/rtl/req_in.sv",
    "build/eco/alarm_hold/src/rtl/ret_merge.sv",
    "build/eco/alarm_hold/src/rtl/ring_node.sv",
    "build/eco/alarm_hold/src/rtl/cfg_cross.sv",
    "build/eco/alarm_hold/src/rtl/stat_cross.sv",
    "build/eco/alarm_hold/src/rtl/sensor_if.sv",
    "build/eco/alarm_hold/src/rtl/drop_count.sv",
    "build/eco/alarm_hold/src/rtl/droop_temp_sensor.sv",
    "build/eco/alarm_hold/src/rtl/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/alarm_hold/src/tb/sensor_stim_pkg.sv",
      "build/eco/alarm_hold/src/model/binner_model.sv",
      "build/eco/alarm_hold/src/tb/binner_tb.sv"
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
  "model": "build/eco/alarm_hold/src/model/binner_model.sv",
  "macros": [
    "bin_slice",
    "droop_temp_sensor",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/binner/config.mk",
    "sdc": [
      "constraints/binner_func.sdc"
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
