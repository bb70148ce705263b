# Spare cells in the top, an ECO on the top's routed layout, with the
# spared quad. The same locked limits and the same design; the frozen check
# compares the layout with the top's final layout.
include = ["signoff/pickerel_xmux.limits.toml", "signoff/pickerel_xmux_spares.frozen.toml"]
design = "design.json"
patience = 3

# The ECO's own targets on the frozen check's figures, derived in the run
# record "Spare cells (release 1.3)" from the planned clusters and changed
# nets; the ECO adds cells and removes none.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "nets_rerouted"
max = 990

[files]
synth = "build/pickerel_xmux/1_synth.v"
def = "build/pickerel_xmux_spares/6_final.def"
gds = "build/pickerel_xmux_spares/6_final.gds"

# The kit's SRAM has a typical view only; the flow's run-time copies add
# antenna values to its inputs and drop the 0.04 ns slew limits.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pickerel_xmux/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/pickerel_xmux/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

# the spared lane quad, from its own ECO
[[macro]]
name = "xmux_quad"
lef = "build/xmux_quad_spares/views/xmux_quad.lef"
gds = "build/xmux_quad_spares/views/xmux_quad.gds"
lib = { slow = "build/xmux_quad_spares/views/xmux_quad.ss_100C_1v60.lib", typical = "build/xmux_quad_spares/views/xmux_quad.tt_025C_1v80.lib", fast = "build/xmux_quad_spares/views/xmux_quad.ff_n40C_1v95.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pickerel_xmux.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pickerel_xmux.shift.sdc"]

# Shift keeps the functional budgets of the sector and readout ports, which
# 40 ns clocks meet easily. The lanes are idle and bounded by set_max_delay.
[[timing.port]]
name = "sec*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ro_in_*"
modes = ["shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "ro_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan ports in shift mode; in functional mode they carry nothing.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The SRAM view limits these pins to 0.04 ns, where its tables end; the SDC
# holds them to 0.75 ns instead.
[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "the SRAM's Liberty limits address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC's 0.75 ns applies"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2"]
reason = "asynchronous chip reset, released on core_clk by the top level's reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_quad*.rst_n"]
reason = "asynchronous chip reset into each quad, whose own reset synchronizer releases it on fwd_clk (checked at the quad level)"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_*_reset.stage"]
reason = "the chip reset clears each unit's reset stage at once; the stage is released from the core reset synchronizer's output one cycle later, on core_clk, so the raw reset only asserts it"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_quad*_reset.stage"]
to = ["u_quad*.core_rst_n"]
reason = "each quad's core reset stage into the quad, where it clears the fwd_clk reset synchronizer (checked at the quad level)"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, constant in each mode"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in", "u_quad*.scan_out"]
to = ["u_quad*.scan_in"]
reason = "scan chain links between the top's segment and the quads and from quad to quad; they carry data only in shift, where every clock runs in phase, and scan_en holds every scan mux off in func"

# Scan is inserted by the layout flow.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the RTL passes the scan ports through the quads, and the top's own segment follows the last quad on each chain"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "scan lockup latches (sky130_fd_sc_hd__dlxtn_1) where a chain passes between clocks"

# power: the workload window of the full-rate run; feed points at both
# ends of every met5 strap (the floorplan manual, power grid), as
# scripts/feed_points.tcl prints them from the final layout
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["met5", 2.0, 85.88], ["met5", 3818.0, 85.88],
  ["met5", 2.0, 185.88], ["met5", 3818.0, 185.88],
  ["met5", 2.0, 285.88], ["met5", 3818.0, 285.88],
  ["met5", 2.0, 385.88], ["met5", 3818.0, 385.88],
  ["met5", 2.0, 485.88], ["met5", 3818.0, 485.88],
  ["met5", 2.0, 585.88], ["met5", 3818.0, 585.88],
  ["met5", 2.0, 685.88], ["met5", 3818.0, 685.88],
  ["met5", 2.0, 785.88], ["met5", 3818.0, 785.88],
  ["met5", 2.0, 885.88], ["met5", 3818.0, 885.88],
  ["met5", 2.0, 985.88], ["met5", 3818.0, 985.88],
  ["met5", 2.0, 1085.88], ["met5", 3818.0, 1085.88],
  ["met5", 2.0, 1185.88], ["met5", 3818.0, 1185.88],
  ["met5", 2.0, 1285.88], ["met5", 3818.0, 1285.88],
  ["met5", 2.0, 1385.88], ["met5", 3818.0, 1385.88],
  ["met5", 2.0, 1485.88], ["met5", 3818.0, 1485.88],
  ["met5", 2.0, 1585.88], ["met5", 3818.0, 1585.88],
  ["met5", 2.0, 1685.88], ["met5", 3818.0, 1685.88],
  ["met5", 2.0, 1785.88], ["met5", 3818.0, 1785.88],
  ["met5", 2.0, 1885.88], ["met5", 3818.0, 1885.88],
  ["met5", 2.0, 1985.88], ["met5", 3818.0, 1985.88],
  ["met5", 2.0, 2085.88], ["met5", 3818.0, 2085.88],
  ["met5", 2.0, 2185.88], ["met5", 3818.0, 2185.88],
  ["met5", 2.0, 2285.88], ["met5", 3818.0, 2285.88],
]
sources.VSS = [
  ["met5", 2.0, 35.88], ["met5", 3818.0, 35.88],
  ["met5", 2.0, 135.88], ["met5", 3818.0, 135.88],
  ["met5", 2.0, 235.88], ["met5", 3818.0, 235.88],
  ["met5", 2.0, 335.88], ["met5", 3818.0, 335.88],
  ["met5", 2.0, 435.88], ["met5", 3818.0, 435.88],
  ["met5", 2.0, 535.88], ["met5", 3818.0, 535.88],
  ["met5", 2.0, 635.88], ["met5", 3818.0, 635.88],
  ["met5", 2.0, 735.88], ["met5", 3818.0, 735.88],
  ["met5", 2.0, 835.88], ["met5", 3818.0, 835.88],
  ["met5", 2.0, 935.88], ["met5", 3818.0, 935.88],
  ["met5", 2.0, 1035.88], ["met5", 3818.0, 1035.88],
  ["met5", 2.0, 1135.88], ["met5", 3818.0, 1135.88],
  ["met5", 2.0, 1235.88], ["met5", 3818.0, 1235.88],
  ["met5", 2.0, 1335.88], ["met5", 3818.0, 1335.88],
  ["met5", 2.0, 1435.88], ["met5", 3818.0, 1435.88],
  ["met5", 2.0, 1535.88], ["met5", 3818.0, 1535.88],
  ["met5", 2.0, 1635.88], ["met5", 3818.0, 1635.88],
  ["met5", 2.0, 1735.88], ["met5", 3818.0, 1735.88],
  ["met5", 2.0, 1835.88], ["met5", 3818.0, 1835.88],
  ["met5", 2.0, 1935.88], ["met5", 3818.0, 1935.88],
  ["met5", 2.0, 2035.88], ["met5", 3818.0, 2035.88],
  ["met5", 2.0, 2135.88], ["met5", 3818.0, 2135.88],
  ["met5", 2.0, 2235.88], ["met5", 3818.0, 2235.88],
  ["met5", 2.0, 2335.88], ["met5", 3818.0, 2335.88],
]
