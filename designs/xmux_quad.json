{
 "top": "xmux_quad",
 "files": [
  "rtl/xmux_quad.v",
  "rtl/xmux_lane_capture.v",
  "rtl/xmux_lane_fifo.v",
  "rtl/xmux_lane_reader.v",
  "rtl/xmux_lane_map.v",
  "rtl/xmux_history.v",
  "rtl/xmux_classify.v",
  "rtl/xmux_stage_fifo.v",
  "rtl/xmux_quad_counters.v",
  "rtl/xmux_sync2.v",
  "rtl/xmux_reset_sync.v",
  "rtl/xmux_clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.98,
   "target_ns": 9.98
  },
  {
   "port": "fwd_clk",
   "period_ns": 12.475,
   "target_ns": 12.475
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pickerel_xmux_tb",
  "files": [
   "rtl/xmux_reset_stage.v",
   "rtl/pickerel_xmux.v",
   "rtl/xmux_arbiter.v",
   "rtl/xmux_allocator.v",
   "rtl/xmux_bank.v",
   "rtl/xmux_config.v",
   "rtl/xmux_grid.v",
   "rtl/xmux_head.v",
   "rtl/xmux_ro_stage.v",
   "rtl/xmux_sequencer.v",
   "rtl/xmux_valid_bits.v",
   "rtl/xmux_xbar.v",
   "build/bench/tb/xmux_model.sv",
   "build/bench/tb/pickerel_xmux_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=2",
   "+test=overload +seed=3",
   "+test=config +seed=4",
   "+test=dup +seed=5",
   "+test=late +seed=6 +then=behind_edge",
   "+test=reset +seed=7",
   "+test=resync +seed=8 +then=lane_overflow,lane_slip,lane_gain",
   "+test=passthru +seed=9",
   "+test=phases +seed=10",
   "+test=sectors +seed=11 +then=sector_block",
   "+test=sector_sweep +seed=12"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_quad0"
 },
 "spec": "doc/spec.rst",
 "model": "build/bench/tb/xmux_model.sv",
 "macros": [],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/xmux_quad.func.sdc",
   "constraints/xmux_quad.shift.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}