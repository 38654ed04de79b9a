include = "signoff/bin_slice_1200.limits.toml"
design = "designs/bin_slice_1200.json"

# the slice of the 1.2 GHz grade, built in the grade's copy of the checkout
[files]
synth = "build/grade_1200/build/bin_slice/synth/bin_slice.v"
def = "build/grade_1200/build/bin_slice/final/bin_slice.def"
gds = "build/grade_1200/build/bin_slice/final/bin_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/bin_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/grade_1200/build/bin_slice/power_views/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/grade_1200/build/bin_slice/power_views/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and chained after placement"

# port budgets of the slice at 833 ps, derived in the specification's 1.2 GHz
# speed grade chapter
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.433]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# release 1.5's footprint: the same outline, ports, pins and pin order
[frozen]
start = "build/bin_slice/final/bin_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a second layout of release 1.5's slice on its footprint, so that the top and the chip floorplan take either grade"

# the grade's own goals
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 13.60
