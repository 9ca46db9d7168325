include = "signoff/pau_top.limits.toml"
design = "eco/pau_top.json"
patience = 4

# Release 1.3 is release 1.2's routed top with the pair counters added as a functional change
# (flow/top/change.tcl). The netlist is the change's RTL synthesized afresh, so equiv compares
# the layout with it and rtl with the change's RTL.
[files]
synth = "build/pau_top/synth.v"
odb = "build/pau_top/final.odb"
gds = "build/pau_top/final.gds"

[frozen]
start = "build/start/build/pau_top/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the change adds the pair counters and a new read mux for bits 16:0 of the read data register on release 1.2's routed top; every other start cell keeps its place, and the clock tree gains only the 68 count registers as sinks"
# FROZEN_EXCEPT

# Scan ports in the functional mode: the tester uses them only in the shift mode
# (Balchik-PAU constraints). Chain 4 is on clk_reg.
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
# The top's own macros: their views here carry no internal or leakage power (make top-macro-libs,
# flow/top/libs.mk), so that each counts once, with the specification's figure (power.macro_mw).
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
lib = "build/pau_top/libs/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = "build/pau_top/libs/fakeregfile_128x64.lib"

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

# structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field reaches above bit 21 (Balchik-PAU interface, register map), so the port captures bits 21:0 only"

[[allow]]
what = "constant_output"
names = ["drain_data[106]", "drain_data[107]", "drain_data[108]", "drain_data[109]", "drain_data[110]",
         "drain_data[111]"]
reason = "bits 111:106 of the drain flit are zero by the flit format (Balchik-PAU interface, drain flit)"

# merged registers
[[retimed]]
registers = ["g_tile*.u_status_pipe.stage*", "u_import.g_bank*.drain_entry*", "shadow_swap"]
reason = "flat synthesis merges registers that always hold equal values (the four banks' drain entry counters, the status pipes' second stage and the shadow swap flag)"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and its five chains are stitched through the tiles' chains in the flow after synthesis (top-scan, top-place)"

# clock-domain crossings (Balchik-PAU plan, Clocks and modes and Resets; the register port in rtl/pau_top_reg_port.sv
# and rtl/pau_top_regs.sv)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_regs.acknowledge_level"]
reason = "the register port's handshake levels: the request level leaves a clk_reg flop into a two-flop synchronizer on clk_core (u_regs.u_request_sync), and the acknowledge level leaves a clk_core flop into a two-flop synchronizer on clk_reg (u_reg_port.u_acknowledge_sync); each level is held until the other side's answer comes back"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["u_regs.command_write", "u_regs.command_addr", "u_regs.command_wdata"]
reason = "the request's write flag, address and data are loaded in clk_reg flops only when a request is captured and stay unchanged until the acknowledge has been seen; the core copies them through a clock gate that opens only once its synchronizer has seen the request level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is loaded in clk_core flops one cycle before the acknowledge level rises and stays unchanged until the request has fallen; the clk_reg side loads reg_rdata only when its synchronizer has seen the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_reset.u_core_sync.u_sync.sync_stage1", "u_reset.u_reg_sync.u_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized for assertion and release by a two-flop synchronizer on its own clock (rst_core_n on clk_core, rst_reg_n on clk_reg); with test_mode at 0 the bypass muxes pass only the synchronized resets"

# power
# The top is fed from power bumps on M9 (Balchik-PAU integration notes, Power bumps). Its IR share is 2.2%
# of the 3% per rail; the tile's 0.8% is measured at its own drop points (signoff/pau_tile.toml).
[power]
# Generated by flow/scripts/bumps.py from build/pau_top/place.def; do not edit, rerun the script.
# 27 VDD and 27 VSS bumps, checkerboard at 43.2 um, pads 16 um, 5 points each on the M9 strap of the bump's net (Balchik-PAU integration notes, Power bumps).
sources.VDD = [
  ["M9", 32.08, 13.86], ["M9", 32.08, 17.46], ["M9", 32.08, 21.06], ["M9", 32.08, 24.66], ["M9", 32.08, 28.26],
  ["M9", 32.08, 100.26], ["M9", 32.08, 103.86], ["M9", 32.08, 107.46], ["M9", 32.08, 111.06], ["M9", 32.08, 114.66],
  ["M9", 32.08, 186.66], ["M9", 32.08, 190.26], ["M9", 32.08, 193.86], ["M9", 32.08, 197.46], ["M9", 32.08, 201.06],
  ["M9", 75.28, 57.06], ["M9", 75.28, 60.66], ["M9", 75.28, 64.26], ["M9", 75.28, 67.86], ["M9", 75.28, 71.46],
  ["M9", 75.28, 143.46], ["M9", 75.28, 147.06], ["M9", 75.28, 150.66], ["M9", 75.28, 154.26], ["M9", 75.28, 157.86],
  ["M9", 75.28, 229.86], ["M9", 75.28, 233.46], ["M9", 75.28, 237.06], ["M9", 75.28, 240.66], ["M9", 75.28, 244.26],
  ["M9", 118.48, 13.86], ["M9", 118.48, 17.46], ["M9", 118.48, 21.06], ["M9", 118.48, 24.66], ["M9", 118.48, 28.26],
  ["M9", 118.48, 100.26], ["M9", 118.48, 103.86], ["M9", 118.48, 107.46], ["M9", 118.48, 111.06], ["M9", 118.48, 114.66],
  ["M9", 118.48, 186.66], ["M9", 118.48, 190.26], ["M9", 118.48, 193.86], ["M9", 118.48, 197.46], ["M9", 118.48, 201.06],
  ["M9", 161.68, 57.06], ["M9", 161.68, 60.66], ["M9", 161.68, 64.26], ["M9", 161.68, 67.86], ["M9", 161.68, 71.46],
  ["M9", 161.68, 143.46], ["M9", 161.68, 147.06], ["M9", 161.68, 150.66], ["M9", 161.68, 154.26], ["M9", 161.68, 157.86],
  ["M9", 204.88, 13.86], ["M9", 204.88, 17.46], ["M9", 204.88, 21.06], ["M9", 204.88, 24.66], ["M9", 204.88, 28.26],
  ["M9", 204.88, 100.26], ["M9", 204.88, 103.86], ["M9", 204.88, 107.46], ["M9", 204.88, 111.06], ["M9", 204.88, 114.66],
  ["M9", 248.08, 57.06], ["M9", 248.08, 60.66], ["M9", 248.08, 64.26], ["M9", 248.08, 67.86], ["M9", 248.08, 71.46],
  ["M9", 248.08, 143.46], ["M9", 248.08, 147.06], ["M9", 248.08, 150.66], ["M9", 248.08, 154.26], ["M9", 248.08, 157.86],
  ["M9", 291.28, 13.86], ["M9", 291.28, 17.46], ["M9", 291.28, 21.06], ["M9", 291.28, 24.66], ["M9", 291.28, 28.26],
  ["M9", 291.28, 100.26], ["M9", 291.28, 103.86], ["M9", 291.28, 107.46], ["M9", 291.28, 111.06], ["M9", 291.28, 114.66],
  ["M9", 334.48, 57.06], ["M9", 334.48, 60.66], ["M9", 334.48, 64.26], ["M9", 334.48, 67.86], ["M9", 334.48, 71.46],
  ["M9", 334.48, 143.46], ["M9", 334.48, 147.06], ["M9", 334.48, 150.66], ["M9", 334.48, 154.26], ["M9", 334.48, 157.86],
  ["M9", 377.68, 13.86], ["M9", 377.68, 17.46], ["M9", 377.68, 21.06], ["M9", 377.68, 24.66], ["M9", 377.68, 28.26],
  ["M9", 377.68, 100.26], ["M9", 377.68, 103.86], ["M9", 377.68, 107.46], ["M9", 377.68, 111.06], ["M9", 377.68, 114.66],
  ["M9", 420.88, 57.06], ["M9", 420.88, 60.66], ["M9", 420.88, 64.26], ["M9", 420.88, 67.86], ["M9", 420.88, 71.46],
  ["M9", 420.88, 143.46], ["M9", 420.88, 147.06], ["M9", 420.88, 150.66], ["M9", 420.88, 154.26], ["M9", 420.88, 157.86],
  ["M9", 464.08, 13.86], ["M9", 464.08, 17.46], ["M9", 464.08, 21.06], ["M9", 464.08, 24.66], ["M9", 464.08, 28.26],
  ["M9", 464.08, 100.26], ["M9", 464.08, 103.86], ["M9", 464.08, 107.46], ["M9", 464.08, 111.06], ["M9", 464.08, 114.66],
  ["M9", 507.28, 57.06], ["M9", 507.28, 60.66], ["M9", 507.28, 64.26], ["M9", 507.28, 67.86], ["M9", 507.28, 71.46],
  ["M9", 507.28, 143.46], ["M9", 507.28, 147.06], ["M9", 507.28, 150.66], ["M9", 507.28, 154.26], ["M9", 507.28, 157.86],
]
sources.VSS = [
  ["M9", 26.68, 57.06], ["M9", 26.68, 60.66], ["M9", 26.68, 64.26], ["M9", 26.68, 67.86], ["M9", 26.68, 71.46],
  ["M9", 26.68, 143.46], ["M9", 26.68, 147.06], ["M9", 26.68, 150.66], ["M9", 26.68, 154.26], ["M9", 26.68, 157.86],
  ["M9", 26.68, 229.86], ["M9", 26.68, 233.46], ["M9", 26.68, 237.06], ["M9", 26.68, 240.66], ["M9", 26.68, 244.26],
  ["M9", 69.88, 13.86], ["M9", 69.88, 17.46], ["M9", 69.88, 21.06], ["M9", 69.88, 24.66], ["M9", 69.88, 28.26],
  ["M9", 69.88, 100.26], ["M9", 69.88, 103.86], ["M9", 69.88, 107.46], ["M9", 69.88, 111.06], ["M9", 69.88, 114.66],
  ["M9", 69.88, 186.66], ["M9", 69.88, 190.26], ["M9", 69.88, 193.86], ["M9", 69.88, 197.46], ["M9", 69.88, 201.06],
  ["M9", 113.08, 57.06], ["M9", 113.08, 60.66], ["M9", 113.08, 64.26], ["M9", 113.08, 67.86], ["M9", 113.08, 71.46],
  ["M9", 113.08, 143.46], ["M9", 113.08, 147.06], ["M9", 113.08, 150.66], ["M9", 113.08, 154.26], ["M9", 113.08, 157.86],
  ["M9", 113.08, 229.86], ["M9", 113.08, 233.46], ["M9", 113.08, 237.06], ["M9", 113.08, 240.66], ["M9", 113.08, 244.26],
  ["M9", 156.28, 13.86], ["M9", 156.28, 17.46], ["M9", 156.28, 21.06], ["M9", 156.28, 24.66], ["M9", 156.28, 28.26],
  ["M9", 156.28, 100.26], ["M9", 156.28, 103.86], ["M9", 156.28, 107.46], ["M9", 156.28, 111.06], ["M9", 156.28, 114.66],
  ["M9", 199.48, 57.06], ["M9", 199.48, 60.66], ["M9", 199.48, 64.26], ["M9", 199.48, 67.86], ["M9", 199.48, 71.46],
  ["M9", 199.48, 143.46], ["M9", 199.48, 147.06], ["M9", 199.48, 150.66], ["M9", 199.48, 154.26], ["M9", 199.48, 157.86],
  ["M9", 242.68, 13.86], ["M9", 242.68, 17.46], ["M9", 242.68, 21.06], ["M9", 242.68, 24.66], ["M9", 242.68, 28.26],
  ["M9", 242.68, 100.26], ["M9", 242.68, 103.86], ["M9", 242.68, 107.46], ["M9", 242.68, 111.06], ["M9", 242.68, 114.66],
  ["M9", 285.88, 57.06], ["M9", 285.88, 60.66], ["M9", 285.88, 64.26], ["M9", 285.88, 67.86], ["M9", 285.88, 71.46],
  ["M9", 285.88, 143.46], ["M9", 285.88, 147.06], ["M9", 285.88, 150.66], ["M9", 285.88, 154.26], ["M9", 285.88, 157.86],
  ["M9", 329.08, 13.86], ["M9", 329.08, 17.46], ["M9", 329.08, 21.06], ["M9", 329.08, 24.66], ["M9", 329.08, 28.26],
  ["M9", 329.08, 100.26], ["M9", 329.08, 103.86], ["M9", 329.08, 107.46], ["M9", 329.08, 111.06], ["M9", 329.08, 114.66],
  ["M9", 372.28, 57.06], ["M9", 372.28, 60.66], ["M9", 372.28, 64.26], ["M9", 372.28, 67.86], ["M9", 372.28, 71.46],
  ["M9", 372.28, 143.46], ["M9", 372.28, 147.06], ["M9", 372.28, 150.66], ["M9", 372.28, 154.26], ["M9", 372.28, 157.86],
  ["M9", 415.48, 13.86], ["M9", 415.48, 17.46], ["M9", 415.48, 21.06], ["M9", 415.48, 24.66], ["M9", 415.48, 28.26],
  ["M9", 415.48, 100.26], ["M9", 415.48, 103.86], ["M9", 415.48, 107.46], ["M9", 415.48, 111.06], ["M9", 415.48, 114.66],
  ["M9", 458.68, 57.06], ["M9", 458.68, 60.66], ["M9", 458.68, 64.26], ["M9", 458.68, 67.86], ["M9", 458.68, 71.46],
  ["M9", 458.68, 143.46], ["M9", 458.68, 147.06], ["M9", 458.68, 150.66], ["M9", 458.68, 154.26], ["M9", 458.68, 157.86],
  ["M9", 501.88, 13.86], ["M9", 501.88, 17.46], ["M9", 501.88, 21.06], ["M9", 501.88, 24.66], ["M9", 501.88, 28.26],
  ["M9", 501.88, 100.26], ["M9", 501.88, 103.86], ["M9", 501.88, 107.46], ["M9", 501.88, 111.06], ["M9", 501.88, 114.66],
]
