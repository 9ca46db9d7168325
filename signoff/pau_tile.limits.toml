# Balchik-PAU match tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 0.8

[power]
corner = "SS"

[power.macro_mw]
fakeram7_128x64 = 1.8
fakeregfile_128x64 = 1.8
fakeregfile_32x46 = 0.8

[[goal]]
figure = "die_area_um2"
max = 9500
