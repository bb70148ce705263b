{
 "top": "pickerel_xmux",
 "files": [
  "build/pickerel_xmux_sector_enables/rtl/pickerel_xmux.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_allocator.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_arbiter.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_bank.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_classify.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_clock_gate.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_config.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_grid.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_head.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_history.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_lane_capture.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_lane_fifo.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_lane_map.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_lane_reader.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_quad.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_quad_counters.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_reset_stage.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_reset_sync.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_ro_stage.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_sequencer.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_stage_fifo.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_sync2.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_valid_bits.v",
  "build/pickerel_xmux_sector_enables/rtl/xmux_xbar.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.98,
   "target_ns": 9.98
  },
  {
   "port": "fwd_clk0",
   "period_ns": 12.475,
   "target_ns": 12.475
  },
  {
   "port": "fwd_clk1",
   "period_ns": 12.475,
   "target_ns": 12.475
  },
  {
   "port": "fwd_clk2",
   "period_ns": 12.475,
   "target_ns": 12.475
  },
  {
   "port": "bx_clk",
   "period_ns": 24.95,
   "target_ns": 24.95
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "pickerel_xmux_tb",
  "files": [
   "build/pickerel_xmux_sector_enables/tb/xmux_model.sv",
   "build/pickerel_xmux_sector_enables/tb/pickerel_xmux_tb.sv"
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
   "+test=late +seed=6",
   "+test=reset +seed=7",
   "+test=resync +seed=8",
   "+test=passthru +seed=9",
   "+test=phases +seed=10",
   "+test=sectors +seed=11",
   "+test=sector_sweep +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "build/pickerel_xmux_sector_enables/tb/xmux_model.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "xmux_quad"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pickerel_xmux.func.sdc",
   "constraints/pickerel_xmux.shift.sdc"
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