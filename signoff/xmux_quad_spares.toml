# Spare cells in the quad, an ECO on its routed layout. The same locked
# limits and design; the layout is the ECO's, and the frozen check compares
# it with the quad's final layout.
include = ["signoff/xmux_quad.limits.toml", "signoff/xmux_quad_spares.frozen.toml"]
design = "designs/xmux_quad.json"
patience = 2

# The ECO's own targets on the frozen check's figures, derived in the run
# record "Spare cells (release 1.3)" from the planned clusters and changed
# nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 192

[[goal]]
figure = "nets_rerouted"
max = 148

[files]
synth = "build/xmux_quad/1_synth.v"
def = "build/xmux_quad_spares/6_final.def"
gds = "build/xmux_quad_spares/6_final.gds"

# the top level's banks, which the bench simulates around the quad
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/xmux_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xmux_quad.shift.sdc"]

# Every port: driven by a four-times buffer, loaded as a block-to-block wire.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Lanes: valid 3.0 ns either side of each fwd_clk edge at the pins. In shift
# they are idle and bounded by set_max_delay.
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [3.0, 9.475]
against = "pin"

# Inputs from top-level registers: clock-to-output and up to 1.4 mm of wire.
[[timing.port]]
name = "grid_rd*"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "grid_mode*"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "grid_target*"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "cfg_lane_en*"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "cfg_map_*"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "cfg_rd_*"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "cfg_cnt_*"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "stg*_pop"
input_ns = [0.2, 3.5]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.2, 3.5]

# Candidates from the neighbouring quad's registers, through the top level.
[[timing.port]]
name = "nbr_*_in*"
input_ns = [0.2, 3.0]

[[timing.port]]
name = "nbr_*_out*"
output_ns = [0.0, 7.4]

# Staging read ports: the top level's head registers take them in the
# classify cycle.
[[timing.port]]
name = "stg*_valid"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "stg*_word*"
output_ns = [0.0, 7.0]

[[timing.port]]
name = "stg*_mask*"
output_ns = [0.0, 7.0]

[[timing.port]]
name = "stg*_cfg"
output_ns = [0.0, 7.0]

# Registered status and read-back outputs to the top level.
[[timing.port]]
name = "grid_alive*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "grid_held*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "grid_seen*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 6.0]

# Scan ports in shift mode; in functional mode they carry nothing.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.2, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asynchronous chip reset, released on each clock by its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_fwd_reset.sync_stage1", "u_fwd_reset.sync_stage2"]
reason = "the top level's synchronized core reset clears the fwd_clk reset synchronizer, which releases it on fwd_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_fwd_reset.sync_stage2"]
reason = "the fwd_clk reset clears the reset synchronizer of the FIFO read side, which releases it on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.write_gray", "g_lane*.u_fifo.read_gray"]
reason = "lane FIFO pointers in Gray code, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.lost_toggle"]
reason = "lane FIFO lost-word toggle, one bit that changes at most once in two fwd_clk cycles; core_clk takes each change as one lane error"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_fifo.g_entry*.data"]
reason = "lane FIFO entries, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, constant in each mode"

# Scan is inserted by the layout flow.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "scan lockup latches (sky130_fd_sc_hd__dlxtn_1) where a chain passes between fwd_clk and core_clk"

[[allow]]
what = "constant_output"
names = ["stg0_word[29]", "stg1_word[29]", "stg2_word[29]", "stg3_word[29]"]
reason = "bit 29 of a staged word is 1 for both staged types, data (001) and configuration (111)"
