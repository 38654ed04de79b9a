include = "signoff/binner_1200.limits.toml"
design = "designs/binner_1200.json"

# the top of the 1.2 GHz grade, built in the grade's copy of the checkout on
# the grade's routed slice, with the alarm hold patch in its RTL
[vars]
slice_views = "build/grade_1200/build/binner/routed"

[files]
synth = "build/grade_1200/build/binner/synth/binner.v"
def = "build/grade_1200/build/binner/final/binner.def"
gds = "build/grade_1200/build/binner/final/binner.gds"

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
from = ["u_cfg_cross.acknowledge", "u_cfg_cross.request", "u_cfg_cross.want", "u_stat_cross.acknowledge", "u_stat_cross.request"]
reason = "request, acknowledge and want toggles of the configuration and status handshakes, each into a sync_bit of the other clock"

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

# the floorplan comparison with the sensor one site east in the grade's
# routed DEF, which it must refuse
[[fault]]
name = "sensor_moved"
build = "make same-floorplan-fault-1200 SAME_FLOORPLAN_FAULT=build/grade_1200/build/binner/final/binner.def"
command = "make same-floorplan-1200"
says = "differs: macro u_sensor"
needs = ["build/grade_1200/build/binner/final/binner.def", "build/binner/final/binner.def", "build/grade_1200/build/bin_slice/final/bin_slice.def", "build/bin_slice/final/bin_slice.def"]

# release 1.5's footprint: the same outline, ports, pins and pin order
[frozen]
start = "build/binner/final/binner.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a second layout of release 1.5's top on its footprint, so that the chip floorplan takes either grade"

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
