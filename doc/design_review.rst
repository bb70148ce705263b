Design review
=============

The Pickerel-XMUX architecture (levels, clocks, pipeline, floorplan and
budgets) was reviewed before design work began, from the requirements and
the plan alone. Every finding has a failing case, and the plan was then
fixed. Changes to the architecture during the design were reviewed in the
same way (DR-13 onwards).

Bench runs are named by their ``+test`` plusarg (see the testbench manual).
Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Quads differ in phase by up to 1.25 core cycles plus 1 cycle of
       pointer synchronization. With the window grid set by the first word,
       quad 2's word of crossing n is read one cycle after window n and
       dropped as late, or quad 1's word waits and takes 10 cycles.
     - high
     - Lanes are read on the core's crossing grid in the last two cycles of
       each window. The grid's phase is set after the latest lane holds a
       whole word, with one cycle of margin.
     - ``workload``, ``latency`` and ``overload`` with random quad phases;
       ``phases``
   * - DR-2
     - ``bx_now`` taken from the effective crossing: first word crossing
       1000 with delay 3 sets ``bx_now`` to 997, and every later delay-0 word
       is 3 crossings early.
     - high
     - ``bx_now`` is set from the crossing-number field. One crossing ahead
       is accepted; words further ahead are dropped and counted.
     - ``latency`` (first word with a non-zero delay), ``late``
   * - DR-3
     - Duplicate history of two words is shorter than the delay spread:
       lane 5's copy with delay 3 passes and goes out twice.
     - high
     - Each lane keeps its candidates of the last 9 windows.
     - ``dup``
   * - DR-4
     - The duplicate check drops partitions that are not overlapped.
     - high
     - Each geometry entry carries an overlap bit for each neighbour lane.
     - ``dup``
   * - DR-5
     - The bank-full count lags the grant by one cycle: three words for one
       sector and crossing in consecutive cycles overfill one bank.
     - high
     - The arbiter counts its own grants in the grant cycle and allocates
       the slot there; heads carry registered flags corrected by the same
       cycle's grants.
     - ``late``, ``workload``
   * - DR-6
     - One excess word blocks its lane for 32 crossings.
     - high
     - Full, late and out-of-window sectors are cleared from the mask and
       counted in the grant cycle.
     - ``late``, ``overload``
   * - DR-7
     - The IR-drop limits of the two levels added to 4%.
     - medium
     - 2.4% at the top, the quads' supply pins included, and 0.6% inside a
       quad. The project adds the two drops.
     - IR-drop sum check (checks manual)
   * - DR-8
     - The ``cells`` ceilings pass three times the required size.
     - low
     - Not adopted: the ceiling guards against runaway synthesis. The
       85,000-cell target is held by ``STAGE_DEPTH`` and the project's own
       count of all levels.
     - cell count in the README
   * - DR-9
     - The quad outline of 450 x 700 um is too small for its cells (80%).
     - high
     - The quad was first laid out at 680 x 700 um, then narrowed to
       529.92 x 704.48 um, where its cells fill 61.7% of the core after
       layout.
     - quad runs "first route" and "narrow outline" (``runs/``); quad
       sign-off run
   * - DR-10
     - The cycle-2 grant and pop path misses 9.98 ns when the pop reaches
       into the quad in the same cycle.
     - high
     - ``stg_pop`` is registered in the top; each head has its next entry
       behind it; the slot-count lookup is out of the grant cycle.
     - top timing runs (``runs/``); ``workload`` (one pop a cycle)
   * - DR-11
     - The plan's SRAM pin edges were wrong.
     - medium
     - Pin edges taken from the macro's LEF.
     - top floorplan run (``runs/``)
   * - DR-12
     - The quad's views can hide a capture path at the top.
     - medium
     - The quad's SDC carries the lane budget; flat timing and the per-lane
       capture-skew report cover the path across the levels.
     - capture-skew and flat-timing checks
   * - DR-13
     - An 8-beat lane FIFO overflows at alignment. The writer sees a slot
       freed only after the read pointer crosses two synchronizer stages
       (2 to 3 beats), and the earliest quad's word waits up to about 5.5
       core cycles for the grid (phase spread, margin and the 3/2 window
       pattern): about 11 beats are in flight from the writer's view.
     - high
     - The lane FIFO holds 16 beats.
     - ``phases``, ``workload`` (no lane error counted)
   * - DR-14
     - Alignment waits for every enabled lane. Lane enables reset to all
       ones, so one dead link stops alignment, and with it the
       configuration packets that could disable that lane.
     - high
     - Alignment covers the lanes that are delivering words (present
       lanes). Configuration words are taken from every present lane,
       enabled or not.
     - ``phases`` (one dead lane)
   * - DR-15
     - A sector delay reduced by 200 leaves 200 crossings of slots to clear
       before they are written again. Cleared one row a cycle, this takes
       about 160 crossings, while new words for those crossings are already
       being written and would be cleared with the stale ones.
     - medium
     - A delay write clears every word queued for that sector at once (all
       its valid bits), and the change is counted.
     - ``config``
   * - DR-16
     - Slot flags kept for every head and bank (12 x 12), looked up when a
       word is loaded and corrected by the same cycle's grants, with late
       limits for every head and sector: the top came to 67,000 cells
       against 35,000, and the grant loop missed 9.98 ns at the slow corner
       by 2.1 ns in synthesis and by 8 ns after placement.
     - high
     - Each sector picks up to two heads a cycle with no lookup, then
       allocates banks and slots from its own count table in the next
       cycle, and the bank is written from registers in the cycle after.
       Latency becomes 8 cycles (beat 0) and 9 (beat 1), within the
       requirement of 9.
     - ``latency``, ``workload``, ``late``; top timing runs (``runs/``)
   * - DR-17
     - The plan's chain order, top segment first, rewires each quad's scan
       input to the top's last flip-flop. The equivalence check compares a
       hardened block's inputs with the RTL's, where ``scan_in[k]`` drives
       quad 0 directly, and fails on all eight.
     - low
     - The top's segment follows quad 2 on each chain. Chain balance and
       lockup latches are unchanged.
     - sign-off ``equiv`` and ``rtl`` at the top; ``make policy``

A second reading of the plan raised three more cases. Each was already
handled by the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - Lane 7's link is dead at the end of reset. A grid that waits for
       every enabled lane never starts, and the packet that would disable
       lane 7 is never read.
     - high
     - Already handled by DR-14: alignment takes only present lanes, drains
       the others, and takes configuration words from every present lane.
     - ``phases`` (a dead lane, a stopped quad clock)
   * - R2-2
     - With sector delay 1, words of crossing n - 1 granted a cycle late are
       written to slot 0 on the same edge that reads it.
     - high
     - Already handled by DR-16: slots are read in E + 5 and E + 6, and the
       allocation's late rule ends each slot's writes a cycle before its
       read.
     - ``late``, ``workload``
   * - R2-3
     - Quads leave reset at different points of a frame, so their lanes
       start on different crossings and stay apart.
     - high
     - Already handled: every present lane discards beats until it holds the
       frame beat of the same crossing X + 3 before the grid starts, after a
       128-cycle drain, also on resync.
     - ``reset``, ``resync``, ``phases``

Change 1: sector enables
------------------------

The plan's section "Change 1: sector enables, an ECO on release 1.1" was
reviewed once by reading, on the requirements, the plan and the released
interface manual and RTL that it changes. The findings and their fixes
stand in that section. The RTL in ``rtl/`` now carries the enables, and
both levels are laid out from it by the flow. Each finding is covered here
by a run of the bench in ``build/bench/`` (testbench manual, "Sector
enables"), by a check of the spares ECO, which routes with the same ECO
scripts, or, where the finding concerns only the enables' own ECO, by a
stage, check or run of that ECO. That ECO is release 1.2, which is no
longer handed off and is built at commit ada6cd6 (record "pickerel_xmux:
the sector enables ECO (release 1.2)").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ECO-1
     - Geometry entry (lane 0, partition 0) is sector 3 only, sector 3 is
       disabled, and lane 0 sends a word with delay field 3 at sector delay
       0. The arbiter still picks sector 3, the allocator discards the word
       under the held clear, and the late count still adds it: counter 55
       reads 1, not 0. Holding the block instead stalls the lane.
     - high
     - The clear is held, the block is not. A disabled sector's full and
       late counts are gated in each allocator's count registers, a cycle
       after the allocation, by ``count_off``, the configuration unit's
       copy of the enables one cycle later, off the grant loop.
     - ``sectors`` in the bench of ``build/bench/`` (late and outside words
       for a disabled sector, counters read back); the mutants of the count
       gating in release 1.2's configuration, which runs at commit ada6cd6
       (testbench manual, "Mutants and coverage of the enables")
   * - ECO-2
     - An incremental route of the routed top moves neighbours and clock
       wiring, so that the rerouted-net count holds nets the patch never
       touched and core_clk skew moves with no clock change left to mend it.
     - high
     - The ECO routes only the nets whose connections changed, with every
       other net held as fixed wiring (``flow/eco/route_nets.tcl``). A new
       cell stands on free sites next to its target; where held wiring
       covers those sites, the held signal nets that the cell meets are
       routed again too (``flow/eco/release_place.py``; clock nets never),
       and they count in ``nets_rerouted``.
     - The spares ECO routes so: the held-wiring check
       (``flow/eco/held_wiring.py``) of ``make checks_spares`` on both
       spared layouts, and the ``nets_rerouted`` goal and the clocks check
       of both spares configurations, on the spares runs of release 1.6.
       The same checks on the enables' ECO layout run at commit ada6cd6.
   * - ECO-3
     - Sector 3 at delay 0 holds four words of a crossing, and the enables
       write takes effect in the cycle in which the sequencer reads slot 0:
       beat 1 is read from the cleared table and lost, in most write
       timings, because only the clear is asserted.
     - high
     - A 1-to-0 change asserts the clear and the block in the same cycle,
       as a delay write does. The interface manual states what a crossing
       that straddles the write emits.
     - ``sector_sweep`` in the bench of ``build/bench/`` (the write swept
       over every cycle of a window with four words of the crossing being
       emitted)
   * - ECO-n1
     - "Cells moved 0" conflicts with rounds that resize and legalise: a
       resized start cell moved by legalisation fails the frozen placement.
     - medium
     - Rounds add buffers and size only the ECO's own cells. New cells go
       on free sites only, by the ECO's own placement, which moves no
       start cell. Repair commands moved start cells by a few sites
       although every start cell was dont_touch (run E13): each repair's
       moves of placed cells are put back, and a start cell that repair
       sizes gets its master back.
     - the frozen check's ``cells_moved`` goal (0) in both spares
       configurations, whose repair round works so, on the spares runs of
       release 1.6; in the enables' ECO configuration at commit ada6cd6
   * - ECO-n2
     - A new gate copy for the new registers adds a clock-tree cell, which
       the frozen clock tree fails when only the registers are excepted.
     - medium
     - The new registers hang on existing leaf nets of core_clk: each
       takes the leaf net of the free-running register of the changed
       units that stands nearest its target. In release 1.6 the flow lays
       out the enables' registers with the rest of the RTL and builds the
       clock tree over them, so no ECO adds them.
     - ``flow/eco/scan.tcl`` and the frozen check's ``clock_tree`` item of
       the enables' ECO configuration, at commit ada6cd6
   * - ECO-n3
     - The patch is a few hundred cells, not a handful: the read-back
       value's cone changes with the new target.
     - low
     - The bounds of cells added and nets rerouted are derived from the
       proved cones in the run record before the first routing.
     - the frozen check's ``cells_added`` and ``nets_rerouted`` goals of
       the enables' ECO configuration, at commit ada6cd6

Change 2: spare cells
---------------------

The plan's section "Change 2: spare cells in the base layers (release
1.3)" was reviewed once by reading, on the requirements, the plan and the
released project that it changes (this specification, the checks manual,
the sector enables run record and the ECO scripts). The findings and their
fixes stand in that section and in the specification's section "Spare
cells". Each is covered by an item of the project's spare check
(``scripts/spare_check.py``, run by ``make spare_checks``), a run of the
spares ECO, a check of the sign-off configurations
``signoff/xmux_quad_spares.toml`` and ``signoff/pickerel_xmux_spares.toml``,
or the project's checks on the spared layouts (``make checks_spares``).
These checks run on the spares runs of release 1.6. The results below are
those of the quad's runs Q1 to Q8 and the top's runs T1 to T10 in the run
record "Spare cells (release 1.3)", whose spares stand on the layouts of
releases 1.1 and 1.2. Those releases are no longer handed off and are
built at commit ada6cd6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SP-1
     - A spare flip-flop placed on fill under held met1 either shorts the
       held wire (run E3 of the sector enables ECO: 14 met1 shorts of held
       wires with the met1 inside flip-flops and full adders) or releases
       the net. Released nets came back up to six times as long
       (``net47097``, 471 to 2,784 um), and the held-wiring check and a
       rerouted-net bound derived from the clusters alone fail.
     - high
     - Clusters stand only on free sites with no held li1 or met1 shape
       over any of their cells, a flip-flop's whole width included. The
       read channels hold almost no such site (run T4), so their clusters
       stand on the row windows whose held nets are fewest and may all be
       released under the ECO flow's rules (no clock net, no net of a path
       under 0.8 ns of setup slack at ss, length at most 15% or 30 um over
       its start). At the top 18 channel clusters release 30 nets, which
       are counted in the bound. The quad releases none.
     - ``flow/spares/sites.py``; ``make spare_checks`` items ``access``
       and ``li1`` on the spares runs of release 1.6; on runs Q8 and T10:
       pass; runs T4, T5, T9 and T10
       (each routes in one attempt); the held-wiring check of ``make
       checks_spares`` on Q8 and T10: pass. The released nets' length
       bound is missed by 4 of 30 in T10 (specification, "Length
       bounds"). The frozen check's ``nets_rerouted`` goal in both
       sign-off configurations (148 and 990): pass, 105 and 736 (sign-off
       1.6d, 2026-12-27).
   * - SP-2
     - A tie from ``spare_c<k>_tie/HI`` to a NAND input can be drawn in
       li1, as the held li1 signal shapes over fill of the sector enables
       ECO show (runs E1, E7, E11). Freeing that input in a later change
       then needs a new li1 mask, so the change is no longer metal-only. The frozen
       ``base_layers`` item compares only cells and places.
     - high
     - met1 is the lowest routing layer of every net that the spares ECO
       routes. The spare check shows that no ``spare_*`` net has an li1
       wire and that no other net's li1 touches a spare. A later
       metal-only change keeps ``layers = ["li1", "via4", "met5"]`` in its
       frozen table (specification, "A metal-only change").
     - ``make spare_checks`` items ``li1`` and ``ties`` on the spares runs
       of release 1.6; on runs Q8 and T10: pass.
   * - SP-3
     - The 200 um reach cannot be met for the sequencers. A ``u_seq4`` cell
       at (2,345, 607) um in read channel A of bank column 1 is about
       341 um from either column gap. With clusters barred from full
       channels, a sequencer fix needs about 0.7 mm of new wire through a
       full channel on a half-cycle SRAM read path.
     - medium
     - Two clusters in each read channel and in channel M in every bank
       column, about 340 um apart (a pitch of 400 um), on row windows by
       SP-1's rule. The channels' free met2 and met3 tracks are not
       counted. Where a unit's reach is not met, the specification states
       its reach (table "Reach by unit", held by
       ``eco/spares/reach.txt``) and the slack of the paths that a fix
       would use. In release 1.6 two unit areas of the top are stated:
       the cells without hierarchy and ``u_bank5`` (+1.426 ns); the
       sequencers and the configuration unit are within 200 um.
     - ``make spare_checks`` item ``reach`` on the spares runs of release
       1.6; on runs Q8 and T10: pass with the stated reach (quad 147.2 of
       150 um; top 61 of 75 unit areas within 200 um); runs Q1, Q2, T4 and
       T5 to T9.
   * - SP-4
     - The nearest leaf net is often a valid row's clock gate output, which
       pulses only on a write, so a spare flip-flop there is not a general
       flip-flop. A register 400 um from its leaf had 335.5 ps of clock slew
       at tt (run E16 of the sector enables ECO) against 150 ps. A rerouted
       leaf with a loose length bound moves all its sinks against 0.064 ns
       of skew headroom and 0.005 ns of setup headroom.
     - high
     - Each spare flip-flop follows a reference register on a free-running
       ``core_clk`` leaf with at least 0.8 ns of setup slack at ss and
       0.15 ns of hold slack at its successor's scan input over every
       corner and mode, one spare for each reference, within 40 um of it.
       Leaf and chain nets are routed with bounds of 15% or 30 um over
       their start length. Clock arrival and slew are checked before the
       first route.
     - ``make spare_checks`` item ``flops`` on the spares runs of release
       1.6; on runs Q8 and T10: pass (farthest 39.12 and 39.92 um). The
       clock check before the first route: top 78 leaves, +35.2 ps at ss,
       76.6 ps at tt; quad 12 leaves, 13.4 ps and 81.9 ps. T9's sign-off
       clocks check failed (159.68 ps at tt on a rerouted leaf), and T10
       takes references with a place within 15 um first. The length bound is
       missed by 19 of 78 leaves and 6 of 95 chain joints in T10
       (specification, "Length bounds"). ``make checks_spares`` (clock tree:
       0.636 ns at ss; flat timing): pass; the clocks check of both sign-off
       configurations: pass (135.4 and 118.6 ps at tt).
   * - SP-5
     - A spare flip-flop's SCE left on a held net is unwired, and routing
       and LVS fail. SCE tied low loads D = 0 in every shift cycle, and the
       shift check fails. SCE tied high makes SCD a live functional path.
       The chain joint after register R reroutes R's Q net, a functional
       net, and a joint across two leaves meets +0.138 ns of shift hold at
       ff against a 0.258 ns spread of arrivals, with no repair round
       planned.
     - high
     - SCE is on the reference's scan-enable net, and the spare follows
       the reference in its chain, with no lockup latch. The reference's
       successor stands within 60 um, and its joint net drives at most
       four loads, no two joints sharing a load (runs T2 and T3). The
       reference's joint, scan-enable and leaf nets and the spare's Q net
       are changed nets. One repair round limited to the ECO's nets is
       allowed for in the bounds.
     - ``make spare_checks`` items ``flops`` and ``nets`` on the spares runs
       of release 1.6; on runs Q8 and T10: pass. ``make checks_spares``
       (scan chains, 0.55% apart, and scan shift of all eight chains): pass;
       routing, LVS and hold in shift at ff in both sign-off configurations:
       pass (top +0.086 ns, at a spare's chain joint; quad +0.098 ns).
   * - SP-n1
     - Utilization is tight. 1% of the top's laid-out cell count on the
       layout of run E34 (132,315 with taps) is about 15,200 um2, which
       takes 54.82% to 54.99%.
     - medium
     - The count was derived before the first run from the synthesized cells
       (1%: top 464, quad 132, in clusters of 14 and a tie cell, 6,456 to
       7,207 um2, 54.89% to 54.90%). It then grew to follow the reach (runs
       Q8 and T10): 95 clusters at the top and 14 in the quad, each of ten
       spares and a tie cell, with 84 and 13 tie cells of flip-flops,
       12,803.6 um2 in all against the 15,895 um2 that 55.0% leaves.
       Utilization: 54.97%.
     - ``make checks_spares`` (utilization) and the frozen check's
       ``cells_added`` goal on the spares runs of release 1.6. On runs Q8
       and T10: ``make checks_spares`` (utilization): pass, 54.97%; the
       frozen check's ``cells_added`` goal in both sign-off configurations
       (192 and 1,300): pass, 167 and 1,129.
   * - SP-n2
     - met5 and via4 are said to stay, but nothing checks it. A
       ``[frozen]`` table without a ``layers`` entry passes a changed
       strap.
     - medium
     - ``layers = ["via4", "met5"]`` in both frozen tables.
     - the frozen check of ``signoff/xmux_quad_spares.toml`` and
       ``signoff/pickerel_xmux_spares.toml``, whose frozen tables hold
       ``layers = ["via4", "met5"]``, on the spares runs of release 1.6;
       on runs Q8 and T10: pass at both levels.
   * - SP-n3
     - The sign-off command's own core_clk skew figure is already 0.759 ns
       on the top of run E34, above 0.70 ns, with no account of what it
       counts.
     - low
     - Skew is judged by the project's flat check, run on the spared layouts
       (``make checks_spares``). The checks manual explains the command's
       figure and the pair of sinks that sets it.
     - the checks manual's section "The sign-off command's core_clk skew
       figure" (``scripts/command_skew.sh`` reproduces 0.699323 ns on the
       sign-off run of release 1.1 and 0.759259 ns on that of run E34, both
       at commit ada6cd6); ``make checks_spares`` (clock tree) on the spares
       runs of release 1.6; on runs Q8 and T10: pass, 0.636 ns; the
       command's figure on runs T10 and Q8: 0.748 ns at the top, set by a
       spare flip-flop against a lockup latch's falling edge, 0.509 ns in
       the quad.

Faults mended in releases 1.4 to 1.6
------------------------------------

Five faults of the RTL, each shown by a bench test, are mended: F-1 to F-3
in release 1.4, F-4 in release 1.5, F-5 in release 1.6. Release 1.5 has
F-5, and release 1.4 has F-4. Releases 1.1, 1.2 and 1.3 have F-2 and F-3, release 1.1 has F-1 for delay writes, and releases
1.2 and 1.3 have it for delay writes and disables. Those releases are no
longer handed off and are built at commit ada6cd6 (records "Release 1.1",
"Release 1.2" and "Release 1.3"). The tests run in the bench of
``build/bench/``, each chained after a related run (testbench manual,
"Runs").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1
     - A delay write to sector X, or a disable of X, is executed while
       lanes hold words for X and, behind them, words for other sectors.
       The arbiter's requests are masked by ``sector_block``, which holds
       every head with a word for X for up to three cycles, so the next
       words of those lanes, for sectors that the write does not touch,
       miss their crossings.
     - high
     - The arbiter's requests are no longer masked by ``sector_block``.
       Each allocator judges lateness by the stored delay (``delay_set``),
       and the sequencer's block lasts from the cycle after the write to
       the end of that cycle's window, which covers exactly the reads made
       with the old delay or with flags from before the clear. Mended in
       release 1.4.
     - ``sector_block`` (after ``sectors``): the sectors that a write does
       not touch are judged strictly, their words and counters
   * - F-2
     - A word at the window's behind edge, 32 crossings behind ``bx_now``,
       picked in a window's last cycle, has its inside flag formed from
       ``bx_now`` of the allocation cycle, one window on, and is dropped
       as outside. A word that waits a cycle for a bank across the
       window's advance at distance 33 loses the flag likewise.
     - high
     - The crossbar judges the inside flag with ``bx_now`` of the pick
       cycle (distances 1 to 34 after a window's last cycle, 0 to 33
       otherwise), and a waiting word keeps its flag unless it would step
       past distance 34. The allocation table holds distances 0 to 34 and
       the retiring register 35. The sequencer's reads from the table, the
       retiring register and the valid rows, its count of windows since a
       clear, and the grid's ``retire_row`` (``ring`` - 34) follow the
       new depth. Mended in release 1.4.
     - ``behind_edge`` (after ``late``): every single and waiting edge
       word emitted, offset -31 inside and +3 outside the window
   * - F-3
     - A lane FIFO that is full drops a beat and keeps no record of it.
       The reader counts lane errors only from framing faults and empty
       reads, so a run of an even number of dropped beats (whole words)
       leaves the lane on the word boundary and the lost words count
       nothing.
     - high
     - The lane FIFO toggles ``lost_toggle`` for each whole word that it
       drops (F-4), and the toggle crosses to ``core_clk``
       through its own ``xmux_sync2``. The quad counters keep a two-bit
       owed count per lane, which adds each lost word to the lane's error
       counter, so a lane counts exactly one lane error for each word lost
       at its FIFO. Mended in release 1.4.
     - ``lane_overflow`` (after ``resync``): each reply of a lane's error
       counter equals the words of that lane lost before the request
   * - F-4
     - A lane FIFO that is full in the middle of a word keeps the word's
       first beat and drops its second. A run of dropped beats that
       starts with a second beat then leaves that first beat in the FIFO,
       and the reader joins it with the next second beat, which carries
       no frame marker, into one word made of two words' beats. The lane
       counts one lane error for two words. A slip of one beat on a lane
       ahead of a lane beyond the deskew range makes such a run.
     - high
     - The lane FIFO drops every beat without a frame marker after a
       dropped beat, up to the next first beat that it takes, so no beat
       is joined to the beats of another word. A word whose first beat is
       dropped is dropped whole and toggles ``lost_toggle`` once; a first
       beat whose second beat is dropped is followed by a first beat or
       by nothing, and the reader counts it. Mended in release 1.5; the
       FIFO's test for room is that of F-5.
     - ``lane_slip`` (after ``resync``): the lanes ahead of a lane that
       slipped 8 beats, each with one extra beat, emit no word made of two
       words, and count one lane error for each word lost and for each
       framing fault read
   * - F-5
     - The lane FIFO of release 1.5 takes a first beat only while two
       entries are free in its view of the read pointer, which is two or
       three reads old while the grid reads a word, so it refuses a whole
       word with three or four entries free. A lane five beats ahead of
       the latest lane (the edge of the deskew range) that gains a beat
       after the alignment then loses a later word and counts a second
       lane error.
     - high
     - The FIFO takes each beat that finds an entry free as it arrives,
       as release 1.4 did, so a word's second beat sees the reads that
       came through while its first beat was written, and keeps F-4's
       drop of the beats after a dropped beat. Mended in release 1.6.
     - ``lane_gain`` (after ``resync``): quad 0's lane 2 five beats
       behind lane 1, lane 1 gains a beat, twelve draws of quad 0's
       phase; every word emitted in its crossing, one lane error on
       lane 1 and none on the other lanes
