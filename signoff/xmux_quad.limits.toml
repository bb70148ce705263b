# Pickerel-XMUX lane-quad partition (xmux_quad, hardened, placed three
# times): the specification's limits. Its port budgets follow the top level
# and are the project's own.
kind = "block"
kit = "sky130hd"
# Ceiling: twice the partition's own estimate (about 16,500 cells at a
# staging depth of 32).
cells = 33000

[limits]
# The partition's share of the 3% static drop per rail (specification, targets):
# 0.6% from its own supply pins; the top level's 2.4% at those pins comes
# on top of this.
ir_drop_pct = 0.6

[routing]
# Signals on met1 to met4; met5 belongs to the chip's straps above it.
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.98
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
