include = "signoff/bin_slice.limits.toml"
design = "designs/bin_slice.json"

[files]
synth = "build/bin_slice/synth/bin_slice.v"
def = "build/bin_slice/final/bin_slice.def"
gds = "build/bin_slice/final/bin_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/bin_slice/power_views/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/bin_slice/power_views/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and chained after placement"

# port budgets of the slice, derived in the floorplan chapter
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# release 1.3's routed slice, with its kept-out cells and 1,137 hold buffers,
# put in place of the routed netlist, which the slice's census must refuse
[[fault]]
name = "slice_kept_out_cells"
build = "make cell-census-slice-plant"
command = "make cell-census-slice"
says = "cells that layout keeps out"
needs = ["build/bin_slice/final/bin_slice.v"]
