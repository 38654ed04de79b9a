include = "signoff/binner.limits.toml"
design = "designs/binner.json"

# the slice's views: those of the routed slice with its GDS, copied for the
# top; -D slice_views=build/binner/abstract takes the abstract of the placed
# slice, and build/binner/placeholder the stand-in of the planned size
[vars]
slice_views = "build/binner/routed"

[files]
synth = "build/binner/synth/binner.v"
def = "build/binner/final/binner.def"
gds = "build/binner/final/binner.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and its two chains stitched after placement"

# floorplan faults, each planted in the placed DEF and caught by the top's own check

[[fault]]
name = "wide_channel"
build = "make fault-top FAULT=wide_channel"
command = "make check-floorplan-top"
says = "FAIL channels"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "unmirrored_slice"
build = "make fault-top FAULT=unmirrored_slice"
command = "make check-floorplan-top"
says = "FAIL orientation"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "sensor_off_centre"
build = "make fault-top FAULT=sensor_off_centre"
command = "make check-floorplan-top"
says = "FAIL sensor_centre"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "cell_in_halo"
build = "make fault-top FAULT=cell_in_halo"
command = "make check-floorplan-top"
says = "FAIL sensor_halo"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "no_signal_blockage"
build = "make fault-top FAULT=no_signal_blockage"
command = "make check-floorplan-top"
says = "FAIL sensor_routing"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "signal_over_sensor"
build = "make fault-top FAULT=signal_over_sensor"
command = "make check-floorplan-top"
says = "FAIL sensor_routing"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "no_supply_stack"
build = "make fault-top FAULT=no_supply_stack"
command = "make check-floorplan-top"
says = "FAIL sensor_supply_VDD"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "ring_pin_north"
build = "make fault-top FAULT=ring_pin_north"
command = "make check-floorplan-top"
says = "FAIL pin_sides"
needs = ["build/binner/place/binner.def"]

[[fault]]
name = "signal_on_m8"
build = "make fault-top FAULT=signal_on_m8"
command = "make check-floorplan-top"
says = "FAIL signal_layers"
needs = ["build/binner/place/binner.def"]
