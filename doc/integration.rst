Integration notes
=================

Pickerel-XMUX, the chip's link-to-sector multicast crossbar, is delivered as
a hard block of 3,820 x 2,388 um for the chip's top level. It holds its own
clock trees, power grid and scan chains. The ports and their behaviour are
in the interface manual.

The package is that of release 1.6: both levels laid out by the flow from
the RTL, which carries the sector enables, with spare cells added as an
ECO on each level's final layout (see `Spare cells`_).

Unless a figure names another run, the figures below come from the release
1.1 run: ``make signoff`` from an empty build of commit fda3bf5 (both levels
SIGNOFF PASS, parasitics extracted on 2026-12-26 at 06:13 UTC for the top
and 05:54 UTC for the quad), and ``make handoff`` on those runs. Releases
1.1, 1.2 and 1.3 are no longer handed off and are built at commit ada6cd6;
their runs are recorded in "Release 1.1", "Release 1.2", "Release 1.3",
"pickerel_xmux: the sector enables ECO (release 1.2)" and "Spare cells
(release 1.3)". ``make handoff`` writes the same figures for the package's
own layout into the package's note.

Hand-off package
----------------

``make handoff`` builds both levels' final layouts and views (``make
views``), the spares ECO on each level with its views (``make spares_final
spares_views``, the quad first, since the top's spares read the spared
quad's views) and the spare maps (``make spare_checks``). It then empties
``build/handoff/`` and collects there the one package, that of the spared
layouts of both levels. The files are:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pickerel_xmux.gds``
     - Layout, with the quads' and SRAMs' layouts merged in. Pin shapes on
       datatype 16 and 20.
   * - ``pickerel_xmux.lef``
     - Abstract. Signal pins on met2 and met3, supply straps on met5.
   * - ``pickerel_xmux.<corner>.lib``
     - Timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each
       written in a session with one corner loaded. The arcs through the
       SRAMs are estimates.
   * - ``pickerel_xmux.v``, ``xmux_quad.v``
     - Routed netlists with scan. The quads are instances ``u_quad0`` to
       ``u_quad2`` of ``xmux_quad``. Filler, tap and decap instances, which
       have no connection, are left out. The GDS holds them.
   * - ``pickerel_xmux.<corner>.spef``, ``xmux_quad.<corner>.spef``
     - Parasitics at ss_100C_1v60 (the kit's max rules), tt_025C_1v80
       (nominal rules) and ff_n40C_1v95 (min rules).
   * - ``pickerel_xmux.func.sdc``, ``pickerel_xmux.shift.sdc``
     - Constraints of each mode, which read in plain OpenSTA (see
       `Stand-alone constraints`_).
   * - ``pickerel_xmux.capture_skew.txt``
     - The lane capture-skew report at ss_100C_1v60 and ff_n40C_1v95, at
       both levels.
   * - ``pickerel_xmux.sdc_check.txt``
     - The result of reading each SDC on the package in OpenSTA.
   * - ``README.txt``
     - The package's note: the layout and runs it comes from, and the
       figures of this document for that layout, estimates marked.
   * - ``pickerel_xmux.spares.tsv``, ``xmux_quad.spares.tsv``
     - The spare map of each level (see `Spare map`_).

``make handoff`` fails if a view is missing or empty, if the sign-off runs
of the spared layouts (``build/signoff/pickerel_xmux_spares/`` and
``build/signoff/xmux_quad_spares/``) are not of the views' layout (their
parasitics must be the views' own, and the GDS the one that sign-off read),
if a spare map is missing, lists no spare, did not pass its check or was
made from another layout than the one that sign-off read, or if any of its
checks fails. The scripts are ``scripts/handoff.sh`` (the order of steps),
``scripts/handoff_sdc.tcl``, ``scripts/handoff_check.tcl`` and
``scripts/handoff_note.tcl`` (the note, from ``doc/handoff_note.txt``).

The lane quad is not delivered as a block of its own. The chip places only
``pickerel_xmux``, and the specification hands over the block's layout,
abstract, constraints and capture-skew report. The quad's netlist and
parasitics are in the package only so that the top's netlist can be timed
with the quads' cells, and the quad's own exceptions are applied inside
each copy by the top's SDC.

Placement and pins
------------------

The block is 3,820 um wide and 2,388 um tall. The lanes enter on the west
edge in link order from south to north, the sector outputs leave on the
east edge, and the readout bus passes from the north edge to the south edge.
Signals use met1 to met4, and met5 carries only the chip's power straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``lane<L>_data[15:0]``, ``lane<L>_frame`` (204); ``fwd_clk0`` to
       ``fwd_clk2``, each among its quad's lanes
     - met3
     - y = 128.7 to 2,269.3
   * - east
     - ``sec<S>_data[63:0]``, ``sec<S>_valid`` (390); sectors 0 to 2 in
       the north half, 3 to 5 in the south half
     - met3
     - y = 332.0 to 2,033.4
   * - north
     - ``ro_in_data[71:0]``, ``ro_in_valid``, ``bx_clk``
     - met2
     - x = 1,831.3 to 1,965.7
   * - south
     - ``ro_out_data[71:0]``, ``ro_out_valid``, ``core_clk``
     - met2
     - x = 1,831.3 to 1,965.7
   * - south
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - met2
     - x = 739.8 to 905.4

The package's note lists the pins by edge from the abstract of the layout
it was made from.

Power
-----

The block has one supply, VDD and VSS at 1.8 V. The abstract gives each as
straps on met5 that span the whole width, 4 um wide and 100 um apart: 24
VSS straps centred at y = 35.88 um and every 100 um up to 2,335.88 um, and
23 VDD straps 50 um above each, up to 2,285.88 um. The chip's own met5
straps must run over these, east to west, SRAMs included. The block's grid joins them with vias.

The static IR drop was analysed with the block fed at both ends of every
met5 strap, 2 um inside the west and east edges of the die (x = 2.0 and
3,818.0 um), 46 feed points on VDD and 48 on VSS, as ``scripts/feed_points.tcl``
prints them from the layout into the top's sign-off configuration. The drop
must stay within 2.4% of the supply at the top level, the quads' supply pins
included, and 0.6% inside a quad, 3% in all. The top's drop in sign-off is
1.150% and a quad's own 0.032%, so that at a quad's pins plus inside it the
drop is at most 0.370%. These figures count 8 mW for each SRAM and are
estimates. A chip grid that feeds the straps elsewhere, or only at one end,
changes them.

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

The clock trees are inside the block. The project's flat clock check
(``scripts/sta_check.sh clock_tree top``) measures each clock from its pin
to every register and SRAM clock pin of both levels, in functional mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at ss_100C_1v60 (ns)
     - Skew at ss_100C_1v60 (ns)
     - Insertion at ff_n40C_1v95 (ns)
     - Skew at ff_n40C_1v95 (ns)
     - Limit (ns)
   * - ``core_clk``
     - 23,323
     - 3.907
     - 0.635
     - 1.407
     - 0.239
     - 4.5, 0.7
   * - ``fwd_clk0`` to ``fwd_clk2``
     - 1,240 each
     - 1.926 to 1.927
     - 0.308
     - 0.696
     - 0.100
     - 3.5, 0.5
   * - ``bx_clk``
     - 220
     - 2.462
     - 0.101
     - 0.923
     - 0.042
     - 4.0, 0.6

Every clock is within the specification's limits. The port budgets of ``core_clk`` and ``bx_clk`` count from
the mean arrival at the top's registers (see `Port budgets`_), so a
chip-level clock plan sees the block's outputs that much later than the
pin's edge.

Reset
-----

``rst_n`` is asynchronous and active low. A low pulse must last at least
100 ns, which covers eight periods of the slowest reset clock (12.475 ns).
Each clock domain releases the reset through its own two-flop synchronizer,
two edges of its clock after ``rst_n`` rises, and a domain whose clock is
stopped stays in reset until its clock runs. In ``test_mode`` the
synchronizers are bypassed and ``rst_n`` acts directly. The readout
pass-through has no reset.

Port budgets
------------

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every port is loaded
with 10 fF in both modes. The lanes count from their quad's clock pin. The
other budgets count from the mean arrival of their clock at the top's own
registers, which the hand-off SDC gives as a reference register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``lane<L>_data``, ``lane<L>_frame``
     - ``fwd_clk<q>``, at the pin
     - input 9.475 max, 3.0 min
     - bounded at 40 ns, no hold check
   * - ``sec<S>_data``, ``sec<S>_valid``
     - ``core_clk``
     - output 4.5 max, 0.0 min
     - as ``func``
   * - ``ro_in_data``, ``ro_in_valid``
     - ``bx_clk``
     - input 11.0 max, 0.0 min
     - as ``func``
   * - ``ro_out_data``, ``ro_out_valid``
     - ``bx_clk``
     - output 10.0 max, 0.0 min
     - as ``func``
   * - ``scan_in``
     - ``core_clk``
     - bounded at 9.98 ns, no hold check
     - input 10.0 max, 0.0 min
   * - ``scan_out``
     - ``core_clk``
     - bounded at 9.98 ns, no hold check
     - output 10.0 max, 0.0 min
   * - ``rst_n``
     - none
     - bounded at 9.98 ns, no hold check
     - held at 1
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

In ``shift`` the tester drives all five clock pins in phase at 25 MHz, and
they are timed as one group at 40 ns. The budgets are derived in the
constraints manual.

The mean arrivals at the top's registers, and the arrival at the reference
register of the hand-off SDC:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
     - Reference register
   * - ``core_clk``
     - 3.457, register 3.456
     - 1.918, register 1.918
     - 1.263, register 1.263
     - ``u_seq1/u_valid/g_group[7].flags[5]$_DFF_P_``
   * - ``bx_clk``
     - 2.297, register 2.302
     - 1.292, register 1.295
     - 0.867, register 0.870
     - ``u_ro_stage3/q[20]$_DFF_P_``

A chip-level plan that counts from the pins must subtract the mean arrival
from the output budgets and add it to the input budgets.

Stand-alone constraints
-----------------------

The project's SDCs take the mean clock arrival from the sign-off command's
helper, which the chip does not have. ``scripts/handoff_sdc.tcl`` writes the
hand-off SDC of each mode from them, in the same order and with the same
comments:

1. It loads the top's netlist with the quads and SRAMs as macros and the
   sign-off parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and
   reads the project's SDC with the clock trees built, as sign-off does.
2. Each ``at_mean_arrival`` is replaced by ``-clock CLOCK -reference_pin
   PIN``, where PIN is the register that the helper picks as nearest the
   mean at all three corners. A comment gives the mean and the register's
   arrival at each corner.
3. Ports that the project's SDC bounds only by a crossing exception
   (``rst_n``, ``scan_in`` and ``scan_out`` in ``func``, the lanes in
   ``shift``) get a delay of 0 ns on ``core_clk``, so that ``check_setup``
   counts them as timed. The exception still decides their paths.
4. The quad's own exceptions (its reset crossings, Gray pointers and lane
   FIFO entries) are applied in ``u_quad0`` to ``u_quad2`` with
   ``current_instance``, with ``fwd_clk`` named as the top names it. The
   quad's exceptions at its own pins are left out, since the top's SDC
   bounds the same paths at the top's pins.

``scripts/handoff_check.tcl`` then reads each SDC in ``sta`` on the package
alone: the kit's Liberty of the corner and the SRAM's, both netlists, the
top's SPEF and the quad's once for each copy. It runs ``check_setup
-verbose``, counts the unconstrained endpoints and the loaded nets without
parasitics, and reports the worst slack. Recovery, removal and clock gating
checks are enabled. Any warning fails ``make handoff``. On the runs named
above every session gave no warning, no unconstrained endpoint and no
unannotated net:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Top sign-off
     - Hold (ns)
     - Top sign-off
     - Quad sign-off
   * - ``func``
     - ss_100C_1v60
     - 0.107
     - 0.108
     - 0.474
     - 0.474
     - 0.370
   * - ``func``
     - ff_n40C_1v95
     - 2.958
     - 2.958
     - 0.103
     - 0.138
     - 0.098
   * - ``shift``
     - ss_100C_1v60
     - 4.190
     - 4.191
     - 0.526
     - 0.562
     - 0.370
   * - ``shift``
     - ff_n40C_1v95
     - 7.240
     - 7.241
     - 0.103
     - 0.138
     - 0.098

Setup agrees with the top's sign-off within 1 ps; the reference register
lies at most 5 ps from the mean at any corner, and port paths can differ by
that much. The hold figures are lower
because the package is timed through the quads' cells, where the top's
sign-off sees only the quad's Liberty view. At ff the worst hold path lies
inside ``u_quad0`` (a scan input of a lane FIFO entry, 0.10 ns), which the
quad's own sign-off finds at 0.098 ns. In ``shift`` at ss it ends on a scan
input in ``u_quad1`` (0.53 ns), a path that both sign-off runs time against
the quad's port budgets. These are the figures of the project's flat timing
check, which gives 0.103 ns of hold at ff as well.

Lane capture skew
-----------------

The capture-skew report is the project's own check
(``scripts/sta_check.sh capture_skew``) on the sign-off runs, at both
levels and both corners. At the top it runs from each lane pin through the
top's wiring into the quad, and from each ``fwd_clk<q>`` pin through both
levels' trees. The specification's limit is 0.8 ns over a lane's 17
capture flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Lanes
     - Worst spread (ns)
     - Lane
   * - top
     - ss_100C_1v60
     - 12
     - 0.142
     - 11
   * - top
     - ff_n40C_1v95
     - 12
     - 0.050
     - 1
   * - quad
     - ss_100C_1v60
     - 4
     - 0.137
     - 3
   * - quad
     - ff_n40C_1v95
     - 4
     - 0.050
     - 1

Scan
----

Every flip-flop is a mux-D scan flip-flop on one of eight chains, from
``scan_in[k]`` to ``scan_out[k]``. Each chain passes through quads 0, 1 and
2 and then the top level's segment. A lockup latch separates the flip-flops
of different clocks on a chain. The chains are 3,399 to 3,403 flops long at
the top, as the checks manual records.

Estimates
---------

The SRAM ``sky130_sram_2kbyte_1rw1r_32x512_8`` has only a typical view (TT,
1.8 V, 25 C). Every figure that rests on it is an estimate:

1. The banks' read and write timing at every corner, the arcs of
   ``pickerel_xmux.<corner>.lib`` that pass through the banks, and the
   slacks above on paths through the banks. Timing takes the typical view at
   ss and ff alike, with a 10% derate on the SRAM's own delays.
2. The block's power, 312.9 mW in the sign-off workload at tt_025C_1v80,
   205.2 mW of it in the macros (SRAMs and quads).
3. The static IR drop (1.150% at the top level), which counts 8 mW for each
   SRAM.

Not checked
-----------

1. The SRAM's timing at ss and ff, for which the kit has no view.
2. The Liberty views against the netlist at the chip's own loads, slews and
   clock arrival.
3. The block inside the chip's power grid, with the chip's own feed points.

Sector enables
--------------

The configuration holds the sector enables (target 100, address 0, data
bits 5:0; interface manual, "Sector enables"), which switch a sector off
without a rewrite of the geometry entries. The reset value enables every
sector, so a chip that never writes target 100 sees every sector served as
its geometry entries say. The register adds no port and changes no port
budget.

Spare cells
-----------

Both levels carry spare cells, so that a later logic fix of a few tens of
gates can be made in the metal layers alone. The spares are an ECO on each
level's final layout of release 1.6: the quad's on the quad's own, and the
top's on the top's own, with the spared quad's views. The function does
not change. The package is that of the spared layouts.

Spares
~~~~~~

The spares stand in clusters. A cluster ``k`` holds ten spare cells, one
of each kind below, and a tie cell ``spare_c<k>_tie``
(``sky130_fd_sc_hd__conb_1``), whose outputs are the nets
``spare_c<k>_lo`` and ``spare_c<k>_hi``. Each input of a spare gate is
tied at its cluster's tie cell: low, or high where a low on that input
alone would make the output constant and hide a stuck pin. Gate outputs
are on no net.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Tied low
     - Tied high
   * - ``spare_c<k>_mux2_0``
     - ``sky130_fd_sc_hd__mux2_1``
     - A0, A1, S
     -
   * - ``spare_c<k>_xor2_0``
     - ``sky130_fd_sc_hd__xor2_1``
     - A, B
     -
   * - ``spare_c<k>_buf_0``
     - ``sky130_fd_sc_hd__buf_4``
     - A
     -
   * - ``spare_c<k>_nor2b_0``
     - ``sky130_fd_sc_hd__nor2b_1``
     - A
     - B_N
   * - ``spare_c<k>_a21oi_0``
     - ``sky130_fd_sc_hd__a21oi_1``
     - A1, A2, B1
     -
   * - ``spare_c<k>_o21ai_0``
     - ``sky130_fd_sc_hd__o21ai_1``
     - A1, A2
     - B1
   * - ``spare_c<k>_nand2_0``
     - ``sky130_fd_sc_hd__nand2_1``
     -
     - A, B
   * - ``spare_c<k>_nor2_0``
     - ``sky130_fd_sc_hd__nor2_1``
     - A, B
     -
   * - ``spare_c<k>_inv_0``
     - ``sky130_fd_sc_hd__inv_2``
     - A
     -
   * - ``spare_c<k>_flop_0``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - D
     - RESET_B

The clusters stand on the routed layout's free sites and are spread over
the units by their logic cells. The spare map names the units within
reach of each cluster. The quad's spares are part of the quad, so each of
``u_quad0`` to ``u_quad2`` holds them.

In the spares ECO on the layouts of record of release 1.6 (the quad of run
S5, the top of run U9) the top holds 92 clusters and the quad 15. The reach
from any logic cell to the nearest cluster's centre is within 150 um in
the quad and 200 um at the top, but for two unit areas of the top, whose
reach the specification states. The top's cells without hierarchy reach
370.9 um (tie cells by the west edge that tie the quads' constant inputs,
buffers at the outputs by the east edge, and three cells in an SRAM read
channel). ``u_bank5`` reaches 200.3 um, by a buffer in that channel.

Every flip-flop is on a scan chain, so the spare flip-flop is a scan
flip-flop with D tied low and RESET_B tied high, its inactive level. In
functional mode its Q is 0 from the first clock edge on. It follows a
reference register of its level on a free-running ``core_clk`` leaf,
within 40 um of it, and takes the reference's clock leaf, its scan enable
and the next place in its chain: the reference's Q drives the spare's
SCD, and the spare's Q (net ``spare_c<k>_q``) drives the SCD of the
reference's former successor. No clock cell and no lockup latch is added,
but every chain grows by the spare flip-flops on it, so the chip's scan
patterns must come from the package's netlists. A spare flip-flop
that stands more than 50 um from its cluster's tie cell has a tie cell of
its own, ``spare_c<k>_tie_1``, with the nets ``spare_c<k>_lo_1`` and
``spare_c<k>_hi_1``.

Masks and later changes
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Contents
     - Changed by
   * - Base layers
     - Everything through li1: wells, diffusion, taps, poly, implants,
       licon1 and li1.
     - A change of cells, such as the spares ECO.
   * - Metal layers
     - mcon, met1, via, met2, via2, met3, via3 and met4.
     - A metal-only change, or a change of cells.
   * - Chip straps
     - via4 and met5.
     - Never: they carry the chip's power straps.

A later metal-only change may cut the spares' pins and the tie nets and
rewire them in metal, and may change any net's wiring on the layers from
mcon to met4. It never adds, removes, moves or resizes a cell and never
changes li1. The kit's cells have their pins on li1, so a spare's pin is
reached by a new mcon from met1. Every wire of a spare net, the ties
included, is on met1 or above, no ``spare_*`` net has an li1 shape, and no
other net's li1 lies over a spare, as the project's spare check shows on
each level's final layout.

What stays
~~~~~~~~~~

The spares add no port and change no constraint. The block's pins,
outline, pin order and power feed points are those of the top's final
layout without spares, which the frozen check of the spared top's sign-off
holds (ports, pins, pin order, outline, and the via4 and met5 straps), and
its timing views have the same pins and are made from the same
constraints. Only their figures move (below). The quad's pins, outline and
pin order do not change either, so the top's wiring to the quads stays.

Spare map
~~~~~~~~~

The package holds the spare map of each level, ``pickerel_xmux.spares.tsv``
for the top and ``xmux_quad.spares.tsv`` for the quad, whose places are in
the quad's own coordinates. ``make spare_checks`` writes them into
``build/checks/spares/`` with the spare check of each level's final
layout, and the hand-off takes them only from a check that passed on the
layout that sign-off read. The first line of a map is a comment that names
the layout it comes from. Every other line is one spare or tie cell,
tab-separated:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - 1
     - Instance name, such as ``spare_c3_nor2b_0`` or ``spare_c3_tie``.
   * - 2
     - Cell, such as ``sky130_fd_sc_hd__nor2b_1``.
   * - 3, 4
     - x and y of the cell's origin, in um.
   * - 5
     - Orientation.
   * - 6
     - Cluster ``k``.
   * - 7
     - The units within reach of the cluster, comma-separated, or ``-``
       where none is.

Figures that moved
~~~~~~~~~~~~~~~~~~

The figures without spares are those of the top's final layout of release
1.6 (run U9), and the figures with spares those of its spares ECO, as the
flow reports them for each final layout (setup at ss, hold at ss and ff).
The sign-off figures, such as clock slew, power at tt and IR drop, are those
of the sign-off runs of each layout and are not repeated here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Spare cells, top: clusters / spares / tie cells
     - -
     - 92 / 920 / 178
   * - Spare cells, quad: clusters / spares / tie cells
     - -
     - 15 / 150 / 27
   * - Cells of the top's layout
     - 76,329
     - 77,427
   * - Cell area of the top's layout
     - 767,387 um2
     - 775,998 um2
   * - Utilization over all levels (project's check)
     - 54.80%
     - 54.94%
   * - Setup slack, func, ss
     - +0.115 ns
     - +0.109 ns
   * - Setup slack, shift, ss
     - +5.196 ns
     - +5.197 ns
   * - Hold slack, func, ss / ff
     - +0.558 / +0.150 ns
     - +0.558 / +0.124 ns
   * - Hold slack, shift, ss / ff
     - +0.583 / +0.150 ns
     - +0.584 / +0.124 ns
   * - The spares' power at tt (``make spare_power``)
     - -
     - leakage 0.827 nW in each quad (177 cells) and 5.213 nW at the top
       (1,098 cells); the spare flops' clock pins draw 84.5 uW in each
       quad and 481.3 uW at the top
   * - Scan chain length (flops)
     - 3,415 to 3,419
     - 3,428 to 3,443
