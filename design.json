{
 "top": "nsol_tile",
 "files": [
  "rtl/nsol_axi_slave.v",
  "rtl/nsol_boundary.v",
  "rtl/nsol_clock_gate.v",
  "rtl/nsol_complex_multiplier.v",
  "rtl/nsol_convergence.v",
  "rtl/nsol_injection.v",
  "rtl/nsol_injection_port.v",
  "rtl/nsol_integrator.v",
  "rtl/nsol_lane.v",
  "rtl/nsol_load_port.v",
  "rtl/nsol_next_injection.v",
  "rtl/nsol_product_tree.v",
  "rtl/nsol_reset_sync.v",
  "rtl/nsol_result_port.v",
  "rtl/nsol_rf_128x64.v",
  "rtl/nsol_scoreboard.v",
  "rtl/nsol_sequencer.v",
  "rtl/nsol_solution_copy.v",
  "rtl/nsol_sram_256x64.v",
  "rtl/nsol_sram_64x256.v",
  "rtl/nsol_sync_fifo.v",
  "rtl/nsol_tile.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "aclk",
   "period_ns": 2.352,
   "target_ns": 2.352
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "nsol_tile_tb",
  "files": [
   "tb/nsol_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=exchange",
   "+test=directed",
   "+test=limits",
   "+test=angle_step",
   "+test=backpressure +seed=1",
   "+test=exchange +stall +seed=3",
   "+test=core_reset",
   "+test=axi_reset",
   "+test=reset_min +seed=2",
   "+test=registers",
   "+test=irq_mask"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/tile.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/nsol_tile/setup.tcl",
  "sdc": [
   "constraints/nsol_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "iteration_cycles_times_lanes",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}