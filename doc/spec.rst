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
