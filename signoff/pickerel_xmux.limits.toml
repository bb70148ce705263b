# Pickerel-XMUX top level (pickerel_xmux): the specification's limits.
# Periods, uncertainties, port budgets and bars come from the specification
# (sections 3, 4 and 6). Modes: "func" (functional) and "shift" (scan shift).
kind = "block"
kit = "sky130hd"
# Ceiling: twice the top level's own estimate (about 35,000 cells without
# the three xmux_quad partitions).
cells = 70000

[limits]
# Static IR drop within 3% per rail (specification, targets), split between the
# levels: 2.4% at the top level, the quads' supply pins included, and 0.6%
# inside a quad (xmux_quad.limits.toml), since the two drops add.
ir_drop_pct = 2.4

[routing]
# Signals on met1 to met4; met5 carries the chip's power straps only.
top_layer = "met4"
top_supply_layer = "met5"

[power]
# 8 mW per SRAM (estimate), counted in power and IR drop.
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Clocks. Functional: core_clk 100.2 MHz, fwd_clk0..2 80.16 MHz, bx_clk
# 40.08 MHz. Scan shift: every clock at 25 MHz with 1.2 ns setup uncertainty.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.98
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fwd_clk*"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "bx_clk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West: lanes, SDR and centre-aligned. Data valid from 3.0 ns before to
# 3.0 ns after each rising edge of the quad's forwarded clock at the pins:
# input delay -max 12.475 - 3.0 = 9.475 ns, -min 3.0 ns, from the clock pin.
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [3.0, 9.475]
against = "pin"

# East: six sector outputs, output delay 4.5 ns on core_clk.
[[timing.port]]
name = "sec*"
modes = ["func"]
output_ns = [0.0, 4.5]

# North to south: the readout bus on bx_clk, input delay 11 ns,
# output delay 10 ns.
[[timing.port]]
name = "ro_in_*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "ro_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]

# Every port, every mode: driven by a chip-level buffer, loaded as a
# block-to-block wire.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput: all twelve lanes at full rate, each word to up to three
# sectors and four words per sector per crossing, pass without loss.
# The bench's full-rate run prints 'FIGURE fullrate_lost_words N'.
[[goal]]
figure = "bench_fullrate_lost_words"
max = 0

# Latency: at most 9 core cycles from lane FIFO read to the sector output
# register at minimum delay without contention. The bench's latency run
# prints 'FIGURE min_delay_latency_cycles N' (the largest over its words).
[[goal]]
figure = "bench_min_delay_latency_cycles"
max = 9

# Outline: utilization 55% on an outline 1.6 times as wide as it is tall.
# Placed area over all levels at RTL freeze (cells, taps and the twelve
# banks, layout of commit 72fd374): 54.46% of a 9.080 mm2 core, 4.945 mm2.
# At 55% the core is 8.991 mm2; with the core's 10 um inset on each side
# the die is at most 9.13 mm2 (about 3,820 x 2,388 um).
[[goal]]
figure = "die_area_um2"
max = 9130000
