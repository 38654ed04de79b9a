include = "signoff/binner_1200.limits.toml"
design = "designs/binner_1200_reset_crossings.json"

# the reset crossings ECO on the 1.2 GHz grade's routed top, in the grade's
# copy of the checkout, on the grade's routed slice
[vars]
slice_views = "build/grade_1200/build/binner/routed"

[files]
synth = "build/grade_1200/build/eco/reset_crossings/synth/binner.v"
def = "build/grade_1200/build/eco/reset_crossings/final/binner.def"
gds = "build/grade_1200/build/eco/reset_crossings/final/binner.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/binner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner_shift.sdc"]

# scan ports are timed in the functional mode too, at the slices' port budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[macro]]
name = "bin_slice"
lef = "$slice_views/bin_slice.lef"
gds = "build/grade_1200/build/binner/routed/bin_slice.gds"
report = "build/grade_1200/build/signoff/bin_slice_full/report.json"
lib = { slow = "$slice_views/bin_slice_slow.lib", typical = "$slice_views/bin_slice_typical.lib", fast = "$slice_views/bin_slice_fast.lib" }

[[macro]]
name = "droop_temp_sensor"
lef = "macros/droop_temp_sensor.lef"
lib = { slow = "macros/droop_temp_sensor_SS.lib", typical = "macros/droop_temp_sensor_TT.lib", fast = "macros/droop_temp_sensor_FF.lib" }
model = ["macros/droop_temp_sensor_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# crossings between clk and ring_clk, and the asynchronous resets
# (Register ring and crossings in the specification)

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.acknowledge", "u_cfg_cross.request", "u_cfg_cross.want", "u_stat_cross.acknowledge", "u_stat_cross.request", "u_ring_reset_sync.rst"]
reason = "request, acknowledge and want toggles of the configuration and status handshakes, and the ring domain's synchronized reset, which both crossings' clk sides take, each into a sync_bit of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.hold", "u_stat_cross.hold"]
reason = "holding registers, loaded only with a request toggle and taken on the other side only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage_1"]
reason = "asynchronous at the pin and synchronized in the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage_1"]
reason = "asynchronous at the pin and synchronized in the ring_clk domain"

[[allow]]
what = "unread_input"
names = ["prim_data[114]", "prim_data[115]", "prim_data[116]", "prim_data[117]", "prim_data[118]", "prim_data[119]", "prim_data[120]", "prim_data[121]", "prim_data[122]", "prim_data[123]", "prim_data[124]", "prim_data[125]", "prim_data[126]", "prim_data[127]"]
reason = "descriptor bits [127:114] are reserved and ignored (Descriptor in the interface chapter)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and its two chains stitched after placement; after the tree each slice chain's scan output passes a segment of the top's flops before its port"

# feed points: the chip's bumps on every second M9 strap of each rail, in six
# rows 43.2 um apart, as the integration notes give them
[power]
sources.VDD = [
  ["M9", 8.68, 14.98], ["M9", 51.88, 14.98], ["M9", 95.08, 14.98], ["M9", 138.28, 14.98], ["M9", 181.48, 14.98], ["M9", 224.68, 14.98], ["M9", 267.88, 14.98], ["M9", 311.08, 14.98], ["M9", 354.28, 14.98], ["M9", 397.48, 14.98], ["M9", 440.68, 14.98],
  ["M9", 8.68, 58.18], ["M9", 51.88, 58.18], ["M9", 95.08, 58.18], ["M9", 138.28, 58.18], ["M9", 181.48, 58.18], ["M9", 224.68, 58.18], ["M9", 267.88, 58.18], ["M9", 311.08, 58.18], ["M9", 354.28, 58.18], ["M9", 397.48, 58.18], ["M9", 440.68, 58.18],
  ["M9", 8.68, 101.38], ["M9", 51.88, 101.38], ["M9", 95.08, 101.38], ["M9", 138.28, 101.38], ["M9", 181.48, 101.38], ["M9", 224.68, 101.38], ["M9", 267.88, 101.38], ["M9", 311.08, 101.38], ["M9", 354.28, 101.38], ["M9", 397.48, 101.38], ["M9", 440.68, 101.38],
  ["M9", 8.68, 144.58], ["M9", 51.88, 144.58], ["M9", 95.08, 144.58], ["M9", 138.28, 144.58], ["M9", 181.48, 144.58], ["M9", 224.68, 144.58], ["M9", 267.88, 144.58], ["M9", 311.08, 144.58], ["M9", 354.28, 144.58], ["M9", 397.48, 144.58], ["M9", 440.68, 144.58],
  ["M9", 8.68, 187.78], ["M9", 51.88, 187.78], ["M9", 95.08, 187.78], ["M9", 138.28, 187.78], ["M9", 181.48, 187.78], ["M9", 224.68, 187.78], ["M9", 267.88, 187.78], ["M9", 311.08, 187.78], ["M9", 354.28, 187.78], ["M9", 397.48, 187.78], ["M9", 440.68, 187.78],
  ["M9", 8.68, 230.98], ["M9", 51.88, 230.98], ["M9", 95.08, 230.98], ["M9", 138.28, 230.98], ["M9", 181.48, 230.98], ["M9", 224.68, 230.98], ["M9", 267.88, 230.98], ["M9", 311.08, 230.98], ["M9", 354.28, 230.98], ["M9", 397.48, 230.98], ["M9", 440.68, 230.98],
]
sources.VSS = [
  ["M9", 26.68, 14.98], ["M9", 69.88, 14.98], ["M9", 113.08, 14.98], ["M9", 156.28, 14.98], ["M9", 199.48, 14.98], ["M9", 242.68, 14.98], ["M9", 285.88, 14.98], ["M9", 329.08, 14.98], ["M9", 372.28, 14.98], ["M9", 415.48, 14.98], ["M9", 458.68, 14.98],
  ["M9", 26.68, 58.18], ["M9", 69.88, 58.18], ["M9", 113.08, 58.18], ["M9", 156.28, 58.18], ["M9", 199.48, 58.18], ["M9", 242.68, 58.18], ["M9", 285.88, 58.18], ["M9", 329.08, 58.18], ["M9", 372.28, 58.18], ["M9", 415.48, 58.18], ["M9", 458.68, 58.18],
  ["M9", 26.68, 101.38], ["M9", 69.88, 101.38], ["M9", 113.08, 101.38], ["M9", 156.28, 101.38], ["M9", 199.48, 101.38], ["M9", 242.68, 101.38], ["M9", 285.88, 101.38], ["M9", 329.08, 101.38], ["M9", 372.28, 101.38], ["M9", 415.48, 101.38], ["M9", 458.68, 101.38],
  ["M9", 26.68, 144.58], ["M9", 69.88, 144.58], ["M9", 113.08, 144.58], ["M9", 156.28, 144.58], ["M9", 199.48, 144.58], ["M9", 242.68, 144.58], ["M9", 285.88, 144.58], ["M9", 329.08, 144.58], ["M9", 372.28, 144.58], ["M9", 415.48, 144.58], ["M9", 458.68, 144.58],
  ["M9", 26.68, 187.78], ["M9", 69.88, 187.78], ["M9", 113.08, 187.78], ["M9", 156.28, 187.78], ["M9", 199.48, 187.78], ["M9", 242.68, 187.78], ["M9", 285.88, 187.78], ["M9", 329.08, 187.78], ["M9", 372.28, 187.78], ["M9", 415.48, 187.78], ["M9", 458.68, 187.78],
  ["M9", 26.68, 230.98], ["M9", 69.88, 230.98], ["M9", 113.08, 230.98], ["M9", 156.28, 230.98], ["M9", 199.48, 230.98], ["M9", 242.68, 230.98], ["M9", 285.88, 230.98], ["M9", 329.08, 230.98], ["M9", 372.28, 230.98], ["M9", 415.48, 230.98], ["M9", 458.68, 230.98],
]

# the floorplan comparison with the sensor one site east in the ECO's routed
# DEF, which it must refuse
[[fault]]
name = "sensor_moved"
build = "make same-floorplan-fault-1200 SAME_FLOORPLAN_FAULT_SOURCE=build/grade_1200/build/eco/reset_crossings/final/binner.def SAME_FLOORPLAN_FAULT=build/grade_1200/build/eco/reset_crossings/final/binner.def"
command = "make same-floorplan-1200 SAME_FLOORPLAN_TOP_DEF=build/grade_1200/build/eco/reset_crossings/final/binner.def"
says = "differs: macro u_sensor"
needs = ["build/grade_1200/build/eco/reset_crossings/final/binner.def", "build/binner/final/binner.def", "build/grade_1200/build/bin_slice/final/bin_slice.def", "build/bin_slice/final/bin_slice.def"]

# the grade's routed top is frozen but for the new logic; its footprint stays
# release 1.5's, which make same-floorplan-1200 compares
[frozen]
start = "build/grade_1200/build/binner/final/binner.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_cfg_cross.u_ring_reset_sync*",
  "u_stat_cross.u_ring_reset_sync*",
  "u_stat_cross.request*",
  "u_stat_cross.quiet_count*",
  "u_stat_cross.alarm_sticky*",
  "load_slew7563", "load_slew7564", "load_slew7799", "load_slew7978", "load_slew7979", "load_slew8015",
  "load_slew8016", "load_slew8017", "rebuffer2106", "rebuffer2110", "_08219_", "_08220_",
  "_08222_", "_08223_", "_08224_", "_08225_", "_08227_", "_08230_",
  "_08232_", "_08233_", "_08235_", "_08237_", "_08268_", "_08603_",
  "_08604_", "_08605_", "_08606_", "_08607_", "_08608_", "_08609_",
  "_08610_", "_08611_", "_08612_", "_08614_", "_08615_", "_08617_",
  "_08619_", "_08621_", "_08623_", "_08625_", "_08627_", "_08629_",
  "_08631_", "_08633_", "_08635_", "_08637_", "_08639_", "_08641_",
  "_08643_", "_08645_", "_08647_", "_08649_", "_08651_", "_08653_",
  "_08655_", "_08657_", "_08659_", "_08661_", "_08663_", "_08665_",
  "_08666_", "_08667_", "_08668_", "_08669_", "_08670_", "_08671_",
  "_08672_", "_08673_", "_08676_", "_08678_", "_08680_", "_08682_",
  "_08684_", "_08686_", "_08688_", "_08690_", "_08692_", "_08694_",
  "_08696_", "_08699_", "_08700_", "_08702_", "_08705_", "_08706_",
  "_09184_", "_09185_", "_09186_", "_09187_", "_09188_", "_09189_",
  "_09190_", "_09191_", "_09192_", "_09193_", "_09194_", "_09195_",
  "_09196_", "_09197_", "_09198_", "_11428_", "_11626_", "_11627_",
  "_11628_", "_11629_", "_11630_", "_11631_", "_11632_", "_11634_",
  "_11673_", "_11677_", "_11800_", "_11801_"
]
reason = "the two ring reset synchronizers are new sinks of clock leaves; seven registers of the status crossing are renamed, since synthesis now names their cell type differently; the other names are the gates and buffers of the changed registers' old next-state logic, dead once the new logic drives them (the ECO's log lists them)"

# the grade's own goals
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 113.6

[[goal]]
figure = "clock_skew_ns"
max = 0.025

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 140

[[goal]]
figure = "nets_rerouted"
max = 520
