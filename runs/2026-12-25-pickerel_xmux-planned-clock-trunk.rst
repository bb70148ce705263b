pickerel_xmux: planned core clock trunk
=======================================

The specification limits core_clk's insertion over every sink at every level
to 4.5 ns and its skew to 0.7 ns, at ss_100C_1v60. On the layout of commit
72fd374 the flat clock check read 4.721 ns. The outline then came down to
3,820 x 2,388 um, the specification's 9.13 mm2 at 55% utilization. This
record covers the runs AD to AO of ``runs/flow_runs.csv``, all of the top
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
     - Utilization 54.95%. Its whole sign-off run failed two checks (below).
   * - AK
     - Gates copied for groups of 8 within 100 um (840 copies); die
       3,822 x 2,388.16 um
     - 4.039, 0.613
     - Clock slew at tt at most 140 ps. Utilization 55.03%: the height
       still gave 869 rows, since the row count rounds down.
   * - AL
     - As AK on 3,822 x 2,388.2 um (870 rows, 8,264 sites)
     - 4.226, 0.672
     - Utilization 55.11%: the top's cells came out 12,000 um2 larger
       after routing and the ECO stage.
   * - AM
     - Groups of 8 within 150 um as in AJ; a gate over 0.22 ns of clock
       slew at ss in the placement estimate split in two (46 gates); die
       3,820 x 2,388 um
     - 3.907, 0.634
     - Kept. Clock slew at tt at most 135 ps, no router violation.
       Utilization 55.04%.
   * - AN
     - As AM on 3,822 x 2,388.2 um
     - 3.888, 0.488
     - Utilization 54.97%, but one met2 spacing marker at quad 1's
       ``nbr_lo_out[24]``, beside the quad's own metal, which three rounds
       of routing that net again left in place.
   * - AO
     - As AM on 3,822.9 x 2,388.2 um, the largest core within 9.13 mm2
       (8,266 sites, 870 rows)
     - 4.216, 0.659
     - Utilization 55.03%.

Run AJ at the flow's ECO stage: setup +0.115 ns, hold +0.137 ns (ff), no
router violation, no antenna net. Its whole sign-off run failed two checks:

- ``clocks``: clock slew 168 ps at tt (at most 150 ps) on 64 valid-row
  registers, behind gates of 8 registers spread over up to 150 um. The
  placement estimate gave them 0.24 to 0.26 ns at ss, the routed layout
  0.29 ns. Runs AK and AM split such gates.
- ``routing``: 150 met2 and met3 spacing markers between the top's wires
  and the quads. Sign-off reads the quad's own abstract, which still drew
  each pin's own metal as an obstruction over the pin, while the flow read
  the trimmed copy. The trim now happens where the abstract is written
  (``flow/common/abstract_pins.tcl``), so both read the same.

The area of the top's cells after routing varies by about 0.1 point of
utilization from one outline to the next (runs AK to AO), with the repair
in the ECO stage. No run kept utilization at or below 55.0% with
everything else met; AM is kept for its insertion, slew and clean routing.

Stages of the layout of run AJ
------------------------------

The trunk of run AM is the same; its regions' trees differ in detail.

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

The release build (run AM's settings, the same DEF) gives flat insertion
3.907 ns and skew 0.634 ns at ss, 1.407 ns and 0.239 ns at ff, within the
specification's 4.5 ns and 0.7 ns; the latest sink is a register of
``u_quad2``. Sign-off's clock check passes at both levels, with at most
135 ps of clock slew at tt on the top's registers. The top's side grew
about 0.45 ns from the placement estimate to routed extraction, and the
quads' pins about 0.15 ns; ``clock_top_allowance`` carries that into the
balance of the two sides. Utilization over all levels is 55.04%, which
stays open (``signoff/pending``).
