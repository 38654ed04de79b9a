# binner_1200: the top of the 1.2 GHz speed grade, with eight bin_slice_1200 partitions and the sensor, on the same outline as binner
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.4              # the top's share of the 2% per rail; each slice holds 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.droop_temp_sensor = 1.4     # 2 mA at the typical 0.7 V

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the 1.1 GHz delays at the same share of the shorter cycle, rounded up to the ps

[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["sens_*"]
modes = ["func"]
output_ns = [0.0, 0.459]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_prims_per_kcycle"    # one descriptor a cycle in the workload run, after the clear
min = 1000

[[goal]]
figure = "bench_first_word_cycles"   # longest uncontended bin request to first list word
max = 10

[[goal]]
figure = "bench_alarm_cycles"        # sensor alarm pin to the sens_alarm port
max = 3

[[goal]]
figure = "die_area_um2"              # the same outline as the 1.1 GHz top
max = 119000
