Pickerel-XMUX design specification
===================================

Pickerel-XMUX is the link-to-sector multicast crossbar of a muon-trigger RPC
splitter ASIC. Twelve link-board lanes each deliver one 32-bit word per
25 ns bunch crossing. The block drops words that an overlapping link board
repeats, looks up the sectors of each word's chamber partition, and queues
the word for up to six trigger sectors in twelve 512 x 32 SRAM banks. Each
sector emits every crossing at its own configured delay. The block is the
chip's whole switching core. The deserializers, serializers and clock
multiplier lie outside it.

What is seen at the ports is specified in the interface manual. The
levels, clocks, pipeline, units and floorplan meet it as follows.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Size (estimate)
   * - ``pickerel_xmux`` (top)
     - Head registers, arbiter, crossbar, twelve banks
       (``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.5 um), valid
       bits, six sector sequencers, configuration unit, read-back, grid and
       alignment, pass-through bus, reset synchronizer.
     - about 35,000 cells and 12 SRAMs
   * - ``xmux_quad`` (hardened once, placed three times as ``u_quad0`` to
       ``u_quad2``)
     - Four lane front ends (capture, lane FIFO, reader, word assembly,
       classification, duplicate history), four staging FIFOs, the
       geometry map of its lanes, lane counters, and the quad's
       forwarded-clock domain.
     - 16,500 to 19,000 cells at ``STAGE_DEPTH`` = 32

``STAGE_DEPTH`` is the number of words in each lane's staging FIFO, 8 to 36.
It is set once, after the first synthesis, so that all levels together come
nearest 85,000 cells.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 9.98 ns
     - Everything after the read side of the lane FIFOs.
   * - ``fwd_clk0`` .. ``fwd_clk2`` (quad port ``fwd_clk``)
     - 12.475 ns
     - Capture and the write side of the lane FIFOs of quad 0 to 2.
   * - ``bx_clk``
     - 24.95 ns
     - The pass-through bus only.

The five clocks are asynchronous to one another in functional mode. The only
crossings are the twelve lane FIFOs (Gray pointers through two-flop
synchronizers, with the beats qualified by them, and a lost-word toggle
through a two-flop synchronizer), the reset synchronizers,
and the synchronizer that holds a quad's read side in reset while its
forwarded-clock domain is in reset. ``bx_clk`` has no path to any other
clock.

``rst_n`` reaches each clock domain through its own two-flop synchronizer.
In the core domain the synchronizer's output is taken once more by a reset
stage beside each top-level unit and each quad (``xmux_reset_stage``). Each
stage is cleared by ``rst_n`` at once and released one cycle after the
synchronizer, on the same edge in every unit, so that no reset net spans the
die.

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the tester drives all five
clock pins at 25 MHz in phase, and the five clocks are timed as one group at
40 ns. A chain passes from one clock's flip-flops to another's only through a
lockup latch (``sky130_fd_sc_hd__dlxtn_1``).

Pipeline
--------

Cycle 0 is the ``core_clk`` cycle in which a word's second beat is read from
its lane FIFO. This is the last cycle of the word's crossing window.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - -1
     - quad
     - First beat read (``grid_rd0``).
   * - 0
     - quad
     - Second beat read (``grid_rd1``). The word is assembled with its
       effective crossing.
   * - 1
     - quad
     - Classification: geometry lookup, duplicate check, filters. The word
       enters the staging FIFO, or passes an empty one and is taken by the
       top's head register at the end of the cycle.
   * - 2
     - top
     - Picks. Each sector takes up to two requesting heads. A picked head
       clears the sector from its mask, and a lane whose mask empties pops.
   * - 3
     - top
     - Allocation: each sector looks up its count table for the picked
       words' crossings and gives each a bank and slot, or drops it as full
       or late.
   * - 4
     - top
     - Bank write from registers beside the bank. The SRAM latches the
       write at the end of the cycle.
   * - 5, 6
     - top
     - The sector reads slot 0 (cycle 5) and slot 1 (cycle 6) of its
       crossing on port 1. The read data follow the falling edge.
   * - 7, 8
     - top
     - Output register loaded with beat 0 (end of cycle 7) and beat 1 (end
       of cycle 8).

A word at minimum delay therefore reaches the output register 8 cycles
(beat 0) or 9 cycles (beat 1) after its lane FIFO read, within the limit of
9 cycles. The SRAM read rests on the macro's typical-only
timing model, so the half-cycle read is an estimate until measured at the
slow corner with the 10% derate that sign-off applies to such views.

Schedule
--------

The crossing counter ``bx_now`` advances once every 2.5 core cycles, in
windows of 3 and 2 cycles. A free-running 8-bit ring count advances with it,
so the orbit's wrap from 3563 to 0 leaves no gap in the ring. A word's ring
index is the ring count plus its effective crossing's distance from
``bx_now``. Sector S reads crossing c in the window in which ``bx_now`` is
c + delay(S), in cycles E + 5 (slot 0) and E + 6 (slot 1), E being the last
cycle of that window. The read follows the ring count, which an alignment
does not move, so a crossing queued before an alignment keeps its time
(interface manual, Queues and sector output).

Throughput
----------

Each bank takes one word a cycle, 2.5 a crossing. A sector's two banks take
5 a crossing against the rated 4. Twelve lanes need 12 pops a crossing
against 30 bank writes. The staging FIFOs absorb bursts above the rated load
for ``STAGE_DEPTH`` words a lane, and the head registers after them up to two
more.

.. include:: units_quad.rst

.. include:: units_top.rst

.. include:: floorplan.rst

Scan and clock gating
---------------------

Every flip-flop is a mux-D scan flip-flop. Eight chains are balanced within
1%. Each chain is built of one segment in each quad and one in the top, from
``scan_in[k]`` through quads 0, 1 and 2 and then the top's segment to
``scan_out[k]``. The top's segment comes last so that each quad's scan input
is driven as the RTL drives it, and the equivalence check can compare the
quads' inputs. Chains are inserted after synthesis by the flow.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``xmux_clock_gate`` wrapper, with the test enable on ``scan_en``. They gate
the staging entries, lane FIFO entries, map rows, valid-bit rows and
counters.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix of a few tens of gates
can be made in the metal layers alone. The spares are an ECO on each
level's final layout of release 1.6, the layout that the flow builds from
the RTL: the quad's on the quad's own, and the top's on the top's own,
with the spared quad's views. The ECO adds cells and removes none.
Function does not change. The quad's pins, outline and pin order stay, so
the top's wiring to the quads stays as well.

Measured figures come from the release 1.6 spares runs: the spares ECO on
the layouts of record of release 1.6, the quad of run S5 and the top of run
U9 (run record "Release 1.6"). There the top holds 92 clusters and the quad
15, each of ten spare cells and a tie cell.

Masks
~~~~~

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
     - via4 and met5, which carry the chip's power straps.
     - Never.

A metal-only change alters only the layers from mcon to met4. The kit's
cell pins are on li1 (the flip-flop's ``RESET_B`` is on met1), so a
spare's pin is reached by a new mcon from met1. The li1 square of each such
mcon lies wholly on the pin's own li1 shape and adds nothing to the li1
mask. Every wire of a spare net, the ties included, is therefore on met1 or
above, and a later change can cut and rewire it in metal alone. No
``spare_*`` net has an li1 wire, and no other net's li1 touches a spare
cell.

Count and area
~~~~~~~~~~~~~~

Each level gets as many clusters as its reach needs (see Sites and Reach
below). A cluster holds one spare cell of each of ten kinds and one tie
cell, and a spare flip-flop that stands away from its cluster has a tie
cell of its own (see Names). The share is taken of each level's
synthesized cells in release 1.6, as sign-off counts them (macros left out).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Clusters
     - Spare cells
     - Share
     - Tie cells
   * - top
     - 47,014
     - 92
     - 920
     - 1.96%
     - 178 (92 of clusters, 86 of flip-flops)
   * - quad (placed three times)
     - 13,367
     - 15
     - 150
     - 1.12%
     - 27 (15 of clusters, 12 of flip-flops)

The ECO adds 1,098 spare and tie cells at the top and 177 in the quad. The
top's final layout holds 1,098 cells more than its base layout (76,329 and
77,427 cells), and the quad's 177 more (16,214 and 16,391). The ECO's
repair stage finds no miss at either level and adds no cell.

Cell sizes are taken from the kit's cell LEF. Every cell is one row high
(2.72 um).

.. list-table::
   :header-rows: 1

   * - Cell
     - Width (um)
     - Area (um2)
   * - ``sky130_fd_sc_hd__mux2_1``
     - 4.14
     - 11.261
   * - ``sky130_fd_sc_hd__xor2_1``
     - 3.22
     - 8.758
   * - ``sky130_fd_sc_hd__buf_4``
     - 2.76
     - 7.507
   * - ``sky130_fd_sc_hd__nor2b_1``
     - 2.30
     - 6.256
   * - ``sky130_fd_sc_hd__a21oi_1``
     - 1.84
     - 5.005
   * - ``sky130_fd_sc_hd__o21ai_1``
     - 1.84
     - 5.005
   * - ``sky130_fd_sc_hd__nand2_1``
     - 1.38
     - 3.754
   * - ``sky130_fd_sc_hd__nor2_1``
     - 1.38
     - 3.754
   * - ``sky130_fd_sc_hd__inv_2``
     - 1.38
     - 3.754
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 11.50
     - 31.280
   * - ``sky130_fd_sc_hd__conb_1`` (tie)
     - 1.38
     - 3.754
   * - Cluster: ten spares and a tie cell
     -
     - 90.086

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters (um2)
     - Flip-flops' own tie cells (um2)
     - Level (um2)
     - In the block (um2)
   * - top
     - 92 x 90.086 = 8,287.9
     - 86 x 3.754 = 322.8
     - 8,610.8
     - 8,610.8
   * - quad
     - 15 x 90.086 = 1,351.3
     - 12 x 3.754 = 45.0
     - 1,396.3
     - 4,189.0 (three quads)
   * - Total
     -
     -
     -
     - 12,799.8

Utilization is counted as the project's utilization check counts it: the
area of every standard cell of the top and, three times, of the quad, with
taps and antenna diodes and without fill, plus the twelve SRAMs, over the
top's core area. Spare cells take the place of fill, so their whole area
is added.

The check reads 54.80% over all levels on the layouts of record of
release 1.6 without the spares (quad of run S5, top of run U9), within the
limit of 55.0%, and 54.94% with the spares (``make checks_spares``: top
cells 846,000 um2, quad cells 224,723 um2 x 3).

The plan's 1% of each level's synthesized cells would give about 470
spare cells at the top and 130 in the quad. So few clusters cannot give
the plan's reach (run record "Spare cells (release 1.3)"). The cover of each level's logic cells by the reach
needs 15 clusters in the quad and, with the 18 clusters of the channels
between SRAM rows, 92 at the top (the release 1.6 spares runs). The count
therefore follows the reach, and the clusters became smaller (see Mix).

Mix
~~~

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - In a cluster
     - Use
   * - ``mux2``
     - ``mux2_1``
     - 1
     - A select between two sources.
   * - ``xor2``
     - ``xor2_1``
     - 1
     - A compare or a conditional inversion.
   * - ``buf``
     - ``buf_4``
     - 1
     - A long wire of a fix.
   * - ``nor2b``
     - ``nor2b_1``
     - 1
     - A signal gated by an enable.
   * - ``a21oi``, ``o21ai``
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - An AND-OR or OR-AND correction.
   * - ``nand2``, ``nor2``
     - ``nand2_1``, ``nor2_1``
     - 1 each
     - Plain logic. Two of them build a wider gate.
   * - ``inv``
     - ``inv_2``
     - 1
     - An inverted select or enable.
   * - ``flop``
     - ``sdfrtp_1``
     - 1
     - A new register with reset.

The mix follows the cells that the sector enables' ECO patch used (record
"pickerel_xmux: the sector enables ECO (release 1.2)"). Its 139 cells were
65 ``nor2b_1``, 12 ``o21ai_0``, 12 registers with reset (``dfrtp_1``,
scan-replaced to ``sdfrtp_1``), 7 ``nor2_1``, 6 each of ``o31ai_1``,
``o211ai_1``, ``clkinv_1`` and ``a21oi_1``, 3 each of ``or4_1``, ``or2_0``
and ``nand2_1``, 2 each of ``or4b_1`` and ``and2_0``, and one each of
``or3_1``, ``o21bai_1``, ``nor4_1``, ``nor3_1``, ``nand2b_1`` and
``a21boi_0``. The clusters keep its main kinds: gating by ``nor2b``, AND-OR
and OR-AND gates, an inverter, 2-input NAND and NOR, and a flip-flop with
reset. They add a MUX2 and an XOR2 for a select fix and a compare fix,
which would otherwise take three or four spares each. Wider gates,
such as the patch's ``o31ai``, ``o211ai`` and ``or4``, are built from two
spares. Gates are of drive 1, enough for the few nearby loads of a fix's
gate. The inverter is of drive 2 and the buffer of drive 4, for the
longer nets that a fix draws from a cluster up to its reach away.

A cluster holds one of each kind. The first plan had two each of the
inverter, NAND, NOR and ``nor2b``, and these second cells are dropped. The
reach is set by the number of clusters and not by their size, so more
clusters of fewer cells give it.

On the layouts of the release 1.6 spares runs (92 clusters at the top and
15 in each of the three quads), clusters of 14 in the same numbers would
have taken 15,199.7 um2, where clusters of ten took 12,799.8 um2. The
2,400.0 um2 more would have added 0.03% to utilization over all levels.

Names
~~~~~

Every spare cell is ``spare_c<k>_<type>_0`` and every tie cell
``spare_c<k>_tie``, where ``k`` is the cluster's number within its level
and ``type`` is the spare's name in the table above: ``mux2``, ``xor2``,
``buf``, ``nor2b``, ``a21oi``, ``o21ai``, ``nand2``, ``nor2``, ``inv`` or
``flop``. A cluster's nets are ``spare_c<k>_lo`` and ``spare_c<k>_hi``
(the tie cell's outputs) and ``spare_c<k>_q`` (the flip-flop's output).

A spare flip-flop stands beside its reference register (see Spare
flip-flops), often far from its cluster. One that stands more than 50 um
(Manhattan, between cell origins) from its cluster's tie cell has a tie
cell of its own, ``spare_c<k>_tie_1``, with the nets ``spare_c<k>_lo_1``
and ``spare_c<k>_hi_1``, so that no tie net runs across the die. In run T1
tie nets ran 700 um to flip-flops in the east strip and shorted there.

86 of the top's 92 spare flip-flops and 12 of the quad's 15 have one.

The frozen check and the hand-off select spares by ``spare_*``. The quad's
spares carry these names in the quad's own layout.

Ties
~~~~

Each input of a spare gate is tied at its cluster's tie cell. An input is
tied low, unless a low on that input alone would make the cell's output
constant whatever its other inputs are, which would hide a stuck pin. Such
an input is tied high.

.. list-table::
   :header-rows: 1

   * - Cell
     - Low (``spare_c<k>_lo``)
     - High (``spare_c<k>_hi``)
     - Unconnected
   * - ``inv_2``
     - A
     -
     - Y
   * - ``nand2_1``
     -
     - A, B
     - Y
   * - ``nor2_1``
     - A, B
     -
     - Y
   * - ``nor2b_1``
     - A
     - B_N
     - Y
   * - ``a21oi_1``
     - A1, A2, B1
     -
     - Y
   * - ``o21ai_1``
     - A1, A2
     - B1
     - Y
   * - ``mux2_1``
     - A0, A1, S
     -
     - X
   * - ``xor2_1``
     - A, B
     -
     - X
   * - ``buf_4``
     - A
     -
     - X
   * - ``sdfrtp_1``
     - D
     - RESET_B
     - none (CLK, SCE, SCD and Q as below)
   * - ``conb_1``
     - drives LO
     - drives HI
     -

A spare flip-flop with a tie cell of its own takes D from
``spare_c<k>_lo_1`` and ``RESET_B`` from ``spare_c<k>_hi_1``. Gate outputs
are left unconnected, with no net. No spare pin is on a functional net,
except the flip-flop's CLK, SCE and SCD.

Sites
~~~~~

A cluster stands only on free sites, that is on the fill of the routed
layout, where no held li1 or met1 shape lies over any of its cells. For a
flip-flop that holds over its whole width, since the flip-flop has met1 of
its own. No held net is then released or shorted.

The clusters' centres come from a greedy cover of each level's logic cells
(see Reach) by discs of the reach less 25 um, centred on points of a 20 um
grid near which a cluster's gates find free sites. Each new centre takes
the most logic cells that no earlier disc covers, until every cell that a
disc can reach is covered (runs Q1, Q2 and T4). A cluster's gates and tie
cell stand within 25 um (Manhattan) of its centre, or within 50 um where
no nearer site is free. The cover's margin of 25 um allows for that
spread.

The read channels A and B, between SRAM rows, hold almost no such site.
Their fill lies under held met1 almost everywhere (bank column 0: 0 free
sites of 58,826 fill sites in channel A, 0 of 56,859 in channel B, run
T4). There, and in channel M, each bank column gets two clusters about
340 um apart (a pitch of 400 um over a 683 um column). Each such cluster
stands on the single-row window within 120 um of its place whose covering
held nets are fewest and may all be released, the nearest window among
equals. A clock net is never released, nor a net of a path with less than
0.8 ns of setup slack at ss. The top's 18 channel clusters release 25 held
nets (the release 1.6 spares run on U9), which are routed again with their
start lengths as bounds (15% or
30 um over, whichever is larger). They are named among the changed nets
and counted in the bound of rerouted nets. At each open spare output of a
channel cluster one mcon's met1 cover is kept free of the routed nets, so
that a later change can still reach it (run T9). The plan also asks that
the channel's free met2 and met3 tracks at each such cluster be counted.
The spares ECO does not count them. The quad has no channel cluster and
releases no net.

Only the changed nets are routed: the tie nets, the spares' Q nets, the
references' chain joint, leaf and scan-enable nets that gain a pin (see
Spare flip-flops) and the released nets. Every other net is held as the
start layout routes it, and met1 is the lowest routing layer.

Reach
~~~~~

The plan's targets are that no logic cell of the top lies farther than
200 um from a cluster's centre, and no logic cell of the quad farther than
150 um. A cell's distance is taken in a straight line from its origin to
the centre of the nearest cluster, the mean of the origins of that
cluster's spare gates. The spare flip-flop stands by its reference and the
tie cells are left out (run Q1).

A unit is the first component of a cell's name, up to the first ``/`` at
the top and up to the first ``.`` in the quad, whose layout netlist is
flat. Cells without one (the flow's buffers and the level's unnamed gates)
form the unit ``top``. Logic cells are all standard cells but fill, taps,
antenna diodes, spares and the clock trees' cells (the buffers, inverters
and gates that drive a clock pin).

The cell counts below are those of the final layouts of the release 1.6
spares runs (the quad of run S5, the top of run U9), counted from their
DEFs as the spare check counts them: 74,121 logic cells and 2,224
clock-tree cells at the top, and 15,200 and 1,015 in the quad.

The quad meets 150 um in every unit, its cells without hierarchy included
(the unit ``top``, 137.1 um). At the top, 73 of 75 unit areas meet
200 um, ``u_bank9`` among them (195.4 um). The two others miss it. The
plan's cover leaves out tie cells and ``clkbuf`` cells, which the spare
check counts as logic cells, and in an SRAM read channel the placement
leaves no free site for a cluster within the plan's reach (the plan of the
top's spares run finds 89 logic cells beyond reach of any place with free
sites). For these two units ``eco/spares/reach.txt`` states the reach that
the spare check holds them to (column Stated):

- The cells without hierarchy reach 370.9 um and are held to 375 um.
  Their cells beyond 200 um are 59: 50 tie cells between x = 264 and
  353 um by the west edge, which tie the quads' constant inputs (the
  farthest is ``u_quad2_42995`` at (283.8, 2,341.9) um, 370.9 um away); 6
  buffers (``clkbuf_1``) at the outputs by the east edge, at x = 3,807 um
  and y = 1,482 to 1,496 um (200.2 to 202.2 um); and 3 cells in the SRAM
  read channel near (3,225, 1,810) um, ``rebuffer39358`` (``inv_4``),
  ``rebuffer46500`` (``inv_2``) and ``load_slew67423`` (``buf_4``), 200.4
  to 201.7 um.
- ``u_bank5`` reaches 200.3 um and is held to 201 um. Its farthest cell is
  the buffer ``u_bank5/rebuffer46359`` at (3,218.6, 1,819.7) um in the
  same read channel, 200.3 um from the centre of channel cluster 16.

A fix of these cells through a far spare would spend the setup slack of
their paths. The worst setup slack at ss of the cells' outputs, on the
final parasitics of the top's spares run (``scripts/unit_slack.tcl``), is
1.426 ns over all cells of ``u_bank5``, 3.306 to 3.514 ns at the 6 output
buffers, 2.926 ns at ``rebuffer39358`` and 6.096 ns at ``rebuffer46500``
and ``load_slew67423``. The tie cells drive constants and lie on no timed
path. Every other unit is held to the plan's target.
The layout flow plans the clusters with the plan's targets alone.
Measured is the spare check's figure on the final layouts of the release
1.6 spares runs. The 30 reset stages and ``u_core_reset`` share one row,
with the largest of their figures. The table is the output of
``scripts/reach_table.py`` on those layouts.

.. list-table:: Reach by unit
   :header-rows: 1

   * - Level
     - Unit
     - Logic cells
     - Target
     - Stated
     - Measured
   * - top
     - ``u_alloc0``
     - 2,895
     - 200 um
     - 200 um
     - 172.6 um
   * - top
     - ``u_alloc1``
     - 2,871
     - 200 um
     - 200 um
     - 187.9 um
   * - top
     - ``u_alloc2``
     - 2,952
     - 200 um
     - 200 um
     - 184.3 um
   * - top
     - ``u_alloc3``
     - 2,912
     - 200 um
     - 200 um
     - 175.2 um
   * - top
     - ``u_alloc4``
     - 2,989
     - 200 um
     - 200 um
     - 182.3 um
   * - top
     - ``u_alloc5``
     - 2,961
     - 200 um
     - 200 um
     - 177.4 um
   * - top
     - ``u_arbiter``
     - 630
     - 200 um
     - 200 um
     - 185.9 um
   * - top
     - ``u_bank0``
     - 64
     - 200 um
     - 200 um
     - 183.9 um
   * - top
     - ``u_bank1``
     - 51
     - 200 um
     - 200 um
     - 157.1 um
   * - top
     - ``u_bank2``
     - 53
     - 200 um
     - 200 um
     - 143.1 um
   * - top
     - ``u_bank3``
     - 56
     - 200 um
     - 200 um
     - 151.6 um
   * - top
     - ``u_bank4``
     - 52
     - 200 um
     - 200 um
     - 199.6 um
   * - top
     - ``u_bank5``
     - 60
     - 200 um
     - 201 um
     - 200.3 um
   * - top
     - ``u_bank6``
     - 59
     - 200 um
     - 200 um
     - 163.4 um
   * - top
     - ``u_bank7``
     - 59
     - 200 um
     - 200 um
     - 164.4 um
   * - top
     - ``u_bank8``
     - 52
     - 200 um
     - 200 um
     - 187.0 um
   * - top
     - ``u_bank9``
     - 53
     - 200 um
     - 200 um
     - 195.4 um
   * - top
     - ``u_bank10``
     - 43
     - 200 um
     - 200 um
     - 163.7 um
   * - top
     - ``u_bank11``
     - 49
     - 200 um
     - 200 um
     - 158.7 um
   * - top
     - ``u_config``
     - 3,019
     - 200 um
     - 200 um
     - 194.0 um
   * - top
     - ``u_grid``
     - 755
     - 200 um
     - 200 um
     - 169.6 um
   * - top
     - ``u_head0``
     - 436
     - 200 um
     - 200 um
     - 143.3 um
   * - top
     - ``u_head1``
     - 414
     - 200 um
     - 200 um
     - 147.9 um
   * - top
     - ``u_head2``
     - 410
     - 200 um
     - 200 um
     - 148.5 um
   * - top
     - ``u_head3``
     - 408
     - 200 um
     - 200 um
     - 169.7 um
   * - top
     - ``u_head4``
     - 407
     - 200 um
     - 200 um
     - 168.2 um
   * - top
     - ``u_head5``
     - 401
     - 200 um
     - 200 um
     - 161.5 um
   * - top
     - ``u_head6``
     - 423
     - 200 um
     - 200 um
     - 149.8 um
   * - top
     - ``u_head7``
     - 407
     - 200 um
     - 200 um
     - 146.5 um
   * - top
     - ``u_head8``
     - 425
     - 200 um
     - 200 um
     - 143.0 um
   * - top
     - ``u_head9``
     - 424
     - 200 um
     - 200 um
     - 170.2 um
   * - top
     - ``u_head10``
     - 405
     - 200 um
     - 200 um
     - 154.4 um
   * - top
     - ``u_head11``
     - 419
     - 200 um
     - 200 um
     - 140.9 um
   * - top
     - ``u_ro_stage1``
     - 73
     - 200 um
     - 200 um
     - 156.9 um
   * - top
     - ``u_ro_stage2``
     - 73
     - 200 um
     - 200 um
     - 122.9 um
   * - top
     - ``u_ro_stage3``
     - 73
     - 200 um
     - 200 um
     - 160.1 um
   * - top
     - ``u_seq0``
     - 4,012
     - 200 um
     - 200 um
     - 181.7 um
   * - top
     - ``u_seq1``
     - 3,718
     - 200 um
     - 200 um
     - 187.2 um
   * - top
     - ``u_seq2``
     - 3,795
     - 200 um
     - 200 um
     - 183.9 um
   * - top
     - ``u_seq3``
     - 3,742
     - 200 um
     - 200 um
     - 165.1 um
   * - top
     - ``u_seq4``
     - 3,703
     - 200 um
     - 200 um
     - 188.3 um
   * - top
     - ``u_seq5``
     - 4,575
     - 200 um
     - 200 um
     - 177.5 um
   * - top
     - ``u_xbar``
     - 2,706
     - 200 um
     - 200 um
     - 179.5 um
   * - top
     - ``u_<unit>_reset`` (30 stages) and ``u_core_reset``
     - 32
     - 200 um
     - 200 um
     - 167.9 um
   * - top
     - ``top`` (cells outside a unit)
     - 20,005
     - 200 um
     - 375 um
     - 370.9 um
   * - quad
     - ``g_lane[0]``
     - 1,104
     - 150 um
     - 150 um
     - 141.8 um
   * - quad
     - ``g_lane[1]``
     - 1,104
     - 150 um
     - 150 um
     - 131.5 um
   * - quad
     - ``g_lane[2]``
     - 1,104
     - 150 um
     - 150 um
     - 124.6 um
   * - quad
     - ``g_lane[3]``
     - 1,104
     - 150 um
     - 150 um
     - 121.3 um
   * - quad
     - ``u_counters``
     - 296
     - 150 um
     - 150 um
     - 106.9 um
   * - quad
     - ``u_fwd_reset``
     - 2
     - 150 um
     - 150 um
     - 103.6 um
   * - quad
     - ``u_lower_shadow``
     - 226
     - 150 um
     - 150 um
     - 123.2 um
   * - quad
     - ``u_read_reset``
     - 2
     - 150 um
     - 150 um
     - 94.4 um
   * - quad
     - ``u_upper_shadow``
     - 226
     - 150 um
     - 150 um
     - 108.6 um
   * - quad
     - ``top`` (cells outside a unit)
     - 10,032
     - 150 um
     - 150 um
     - 137.1 um

The quad's target holds in each of its three places at the top, since the
quad's spares serve the quad alone.

Spare flip-flops
~~~~~~~~~~~~~~~~

Every flip-flop is on a scan chain, so each cluster's spare flip-flop is a
scan flip-flop (``sdfrtp_1``) with D tied low and ``RESET_B`` tied high,
its inactive level. In functional mode its Q is 0 from the first clock
edge on. Each spare flip-flop follows a reference register of its level,
chosen as follows.

1. The reference is on a free-running ``core_clk`` leaf, a net driven by a
   clock buffer with no clock gate between that buffer and the clock's
   port. It is clocked by ``core_clk`` alone, so in the quad it is never
   a ``fwd_clk`` capture flip-flop.
2. The reference has at least 0.8 ns of setup slack at ss, the worse of
   its D pin's and of the paths from its Q. It has at least 0.15 ns of
   hold slack at its chain successor's scan input, where the spare's joint
   will be, over every corner and mode.
3. It is not a synchronizer stage.
4. Its successor in the chain is a scan flip-flop, not a lockup latch, and
   stands within 60 um of it (run T2: a 150 um joint in the east strip
   could not be routed past the held wiring).
5. Its joint net, the successor's scan-input net, drives at most four
   loads, and no two joint nets that take a spare share a load (run T3:
   two joint nets of six and four loads met at one cell's pins).
6. A reference takes one spare, and the spare stands within 40 um of it
   (Manhattan, between cell origins). References with a free place within
   15 um, among those within 200 um of the cluster's centre, come first
   (run T9: leaves whose spares stood up to 40 um away came back 30 to
   120 um longer, and one reached 159.7 ps of clock slew at tt).

A spare stands a median 17.6 um from its reference at the top (farthest
40.00 um) and 22.0 um in the quad (farthest 38.08 um), measured on the
final layouts of the release 1.6 spares runs.

The spare takes the reference's leaf net on CLK, its scan-enable net on
SCE, and the next place in its chain. The reference's Q drives the spare's
SCD, and the spare's Q (``spare_c<k>_q``) drives the SCD of the
reference's former successor. No clock cell and no lockup latch is added.
The spares are spread so that, at each level, the chains' additions stay
within two of each other where references allow, and within three after
that; where no chain within three of the lowest has a reference left, a
flop takes one on any chain.

The top's chain segments held 1,543 or 1,544 flip-flops and with the
spares hold 1,554 to 1,556, 10 to 13 spares a chain (the spares run on
U9). The quad's held 624 or 625 and with the spares hold 624 to 629, 0 to
4 spares a chain (the spares run on S5). Chains 0 and 1 have no candidate
reference in the quad and take no spare there. The whole chains hold
3,428 to 3,443 flip-flops with the spares, 0.44% apart (``make
checks_spares`` on the spares runs on S5 and U9; 3,415 to 3,419 without).

References are scarce where the clusters are, since most registers of the
SRAM area sit on clock gates' leaves or on paths under 0.8 ns. The release
1.6 spares runs find 2,598 candidate references at the top (U9; 210 more
stand on clock leaves over 85 ps at tt, which take no spare) and 139 in
the quad (S5), whose spares are given no limit of leaf slew.

The median distance from a spare flip-flop's reference to its cluster's
centre is 442 um at the top (largest 1,631 um) and 117 um in the quad
(largest 552 um). Measured from the registers instead, half of the top's
12,349 registers have a spare flip-flop within 95 um and all within
597 um. In the quad's 4,995 registers the figures are 82 um and 219 um.
These distances are taken on the final layouts of the release 1.6 spares
runs, in a straight line from cell origins and to the centre as Reach
takes it.

The leaves that gain a spare's clock pin are checked before the first
route, on the start's parasitics with each leaf loaded by its spare's
clock pin and wire. The estimate holds each route to its start's shape,
which a route need not keep (run T9).

At the top 80 leaves take a spare flip-flop, and in the quad 14 (the
final layouts of the release 1.6 spares runs).

Length bounds
~~~~~~~~~~~~~

The plan holds each rerouted leaf and chain net to 15% or 30 um over its
start length, whichever is larger, and the released nets likewise. The
routes give every changed net that bound, but the router does not hold
all of them.

The plan's rule is missed in the release 1.6 spares runs. At the top, 24
of the 264 start nets that were routed again end over their bound, 12 of
them clock leaves; in the quad, 4 of 41. No other start net is routed
again at either level, since the ECO's repair stage finds no miss there.
The lengths are those that ``flow/eco/net_lengths.py`` gives on the start
and final layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets routed again
     - Over the bound
     - Largest excess
   * - top
     - Clock leaves
     - 12 of 80
     - 15.3 um
   * - top
     - Scan-enable nets
     - 4 of 67
     - 19.7 um
   * - top
     - Chain joints
     - 7 of 92
     - 27.3 um (``net46524``, 209.2 um at the start, 267.9 um at the end)
   * - top
     - Released nets: the 25 over the channel clusters (the route took up
       no other held net)
     - 1 of 25
     - 4.6 um
   * - quad
     - Clock leaves
     - 1 of 14
     - 2.8 um
   * - quad
     - Scan-enable nets
     - 2 of 12
     - 5.7 um
   * - quad
     - Chain joints
     - 1 of 15
     - 1.4 um

What this costs is judged by the sign-off's clock and timing checks and by
the project's flat checks (``make checks_spares``).

A metal-only change
~~~~~~~~~~~~~~~~~~~

A later metal-only change may cut a spare's pins and the tie nets and
rewire them in metal, and may change any net's wiring on the layers from
mcon to met4. It never adds, removes, moves or resizes a cell and
never changes li1. Antennas are therefore mended with metal jumpers only,
since a diode is a cell. Its sign-off configuration keeps ``[frozen]``
with ``base_layers`` and ``layers = ["li1", "via4", "met5"]`` against
the spared final layout of release 1.6, the layout that is handed off, and
it routes with li1 excluded.

Power
~~~~~

The spare gates' inputs are tied and do not toggle, so the gates draw
leakage only. The spare flip-flops' clock pins toggle with their leaves,
and in shift their Q follows the chain.

At tt the quad's 177 spare and tie cells leak 0.827 nW, and its 15 spare
flip-flops draw 84.5 uW of internal and switching power at the default
activity, since their clock pins toggle (``make spare_power`` on the
release 1.6 spares runs). The top's 1,098 spare and tie cells leak
5.213 nW, and its 92 spare flip-flops draw 481.3 uW.
