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
synchronizers, with the beats qualified by them), the reset synchronizers,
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
cycle of that window.

Throughput
----------

Each bank takes one word a cycle, 2.5 a crossing. A sector's two banks take
5 a crossing against the rated 4. Twelve lanes need 12 pops a crossing
against 30 bank writes. The staging FIFOs absorb bursts above the rated load
for ``STAGE_DEPTH`` words a lane.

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

Spare cells (release 1.3)
-------------------------

Release 1.3 adds spare cells to both levels, so that from 1.3 on a logic
fix of a few tens of gates can be made in the metal layers alone. The
spares are an ECO on each level's routed layout. The quad's start from its
final layout of release 1.1, which release 1.2 keeps, and the top's from
the final layout of release 1.2 (run E34). Function does not change. The
quad's pins, outline and pin order stay, so the top's wiring to the quads
stays as well.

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
     - A change of cells, such as release 1.3.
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

Each level gets spare cells for 1% of its synthesized cells (the README's
size row), in clusters of 14 spare cells and one tie cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - 1%
     - Clusters of 14
     - Spare cells
   * - top
     - 46,413
     - 464
     - 33
     - 462
   * - quad (placed three times)
     - 13,230
     - 132
     - 9 or 10
     - 126 or 140

Where reach (below) needs more clusters than the count gives, the layout
flow may shrink clusters to 12 spare cells and place more of them, so that
the count stays about 1%. A cluster of 12 keeps its flip-flop and its tie
cell. The range is therefore 33 to 39 clusters at the top (462 to 468
spare cells) and 9 to 11 in the quad (126 to 140).

Cell sizes are taken from the kit's cell LEF. Every cell is one row high
(2.72 um).

.. list-table::
   :header-rows: 1

   * - Cell
     - Width (um)
     - Area (um2)
     - In a cluster
     - Area in a cluster (um2)
   * - ``sky130_fd_sc_hd__inv_2``
     - 1.38
     - 3.754
     - 2
     - 7.507
   * - ``sky130_fd_sc_hd__nand2_1``
     - 1.38
     - 3.754
     - 2
     - 7.507
   * - ``sky130_fd_sc_hd__nor2_1``
     - 1.38
     - 3.754
     - 2
     - 7.507
   * - ``sky130_fd_sc_hd__nor2b_1``
     - 2.30
     - 6.256
     - 2
     - 12.512
   * - ``sky130_fd_sc_hd__a21oi_1``
     - 1.84
     - 5.005
     - 1
     - 5.005
   * - ``sky130_fd_sc_hd__o21ai_1``
     - 1.84
     - 5.005
     - 1
     - 5.005
   * - ``sky130_fd_sc_hd__mux2_1``
     - 4.14
     - 11.261
     - 1
     - 11.261
   * - ``sky130_fd_sc_hd__xor2_1``
     - 3.22
     - 8.758
     - 1
     - 8.758
   * - ``sky130_fd_sc_hd__buf_4``
     - 2.76
     - 7.507
     - 1
     - 7.507
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 11.50
     - 31.280
     - 1
     - 31.280
   * - ``sky130_fd_sc_hd__conb_1`` (tie)
     - 1.38
     - 3.754
     - 1
     - 3.754
   * - Cluster of 14
     - 39.56
     -
     - 15 cells
     - 107.603

A cluster of 12 leaves out two gates of at least 1.38 um each, so it takes
at most 36.80 um of row and 100.096 um2.

.. list-table::
   :header-rows: 1

   * - Clusters (top, quad)
     - Top (um2)
     - Quad (um2)
     - Quad x 3 (um2)
     - Total (um2)
     - Utilization
   * - 33 and 9 of 14
     - 3,550.9
     - 968.4
     - 2,905.3
     - 6,456.2
     - 54.89%
   * - 33 and 10 of 14
     - 3,550.9
     - 1,076.0
     - 3,228.1
     - 6,779.0
     - 54.90%
   * - 39 and 11 of 12 (at most)
     - 3,903.7
     - 1,101.1
     - 3,303.2
     - 7,206.9
     - 54.90%

Utilization is counted as the project's utilization check counts it: the
area of every standard cell of the top and, three times, of the quad, with
taps and antenna diodes and without fill, plus the twelve SRAMs, over the
top's core area. On release 1.2's layout (run E34, ``make checks_eco``) the
check reads 839,473 um2 of top cells, 223,247 um2 of quad cells three times,
3,414,462 um2 of SRAMs and a core of 8,981,039 um2, which gives 54.82%.
Spare cells take the place of fill, so their whole area is added. The
limit of 55.0% leaves 15,895 um2 over release 1.2, and after the largest
case above 8,689 um2 remain for the ECO's repair buffers and antenna
diodes.

Mix
~~~

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - In a cluster
     - Use
   * - ``inv``
     - ``inv_2``
     - 2
     - An inverted select or enable.
   * - ``nand2``, ``nor2``
     - ``nand2_1``, ``nor2_1``
     - 2 each
     - Plain logic. Two of them build a wider gate.
   * - ``nor2b``
     - ``nor2b_1``
     - 2
     - A signal gated by an enable.
   * - ``a21oi``, ``o21ai``
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - An AND-OR or OR-AND correction.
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
   * - ``flop``
     - ``sdfrtp_1``
     - 1
     - A new register with reset.

The mix follows the cells that release 1.2's patch used. Its 139 cells were
65 ``nor2b_1``, 12 ``o21ai_0``, 12 registers with reset (``dfrtp_1``,
scan-replaced to ``sdfrtp_1``), 7 ``nor2_1``, 6 each of ``o31ai_1``,
``o211ai_1``, ``clkinv_1`` and ``a21oi_1``, 3 each of ``or4_1``, ``or2_0``
and ``nand2_1``, 2 each of ``or4b_1`` and ``and2_0``, and one each of
``or3_1``, ``o21bai_1``, ``nor4_1``, ``nor3_1``, ``nand2b_1`` and
``a21boi_0``. The clusters keep its main kinds: gating by ``nor2b``, AND-OR
and OR-AND gates, inverters, 2-input NAND and NOR, and a flip-flop with
reset. They add a MUX2 and an XOR2 for a select fix and a compare fix,
which would otherwise take three or four spares each. Wider gates,
such as the patch's ``o31ai``, ``o211ai`` and ``or4``, are built from two
spares. Gates are of drive 1, enough for the few nearby loads of a fix's
gate. The inverters are of drive 2 and the buffer of drive 4, for the
longer nets that a fix draws from a cluster up to its reach away.

Names
~~~~~

Every spare cell is ``spare_c<k>_<type>_<n>`` and every tie cell
``spare_c<k>_tie``, where ``k`` is the cluster's number within its level,
``type`` is the spare's name in the table above, and ``n`` counts from 0
within the cluster. A cluster's nets are ``spare_c<k>_lo`` and
``spare_c<k>_hi`` (the tie cell's outputs) and ``spare_c<k>_q`` (the
flip-flop's output). The frozen check and the hand-off select spares by
``spare_*``. The quad's spares carry these names in the quad's own layout.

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

Gate outputs are left unconnected, with no net. No spare pin is on a
functional net, except the flip-flop's CLK, SCE and SCD.

Sites
~~~~~

A cluster stands only on free sites, that is on the fill of the routed
layout, where no held li1 or met1 shape lies over any of its cells. For a
flip-flop that holds over its whole width, since the flip-flop has met1 of
its own. No held net is then released or shorted. Only where no such site
is within reach may a held net be released, under release 1.2's rules. A
clock net is never released, nor a net of a path with less than 0.8 ns of
setup slack at ss. A released net comes back at most 15% or 30 um longer
than its start length, whichever is larger. It is named among the changed
nets and counted in the bound of rerouted nets.

Only the changed nets are routed: the tie nets, the spares' Q nets, and
the references' Q, leaf and scan-enable nets that gain a pin (below).
Every other net is held as the start layout routes it, and met1 is the
lowest routing layer.

Reach
~~~~~

Each unit's area gets clusters in proportion to its logic cells, so that no
logic cell of the top lies farther than 200 um from a cluster's centre, and
no logic cell of the quad farther than 150 um. A cell's distance is taken
from its origin to the centre of the nearest cluster, the mean of that
cluster's spare cells' origins. The sequencers' read channels (A and B)
and channel M get at least one cluster in each bank column, about 400 um
apart along the channel, on sites found by the rule above. The free met2
and met3 tracks of the channel at each such cluster are counted, because a
fix there must run its wires along the channel. Where a unit's reach
cannot be met, this specification states the unit's reach and the setup
slack at ss of the paths that a fix would use.

A unit is the first component of a cell's name, up to the first ``/`` at
the top and up to the first ``.`` in the quad, whose layout netlist is
flat. Cells without one (the flow's buffers and the level's unnamed gates)
form the unit ``top``. Logic cells are all standard cells but fill, taps,
antenna diodes, spares and the clock trees' cells (the buffers, inverters
and gates that drive a clock pin). The cell counts below are those of the
start layouts: release 1.2's top (run E34, 74,558 logic cells and 2,957
clock-tree cells) and release 1.1's quad (14,346 and 1,426). The layout
flow and the spare check read the same targets from
``eco/spares/reach.txt``. The measured reach and the run that measured it
come from the 1.3 layout runs.

.. list-table:: Reach by unit
   :header-rows: 1

   * - Level
     - Unit
     - Logic cells
     - Target
     - Measured
     - Run
   * - top
     - ``u_alloc0``
     - 2,945
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_alloc1``
     - 3,057
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_alloc2``
     - 2,932
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_alloc3``
     - 2,825
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_alloc4``
     - 2,925
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_alloc5``
     - 2,941
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_arbiter``
     - 650
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank0``
     - 60
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank1``
     - 51
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank2``
     - 49
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank3``
     - 51
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank4``
     - 36
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank5``
     - 47
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank6``
     - 60
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank7``
     - 46
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank8``
     - 50
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank9``
     - 51
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank10``
     - 49
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_bank11``
     - 55
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_config``
     - 3,048
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_grid``
     - 784
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head0``
     - 393
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head1``
     - 401
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head2``
     - 389
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head3``
     - 385
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head4``
     - 386
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head5``
     - 394
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head6``
     - 391
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head7``
     - 384
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head8``
     - 393
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head9``
     - 407
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head10``
     - 396
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_head11``
     - 396
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_ro_stage1``
     - 73
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_ro_stage2``
     - 73
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_ro_stage3``
     - 73
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_seq0``
     - 3,821
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_seq1``
     - 3,802
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_seq2``
     - 3,982
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_seq3``
     - 3,616
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_seq4``
     - 3,661
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_seq5``
     - 4,528
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_xbar``
     - 2,634
     - 200 um
     - TBD
     - TBD
   * - top
     - ``u_<unit>_reset`` (30 stages) and ``u_core_reset``
     - 33
     - 200 um
     - TBD
     - TBD
   * - top
     - ``top`` (cells outside a unit)
     - 20,835
     - 200 um
     - TBD
     - TBD
   * - quad
     - ``g_lane[0]``
     - 1,055
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``g_lane[1]``
     - 1,055
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``g_lane[2]``
     - 1,055
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``g_lane[3]``
     - 1,055
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``u_counters``
     - 272
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``u_lower_shadow``
     - 225
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``u_upper_shadow``
     - 225
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``u_fwd_reset``
     - 2
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``u_read_reset``
     - 2
     - 150 um
     - TBD
     - TBD
   * - quad
     - ``top`` (cells outside a unit)
     - 9,400
     - 150 um
     - TBD
     - TBD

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
   port. In the quad it is never on the leaf of a ``fwd_clk`` capture
   flip-flop.
2. The reference has at least 0.8 ns of setup slack at ss, and at least
   the sign-off margin of +0.05 ns of hold slack at ff in both modes at
   its chain successor's scan input, where the spare's joint will be.
3. Its successor in the chain is a scan flip-flop, not a lockup latch.
4. A reference takes one spare, and the spare stands within 40 um of it.

The spare takes the reference's leaf net on CLK, its scan-enable net on
SCE, and the next place in its chain. The reference's Q drives the spare's
SCD, and the spare's Q (``spare_c<k>_q``) drives the SCD of the
reference's former successor. No clock cell and no lockup latch is added.
In release 1.2 the chains hold 3,399 to 3,406 flip-flops, so 1% is 34
flip-flops. The spare flip-flops are spread evenly over the eight chains
(at the top 4 or 5 a chain, in the quad 1 or 2), so the spread between the
shortest and the longest chain grows by at most 4 flip-flops, to at
most 11. The leaf, scan-enable and chain nets that gain a pin are changed
nets. Each rerouted leaf or chain net is held to 15% or 30 um over its
start length, whichever is larger. Clock slew (150 ps at tt) and the flat
``core_clk`` skew (0.636 ns of 0.70 ns in release 1.2) are checked before
the first route.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A later metal-only change may cut a spare's pins and the tie nets and
rewire them in metal, and may change any net's wiring on the layers from
mcon to met4. It never adds, removes, moves or resizes a cell and
never changes li1. Antennas are therefore mended with metal jumpers only,
since a diode is a cell. Its sign-off configuration keeps ``[frozen]``
with ``base_layers`` and ``layers = ["li1", "via4", "met5"]`` against
release 1.3's final layout, and it routes with li1 excluded.

Power
~~~~~

The spare gates' inputs are tied and do not toggle, so the gates draw
leakage only. The spare flip-flops' clock pins toggle with their leaves,
and in shift their Q follows the chain. The spares' leakage at tt is
reported on its own: TBD (from the 1.3 sign-off).
