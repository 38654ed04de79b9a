rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/fifo_reg.sv
rtl/sram_bank.sv
rtl/sram_table.sv
rtl/sram_mask.sv
rtl/slice_in.sv
rtl/bin_walk.sv
rtl/bin_test.sv
rtl/hit_pack.sv
rtl/append_pipe.sv
rtl/list_write.sv
rtl/list_read.sv
rtl/table_clear.sv
rtl/bin_slice.sv
rtl/reset_sync.sv
rtl/prim_in.sv
rtl/range_calc.sv
rtl/bcast_pipe.sv
rtl/pass_ctrl.sv
rtl/req_in.sv
rtl/ret_merge.sv
rtl/ring_node.sv
rtl/cfg_cross.sv
rtl/stat_cross.sv
rtl/sensor_if.sv
rtl/drop_count.sv
rtl/binner.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
tests/unit/icg_cell.sv
tb/sensor_stim_pkg.sv
macros/droop_temp_sensor_model.sv
model/binner_model.sv
tb/binner_tb.sv
