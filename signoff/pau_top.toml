include = "signoff/pau_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pau_top/synth.v"
odb = "build/pau_top/final.odb"
gds = "build/pau_top/final.gds"

# Scan ports in the functional mode: the tester uses them only in the shift mode
# (doc/constraints.rst). Chain 4 is on clk_reg.
[[timing.port]]
name = ["scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[mode]]
name = "func"
sdc = ["constraints/pau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pau_top_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "pau_tile"
lef = "build/pau_top/views/pau_tile.lef"
gds = "build/pau_tile/final.gds"
lib = { slow = "build/pau_top/views/pau_tile_SS.lib", typical = "build/pau_top/views/pau_tile_TT.lib", fast = "build/pau_top/views/pau_tile_FF.lib" }
