include = "signoff/binner.limits.toml"
design = "designs/binner_reset_crossings.json"

# the reset crossings ECO on release 1.6's routed top, with the routed slice's
# views as the top's
[vars]
slice_views = "build/binner/routed"

[files]
synth = "build/eco/reset_crossings/synth/binner.v"
def = "build/eco/reset_crossings/final/binner.def"
gds = "build/eco/reset_crossings/final/binner.gds"

[[mode]]
name = "func"
sdc = ["constraints/binner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner_shift.sdc"]

# scan ports are timed in the functional mode too, at the slices' port budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[macro]]
name = "bin_slice"
lef = "$slice_views/bin_slice.lef"
gds = "build/binner/routed/bin_slice.gds"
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

# the alarm path check with the hold's registers, on a copy of the ECO's
# netlist in which sens_alarm's register reads only the count
[[fault]]
name = "alarm_through_hold_only"
build = "make cross-alarm-path-fault"
command = "make cross-alarm-path"
says = "no path through exactly 2 flops"
needs = ["build/eco/reset_crossings/final/binner.v"]

# release 1.6's routed top is frozen but for the new logic
[frozen]
start = "build/eco/alarm_hold/final/binner.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_cfg_cross.u_ring_reset_sync*",
  "u_stat_cross.u_ring_reset_sync*",
  "u_stat_cross.request*",
  "u_stat_cross.quiet_count*",
  "u_stat_cross.alarm_sticky*",
  "load_slew7818", "load_slew7893", "load_slew7989", "load_slew8047", "load_slew8048", "load_slew8107",
  "load_slew8108", "load_slew8109", "load_slew8110", "load_slew8111", "rebuffer2129", "rebuffer3600",
  "_08298_", "_08299_", "_08301_", "_08302_", "_08303_", "_08304_",
  "_08306_", "_08307_", "_08310_", "_08312_", "_08313_", "_08315_",
  "_08316_", "_08317_", "_08319_", "_08344_", "_08346_", "_08350_",
  "_08352_", "_08684_", "_08685_", "_08686_", "_08687_", "_08688_",
  "_08689_", "_08690_", "_08691_", "_08692_", "_08693_", "_08695_",
  "_08697_", "_08699_", "_08701_", "_08703_", "_08705_", "_08707_",
  "_08709_", "_08711_", "_08713_", "_08715_", "_08717_", "_08719_",
  "_08721_", "_08723_", "_08725_", "_08727_", "_08729_", "_08731_",
  "_08733_", "_08735_", "_08737_", "_08739_", "_08741_", "_08743_",
  "_08745_", "_08747_", "_08748_", "_08749_", "_08750_", "_08751_",
  "_08752_", "_08753_", "_08754_", "_08757_", "_08759_", "_08761_",
  "_08763_", "_08765_", "_08767_", "_08769_", "_08771_", "_08773_",
  "_08775_", "_08777_", "_08780_", "_08781_", "_08782_", "_08784_",
  "_09261_", "_09262_", "_09263_", "_09264_", "_09265_", "_09266_",
  "_09267_", "_09268_", "_09269_", "_09270_", "_09271_", "_09272_",
  "_09273_", "_09274_", "_09275_", "_11761_", "_11762_", "_11763_",
  "_11764_", "_11765_", "_11766_", "_11767_", "_11768_", "_11769_",
  "_11770_", "_11771_", "_11772_", "_11773_", "_11774_", "_11775_",
  "_11776_", "_11777_", "_11814_", "_11828_", "_11832_", "_11975_",
  "_11976_"
]
reason = "the two ring reset synchronizers are new sinks of clock leaves; seven registers of the status crossing are renamed, since synthesis now names their cell type differently; the other names are the gates and buffers of the changed registers' old next-state logic, dead once the new logic drives them (the ECO's log lists them)"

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
