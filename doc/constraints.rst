Pickerel-XMUX timing constraints
================================

Pickerel-XMUX is timed in two modes, functional (``func``) and scan shift
(``shift``), at both levels: the top level ``pickerel_xmux`` and the lane-quad
partition ``xmux_quad``. Each level has one SDC per mode in ``constraints/``.
Sign-off reads them on the flat layout, so they name ports and leaf pins only.
At the top level the three quads are hardened blocks timed through their own
Liberty views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func period
     - Setup uncertainty
     - shift period
   * - ``core_clk``
     - ``core_clk``
     - 9.98 ns
     - 0.3 ns
     - 40 ns
   * - ``fwd_clk0`` .. ``fwd_clk2`` (quad: ``fwd_clk``)
     - ``fwd_clk0`` .. ``fwd_clk2``
     - 12.475 ns
     - 0.35 ns
     - 40 ns
   * - ``bx_clk``
     - ``bx_clk``
     - 24.95 ns
     - 0.75 ns
     - 40 ns

Hold uncertainty is 0.05 ns on every clock in both modes. In ``shift`` the
setup uncertainty is 1.2 ns, and the five clocks are driven in phase by the
tester, so they form one synchronous group and every path between them is
timed.

In ``func`` the five clocks are asynchronous to one another. The SDCs use no
clock groups and no false path between clocks. Each path that crosses between
clocks is named and bounded instead (see `Crossings`_), so that every other
path between clocks would show as an ordinary timed path and be seen.
``bx_clk`` has no path to any other clock outside the scan chains.

Every delay takes a derate of 5% early and late on cells and nets. The SRAM
``sky130_sram_2kbyte_1rw1r_32x512_8`` has a typical view only, so its own cell
delays take 10%, set on its library cell. Its figures are estimates.

Test pins
---------

``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis. The reset
synchronizers then drive the resets, the clock gates follow their enables and
no scan flop takes its scan input. ``shift`` holds ``test_mode``, ``scan_en``
and ``rst_n`` at 1 (the quad's ``core_rst_n`` as well, which the top level
drives from ``rst_n`` in test mode). ``rst_n`` is free in ``func``, so the
reset is timed in one mode.

Ports
-----

Every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF, the
clock ports included. Budgets count from the mean clock arrival at the
registers of the level (``at_mean_arrival``), except the lanes, which count
from their clock pin.

Lanes
~~~~~

The data and frame pins of each lane are valid from 3.0 ns before to 3.0 ns
after each rising edge of the quad's forwarded clock at the pins. The window is
centred on the capturing edge, so the data of one edge start to change
3.0 ns after the edge before it:

* input delay ``-max`` = 12.475 - 3.0 = 9.475 ns,
* input delay ``-min`` = 3.0 ns,

both against the clock pin (``fwd_clk<q>`` at the top level, ``fwd_clk`` at
the quad) and with no reference register. The capture flops see the clock
after the quad's insertion delay L and the data after the pin-to-D delay d. So
setup holds while d - L <= 3.0 - 0.35 - t_setup and hold while
d - L >= t_hold + 0.05 - 3.0: the capture path has a window of 6.0 ns less
0.4 ns of uncertainty and the flop's own setup and hold, and sits anywhere in
it only if the 17 flops of a lane agree within the 0.8 ns capture skew. Both
levels carry this budget, the quad's own SDC against its ``fwd_clk`` pin, so
that the quad cannot pass a capture path that only its abstract hides.

Other top-level ports
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
   * - ``sec<S>_data``, ``sec<S>_valid``
     - ``core_clk``
     - output 4.5 ns
     - output 0.0 ns
   * - ``ro_in_data``, ``ro_in_valid``
     - ``bx_clk``
     - input 11.0 ns
     - input 0.0 ns
   * - ``ro_out_data``, ``ro_out_valid``
     - ``bx_clk``
     - output 10.0 ns
     - output 0.0 ns
   * - ``scan_in`` (shift)
     - ``core_clk``
     - input 10.0 ns
     - input 0.0 ns
   * - ``scan_out`` (shift)
     - ``core_clk``
     - output 10.0 ns
     - output 0.0 ns

``shift`` keeps the functional budgets of the sector and readout ports. The
lanes carry nothing during shift, since every capture flop takes its scan
input, and in ``func`` the scan ports carry nothing. Both are then bounded
like asynchronous pins (see `Crossings`_).

Quad port budgets
~~~~~~~~~~~~~~~~~

The quad's core ports are budgeted from the top level's paths through them.
All are on ``core_clk``. One core cycle gives 9.98 - 0.3 = 9.68 ns after setup
uncertainty, to be shared between the quad and the top level. The quads are
placed against the west edge, x = 46 to 576 um, stacked from south to north.
The head registers, arbiter, grid and configuration units lie in the logic
column from x = 576 to 1,110 um.

1. ``stg<i>_valid``, ``stg<i>_word``, ``stg<i>_mask``, ``stg<i>_cfg``. In the
   bypass case the classified word leaves the quad in cycle 1, straight from
   the word register through the classify logic, and the top level's head
   register takes it at the end of the same cycle. The top level needs an
   input buffer, up to about 500 um of wire into the column, the head
   register's load select and its setup: about 2 ns. The output delay of
   ``stg<i>_valid`` is 3.0 ns, which leaves the quad 6.68 ns for the word
   register, the map lookup, the duplicate check and the bypass. The word,
   mask and configuration flag leave from registers through one mux, and the
   top level computes the word's ring distance and looks up its slot flags
   from them in the same cycle, so their output delay is 7.0 ns: the quad
   must deliver them within 2.68 ns of the clock.
2. ``nbr_lo_in``, ``nbr_hi_in``, ``nbr_lo_out``, ``nbr_hi_out``. A candidate
   leaves quad A from registers and reaches quad B in the same cycle. In B
   ``nbr_lo_in`` is compared with lane 0's word and decides ``stg0_valid``,
   which the top level's head register takes at the end of that cycle. The
   path crosses four parts in 9.68 ns: quad A from register to pin (at most
   2.28 ns, since the candidate registers also feed the quad's own classify
   logic), the top-level wire between the quads (at most 0.72 ns), quad B
   from ``nbr_lo_in`` to ``stg0_valid`` (at most 3.68 ns) and the 3.0 ns of
   item 1. So the input delay is 2.28 + 0.72 = 3.0 ns, and the output delay
   is 9.68 - 2.28 = 7.4 ns. All three quads are the same block, so
   ``nbr_hi_out`` into the next quad's ``nbr_lo_in`` sets the figures for all
   four ports. ``nbr_hi_in`` only feeds the history registers.
3. ``stg<i>_pop``, ``grid_rd0``, ``grid_rd1``, ``grid_mode``, ``grid_target``,
   ``cfg_lane_en``, ``cfg_map_*``, ``cfg_rd_*``, ``cfg_cnt_*`` and
   ``core_rst_n`` come from top-level registers: a clock-to-output of about
   0.5 ns and up to 1.4 mm of buffered wire to quad 0 or quad 2, about 2.3 ns
   in all. The input delay is 3.5 ns, which leaves the quad 6.18 ns for the
   pointer, pop and enable logic behind them.
4. ``grid_alive``, ``grid_held``, ``grid_seen``, ``grid_seen_bx`` and
   ``cfg_rdata`` are registered in the quad and read by the top level's grid
   and configuration units after up to 1.4 mm of wire and their own logic. The
   output delay is 6.0 ns, which leaves the quad 3.68 ns from register to pin.

The minimum input delay of every core input is 0.2 ns, the clock-to-output of
a top-level or neighbouring register at the fast corner. The minimum output
delay is 0.0 ns. In ``shift`` the same core budgets stand, and the scan ports
take 10.0 ns at most and 0.2 ns (input) or 0.0 ns (output) at least.

The top level times the quads through their views, which carry these paths,
and the flat timing of the whole block checks that the shares add up.

Crossings
---------

Every crossing keeps a bound by ``set_max_delay -ignore_clock_latency`` and
loses only its hold check by ``set_false_path -hold``, on exactly the paths
that cross. Each exception has its reason in a comment above it.

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Bound
     - Reason
   * - quad
     - ``rst_n`` to the ``fwd_clk`` reset synchronizer
     - 5.0 ns
     - Asynchronous reset, released by the synchronizer.
   * - quad
     - ``core_rst_n`` to the clear pins of the ``fwd_clk`` reset synchronizer
     - 9.98 ns
     - The core reset holds the forwarded-clock side in reset, and
       ``fwd_clk`` releases it. The bound counts from the core_clk edge, so it holds the
       pin's 3.5 ns and the clock's insertion at the reference register too.
   * - quad
     - ``fwd_clk`` reset to the clear pins of the FIFO read side's reset
       synchronizer
     - 5.0 ns
     - The read side stays in reset while the forwarded-clock side is, and
       ``core_clk`` releases it.
   * - quad
     - Gray write and read pointers into the first synchronizer stages
     - 5.0 ns
     - Half a core cycle keeps the bits of a pointer within one cycle of
       either clock.
   * - quad
     - Lane FIFO lost-word toggle into the first stage of its synchronizer
       (``u_lost_sync``)
     - 5.0 ns
     - One bit that holds each value for two ``fwd_clk`` cycles, so that
       ``core_clk`` samples every change. Half a core cycle bounds it as it
       bounds the pointers.
   * - quad
     - Lane FIFO entries to ``core_clk`` flops
     - 9.98 ns
     - An entry is read only after the synchronized write pointer shows it,
       two core cycles or more after the write.
   * - top
     - ``rst_n`` to the reset synchronizers and the quads' ``rst_n``
     - 9.98 ns
     - Asynchronous reset. The quad's own 5.0 ns lies inside this bound.
   * - both
     - Scan ports and the quads' scan inputs, in ``func``
     - 9.98 ns
     - ``scan_en`` = 0 leaves the chains idle.
   * - both
     - Lanes, in ``shift``
     - 40 ns
     - ``scan_en`` = 1 leaves the capture flops' functional inputs idle.
   * - both
     - Paths through lockup latches, in ``func``
     - 9.98 ns
     - The latches join clocks only along the scan chains.

At the top level the quad's timing view checks ``core_rst_n`` against
both ``core_clk`` and ``fwd_clk`` at the quad's pin. The top's bound covers
only the crossing: ``set_max_delay 9.98 -ignore_clock_latency -through
u_quad*/core_rst_n -to {fwd_clk0 fwd_clk1 fwd_clk2}``, with the hold check
of the same paths removed. The quads' ``core_clk`` registers keep their
recovery and removal checks against ``core_clk``.

The scan exceptions apply once the chains are stitched (the SDC tests for a
load on ``scan_in`` and for ``sky130_fd_sc_hd__dlxtn_1`` cells). In ``shift``
the lane FIFO pointers, the lost-word toggle and the entries lose only their
hold check: the clocks are timed together there, but no flop takes its
functional input, and the two clock trees differ in insertion.

Why the scan exceptions are safe
--------------------------------

The functional-mode hold exception through the lockup latches' outputs is a
false path that also covers paths inside one clock. The quads' ``scan_in``
pins and the last quad's ``scan_out`` pins keep their hold checks in
``func``, since ``shift`` times the same ``core_clk`` paths. The latch paths
are false for three reasons.

1. The stitch connects a lockup latch's output, a chain's ``scan_in`` port,
   a quad's ``scan_in`` pin and the last quad's ``scan_out`` pin only to
   scan-data inputs (SCD) of mux-D scan flip-flops, to the D input of the
   next lockup latch, or to a ``scan_out`` port.
2. In ``func``, ``scan_en`` is 0, and every scan flip-flop's scan enable
   (SCE) is driven from ``scan_en`` through buffers only. A flip-flop whose
   SCE is 0 takes D and ignores SCD.
3. So in ``func`` no value on these paths reaches a flip-flop's state, in
   any clock. Removing their hold checks can hide no functional fault.

Items 1 and 2 follow from the scan insertion (``flow/common/scan_swap.tcl``
and ``scan_stitch.tcl``), which makes these connections and no others and
ties every SCE to the scan-enable tree. The chain trace of the floorplan and
scan policy check (``make policy``) follows each chain from its input to its
output, but it does not look for other loads on these nets, so item 1 rests
on the stitch script alone. The shift mode times all of these paths, setup
and hold, with the clocks in phase.

SRAM
----

The SRAM's Liberty limits the slew on ``addr0``, ``addr1`` and ``wmask0`` to
0.04 ns, where its tables end. No cell of the kit meets that. The flow reads a
copy of the view without those three limits, made at run time by
``flow/common/sram_view.tcl``. The top-level SDCs set a limit of 0.75 ns on
every data path, half of the cells' own 1.5 ns. It holds all of the macro's
inputs in the flow, since the view sets no other limit on them, and sign-off
holds the three pins to it (listed under ``[[timing.macro_pin]]``). Clock
paths keep the cells' own limits, and the clock tree's slew is judged by sign-off at the
typical corner.

Use in the flow
---------------

Each SDC sources the sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``. Before the clock tree is built it gives ``-clock`` alone.
The flow sources the SDC again after clock tree synthesis with
``::clock_tree_built`` set to 1, before timing repair. The budgets then count
from the register nearest the mean clock arrival, and the clocks are
propagated.
