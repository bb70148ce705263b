pickerel_xmux: planned core clock trunk
=======================================

The specification limits core_clk's insertion over every sink at every level
to 4.5 ns and its skew to 0.7 ns, at ss_100C_1v60. On the layout of commit
72fd374 the flat clock check read 4.721 ns. The outline then came down to
3,820 x 2,388 um, the specification's 9.13 mm2 at 55% utilization. This
record covers the runs AD to AJ of ``runs/flow_runs.csv``, all of the top
level at 4 threads from the same RTL and the same quad, each judged by the
project's flat clock check (``scripts/sta_check.sh clock_tree top``) on the
flow's routed netlists and parasitics.

Before
------

Run AD took the tree builder's own tree on the smaller outline, as at
72fd374: flat insertion 5.033 ns and skew 0.714 ns at ss, both over. The
trials of option sets ended 4.60 to 6.15 ns after the pin at the placement
estimate. The latest registers were reached through about ten stages of
0.35 to 0.6 ns, which zigzagged over the die.

Design of the tree
------------------

A ``clkbuf_16`` at ss takes about 0.3 ns of its own and about 1 ns per pF of
load, and met3 carries about 0.2 pF per mm. A stage of one wire of
1 to 1.8 mm therefore costs 0.5 to 0.8 ns, and the 4.3 mm from the pin to
the die's far corner needs two such stages before the regions, not seven.
The tree (``flow/pickerel_xmux/clock_trunk.tcl``, ``doc/floorplan.rst``,
clock trees) has:

1. a spine from a ``clkbuf_16`` beside the pin up the readout gap;
2. nine rib drivers beside the spine, one for each region (the logic
   column at channels A, M and B; the readout gap, gap 1 and the east strip
   at channels A and B), each driving one wire to its region;
3. the tree builder's tree in each region, over the region's gates and
   leaves;
4. every register one cell below that tree: behind its clock gate, copied
   for each group of at most 8 registers within 150 um, or behind a leaf
   buffer over at most 16 free registers within 100 um;
5. delays in front of early regions and banks;
6. the quads' branch in two cells: a ``clkbuf_16`` beside the pin and three
   ``clkbuf_16`` level with quad 1, each driving one quad's wire.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flat insertion, skew at ss (ns)
     - Finding
   * - AE
     - Trunk with a buffer at each of twelve region centres (three rows
       of four), the builder below each
     - 4.570, 1.925
     - The taps of channel M in the east held 2 to 41 sinks and came
       1.5 ns early. A gate that drove 8 registers 400 um apart gave
       1.9 ns of slew. From placement to routing the top's side grew
       0.56 ns: the spine from 0.54 to 0.65 ns and the east rib from 0.78
       to 0.93 ns.
   * - AF
     - No tap buffer (the builder's root stands at the region); gates
       copied for groups of 8 within 80 um; leaf buffers; nine regions;
       region delays; the quads' leaves at the branch point
     - 3.923, 0.687
     - The top's side at the estimate 3.43 ns; a region delay put on at
       the estimate made region A0 the latest after routing.
   * - AG
     - Quad 1's pin evened out with a delay (its wire is 20 um against
       the outer quads' 800 um)
     - 3.941, 0.583
     - Utilization 55.40% over all levels: 1,117 gate copies and 750
       leaves.
   * - AH
     - The quad abstract copy leaves the pins' own metal out of its
       obstructions
     - 4.047, 0.620
     - Cleared the met3 spacing marker that AE to AG left at quad 2's
       ``stg0_valid``: the abstract drew the pin's own wire inside the quad
       as an obstruction over the pin. Earliest sink: a bank clock pin.
   * - AI
     - Gates copied for groups of 8 within 150 um (591 copies); leaves
       ``clkbuf_4`` or ``_8`` by count
     - 3.887, 0.902
     - Utilization 55.00%. Skew over: ``u_bank11/u_sram/clk1`` came
       0.9 ns early, two builder levels above the registers' three.
   * - AJ
     - A bank pin more than 0.25 ns before the latest register gets
       delays in front of its leaf (22 cells)
     - 3.884, 0.578
     - Kept. Utilization 54.95%.

Run AJ at the flow's ECO stage: setup +0.115 ns, hold +0.137 ns (ff), no
router violation, no antenna net. The release build repeats it exactly
(same DEF).

Stages of the layout of run AJ
------------------------------

Routed parasitics at ss_100C_1v60, from the pin (arrival 0.094 ns) to the
top's latest register, ``u_alloc4/pending_a[2]``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Drives
     - Delay (ns)
     - Output slew (ns)
   * - ``clock_spine`` (``clkbuf_16``)
     - 1.75 mm up the readout gap, nine rib drivers
     - 0.598
     - 0.566
   * - ``clock_rib_A0_delay1`` (``clkbuf_2``)
     - the rib driver beside it
     - 0.424
     - 0.094
   * - ``clock_rib_A0`` (``clkbuf_16``)
     - 1.0 mm west to region A0
     - 0.477
     - 0.386
   * - four builder levels (``clkbuf_16``)
     - 2 to 13 loads each
     - 0.49, 0.41, 0.41, 0.41
     - 0.19 to 0.20
   * - ``clock_leaf64`` (``clkbuf_4``)
     - 5 registers
     - 0.386
     - 0.154

The quads' side: ``quad_clock_trunk0`` 0.592 ns (2.5 mm, slew 0.649 ns),
behind a ``clkbuf_2`` of the two sides' balance (0.236 ns); the outer
quads' leaves 0.775 ns (800 um, slew 0.449 ns at the pin); quad 1's delay
0.473 ns and leaf 0.337 ns. The quads' pins see the clock at 1.907 to
1.922 ns, and their registers about 2.0 ns later.

Result
------

Flat insertion 3.884 ns and skew 0.578 ns at ss, 1.406 ns and 0.212 ns at
ff, within the specification's 4.5 ns and 0.7 ns (the latest sink is a
register of ``u_quad2``). The top's side grew about 0.45 ns from the
placement estimate to routed extraction, and the quads' pins about 0.15 ns;
``clock_top_allowance`` carries that into the balance of the two sides.
