include = "signoff/pau_tile.limits.toml"
design = "designs/pau_tile.json"
patience = 2

[files]
synth = "build/pau_tile/synth.v"
odb = "build/pau_tile/final.odb"
gds = "build/pau_tile/final.gds"
def = "build/pau_tile/final.def"

# Port budgets: one set for all four instances, derived in doc/constraints.rst.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "force_valid"
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.60]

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
# Their views here carry no internal or leakage power (make tile-macro-libs), so that each macro
# counts once, with the specification's figure.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]
lib = "build/pau_tile/libs/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = "build/pau_tile/libs/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]
lib = "build/pau_tile/libs/fakeregfile_32x46.lib"

# the top's halo store, for the bench
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are stitched in the flow after synthesis"

# power
# The top's M8 straps cross the tile's M5 straps every 10.8 um, with a via stack at each
# crossing: VDD on the M8 straps centred 7.48 um above the tile's origin, VSS 2.08 um, in either
# orientation. Feeding the tile only there counts the drop along its M5 straps between drops.
[power]
sources.VDD = [
  ["M5", 2.7, 7.48], ["M5", 2.7, 18.28], ["M5", 2.7, 29.08], ["M5", 2.7, 39.88], ["M5", 2.7, 50.68], ["M5", 2.7, 61.48], ["M5", 2.7, 72.28],
  ["M5", 8.1, 7.48], ["M5", 8.1, 18.28], ["M5", 8.1, 29.08], ["M5", 8.1, 39.88], ["M5", 8.1, 50.68], ["M5", 8.1, 61.48], ["M5", 8.1, 72.28],
  ["M5", 13.5, 7.48], ["M5", 13.5, 18.28], ["M5", 13.5, 29.08], ["M5", 13.5, 39.88], ["M5", 13.5, 50.68], ["M5", 13.5, 61.48], ["M5", 13.5, 72.28],
  ["M5", 18.9, 7.48], ["M5", 18.9, 18.28], ["M5", 18.9, 29.08], ["M5", 18.9, 39.88], ["M5", 18.9, 50.68], ["M5", 18.9, 61.48], ["M5", 18.9, 72.28],
  ["M5", 24.3, 7.48], ["M5", 24.3, 18.28], ["M5", 24.3, 29.08], ["M5", 24.3, 39.88], ["M5", 24.3, 50.68], ["M5", 24.3, 61.48], ["M5", 24.3, 72.28],
  ["M5", 29.7, 7.48], ["M5", 29.7, 18.28], ["M5", 29.7, 29.08], ["M5", 29.7, 39.88], ["M5", 29.7, 50.68], ["M5", 29.7, 61.48], ["M5", 29.7, 72.28],
  ["M5", 35.1, 7.48], ["M5", 35.1, 18.28], ["M5", 35.1, 29.08], ["M5", 35.1, 39.88], ["M5", 35.1, 50.68], ["M5", 35.1, 61.48], ["M5", 35.1, 72.28],
  ["M5", 40.5, 7.48], ["M5", 40.5, 18.28], ["M5", 40.5, 29.08], ["M5", 40.5, 39.88], ["M5", 40.5, 50.68], ["M5", 40.5, 61.48], ["M5", 40.5, 72.28],
  ["M5", 45.9, 7.48], ["M5", 45.9, 18.28], ["M5", 45.9, 29.08], ["M5", 45.9, 39.88], ["M5", 45.9, 50.68], ["M5", 45.9, 61.48], ["M5", 45.9, 72.28],
  ["M5", 51.3, 7.48], ["M5", 51.3, 18.28], ["M5", 51.3, 29.08], ["M5", 51.3, 39.88], ["M5", 51.3, 50.68], ["M5", 51.3, 61.48], ["M5", 51.3, 72.28],
  ["M5", 56.7, 7.48], ["M5", 56.7, 18.28], ["M5", 56.7, 29.08], ["M5", 56.7, 39.88], ["M5", 56.7, 50.68], ["M5", 56.7, 61.48], ["M5", 56.7, 72.28],
  ["M5", 62.1, 7.48], ["M5", 62.1, 18.28], ["M5", 62.1, 29.08], ["M5", 62.1, 39.88], ["M5", 62.1, 50.68], ["M5", 62.1, 61.48], ["M5", 62.1, 72.28],
  ["M5", 67.5, 7.48], ["M5", 67.5, 18.28], ["M5", 67.5, 29.08], ["M5", 67.5, 39.88], ["M5", 67.5, 50.68], ["M5", 67.5, 61.48], ["M5", 67.5, 72.28],
  ["M5", 72.9, 7.48], ["M5", 72.9, 18.28], ["M5", 72.9, 29.08], ["M5", 72.9, 39.88], ["M5", 72.9, 50.68], ["M5", 72.9, 61.48], ["M5", 72.9, 72.28],
  ["M5", 78.3, 7.48], ["M5", 78.3, 18.28], ["M5", 78.3, 29.08], ["M5", 78.3, 39.88], ["M5", 78.3, 50.68], ["M5", 78.3, 61.48], ["M5", 78.3, 72.28],
  ["M5", 83.7, 7.48], ["M5", 83.7, 18.28], ["M5", 83.7, 29.08], ["M5", 83.7, 39.88], ["M5", 83.7, 50.68], ["M5", 83.7, 61.48], ["M5", 83.7, 72.28],
  ["M5", 89.1, 7.48], ["M5", 89.1, 18.28], ["M5", 89.1, 29.08], ["M5", 89.1, 39.88], ["M5", 89.1, 50.68], ["M5", 89.1, 61.48], ["M5", 89.1, 72.28],
  ["M5", 94.5, 7.48], ["M5", 94.5, 18.28], ["M5", 94.5, 29.08], ["M5", 94.5, 39.88], ["M5", 94.5, 50.68], ["M5", 94.5, 61.48], ["M5", 94.5, 72.28],
  ["M5", 99.9, 7.48], ["M5", 99.9, 18.28], ["M5", 99.9, 29.08], ["M5", 99.9, 39.88], ["M5", 99.9, 50.68], ["M5", 99.9, 61.48], ["M5", 99.9, 72.28],
  ["M5", 105.3, 7.48], ["M5", 105.3, 18.28], ["M5", 105.3, 29.08], ["M5", 105.3, 39.88], ["M5", 105.3, 50.68], ["M5", 105.3, 61.48], ["M5", 105.3, 72.28],
  ["M5", 110.7, 7.48], ["M5", 110.7, 18.28], ["M5", 110.7, 29.08], ["M5", 110.7, 39.88], ["M5", 110.7, 50.68], ["M5", 110.7, 61.48], ["M5", 110.7, 72.28],
  ["M5", 116.1, 7.48], ["M5", 116.1, 18.28], ["M5", 116.1, 29.08], ["M5", 116.1, 39.88], ["M5", 116.1, 50.68], ["M5", 116.1, 61.48], ["M5", 116.1, 72.28],
]
sources.VSS = [
  ["M5", 5.4, 2.08], ["M5", 5.4, 12.88], ["M5", 5.4, 23.68], ["M5", 5.4, 34.48], ["M5", 5.4, 45.28], ["M5", 5.4, 56.08], ["M5", 5.4, 66.88], ["M5", 5.4, 77.68],
  ["M5", 10.8, 2.08], ["M5", 10.8, 12.88], ["M5", 10.8, 23.68], ["M5", 10.8, 34.48], ["M5", 10.8, 45.28], ["M5", 10.8, 56.08], ["M5", 10.8, 66.88], ["M5", 10.8, 77.68],
  ["M5", 16.2, 2.08], ["M5", 16.2, 12.88], ["M5", 16.2, 23.68], ["M5", 16.2, 34.48], ["M5", 16.2, 45.28], ["M5", 16.2, 56.08], ["M5", 16.2, 66.88], ["M5", 16.2, 77.68],
  ["M5", 21.6, 2.08], ["M5", 21.6, 12.88], ["M5", 21.6, 23.68], ["M5", 21.6, 34.48], ["M5", 21.6, 45.28], ["M5", 21.6, 56.08], ["M5", 21.6, 66.88], ["M5", 21.6, 77.68],
  ["M5", 27.0, 2.08], ["M5", 27.0, 12.88], ["M5", 27.0, 23.68], ["M5", 27.0, 34.48], ["M5", 27.0, 45.28], ["M5", 27.0, 56.08], ["M5", 27.0, 66.88], ["M5", 27.0, 77.68],
  ["M5", 32.4, 2.08], ["M5", 32.4, 12.88], ["M5", 32.4, 23.68], ["M5", 32.4, 34.48], ["M5", 32.4, 45.28], ["M5", 32.4, 56.08], ["M5", 32.4, 66.88], ["M5", 32.4, 77.68],
  ["M5", 37.8, 2.08], ["M5", 37.8, 12.88], ["M5", 37.8, 23.68], ["M5", 37.8, 34.48], ["M5", 37.8, 45.28], ["M5", 37.8, 56.08], ["M5", 37.8, 66.88], ["M5", 37.8, 77.68],
  ["M5", 43.2, 2.08], ["M5", 43.2, 12.88], ["M5", 43.2, 23.68], ["M5", 43.2, 34.48], ["M5", 43.2, 45.28], ["M5", 43.2, 56.08], ["M5", 43.2, 66.88], ["M5", 43.2, 77.68],
  ["M5", 48.6, 2.08], ["M5", 48.6, 12.88], ["M5", 48.6, 23.68], ["M5", 48.6, 34.48], ["M5", 48.6, 45.28], ["M5", 48.6, 56.08], ["M5", 48.6, 66.88], ["M5", 48.6, 77.68],
  ["M5", 54.0, 2.08], ["M5", 54.0, 12.88], ["M5", 54.0, 23.68], ["M5", 54.0, 34.48], ["M5", 54.0, 45.28], ["M5", 54.0, 56.08], ["M5", 54.0, 66.88], ["M5", 54.0, 77.68],
  ["M5", 59.4, 2.08], ["M5", 59.4, 12.88], ["M5", 59.4, 23.68], ["M5", 59.4, 34.48], ["M5", 59.4, 45.28], ["M5", 59.4, 56.08], ["M5", 59.4, 66.88], ["M5", 59.4, 77.68],
  ["M5", 64.8, 2.08], ["M5", 64.8, 12.88], ["M5", 64.8, 23.68], ["M5", 64.8, 34.48], ["M5", 64.8, 45.28], ["M5", 64.8, 56.08], ["M5", 64.8, 66.88], ["M5", 64.8, 77.68],
  ["M5", 70.2, 2.08], ["M5", 70.2, 12.88], ["M5", 70.2, 23.68], ["M5", 70.2, 34.48], ["M5", 70.2, 45.28], ["M5", 70.2, 56.08], ["M5", 70.2, 66.88], ["M5", 70.2, 77.68],
  ["M5", 75.6, 2.08], ["M5", 75.6, 12.88], ["M5", 75.6, 23.68], ["M5", 75.6, 34.48], ["M5", 75.6, 45.28], ["M5", 75.6, 56.08], ["M5", 75.6, 66.88], ["M5", 75.6, 77.68],
  ["M5", 81.0, 2.08], ["M5", 81.0, 12.88], ["M5", 81.0, 23.68], ["M5", 81.0, 34.48], ["M5", 81.0, 45.28], ["M5", 81.0, 56.08], ["M5", 81.0, 66.88], ["M5", 81.0, 77.68],
  ["M5", 86.4, 2.08], ["M5", 86.4, 12.88], ["M5", 86.4, 23.68], ["M5", 86.4, 34.48], ["M5", 86.4, 45.28], ["M5", 86.4, 56.08], ["M5", 86.4, 66.88], ["M5", 86.4, 77.68],
  ["M5", 91.8, 2.08], ["M5", 91.8, 12.88], ["M5", 91.8, 23.68], ["M5", 91.8, 34.48], ["M5", 91.8, 45.28], ["M5", 91.8, 56.08], ["M5", 91.8, 66.88], ["M5", 91.8, 77.68],
  ["M5", 97.2, 2.08], ["M5", 97.2, 12.88], ["M5", 97.2, 23.68], ["M5", 97.2, 34.48], ["M5", 97.2, 45.28], ["M5", 97.2, 56.08], ["M5", 97.2, 66.88], ["M5", 97.2, 77.68],
  ["M5", 102.6, 2.08], ["M5", 102.6, 12.88], ["M5", 102.6, 23.68], ["M5", 102.6, 34.48], ["M5", 102.6, 45.28], ["M5", 102.6, 56.08], ["M5", 102.6, 66.88], ["M5", 102.6, 77.68],
  ["M5", 108.0, 2.08], ["M5", 108.0, 12.88], ["M5", 108.0, 23.68], ["M5", 108.0, 34.48], ["M5", 108.0, 45.28], ["M5", 108.0, 56.08], ["M5", 108.0, 66.88], ["M5", 108.0, 77.68],
  ["M5", 113.4, 2.08], ["M5", 113.4, 12.88], ["M5", 113.4, 23.68], ["M5", 113.4, 34.48], ["M5", 113.4, 45.28], ["M5", 113.4, 56.08], ["M5", 113.4, 66.88], ["M5", 113.4, 77.68],
]

# netlist
[[allow]]
what = "unread_input"
names = ["force_data[103]", "force_data[104]", "force_data[105]", "force_data[106]", "force_data[107]",
         "force_data[108]", "force_data[109]", "force_data[110]", "force_data[111]"]
reason = "the force return's stream_index field (bits 111:103) is not needed in the tile, which adds each return by its home_entry"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied to the tile's number at the top, so it never changes while the clock runs"
