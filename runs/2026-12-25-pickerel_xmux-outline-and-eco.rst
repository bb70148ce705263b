pickerel_xmux: larger outline, quad pin edges and the routed ECO
================================================================

The whole sign-off run of commit f85592c left three open items at the top
level and one own target missed. This record covers the runs that followed
(X to AA in ``runs/flow_runs.csv``), all at 4 threads from the same RTL.

.. list-table::
   :header-rows: 1

   * - Item at f85592c
     - Cause found
   * - Utilization 61.5% over all levels against 55%
     - The top's cells grow from 0.51 mm2 at synthesis to 0.78 mm2 after
       layout, and the outline had not followed.
   * - 3 met3 spacing markers, one at each quad's east edge
     - A quad wire ran along its east edge 0.37 um past ``grid_seen_bx[21]``.
       The top's router spaces its wires from the quad's abstract as from
       wide metal, which needs more than 0.37 um.
   * - 7 antenna nets
     - The abstract states each quad input's gate area for met4 and above.
       The flow's check therefore ignored the top's met3 wires into quad
       pins, which sign-off counts. Two more were a gated clock net and a
       repair buffer's input.
   * - Data slew over 0.75 ns on 95 pins at ss
     - Antenna loads, diodes and repair buffers added after the last
       electrical repair, on long wires.

Changes
-------

1. The die is 3,840 x 2,400 um. The logic column, the column gaps and the
   channels are wider (``doc/floorplan.rst``).
2. The quad's floorplan blocks a 2 um strip along every pin edge on the pin
   layer, 0.5 um clear of each pin, and removes the blockage after routing.
3. The quad has a ``diode_2`` beside every input and a ``buf_4`` on every
   output (the outputs had ``buf_1``, which gave 0.93 ns of slew on the
   top's wire from ``grid_seen_bx[28]``).
4. The top reads a run-time copy of the quad's abstract whose gate areas
   hold on every layer, so that its antenna repair sees what sign-off sees.
5. The outer quads stand 16 rows inside the core, so that ties and diodes
   of their outer neighbour pins have rows.
6. The ECO stage repairs slew and capacitance as well as timing, in rounds.

Run Y (changes 1 to 5, two ECO rounds) ended the flow with no router
violation, no antenna net and no slew miss. Its whole sign-off run passed
DRC, LVS, antenna, IR drop, routing and clocks, and left two new misses::

    FAIL  slack       setup/func/ss_100C_1v60: -0.1625 ns, u_seq5/distance[3] to
          u_seq5/issued[0]; 1 of 26198 endpoints miss
    OPEN  electrical  slew/func/ss_100C_1v60: 4 pins over; worst u_quad2/core_clk
          1.015 ns (at most 0.75)

The flow had read +0.077 ns on the same layout. The router's own extraction
gave 0.24 ns more slack on that path than sign-off's. OpenROAD's extractor
with the kit's cut resistances, on the flow's DEF, reads -0.1623 ns on it,
so the flow now extracts that way (``flow/common/extract.tcl``). The slew at
the quads' clock pins came from the longer spine of the quads' clock
branch, which now has a buffer beside each quad pin.

Run Z (new extraction, two ECO rounds) ended at -0.067 ns of setup and 11
slew misses: the last round's new buffers were routed and never judged. The
ECO stage now extracts before each round, stops when nothing misses, and
runs four rounds at most. In run AA the rounds found 15, 56, 12 and 0
misses (setup, hold, slew and capacitance at both corners), so three rounds
of repair ran. The second round's count shows that one round's routing can
add misses, which the next round mends.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns, ss)
     - Hold (ns, ff)
     - Router DRC
     - Antenna nets
     - Slew misses
     - Utilization (top, %)
   * - f85592c
     - +0.106
     - +0.148
     - 3
     - 2 (7 at sign-off)
     - 95 at sign-off
     - 67.2
   * - X
     - +0.041
     - +0.138
     - 1
     - 3
     - 9
     - 59.4
   * - Y
     - +0.077 (-0.1625 at sign-off)
     - +0.121
     - 0
     - 0
     - 0 (4 at sign-off)
     - 59.3
   * - Z
     - -0.067
     - +0.136
     - 0
     - 0
     - 11
     - 59.4
   * - AA
     - +0.089
     - +0.136
     - 0
     - 0
     - 0
     - 59.4

The figures of X to AA are the flow's own at ``6_final``; those of Y at
sign-off come from ``signoff run signoff/pickerel_xmux.toml`` on commit
a47a173.

The clock tree
--------------

The project's flat clock check on the sign-off parasitics of the layout of
72fd374 gives core_clk an insertion of 4.721 ns at ss against the
specification's 4.5 ns (skew 0.525 ns against 0.7 ns). The latest sink,
``u_grid/bx_now[3]`` in the logic column, is reached through ten buffers
of 0.35 to 0.6 ns each. The tree builder's upper levels zigzag over the
die: from the pin north to y = 1,360 um, back south to y = 764 um and north
again to the register at y = 1,074 um, with stages loaded to 0.27 to
0.35 ns of slew at ss. The tree builder's tree stands; its depth (ten
levels of fanout two or three) is what the tree costs. Three attempts at a
shorter tree were judged by the latest top-level register at the tree
stage, where the builder's best set gave 4.196 to 4.288 ns:

1. Further option sets of the builder: sink clusters of 48 and 64 within
   240 and 320 um, distances between buffers of 300 to 1,000 um, a slew aim
   of 0.15 and 0.2 ns, a load derate of 0.5, clkbuf_16 alone in the list,
   and clkbuf_16 as the tree's buffer. Only the last came earlier, at
   4.052 ns (against 4.196 ns on the placement of a47a173); the others gave
   4.340 to 5.737 ns. The flow now also tries that cell as the tree's
   buffer, in three of its nine sets. On the placement of 72fd374 those
   three gave 4.882 to 5.854 ns, and the set already in use 4.288 ns, so
   the tree and the layout stayed as they were.
2. A planned trunk: the sinks split into twelve regions by the bank
   columns and the read channels, a tap at each region's middle, a binary
   trunk of ``clkbuf_16`` from the pin, and the builder below each tap and
   each clock gate (``-clk_nets``). The latest register came at 8.35 ns.
   The pin's wire to the trunk's root at the middle of the die took 1.96 ns,
   each trunk stage about 0.8 ns, and the builder's trees behind the clock
   gates, built apart from the regions' trees, were up to five levels deep.
3. The quad's own tree builder (leaf buffers under the gates, levels of
   ``clkbuf_16`` by fanout and span, balance by delay cells) for the top's
   core_clk and bx_clk. With levels of 16, 8, 8 and 4 loads within 400,
   1,000, 3,000 and 8,000 um the latest register came at 4.13 ns before the
   balance, and 4.49 ns once the quads' side was evened out. The driver at
   the pin took 0.92 ns to the far side of the die, a level of nine loads
   over 3 mm took 1.06 ns, and gates of the valid rows drove buffers
   hundreds of um apart (0.8 ns). Copies of such gates, a root beside the
   pin with the last level amid its loads, and levels of 16, 6, 4 and 3
   loads within 400, 900, 1,800 and 8,000 um made it worse (5.51 ns): the
   spans of the middle levels held most clusters to one or two loads, so
   each level was a stage more without fewer drivers. Two levels (16 loads
   within 400 um, 8 within 1,000 um) under a binary trunk of ``clkbuf_16``
   from a root beside the pin gave 5.82 ns: the second level still had 78
   drivers of the first level's 109, and the trunk over them was seven
   stages deep. Levels by count alone (8, 8, 6, 4 and 4 loads, no span
   limit) gave the planned shape, 70, 65, 11, 3 and 1 drivers under a root
   beside the pin, and 5.75 ns: each upper driver carried four to seven
   loads over millimetres of wire, 0.9 to 1.05 ns a stage at slews of
   0.7 ns. A ``clkbuf_16`` at ss keeps a stage near 0.45 ns only with two
   or three loads, which is the builder's own shape, ten stages deep over
   this die.

A fourth change was tried on the routed layout: every clock net kept twice
its layers' spacing from other wires (``create_ndr -spacing *2``,
``assign_ndr -all_clocks``), to take coupling off the tree's loaded stages.
The flat insertion at ss fell only from 4.721 to 4.710 ns, while the skew
rose from 0.525 to 0.744 ns (over 0.7 ns) and setup fell to -0.000 ns, so
the stages' load is mostly their own pins and wire, and the rule is not
kept.

The figure of the run that the README names is the best that these gave.

Sign-off of the final layout
----------------------------

The layout of run AA (commit 72fd374) was signed off whole three times,
each with ``--record``: at commit b7f6a44, at f44b89e with the IR feed
points of the present outline, and at be08b6e with the final bench. Each
gave SIGNOFF PASS at both levels (quad 27 checks, top 30). The last::

    SIGNOFF PASS xmux_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pickerel_xmux: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - xmux_quad
     - pickerel_xmux
   * - Setup slack, worst mode and corner
     - +0.530 ns
     - +0.090 ns
   * - Hold slack, worst mode and corner
     - +0.098 ns
     - +0.136 ns
   * - Static IR drop
     - 0.032%
     - 1.139%
   * - Lines, branches covered
     - 100%, 98.5%
     - 99.7%, 99.4%
   * - Mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

The run at b7f6a44 fed the IR analysis at the old outline's points (x =
3,598 um, and no feed on the two northmost straps) and read 1.036%; with
the present points the drop is 1.139%.
