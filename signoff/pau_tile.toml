include = "signoff/pau_tile.limits.toml"
design = "designs/pau_tile.json"
patience = 2

[files]
synth = "build/pau_tile/synth.v"
odb = "build/pau_tile/final.odb"
gds = "build/pau_tile/final.gds"

# Port budgets: one set for all four instances, derived in doc/constraints.rst.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/pau_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pau_tile_shift.sdc"]

# macros
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]
