Pickerel-XMUX top-level floorplan
=================================

The top level ``pickerel_xmux`` is laid out in the direction of its data
flow, from the lane pins on the west edge to the sector pins on the east
edge. The three lane quads stand against the west edge. East of them a
logic column holds the head registers, the arbiter, the crossbar and the
configuration unit. The twelve SRAM banks fill the middle of the die in
three columns and four rows, and the sector output registers sit in an east
strip beside their pins. The readout bus crosses the block from north to
south in the gap between the first two bank columns.

The scripts in ``flow/pickerel_xmux`` find every macro, port and region
member by query (master name and instance name), and compute all positions
from the settings in ``settings.tcl`` and the sizes of the masters. A quad
abstract of another size therefore moves the quads and the lane pins
without an edit.

Outline
-------

The outline follows from the specification's utilization of 55% on an
outline 1.6 times as wide as it is tall, with the cells counted as laid out.
The cells of the top level grow from 0.51 mm2 at synthesis to about
0.78 mm2 after scan, repair, the clock tree and the routed ECO (buffers on
the long wires to the banks and the sector outputs, and hold buffers). With
the quads' cells and the twelve banks (12 x 683.1 x 416.54 um = 3.414 mm2)
the outline of 3,600 x 2,250 um read 61.5% over all levels. A core of
about 9.0 mm2 brings that to 55%. The outline is held at the placed area
of the layout of commit 72fd374 (4.945 mm2 over all levels): at 55% the
core is 8.991 mm2, so the die is 3,820 x 2,388 um (1.600 : 1, 9.122 mm2,
within the specification's 9.13 mm2). The extra width goes to the logic column and the two column
gaps, the extra height to the read and write channels and the strips.
In release 1.0 the planned clock tree's gate copies and leaf buffers left
55.04% over all levels; the recovery stage after the ECO stage sizes the
top's cells down where setup slack allows, and release 1.1 reads 54.78%
on the same outline (run records "pickerel_xmux: area and power recovery"
and "Release 1.1"). The mends and the sector enables in release 1.6's RTL
leave 54.80% on the flow's layouts and 54.94% with the spares, within
the 55% (run record "Release 1.6", run U9). The recovery tries aims from
0.05 ns above its margin down to the margin and then up to 0.14 ns above
it, and keeps the first that saves area, since the sizer takes a recovery
back whole when it ends under its aim.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
     - Size
   * - Die
     - 0 to 3,820
     - 0 to 2,388
     - 9.122 mm2
   * - Core (8,260 sites of 0.46 um, 869 rows of 2.72 um)
     - 10.12 to 3,809.72
     - 10.88 to 2,374.56
     - 8.981 mm2

The quads are placed as macros of 529.92 x 704.48 um, the outline that
their own flow uses: ``u_quad0`` at y = 54.40 um, ``u_quad1`` at 840.48 um
and ``u_quad2`` at 1,626.56 um. The outer two stand 16 rows (43.52 um)
inside the core's south and north edges, so that the wires and tie cells of
their outer neighbour pins have rows beside them.

.. figure:: images/xmux_quad.png

   The lane quad ``xmux_quad``, routed (layout of commit 72fd374, ``make image``).

Width, from west to east:

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - Width (um)
   * - Port strip (lane port buffers)
     - 10.12 to 46.00
     - 35.9
   * - Quads ``u_quad0`` to ``u_quad2``
     - 46.00 to 575.92
     - 529.92
   * - Logic column
     - 575.92 to 1,110.44
     - 534.5
   * - Bank column 0
     - 1,110.44 to 1,793.54
     - 683.1
   * - Gap 0 (readout bus, valid rows of sectors 0 and 3)
     - 1,793.54 to 2,003.76
     - 210.2
   * - Bank column 1
     - 2,003.76 to 2,686.86
     - 683.1
   * - Gap 1 (valid rows of sectors 1 and 4)
     - 2,686.86 to 2,897.08
     - 210.2
   * - Bank column 2
     - 2,897.08 to 3,580.18
     - 683.1
   * - East strip (valid rows of sectors 2 and 5, sector output
       registers)
     - 3,580.18 to 3,809.72
     - 229.5

The bank array starts at x = 1,110 um (``array_left``), which leaves a
logic column of 534 um beside the quads. The column pitch is 893.32 um,
the smallest multiple of 0.92 um (the met4 pitch) that leaves 210 um
between columns.

Height, from south to north, in the bank columns:

.. list-table::
   :header-rows: 1

   * - Part
     - y (um)
     - Height (um)
     - Use
   * - South strip
     - 10.88 to 115.56
     - 104.68
     - Row 0 write ports, readout stage 3, south pins
   * - Bank row 0 (R0)
     - 115.56 to 532.10
     - 416.54
     - Banks 6, 8, 10
   * - Read channel A
     - 532.10 to 681.36
     - 149.26
     - Sequencers 3 to 5
   * - Bank row 1 (MX)
     - 681.36 to 1,097.90
     - 416.54
     - Banks 7, 9, 11
   * - Write channel M
     - 1,097.90 to 1,267.86
     - 169.96
     - Row 1 and row 2 write ports, readout stage 2
   * - Bank row 2 (R0)
     - 1,267.86 to 1,684.40
     - 416.54
     - Banks 0, 2, 4
   * - Read channel B
     - 1,684.40 to 1,833.66
     - 149.26
     - Sequencers 0 to 2
   * - Bank row 3 (MX)
     - 1,833.66 to 2,250.20
     - 416.54
     - Banks 1, 3, 5
   * - North strip
     - 2,250.20 to 2,374.56
     - 124.36
     - Row 3 write ports, readout stage 1, north pins

The channel heights were chosen as 104 um (south strip), 150 um (read
channels) and 171 um (write channel), and then each bank row was moved to
the nearest position at which its top edge lies 0.8 um above a multiple of
6.9 um. Columns of these SRAMs routed in that position on this kit, and
overflowed with the top edge 2.5 um and 3.6 um above the grid line. Each
read channel carries the read data of its three sectors to the east strip,
195 wires at its east end, on met1 and met3 (tracks at 0.34 um and
0.68 um). The write channel carries the write buses of six banks, about
46 wires each, from the logic column.

Macros
------

The banks are placed unrotated. Rows 0 and 2 are R0 and rows 1 and 3 are
mirrored about the x axis (MX), so that the read edges of rows 0 and 1 face
channel A, the read edges of rows 2 and 3 face channel B, and the write
edges of rows 1 and 2 face channel M. Row 0 writes from the south strip and
row 3 from the north strip.

The pin edges below were read from the kit's LEF of
``sky130_sram_2kbyte_1rw1r_32x512_8``. In R0,
``din0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]`` are on the bottom
edge (met4), ``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` on the left
edge between 40 um and 185 um from the bottom (met3), ``dout1``,
``addr1[1:0]`` and ``clk1`` on the top edge (met4), and ``addr1[6:2]``
(68 um to 97 um from the bottom) and ``csb1`` (396 um) on the right edge
(met3). ``dout0`` is also on the bottom edge and is left open. The read
addresses ``addr1[8:7]`` and ``addr1[6:2]`` therefore reach the banks
through the column gaps from the write side. The supply ring is on met3
and met4: ``vccd1`` at 4.76 um and ``vssd1`` at 1.36 um inside the edges.

Sector S owns banks 2S (slot A) and 2S+1 (slot B), which face each other
across one read channel in one column. Its sequencer ``u_seq<S>`` is
placed in that channel between the two banks' read edges.

.. list-table::
   :header-rows: 1

   * - Sector
     - Channel
     - Column
     - Bank 2S (lower row)
     - Bank 2S+1 (upper row)
   * - 0
     - B
     - 0
     - bank 0, row 2
     - bank 1, row 3
   * - 1
     - B
     - 1
     - bank 2, row 2
     - bank 3, row 3
   * - 2
     - B
     - 2
     - bank 4, row 2
     - bank 5, row 3
   * - 3
     - A
     - 0
     - bank 6, row 0
     - bank 7, row 1
   * - 4
     - A
     - 1
     - bank 8, row 0
     - bank 9, row 1
   * - 5
     - A
     - 2
     - bank 10, row 0
     - bank 11, row 1

Macro coordinates (lower-left corner of the placed outline, in um):

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
   * - ``u_quad0``, ``u_quad1``, ``u_quad2``
     - 46.00
     - 54.40, 840.48, 1,626.56
     - R0
   * - ``u_bank6``, ``u_bank8``, ``u_bank10`` (row 0)
     - 1,110.44, 2,003.76, 2,897.08
     - 115.56
     - R0
   * - ``u_bank7``, ``u_bank9``, ``u_bank11`` (row 1)
     - 1,110.44, 2,003.76, 2,897.08
     - 681.36
     - MX
   * - ``u_bank0``, ``u_bank2``, ``u_bank4`` (row 2)
     - 1,110.44, 2,003.76, 2,897.08
     - 1,267.86
     - R0
   * - ``u_bank1``, ``u_bank3``, ``u_bank5`` (row 3)
     - 1,110.44, 2,003.76, 2,897.08
     - 1,833.66
     - MX

The gaps between the quads (81.60 um each) carry the neighbour
candidates (``nbr_*``), which leave each quad's north and south edges. A
quad's x and the banks' x are multiples of
0.92 um and the quads' y multiples of 2.72 um, so that their pins lie on the
top level's tracks. Every macro is placed FIRM.

Keep-outs and taps
------------------

Rows are cut 10 um round every macro, so no cell, tap included, lies within
10 um of a macro edge. Rows left beside a macro shorter than 14 um would
get no tap and are removed (``cut_rows -row_min_width``). The floorplan
script stops if any such row remains. With the widths above, the shortest
row segments are those of the port strip (25.9 um, between the core edge
and the quads' keep-out). Taps follow at 14 um in every row.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Order and place
   * - West
     - 207
     - met3
     - ``lane<L>_data[15:0]`` and ``lane<L>_frame`` in link order from
       lane 0 (south) to lane 11 (north), 17 a lane, with ``fwd_clk<q>``
       between lanes 4q+1 and 4q+2, in the middle of quad q's 68 lane pins.
       Each pin is placed level with the quad pin that it drives (8.16 um
       pitch), so that each lane runs straight into its capture flop.
   * - East
     - 390
     - met3
     - ``sec<S>_valid`` and ``sec<S>_data[63:0]`` from north to south,
       sector 0 northmost, 2.72 um pitch, 10.88 um between sectors.
       Sectors 0 to 2 are centred on read channel B (y 1,394 to 1,944),
       sectors 3 to 5 on read channel A (y 297 to 847).
   * - North
     - 74
     - met2
     - ``ro_in_data[0]`` to ``[35]``, ``bx_clk``, ``ro_in_data[36]`` to
       ``[71]``, ``ro_in_valid`` from west to east, 1.84 um pitch, over
       gap 0 (x 1,741 to 1,875).
   * - South
     - 93
     - met2
     - ``ro_out_data`` and ``ro_out_valid`` below the same gap, each bit at
       the x of its ``ro_in`` bit, and ``core_clk`` below ``bx_clk``, in the
       middle of the bus (x 1,807.1, 7 um east of the edge's middle).
       ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and
       ``scan_out[7:0]`` below the logic column (x 740 to 906, 9.2 um
       pitch).

No signal pin uses met5. The pins script stops if a port is left without a
place.

Placement regions
-----------------

Synthesis groups the cells of each unit into its module (``GROUP_MODULES``),
so that a region can take a unit's logic and not only its registers, which
are all that keep their names in a flat netlist. The regions guide the
first global placement only. Before placement repair they are released
(``flow/pickerel_xmux/place_repair.tcl``), because the legalizer keeps every
cell that is not a region's member out of a region, and the port, repair
and clock buffers of the nets that pass through a channel, a gap or the
logic column would otherwise have to go round it. Each region keeps 10 um
from the macros.

.. list-table::
   :header-rows: 1

   * - Region
     - Members
     - x (um)
     - y (um)
   * - ``readout_stage1``, ``2``, ``3``
     - ``u_ro_stage1``, ``2``, ``3``
     - 1,742.8 to 1,873.2 (gap 0)
     - north strip, channel M, south strip
   * - ``allocator0`` to ``allocator5``
     - ``u_alloc<S>``
     - 799.7 to 1,039.7 (east side of the logic column)
     - sectors 0 and 1 between channels M and B, sector 2 north of B,
       sectors 3 and 4 between A and M, sector 5 south of A, 200 um each
   * - ``sequencer<S>``
     - ``u_seq<S>`` without its valid rows and output registers
     - the sector's column from 130 um east of its west edge, where the
       read data pins begin
     - its read channel
   * - ``valid_rows<S>``
     - ``u_seq<S>/u_valid``
     - the gap east of the sector's column, 130.4 um wide (columns 0 and
       1), or 110 um of the east strip (column 2)
     - 530 um (gaps) or 700 um (east strip) centred on the read channel
   * - ``sector_output<S>``
     - the cells of ``u_seq<S>`` that drive a port, with the logic in
       front of their data inputs that feeds nothing else
     - 3,519.9 to 3,589.8
     - the span of the sector's pins, 4 um beyond each end

The valid rows, 1,024 flops and 256 clock gates a sector with a port of 17
bits in and 4 out, take 34,500 um2. In the read channel with the rest of
their sequencer they filled 77% of it and overflowed along its length. In
the gaps and the east strip they fill about half of their region. Each
allocation unit writes its sector's two banks from registers, one bank
from channel M and the other from the north or south strip. The units are
kept compact in the logic column, so only the registered write buses run
along the channels.

Soft blockages keep the placer's cells out of the mouths of the channels,
where every write bus and every sequencer input leaves the logic column:
the first 130 um of channels A and B and the first 250 um of channel M,
from 10 um west of column 0. Repair and clock buffers may still be placed
there.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. Standard cells join them at
``VPWR``/``VPB`` and ``VGND``/``VNB``, the banks at ``vccd1`` and ``vssd1``,
and the quads at their ``VDD`` and ``VSS`` pins on met4.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch a net (um)
     - Direction
     - Extent
   * - met1 rails
     - 0.48
     - 5.44
     - horizontal
     - every row
   * - met4 straps
     - 1.6
     - 54.28
     - vertical
     - cell areas, cut at the macros
   * - met5 straps
     - 4.0
     - 100.0
     - horizontal
     - die edge to die edge, over banks and quads

The met5 straps are the block's supply pins. They cross each bank's met4
ring bars (``vccd1`` at 4.76 um and 676.60 um from the left edge, ``vssd1``
at 1.36 um and 680.00 um) and each quad's met4 straps, and are joined to
them by via4 arrays. The straps of ``VSS`` lie at y = 35.88 + 100 k um
(k = 0 to 22) and those of ``VDD`` at y = 85.88 + 100 k um (k = 0 to 21).
The grid adds one short ``VDD`` strap in each gap between two quads, where
no regular strap of that net crosses the rows.

Current estimate, at the typical corner (1.80 V):

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
   * - Twelve banks at 8 mW each (the specification's estimate)
     - 96
   * - Three quads at 30 mW each (estimate)
     - 90
   * - The top's cells and clock tree (estimate)
     - 60
   * - Total
     - 246, or 137 mA per rail

The supply is fed at both ends of every met5 strap, at the west and east
die edges. A strap of length L = 3,820 um, width w and sheet resistance
R = 0.0285 ohm/sq (met5), fed at both ends and loaded evenly with its share
I/N of the current, drops I R L / (8 N w) at its middle. With
I = 137 mA, N = 23 straps (VDD) and w = 4.0 um this is 21 mV. The
specification's limit at the top level is 2.4% of 1.80 V, 43.2 mV a rail,
the quads' supply pins included. The met4 straps and met1 rails add well
under 1 mV (a met4 strap carries the current of 54 x 100 um of cells), so
the met5 straps decide the drop, and 4.0 um at 100 um leaves about half of
the limit as margin for the power that the real workload shows.

The end of each met5 strap carries 3.1 mA against the layer's 40.7 mA
(10.17 mA/um x 4.0 um), and each via4 array on a bank ring about 0.6 mA
(4.4 mA over the eight crossings of one net) against 2.49 mA per cut.

Static drop computed by the grid analyzer in floorplan trial 1 (the
scripts on a trial netlist of the top's ports, the 12 banks, three quad
abstracts of 679.88 x 704.48 um and 2,531 cells, with the loads of the
table above spread over them):

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
     - Worst at a quad's pins
   * - ``VDD``
     - 22.0 mV (1.22%)
     - ``u_bank0`` (column 0, row 2)
     - 14.8 mV (0.82%), ``u_quad1``
   * - ``VSS``
     - 21.0 mV (1.17%)
     - ``u_bank0``
     - 14.6 mV (0.81%), ``u_quad1``

With the quad's own limit of 0.6%, a quad cell sees at most
0.82% + 0.6% = 1.42% against the specification's 3%.

Feed points for sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off feeds each net at the ends of its met5 straps, 2 um inside the
west and east die edges. These are the ``[power]`` sources of the top's
sign-off configuration, which ``scripts/feed_points.tcl`` prints from the
final layout:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - x (um)
     - y (um)
   * - ``VDD``
     - met5
     - 2.0 and 3,818.0
     - 85.88, 185.88, ... 2,285.88 (23 straps)
   * - ``VSS``
     - met5
     - 2.0 and 3,818.0
     - 35.88, 135.88, ... 2,335.88 (24 straps)

Clock trees
-----------

``core_clk`` enters in the middle of the south edge. Its sinks are the top's
registers and clock gates, the clock pins of the twelve banks (``clk0`` and
``clk1``) and the three quads' ``core_clk`` pins. The tree builder's own
tree of the whole clock zigzagged over the die in about ten stages of 0.35
to 0.6 ns at ss and ended 4.7 to 5.0 ns after the pin. The tree is
therefore planned (``flow/pickerel_xmux/cts.tcl`` and ``clock_trunk.tcl``,
settings ``clock_*`` and ``quad_*``):

1. Gates. Every clock gate is sized to ``sdlclkp_4`` and copied, one copy
   for each group of at most 8 of its registers within 150 um (half
   perimeter), on the same clock, enable and scan enable. Each copy drives
   its registers itself. Once the trees are built, a gate whose registers
   the placement estimate gives more than 0.22 ns of clock slew at ss gets
   one more copy for half of them, for sign-off's 150 ps at tt (46 gates).
2. Leaves. The free registers are grouped by the same rule, at most 16
   within 100 um, each group under a leaf buffer (``clkbuf_4``, ``_8`` or
   ``_16`` by its count). Each bank clock pin has a ``clkbuf_8`` of its
   own. Every register is then one cell below the tree builder's leaves,
   behind its gate or its leaf.
3. Trunk. A ``clkbuf_16`` beside the pin drives the spine north up the
   readout gap to channel B. Beside the spine stand nine rib drivers
   (``clkbuf_16``), one for each region: the logic column at channels A, M
   and B, and the readout gap, the gap between columns 1 and 2 and the east
   strip at channels A and B. Each drives one wire to its region.
4. Regions. Each gate and leaf joins the nearest region. The tree builder
   builds one tree in each region from its rib driver's net
   (``clock_tree_synthesis -clk_nets``); nine option sets (``cts_trials``)
   are tried and the tree whose latest register is earliest is kept.
5. Balance. A region whose latest register comes 0.2 ns or more before the
   latest of all gets ``clkbuf_2`` delays in front of its rib driver. A bank
   pin that comes more than 0.25 ns before the latest register gets them in
   front of its leaf.
6. Quads. The quads' registers see the clock about 2.0 ns after their own
   pin, so the quads take it from a branch of their own: a ``clkbuf_16``
   beside the pin drives the wire west along the south edge of the core
   and north up the west side of the logic column to quad 1's height,
   where three ``clkbuf_16`` stand, each driving the wire to one quad's
   pin. Quad 1's wire is short, so its branch gets a ``clkbuf_2`` in front
   when its pin comes 0.12 ns or more before the others'.
7. The two sides. After routing, the top's registers behind the trunk came
   about 0.45 ns later than the placement estimate, and the quads' pins
   0.05 ns. The earlier side, counted with that allowance
   (``clock_top_allowance``), gets ``clkbuf_2`` delays at its root until the
   two are within 0.06 ns. The trunk, the quads' branch and every delay are
   dont_touch.
8. Routed slew. The placement estimate reads some routed leaves short, and
   the other stages do not load tt, where sign-off limits clock slew to
   150 ps. After the recovery stage, stage ``5_5_clock_slew``
   (``flow/common/clock_slew.tcl``, both levels) extracts the routed
   layout at tt and gives each clock gate whose registers read more than
   0.140 ns there a copy for the far half of them, then routes the touched
   nets again. The 10 ps under the limit are kept for the spare flip-flops
   that the spares ECO hangs on clock leaves. On release 1.6's top (run
   U9) it split 3 gates (140.6 to 144.5 ps before); the quad had none
   over.

``bx_clk``, ``fwd_clk0``, ``fwd_clk1`` and ``fwd_clk2`` take the tree
builder's trees.

The run record "pickerel_xmux: planned core clock trunk" gives the stages,
their delays and slews, and the insertion and skew of each version against
the specification's 4.5 ns and 0.7 ns. Earlier attempts are in the run
records "pickerel_xmux: core clock tree" and "pickerel_xmux: larger outline,
quad pin edges and the routed ECO".

Checks and what is not verified
-------------------------------

Floorplan trial 1 ran the floorplan, pins, grid, regions, a global
placement and a first global route of the trial netlist. It placed every
macro and pin, passed ``check_power_grid`` on both nets, and left no row
shorter than 14 um. Global routing with the flow's layer adjustments
(0.6, 0.45, 0.2 and 0.15 on met1 to met4) ended with 772 gcell edges over
the adjusted capacity, all with free tracks. Of the 622 gcells that the
congestion report lists, 608 lie at the mouth of channel M beside the logic
column (x 800 to 1,200 um, y 1,000 to 1,400 um), where the trial netlist's
crossbar enters the channel.

Floorplan trial 2 took a trial synthesis of the first RTL (55,446 cells,
one block of 6,144 valid-bit flops read by all six sequencers) through
placement and global routing on the quads' first outline: 24% of the die
asked for more tracks than detailed routing can fill, in the logic column
(then 224 um wide) and along channel M, where the placer spread the valid
bits and the crossbar's logic.

The layout at full size with the revised RTL (valid rows inside each
sequencer, an allocation unit for each sector) is in the run record
"pickerel_xmux: first routed layout at full size". Its runs set the regions,
the soft blockages, the array's position and the global routing
adjustments above (0.45, 0.35, 0.1 and 0.1 on met1 to met4). Global routing
ends there with no overflow, and detailed routing with no violation.

With the RTL of commit bab5a77 and the quad's later abstract (run record
"pickerel_xmux: RTL of commit bab5a77"), global routing also ends without
overflow, and detailed routing leaves three met3 spacing violations, one
at each quad's ``grid_seen_bx[21]`` pin, where the abstract's obstruction
ends 0.3 um from the quad's edge.

The three markers were cleared by the quad's keep-out along its pin edges
(run record "pickerel_xmux: larger outline, quad pin edges and the routed
ECO"). On the 3,820 x 2,388 um outline one more stood at quad 2's
``stg0_valid``, where the abstract drew the pin's own wire inside the quad
as an obstruction over the pin; the top's copy of the abstract leaves that
metal out (``quad_lef.tcl``, run record "pickerel_xmux: planned core clock
trunk").

The drop with the real placement and the workload's power is sign-off's IR
check on each layout; the figures above are from trial 1. Timing across the
levels is the project's flat timing check (checks manual, "Flat timing").
Antennas on the quads' pins are judged by sign-off on the merged layout.
