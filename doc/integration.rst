Integration notes
=================

Pickerel-XMUX is delivered as a hard block for the chip's top level. This
document says what the chip needs to place, power, clock, constrain and test
it. The ports and their behaviour are in the interface manual.

Hand-off views
--------------

``make views`` builds each level's views into ``build/<level>/views/``, and
``make handoff`` collects the top level's into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``pickerel_xmux.gds``
     - The quads' and SRAMs' layouts merged in. Pin shapes on datatype 16
       and 20.
   * - Abstract
     - ``pickerel_xmux.lef``
     - Signal pins on met2 and met3, supply straps on met5.
   * - Timing
     - ``pickerel_xmux.<corner>.lib`` for ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
     - Each written in a session with one corner loaded. The SRAM arcs rest
       on the kit's typical-only model and are estimates.
   * - Netlist
     - ``pickerel_xmux.v``
     - The routed netlist with scan, and the quads as instances of
       ``xmux_quad`` (their netlist is ``xmux_quad.v``).
   * - Parasitics
     - ``pickerel_xmux.<corner>.spef``, ``xmux_quad.<corner>.spef``
     - Extracted with the kit's max and min rules.
   * - Constraints
     - ``pickerel_xmux.func.sdc``, ``pickerel_xmux.shift.sdc``
     - One file per mode.

Placement and power
-------------------

The block is 3,840 um wide and 2,400 um tall. The lanes enter on the west
edge, the sector outputs leave on the east edge, and the readout bus passes
from the north edge to the south edge. ``core_clk`` enters in the middle of
the south edge.

Signals use met1 to met4. met5 carries the chip's power straps, which run
east to west over the whole block, SRAMs included. The block's grid joins
them with vias. The static drop of the block, fed at the west and east ends
of the met5 straps, must stay within 2.4% of the supply at the top level and
0.6% inside a quad, 3% in all. The drop figures count 8 mW per SRAM, which is
an estimate.

Clocks
------

All clocks are inputs. ``core_clk`` (100.2 MHz), ``fwd_clk0`` to
``fwd_clk2`` (80.16 MHz) and ``bx_clk`` (40.08 MHz) are asynchronous to one
another in functional mode. The block needs no relation between them beyond
their rates, which must come from one bunch clock so that the long-term rates
agree exactly.

The forwarded clocks are the deserializer quads' own. Their data are
centre-aligned at the pins, valid 3.0 ns before to 3.0 ns after each rising
edge. The capture flops sit within 50 um of their pins.

The clock trees are inside the block. Measured flat on the signed-off
layout, the latest register sees ``core_clk`` 4.72 ns after its pin at
ss_100C_1v60 and 1.74 ns at ff_n40C_1v95, over the specification's 4.5 ns
at ss; the forwarded clocks reach theirs 1.93 ns and ``bx_clk`` 2.50 ns
after the pin at ss. The sector output budgets count from the mean arrival
of ``core_clk`` at the registers, so a chip-level clock plan sees the
block's outputs that much later than the pin's edge.

Constraints by mode
-------------------

``func``
    Functional mode. ``test_mode`` and ``scan_en`` are 0. Each crossing
    between clocks is bounded by ``set_max_delay -ignore_clock_latency``
    with its hold check removed. There is no clock group and no blanket
    false path.

``shift``
    Scan shift. ``test_mode`` and ``scan_en`` are 1. All five clock pins are
    driven in phase at 25 MHz and timed as one group at 40 ns.

The constraints and their budgets are derived in the constraints manual.

Reset
-----

``rst_n`` is asynchronous and active low, at least 100 ns long. Each clock
domain releases it through its own two-flop synchronizer. In ``test_mode``
the synchronizers are bypassed.

Scan
----

Every flip-flop is a mux-D scan flip-flop on one of eight chains, from
``scan_in[k]`` to ``scan_out[k]``. Each chain passes through quads 0, 1 and
2 and then the top level's segment. A lockup latch separates the flip-flops of
different clocks on a chain. Chain lengths are in the sign-off record.
