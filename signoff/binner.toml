include = "signoff/binner.limits.toml"
design = "designs/binner.json"

# the slice's views: the abstract of the placed slice, or the stand-in of the
# planned size with -D slice_views=build/binner/placeholder
[vars]
slice_views = "build/binner/abstract"

[files]
synth = "build/binner/synth/binner.v"
def = "build/binner/place/binner.def"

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
