# bin_slice_1200: the slice of the 1.2 GHz speed grade, on the same outline as bin_slice
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 cells of one slice

[limits]
ir_drop_pct = 0.6              # the slice's share of the 2% per rail; the top holds 1.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.96       # 1.8 mW at 1.1 GHz, scaled to 1.2 GHz; every list bank taken as active
macro_mw.fakeregfile_128x64 = 1.31   # 1.2 mW at 1.1 GHz, scaled to 1.2 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "die_area_um2"        # the same outline as the 1.1 GHz slice
max = 11350
