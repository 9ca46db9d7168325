{
 "top": "pau_tile",
 "files": [
  "rtl/pau_pkg.sv",
  "rtl/pau_acc.sv",
  "rtl/pau_acc_ram.sv",
  "rtl/pau_clock_gate.sv",
  "rtl/pau_home_ram.sv",
  "rtl/pau_lane.sv",
  "rtl/pau_lane_queue.sv",
  "rtl/pau_pair_ram.sv",
  "rtl/pau_reset_sync.sv",
  "rtl/pau_sync.sv",
  "rtl/pau_tile.sv",
  "rtl/pau_tile_pairs.sv",
  "rtl/pau_tile_sweep.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [],
 "bench": {
  "top": "pau_tb",
  "files": [
   "build/eco/rtl/pau_halo_ram.sv",
   "build/eco/rtl/pau_top.sv",
   "build/eco/rtl/pau_top_count.sv",
   "build/eco/rtl/pau_top_bcast.sv",
   "build/eco/rtl/pau_top_drain.sv",
   "build/eco/rtl/pau_top_fifo.sv",
   "build/eco/rtl/pau_top_force.sv",
   "build/eco/rtl/pau_top_halo.sv",
   "build/eco/rtl/pau_top_import.sv",
   "build/eco/rtl/pau_top_load.sv",
   "build/eco/rtl/pau_top_match.sv",
   "build/eco/rtl/pau_top_pair.sv",
   "build/eco/rtl/pau_top_pipe.sv",
   "build/eco/rtl/pau_top_reg_port.sv",
   "build/eco/rtl/pau_top_regs.sv",
   "build/eco/rtl/pau_top_reset.sv",
   "build/eco/rtl/pau_top_step.sv",
   "build/eco/tb/pau_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.g_tile[0].u_tile",
  "plusargs": [
   "+test=workload",
   "+test=dense",
   "+test=bypass",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=registers",
   "+test=geometry",
   "+test=counts",
   "+test=drain_race",
   "+test=reset_core",
   "+test=reset_min +seed=1",
   "+test=reset_min +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/model/pau_model.py",
 "macros": [
  "fakeram7_128x64",
  "fakeregfile_128x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile/config.mk",
  "sdc": [
   "constraints/pau_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}