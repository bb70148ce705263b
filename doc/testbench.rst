Pickerel-XMUX testbench
=======================

The top-level testbench ``pickerel_xmux_tb`` (``pickerel_xmux_tb.sv``)
drives the block through its ports only and checks every output against a
reference model (``xmux_model.sv``, package ``xmux_model``). Both are
written from the interface specification, not from the RTL. The design
stands once, as ``dut``, with its parameters as they are. The bench uses no
DPI and writes no files. The lane-quad partition is tested where it stands,
as ``dut.u_quad0`` to ``dut.u_quad2``, by the same runs.

The bench is the locked bench in ``tb/`` with the patches
``bench/10_sector_enables.patch`` to ``bench/90_lane_gain.patch``,
which ``make bench`` (``bench/bench.mk``) applies in order to copies in
``build/bench/tb/``. A patch that does not apply stops the build. Both
designs (``design.json`` and ``designs/xmux_quad.json``) name the two files
in ``build/bench/tb/``, and ``tb/`` stays as it is locked.

.. list-table::
   :header-rows: 1

   * - Patch
     - Adds
   * - ``10_sector_enables.patch``
     - The sector enables (see `Sector enables`_): runs ``sectors`` and
       ``sector_sweep``.
   * - ``20_latency_read.patch``
     - The measured latency (see `Latency`_).
   * - ``30_sector_block.patch``
     - Test ``sector_block``.
   * - ``40_behind_edge.patch``
     - Test ``behind_edge`` and the model's rule for the window's edges.
   * - ``50_lane_overflow.patch``
     - Test ``lane_overflow`` and the model's rule for the configuration
       words of a lane that may lose words.
   * - ``60_chained_runs.patch``
     - ``+then``: tests that follow another test in its run.
   * - ``70_lane_slip.patch``
     - Test ``lane_slip``, an extra beat on a lane, and the model's rule for
       data words through an alignment whose crossing the bench finds.
   * - ``80_skew_beyond.patch``
     - The ``phases`` run's skew cases beyond the deskew range require lane
       errors on the lanes ahead, not lost data words (see ``phases``).
   * - ``90_lane_gain.patch``
     - Test ``lane_gain``, a gained beat on a lane at the edge of the
       deskew range.

The bench runs in Verilator (``--binary --timing``) and in the team's
four-state simulator. A run is chosen by plusargs and ends with the line
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run at 400 us of
simulated time with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run (see `Runs`_). The default is ``workload``.
   * - ``+then=NAME[,NAME]``
     - Tests that follow the first one in the same run, in order (see
       `Chained tests`_).
   * - ``+seed=N``
     - Seed of the stimulus and of the forwarded-clock phases. The default
       is 1.
   * - ``+period_ns=P``
     - The ``core_clk`` period. The forwarded clocks run at 1.25 P and
       ``bx_clk`` at 2.5 P, so the ratios of the specification hold exactly.
   * - ``+debug``
     - Prints every output beat and reply, the replies that the model
       expects, and each crossing that the model finds full.

The files are compiled in this order: ``build/bench/tb/xmux_model.sv``,
``build/bench/tb/pickerel_xmux_tb.sv``, the RTL, the SRAM macro's model
``sky130_sram_2kbyte_1rw1r_32x512_8.v`` and, for the clock-gate cell, the
kit's ``primitives.v`` and ``sky130_fd_sc_hd.v`` with ``FUNCTIONAL`` and
``UNIT_DELAY`` defined empty. The time unit is 1 ns and the precision 1 ps.

Stimulus
--------

Clocks
~~~~~~

With ``+period_ns=9.98`` the periods are 9.98 ns (``core_clk``), 12.475 ns
(``fwd_clk0`` to ``fwd_clk2``) and 24.95 ns (``bx_clk``), exact to the
picosecond. Time is divided into crossing slots of 24.95 ns. Slot n holds
the frame beat and the second beat of every lane's word of crossing n. Each
quad's rising edges lie at its phase plus a multiple of 12.475 ns. The phase
is drawn from the seed, between 0.2 ns and 12.275 ns, so the three quads
spread over up to one forwarded-clock period. A draw that puts a forwarded
edge within 150 ps of a ``core_clk`` rising edge is drawn again, so that no
run depends on the order of two coincident edges. The presence and restart
ladders of the ``phases`` run choose the phases themselves, under the same
150 ps rule.

A quad's forwarded clock can be stopped after a falling edge. When it runs
again, its next rising edge keeps the quad's phase, and the beats of the
edges in between are never sampled.

Lanes
~~~~~

Lane data and frame change on the falling edge of the quad's clock, half a
period from the rising edge that samples them. Every lane delivers one word
per slot. A slot with nothing to send carries an idle word (type 000) with
the slot's crossing number. Slot n has crossing number (n + 3264) modulo
3564, so every run passes the wrap from 3563 to 0 at slot 300, in
mid-traffic. The ``dup`` run numbers slot n as n + 1748 instead, so that
slot 300 is crossing 2048, where every bit of the crossing number changes.
Data words carry the slot's crossing number unless a case needs another (the
early, late and outside-window cases, the staging burst, and copies eight
and nine windows apart).

A lane can be made faulty in five ways:

* dead: frame and data held at 0;
* one beat lost: from a chosen edge on, each beat is sent one edge early;
* one beat gained: from a chosen edge on, each beat is sent one edge late,
  so the beat before that edge is sent twice;
* its quad's clock stopped for some crossings;
* skewed: from a reset on, each beat is sent a chosen number of edges late,
  so that its words of every crossing reach the pins that many beats after
  those of the other lanes.

Reset
~~~~~

Every run starts with ``rst_n`` high for 100 ns, so that the reset
synchronizers fill with ones, and then asserts it. The reset therefore falls
at every flip-flop whatever its start state. Outputs are judged from 160 ns
on. While ``rst_n`` is low, every ``sec<S>_valid`` must be 0.

After each reset and each resync the lanes send idle words for 72 slots. The
specification's alignment drains for 128 cycles (51 crossings) and then
waits for crossing X + 3 of the lowest present lane, so it has ended about
ten crossings before the model starts reading. ``test_mode`` and
``scan_en`` are held at 0 and ``scan_in`` at 0.

Configuration
~~~~~~~~~~~~~

Configuration words are sent at most two a window, on different lanes, so
that none waits behind another and each is executed within 4 cycles of the
window in which it is read. A geometry or lane-enables write then takes
effect 16 cycles later, which is for words read from the eighth window after
the write on. Reads of counters are sent one a window.

Reference model
---------------

The model reads the beats that the bench drove and replays the block window
by window, from each alignment on. For every window it:

1. reads two beats of every present lane. A first beat without its frame
   marker counts a lane error and is discarded alone. A second beat with a
   frame marker counts a lane error and is kept as the next window's first
   beat. Neither delivers a word;
2. records the candidates of the window (data words of enabled lanes, any
   mask, dropped copies included);
3. classifies each word: idle, configuration, reserved type, disabled lane,
   zero mask, duplicate against the neighbour's candidates of the last nine
   windows and, for the lower neighbour, of the same window;
4. queues the word for each sector of its mask, unless the crossing lies
   more than 31 behind or more than two ahead of the read window, is late
   for the sector's delay, or the sector already holds four words of the
   crossing;
5. executes the window's configuration words.

The window check of step 4 follows from the specification's rule. The
window is judged by ``bx_now`` in the arbitration cycle, two or more cycles
after the read, which is window n + 1 or, if the arbitration falls a cycle
later, window n + 2. Offsets from -30 to +2 are inside the window either
way, and offsets of -32 or below and +4 or above are outside. Offsets -31
and +3 depend on the arbitration cycle. A test whose every word is
arbitrated in window n + 1 sets the model's ``edges_from`` to a window, and
from that window on the model judges these offsets by window n + 1: -31
inside and +3 outside. Only ``behind_edge`` sets it, from its alignment on.

The model predicts, for each sector and effective crossing, the words that
must be emitted, the counters, and the replies in request order. It allows
what the specification leaves free:

* the order of words within a crossing and the slot each word takes;
* which words are kept when more than four words of one crossing reach a
  sector in one window (exactly four are emitted);
* the order of the replies to reads of one window;
* the sectors of a word classified while a write to its geometry entry
  takes effect (read in the seven windows after the write's window): those
  of the old entry or those of the new one, whole;
* which words survive a reset whose timing against a window is not certain;
* in the overload windows, which words wait, overflow or find the sector
  full; the run then checks the counts against what was not emitted;
* how many of the windows after a stopped clock find a lane FIFO empty. A
  lane whose quad's clock stops counts at least one lane error and at most
  one a window in the windows that the run names. The lane is then out of
  step, and the model leaves it unread until the next alignment;
* beyond the deskew range, which words of the lanes ahead of the skewed lane
  are lost, and how many lane errors those lanes count. Each of their words
  that is emitted must still match a word that the model queued for that
  sector and crossing, whole and once. The skewed lane's words are expected
  as usual. A configuration word of a lane that may lose words may be lost
  with them, so its reply is optional.

The bench keeps away from what the specification leaves open in time. The
lane enables are not used between the window of a write to them and the
eighth window after it. A geometry entry is used there only with masks that
are not zero and no overlap bits, for crossings that no other word of those
sectors shares. A sector gets no words in the window
of a write to its delay and the three after it, and emits no crossing in the
windows from one before the write to three after it. Before the model's
``edges_from`` window, no word lies 31 behind or 3 ahead of its read window,
where the cycle of its arbitration decides. A lane that is out
of step sends only idle words. After a resync, lanes send idle words in the
two windows that may still be read on the grid and in every window after the
46 that the drain certainly takes, up to the alignment. Where the bench
finds the alignment's crossing from the words emitted after it
(``lane_slip``), data words may also come in those later windows: the
alignment discards them, and any that is emitted matches no word of the
model. The model reports a stimulus error when a run breaks one of these
rules.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Words
     - Each emitted data word was queued for that sector and crossing, is
       emitted once, and no expected word is missing.
   * - Beats
     - A valid beat carries at least one word. No output is unknown after
       reset.
   * - Window grid
     - Between two alignments every beat lies 8 or 9 cycles after the last
       cycle of its window, and the windows alternate 3 and 2 cycles.
   * - Replies
     - Each reply has type 110 and operation 01, the request's target and
       address, the value the model holds, and zero in bits 63:32. Replies
       leave in request order. A request that the specification ignores has
       no reply.
   * - Counters
     - Every run ends with a read of all 63 counters. A lane error count
       after a stopped clock must lie in the model's range.
   * - Entry change
     - A word classified while its geometry entry changes is emitted in
       every sector of the old entry and none of the new entry's own, or the
       other way round.
   * - Readout bus
     - ``ro_out`` in ``bx_clk`` cycle k equals ``ro_in`` of cycle k - 3,
       also during reset. Inputs change 11 ns after the rising edge.
   * - Deskew
     - Within the range every word is emitted and every lane error counter
       reads zero. Beyond it, each lane counts at least as many lane errors
       as it lost words, no word of the skewed lane is lost, and words and
       lane errors are lost and counted in at least one case.

Ordering outcomes
-----------------

The interface specification states the outcome, or that the order is free,
wherever two requests meet on one address or resource. The bench checks each
stated outcome as below. Where the order is free, the model accepts every
order.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Stated outcome
     - Run and check
   * - Words of several lanes for one bank in one cycle
     - Which is queued first, its slot and its beat are free. No word
       within the rated load is dropped.
     - ``workload`` and ``latency``, Words: every word emitted. ``latency``
       runs every order of two picks in a half.
   * - More than four words of one crossing for one sector in one window
     - Which four are queued is free. Exactly four are, and the others are
       counted full.
     - ``overload``, Words and Counters: six words in one window, four
       emitted, two full drops. ``late``: a fifth word after four, in six
       orders and after four words from one half.
   * - A geometry write and a data word on its entry
     - A word read in the write's window or earlier sees the old entry, one
       classified 16 cycles or more after the execution sees the new one,
       and one in between sees either, whole.
     - ``config``, Words and Entry change: on lanes 0 and 9, a word in the
       window before the write, in its window, and in each of the nine
       windows after it, with old and new masks that share one sector.
   * - A lane enables write and a data word of that lane
     - As for a geometry entry.
     - ``config``, Counters: the data of the disabled lanes from the
       eighth window after the write on are filtered. The span between is
       not used.
   * - A read-back reply and data beats on sector output 0
     - A data beat always has the cycle. The reply leaves in the first
       cycle without one.
     - ``config``, Window grid and Replies: reads while sector 0 is busy,
       and the reply queue full case while sector 0 emits four words every
       crossing. Every data beat lies on its grid cycle, and every reply
       leaves, in request order.
   * - A word and the sector's read of its slot
     - A slot is never written in or after its read. A word that does not
       wait is in time if c + delay(S) is at least its read window n, and
       late otherwise. It never appears with a later crossing.
     - ``late``, Words and Counters: in two windows of both lengths, a word
       at the read edge and one a crossing older for five sectors, and
       delay fields at and above the sector's delay. The ring traffic fills
       every row, and no word appears with a crossing other than its own.
   * - A delay write and the words queued for the sector
     - Every queued word is cleared. The new delay applies from the window
       after the execution.
     - ``config``, Words and Counters: both delay writes over queued
       words, one of the present value.
   * - A counter clear or read and an event of that counter
     - Free in the cycles around the execution. An event in the cycle of a
       clear is lost.
     - No check depends on the order: counters are cleared and read with
       no events of theirs near, except the lane error counts after a
       stopped clock in ``phases``, which are checked against a range.

Runs
----

The sign-off command allows twelve bench runs, and both designs list
twelve. Three of them chain further tests (see `Chained tests`_):

.. list-table::
   :header-rows: 1

   * - Run's plusargs
     - Tests, in order
   * - ``+test=workload +seed=1`` to ``+test=dup +seed=5``
     - ``workload``, ``latency``, ``overload``, ``config``, ``dup``, one a
       run
   * - ``+test=late +seed=6 +then=behind_edge``
     - ``late``, then ``behind_edge``
   * - ``+test=reset +seed=7``
     - ``reset``
   * - ``+test=resync +seed=8 +then=lane_overflow,lane_slip,lane_gain``
     - ``resync``, then ``lane_overflow``, ``lane_slip`` and ``lane_gain``
   * - ``+test=passthru +seed=9``, ``+test=phases +seed=10``
     - ``passthru``, ``phases``
   * - ``+test=sectors +seed=11 +then=sector_block``
     - ``sectors`` (see `Runs of the sector enables`_), then
       ``sector_block``
   * - ``+test=sector_sweep +seed=12``
     - ``sector_sweep``

The tests of the locked bench are below; ``behind_edge``,
``lane_overflow`` and ``lane_slip`` follow them, and ``sector_block``
follows the runs of the sector enables.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - What it checks
   * - ``workload`` (seed 1)
     - All twelve lanes, 300 crossings at full rate, random phases. Each data
       word goes to one to three sectors, at most four words per sector per
       crossing, delay field 0 to 3, sector delays 6 to 16. Lanes 1/2, 3/4,
       7/8 and 9/10 overlap on four partitions, and the neighbour sends a
       copy of about one word in four, in the same window or up to three
       later.
     - Every word against the model. Prints ``fullrate_lost_words`` and,
       as they pass, ``workload_start_ns`` and ``workload_end_ns`` (see
       `Figures`_).
   * - ``latency`` (seed 2)
     - 100 crossings of delay-0 words on all lanes, one to four words per
       sector per crossing, random phases. Then 120 crossings in which the
       words of sectors 0 to 2 come from one half of the lanes (0 to 5 or 6
       to 11) and those of sectors 3 to 5 from the other, each word for two
       sectors, up to four words per sector per crossing. Last, every order
       of two picks in a half: for each lane k and each other lane h of a
       half, one crossing from the lane before k alone, then eight crossings
       in which k, h and the two lanes after h send, each word for three
       sectors, both halves at once and then with the sectors swapped. In
       this last part the board number of each word is drawn, so every bit
       of it reaches each pick of each sector as 0 and as 1.
     - The latency figures (see `Latency`_), from the first 100 crossings.
       Every word of the later crossings emitted at delay 0, so that a
       sector takes its four words of a crossing from one half without
       falling behind.
   * - ``overload`` (seed 3)
     - Six words of one crossing for one sector in one window; three and
       then three more; a 25-crossing burst of twelve lanes into two
       sectors; a 60-window flood of reserved operations on every lane,
       after which every lane's staging-overflow counter and the
       configuration-error counter are cleared while they hold the flood's
       counts.
     - Exactly four words kept and the full drops counted. In the burst,
       every word either emitted or counted (staging overflow, full, late).
       In the flood, executed plus overflowed equals sent, with at least
       one overflow, and the executed words lie between 150 + 12 x 8 - 6 and
       150 + 12 x 10 + 6 for a ``STAGE_DEPTH`` of 8 (see `Readings of the
       specification`_). The block passes words afterwards, and the read of
       all 63 counters at the end gives zero for every cleared counter.
   * - ``config`` (seed 4)
     - Geometry, delays (250 stored as 240), enables, counters. Reserved
       operations and targets, lane 12 and lane 15, sectors 6 and 7, the lane
       enables at addresses 1 and 3, each written and read. Counter
       addresses 63 and 200. Every lane but lane 6 loses one beat, in the
       same window, and lane 6 gains one. Reserved word types. Delay writes over queued words, one
       of them of the present value. Reads while sector 0 is busy. Last,
       a reserved word type and a zero-mask data word on every lane, then a
       clear of one counter in each quad (the duplicate counters of lanes
       1, 6 and 11). Then five words of one crossing and a word 100
       crossings behind for all six sectors, with sector 5 at a delay of 9.
       Last, a clear of each counter from 0 to 62 in turn, in its own
       window, with that counter and the next one read in the window after
       it. Between the enables and the lost beats, a geometry write on
       lanes 0 and 9 with data words on its entry in the window before it,
       its own window and the nine after it.
     - Read-back values. The sectors of the words around the geometry
       write: old, either but whole, then new. Configuration errors, with
       no write and no reply for the ignored requests. Lane errors: one on
       every lane for its lost or gained beat, the next word after a lost beat delivered, and
       the words after the gained beat delivered one window late. Filtered counts. The
       queue cleared by both delay writes, and the delay-change count only
       for the changed value. The reply queue full case: answered plus
       counted equals sent, with at least one drop. After the clears,
       every other counter keeps its count in the read of all 63. One full
       and at least one late drop counted for every sector. In the clear
       sequence, each cleared counter reads zero and the next one still
       holds its count, which every lane's error and filtered counters and
       every top-level counter but the reply-drop counter then hold.
   * - ``dup`` (seed 5)
     - Ties in one window, copies 2 to 9 windows apart, either lane first,
       10 apart, different strips, partition or crossing, lane 0 and lane
       11, a candidate with a zero mask, a disabled lane, and lanes 3, 4 and
       5 in a row. A word of key zero (effective crossing 0, partition 0, no
       strips) on lane 0 with its lower overlap bit and on lane 11 with its
       upper one. Then a matrix of 418 cases around crossing 2048: every
       neighbour pair on six overlapped partitions (4, 5, 6, 9, 12 and 13,
       which hold every bit both ways), each lane first, copies 0 to 9
       windows apart on the other board number, each case once before and
       once after crossing 2048, and one case in four a copy that differs in
       one strip or partition bit.
     - The specification's duplicate rule (review cases DR-3 and DR-4),
       with dropped copies as candidates. The outer overlap bits of lanes 0
       and 11 compare with nothing, so the key-zero words are counted late,
       not as duplicates. Every bit of the effective
       crossing, the partition and the strips is compared both ways, at
       every quad position, in both directions and at every history depth.
   * - ``late`` (seed 6)
     - Delay field above and at the sector's delay; two and four crossings
       ahead of the read window; 30, 32 and 34 behind; three lanes of three
       quads for one sector and crossing; four words then a fifth from a
       lane that goes on sending; a word whose two sectors differ in
       lateness. Then, at sector delays of 36, 240, 200, 31, 120 and 80,
       with every partition of a lane mapped to its own pair of sectors:
       290 crossings in which every crossing gets exactly four words in
       every sector, two read in its own window and two read 20 to 26
       windows later; then 300 crossings of about four words a window, half
       of them up to 30 crossings behind the read window (26 for the sector
       of delay 31), where a lane with nothing to send may send a word 4, 5,
       10, 40, 64, 66 or 1000 crossings ahead or 33, 40, 63, 64, 65, 100 or
       1000 behind. The run waits 250 crossings, so that the sector of
       delay 240 emits them all. Last, 5,500 crossings in which every lane
       sends a word 100 crossings behind for all six sectors. Before that
       last part, with every partition 0 to 5 mapped to the one sector of
       its number: for each sector, six orders in which a crossing takes
       its four slots and then one word too many, from lanes 4 to 6 (a pair
       from one half, a single word, or a word of the crossing before it
       from the low half together with a word of the crossing from the high
       half); then 132 windows in which two lanes of one half in each quad
       send a pair of one crossing 20 to 30 behind the read window (26 for
       the sector of delay 31) for one sector each; then 180 windows in which,
       every third window, four lanes of each half send four words of one
       crossing 25 to 29 behind the read window, and another lane of that
       half sends a fifth word of it in the next window, for every sector
       but the one of delay 31 and in windows of both lengths. Early in the
       run, in two windows, every sector whose delay is below 30 gets a
       word of the crossing that it emits in the word's read window and one
       of the crossing before it.
     - Late, early, outside-window and full drops and their counts (review
       cases DR-5 and DR-6). Every word of a crossing more than 33 behind
       ``bx_now`` emitted, and no other, over every row of the 256-crossing
       ring of every sector, with all four slots of every row filled. Words
       far outside the window, including those 64 crossings from one inside
       it, counted late on every lane. The six late counters read after
       1,400 crossings of the last part (about 17,000, bit 14 set) and
       stopped at 65535 at the end. One full drop counted for each order
       of the fifth word, and every word of the pairs emitted. In the four
       and one cases, the four words emitted and the fifth counted full. At
       the read edge, the first word emitted and the second counted late.
   * - ``reset`` (seed 7)
     - Minimum resets (100 ns) in mid-traffic: one in a staging burst to
       sector 3, with every head and staging FIFO holding words, over words
       queued at a delay of 40, all 192 geometry entries written (with
       overlap bits), lane 0 disabled; eight swept over a forwarded-clock
       period in eighths; three back to back. A word and a configuration
       read on each quad's first edge after release. A staging backlog after
       the first reset. A reset while lane 5 sends crossing numbers five
       ahead for 80 crossings. Last, a reset that sets ``test_mode`` and
       releases ``rst_n`` in test mode, at least 1.5 ns from every clock
       edge, and one that clears ``test_mode`` again.
     - No valid output during reset. The queued and staged words are not
       emitted. After the first reset, a read of every geometry entry, the
       six delays and the lane enables gives the reset values, a read of
       all 63 counters gives zero, and a data word on every lane and
       partition is filtered and counted. The staging FIFOs start empty.
       Nothing of the first-edge accesses appears. Traffic after each
       alignment. The first alignment after the last reset times out,
       because lane 5 has passed crossing X + 3, and the next one completes
       once it agrees. With the reset synchronizers bypassed in test mode
       the block aligns and passes words as after any reset.
   * - ``resync`` (seed 8)
     - Two resync commands in mid-traffic, with sector delays of 30 and 2,
       the second with target, address and data fields set. Data words in
       44 crossings that the drain certainly skips.
     - Queued words still emitted; words of the skipped crossings lost and
       not counted; the fields ignored; traffic after the new alignment.
   * - ``passthru`` (seed 9)
     - Idle lanes, two resets.
     - The readout bus, which every run checks.
   * - ``phases`` (seed 10)
     - Four phase draws, each with a reset; lanes 0, 6 and 11 dead in turn,
       then none. Then ``fwd_clk2`` stops during a reset and runs again
       after the alignment, and a resync follows. Then ``fwd_clk1`` stops
       for ten crossings in mid-traffic, the other lanes go on, and a resync
       follows. Then eleven resets in which lanes 0 to k - 1 are dead, for
       k = 1 to 11, so that each lane is once the lowest present lane, with
       a counter read on every present lane after the alignment. Then 16
       resets in which lanes 1 to 11 fall silent (frame and data at 0) one
       after another around the end of the drain while lane 0 goes on, and
       send again before the alignment needs them. Last, 24
       resets during which all three forwarded clocks stop, to start again
       one quad well before the end of the drain and two around it. In both,
       the reset moves by quarters of a core cycle from step to step, and
       each lane sends a probe after the alignment (a data word, or a
       counter read). Last, five resets, each on a new phase draw, with one
       lane skewed: lane 6 by 5 beats and lane 0 (the lowest present lane)
       by 3, at the edge of the deskew range, then lanes 6, 1 and 9 by 8
       beats, beyond it. After each alignment, 100 crossings in which every
       lane sends one word for one sector, then a read of every lane's error
       counter, all configuration words on the skewed lane.
     - Alignment without the dead lane; latency figures for each draw; no
       error counted on a dead lane; quad 2 left out while its domain is
       held in reset, its later words ignored and not counted until the
       resync, and all twelve lanes read after it. For the stopped clock,
       empty lane FIFOs at grid reads counted as lane errors on lanes 4 to 7
       only, every word of the other lanes emitted, and all twelve lanes
       read after the resync. Alignment on each lane as the lowest present
       lane, and the reads answered. In the last two parts, presence as the
       probes show it: lane 0 always present, a lane whose last frame beat before
       the end of the drain is later, or whose first frame beat after its
       clock starts is earlier, never less present than another, the four
       lanes of a quad present together, and both outcomes seen. At the edge
       of the deskew range, every word emitted and no lane error. Beyond it,
       every emitted word one that was sent, whole, once and to its own
       sector, every word of the skewed lane emitted, on each other
       lane at least one lane error for every word lost, and lane errors
       counted on the lanes ahead. The lane FIFOs drop words whole, so the
       lanes ahead lose the backlog over their 16 beats while the alignment
       holds them, which are idle words in these cases, and then stay on
       their word boundary: a data word may or may not be lost.
   * - ``behind_edge`` (after ``late``, seed 6)
     - A reset of its own; every sector at delay 45, and partition s of
       every lane mapped to sector s alone. First 40 windows with one data
       word on lane 3, of effective crossing n - 31 for read window n
       (delay field 0 to 3), for the six sectors in turn. Consecutive read
       windows alternate the length of window n + 1. Then 48 windows in
       which each sector s gets one word a window on lane 2s at offsets
       -33, -32, -30, -29, +1, +2, +3 and +4 from the read window, each
       offset in two consecutive windows, at most four words a sector and
       crossing. Last, eight cases 5 windows apart: in every sector, two
       words of crossing n - 31 read in window n on two lanes (of one half,
       or one of each half), after two words of that crossing took both
       slots of the sector's high bank, so that the second edge word waits
       a cycle in the allocation unit. Counters 48 to 59 are read at the
       end.
     - Every word against the model, with offset -31 inside and +3 outside
       (see `Reference model`_): every edge word emitted, single or
       waiting, and the words outside the window counted. Prints
       ``behind_edge_single_words_emitted_parity0`` and ``_parity1``, the
       single edge words of even and odd k emitted, and
       ``behind_edge_single_words_sent_parity0`` and ``_parity1``, those
       sent (20 each).
   * - ``lane_overflow`` (after ``resync``, seed 8)
     - A reset of its own, with lane l skewed by l mod 4 beats (lane 11 by
       none), within the deskew range; partition 0 of lane l mapped to
       sector l mod 6 and every sector's delay written to 10, on lane 11.
       Then lane 11 gains ten beats and sends a resync, so that the
       alignment waits for lane 11 and the lane FIFOs of lanes 0 to 10
       overflow while it holds them. After the alignment every lane sends a
       data word of delay field 7 in every crossing, lane l up to 43 + 12l
       crossings after it (lane 11 up to 40). Lanes 0 to 10 read their own
       lane-error counter 6 crossings before their last word and in its
       place, and their filtered counter between. Lane 11 then reads all 63
       counters, and a reset ends the skew.
     - For each of lanes 0 to 10, the words that it lost after the
       alignment: data words not emitted and requests without a reply. Each
       reply of its lane-error counter equals the lost words of earlier
       windows than the request's, or one more where a word of the next
       window was lost. Each lane gets at least one such reply, and at
       least one word is lost. Prints ``overflow_lane0_lost_words`` to
       ``overflow_lane10_lost_words``, ``overflow_lost_words`` and
       ``overflow_checked_replies``.
   * - ``lane_slip`` (after ``lane_overflow``, seed 8)
     - A reset of its own, with lane l skewed by 3 - (l mod 4) beats and
       lane 11 by 3, within the deskew range; partitions 0 to 4 of every lane
       mapped to sectors 0 to 4, one each, and sectors 0 to 4 at delay 20.
       Then lane 11 gains eight beats and lane 3 sends a resync, and from 8
       crossings after the resync every lane sends a data word of delay
       field 7 in every crossing, partition (c + l) mod 5, with the lane in
       its strips. The alignment waits for lane 11 while the lane FIFOs of
       lanes 0 to 10 fill. Each of lanes 0 to 10 sends one extra beat
       without a frame marker after its word of crossing 59 after the
       resync. Lane 11 reads the lane-error counters of lanes 0 to 10 in
       crossings 95 to 105 after the resync, the data go on to crossing
       117, and a reset ends the skew. The bench finds the alignment's first
       crossing, X + 3, as the first crossing of lane 11 that a sector
       emitted after the resync.
     - The model's compare over the whole run: every emitted word is a word
       that was sent, whole, in its crossing and to its sector. X + 3 lies
       after the 46 crossings that the drain takes, and the extra beats
       follow the word of X + 3 or one of the six after it, so that they
       are among the 16 beats that each FIFO holds. For each of lanes 0 to
       10, one reply of its lane-error counter, which equals the lane's
       words lost in earlier windows than the request's plus the framing
       faults of the model's reader up to it, or more by words lost in the
       six windows after it. At least one word is lost. Prints
       ``slip_extra_after_first_word`` (crossings from X + 3 to the extra
       beats' word), ``slip_lost_words``, ``slip_framing_faults`` and
       ``slip_lane_errors``.
   * - ``lane_gain`` (after ``lane_slip``, seed 8)
     - Twelve draws, each from a reset of its own. In quad 0, lane 1 is the
       earliest lane, lane 0 three beats behind it, lane 3 four and lane 2
       five, the edge of the deskew range; lanes 4 to 11 one to four beats
       behind lane 1, with the clocks of quads 1 and 2 0.1 to 0.9 beat
       earlier than quad 0's. Quad 0's phase steps from half a period to
       the end of its period over the draws. Partitions 0 to 14 of every
       lane map to one to three random sectors, and the sectors' delays
       are 12 to 31. Every lane sends a data word in each of 37 crossings,
       with delay fields 0 to 3, at most four words a sector a window and
       a crossing (the rated load); a word that fits nowhere goes to
       partition 15, whose mask is zero. Lane 1 gains one beat, an extra
       beat without a frame marker in front of its word of the thirteenth
       of those crossings, and is then four beats ahead of lane 2. The
       lane-error counters of all twelve lanes are read after the traffic.
     - The model's compare over the whole run: every word emitted in its
       crossing to its sectors, none lost, and each counter reply exact
       (one lane error on lane 1, for the framing fault, and none on the
       other lanes). All twelve draws ran. Prints ``gain_draws`` and, for
       each draw, the quads' phases and the crossings of the alignment and
       of the extra beat.

Chained tests
~~~~~~~~~~~~~

A run's plusargs may add ``+then=NAME[,NAME]``. The named tests follow the
run's first test in the same run, in order, each from a reset of its own,
with the run's seed and one model over the whole run. Only
``sector_block``, ``behind_edge``, ``lane_overflow``, ``lane_slip`` and
``lane_gain`` can follow another test, and each can also be a run's first test. Any other name is a bench
error. The bench prints ``BENCH test NAME follows in the same run`` for
each. At the end of the run the model compares the whole run, the
end-of-run checks of the named tests run, and then those of the first
test. The figures, the summary and the verdict cover every test of the run,
and the 400 us watchdog holds for the whole run.

Latency
-------

The requirement counts the cycles from the read of a word's second beat
from its lane FIFO to the cycle in which the word is in the sector output
register, at delay 0 without contention. The read cycle E is internal, so
the bench gives two figures, each with its smallest value beside it.

``min_delay_latency_cycles`` is the locked bench's figure, and the sign-off
goal reads it. It rests on two rules of the interface
specification and on nothing measured inside the block. The first is the
window rule: the windows alternate 3 and 2 cycles, and a lane's second beat
is read in the last cycle of its window, so the last cycles of all windows
of one alignment lie on one grid. The second is the output rule: a word read
in window n at minimum delay reaches the output register 8 cycles (beat 0)
or 9 cycles (beat 1) after that last cycle. The bench finds the grids that
all emitted beats of the run allow and takes the earliest, which gives the
largest latency. It then checks causality: for every window, E is not before
the cycle in which the second beat of every present lane can have crossed a
two-flop synchronizer (the second ``core_clk`` rising edge after the
forwarded edge that sampled the beat). The figure is the largest latency
over the run's words that are emitted in their read window, with
``min_delay_latency_smallest_cycles`` and ``min_delay_latency_words``
beside it.

The figure therefore shows that the outputs keep the specification's
relation to one window grid, and that this grid is causal. It does not
measure the read cycle, and it cannot exceed 9. A stage that delays the
read and the output alike would give the same figure, because the pins do
not separate the two. The sign-off bench may not reach inside the design,
so the sign-off goal on this figure cannot fail.

``min_delay_read_latency_cycles`` measures the read. It is printed only
where a read probe (``tests/cases/latency/read_probe.sv``) is bound into
every ``xmux_lane_reader`` (``dut.u_quad0`` to ``dut.u_quad2``,
``g_lane[0]`` to ``g_lane[3]``, ``u_reader``), which the project's latency
check does and the sign-off bench does not. The probe samples
``second_pop`` in the middle of each core cycle, and in the next cycle the
reader's ``word`` and ``word_crossing``. For every delay-0 word read and
emitted in one window, the bench takes the word's last read on its lane
before its output cycle, checks that the reader assembled the word's
effective crossing and that the read is not before the synchronizer
crossing above, and counts the cycles from that read to the cycle of the
word's beat in the sector output register. A word without such a read, a
read of another crossing and a read before that crossing are bench errors.
The figure is the largest over the same words, with
``min_delay_read_latency_smallest_cycles`` beside it. Every lane reader
must have one probe, or none, and a probe elsewhere is a bench error. The
check ``tests/cases/latency/extra_register.sh`` (run by
``scripts/check_cases.sh``) builds the bench with the probe on the RTL and
on a copy with one register more between the sector output register and
the pins (``extra_register.patch``, in the sequencer), and runs
``+test=latency +seed=2`` on each. It passes only where both runs print the
figure, at most 9 on the RTL and above 9 on the copy.

``lane_pin_to_output_cycles`` needs no reconstruction. It runs from that
synchronizer crossing of the latest present lane's second beat to the
output register, so it bounds the latency from above and also holds the
lane front end (capture, FIFO write, synchronizer) and the alignment
margin.

Deskew range
------------

The interface specification's deskew range comes from a probe run of this
bench, not kept in the repository, that skews one lane by 0 to 20 beats, with
a reset, a new phase draw and 40 crossings of data words on every lane at
each step, and counts the lane FIFOs' dropped beats and the readers' lane
errors. It was run with seeds 1 to 8 on the RTL at revision a394ea0, with
lane 5 skewed, and with lane 0, the lowest present lane, skewed.

.. list-table::
   :header-rows: 1

   * - Skewed lane
     - Largest skew with no loss in all 8 draws
     - First loss
   * - Lane 5
     - 5 beats
     - 6 beats in one draw (seed 2), 7 beats in the other seven. The
       lanes of one to three quads then lose a word and count a lane error
       every few crossings
   * - Lane 0
     - 3 beats
     - 4 beats in seven draws, 5 beats in the eighth (seed 8): the
       alignment times out and starts again at every attempt

From about 11 beats on lane 5 the lanes ahead also overflowed while the
alignment held, and from 19 beats (18 in two draws) the alignment timed
out. The ``phases`` run checks 5 and 3 beats, and 8 beats on three lanes.

Figures
-------

From the RTL at revision bab5a77 and the bench at revision 0de7c24 (the
skew figures from the RTL and bench of release 1.6, whose lane FIFOs take
each beat that finds an entry free and drop words whole or leave a lone
first beat; the other figures of this table are the same there), in the
bench check
of ``signoff run signoff/pickerel_xmux.toml --only
bench,coverage,mutants``, which runs the sign-off seeds with
``+period_ns=9.98``. Another draw of mutants (``--seed N``) gives the same
bench figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``fullrate_lost_words``
     - 0 (3,462 new data words and 138 copies; 5,538 sector words checked)
     - ``workload``
   * - ``workload_start_ns``, ``workload_end_ns``
     - 5,239 and 12,225 ns: crossings 20 to 299 of the 300 at full rate,
       when every lane sends and every sector emits
     - ``workload``
   * - ``min_delay_latency_cycles``
     - 9 (smallest 8, over 1,212 words), from the window grid
     - ``latency``
   * - ``min_delay_read_latency_cycles``
     - 9 (smallest 8), measured with the read probe
     - ``latency``, built with the read probe
   * - ``lane_pin_to_output_cycles``
     - 15
     - ``latency``
   * - ``min_delay_latency_cycles_draw0`` to ``_draw3``
     - 9 in each draw (``lane_pin_to_output_cycles`` 15)
     - ``phases``
   * - ``stopped_clock_lane4_errors`` to ``_lane7_errors``
     - 9 on each lane, for ten crossings stopped (range 1 to 19)
     - ``phases``
   * - ``presence_ladder_present``, ``_absent``
     - 141 and 35 of the 176 lane steps
     - ``phases``
   * - ``restart_ladder_present``, ``_absent``
     - 44 and 28 of the 72 quad steps
     - ``phases``
   * - ``reply_queue_drops``
     - 8 of 20 reads
     - ``config``
   * - ``overload_flood_staging_overflows``
     - 456 of 720 words (264 executed, within 240 to 276)
     - ``overload``
   * - ``overload_burst_staging_overflows``
     - 0 of 287 words, all emitted
     - ``overload``
   * - ``skew2_lane6_8beats_lost_words``, ``skew3_lane1_8beats_lost_words``,
       ``skew4_lane9_8beats_lost_words``
     - 0 of the 1,100 words of the other eleven lanes in each case, none of
       the skewed lane's
     - ``phases``
   * - ``skew_beyond_lost_words``, ``skew_beyond_lane_errors``
     - 0 data words lost and 29 lane errors counted on the lanes ahead (idle
       words lost while the alignment holds them), over the three cases
     - ``phases``

In the ``late`` run the six sector late counters read 16,984 to 17,008
after the first 1,400 crossings of its last part, and 65535 at the end
(replies printed with ``+test=late +seed=6 +debug``).

All ten runs take 5.5 s of RTL simulation together in the bench check of
``signoff run signoff/pickerel_xmux.toml --only bench,coverage,mutants``
(default draw) on the bench with the skew cases, none more than 1.8 s
(``phases``, 202 us simulated; ``late`` takes 1.8 s for 193 us). The bench
figures above are the same in that check. The ``config`` and ``late`` runs
of revision 2d002ca also passed in the team's four-state simulator; the
runs of this revision have not been run there.

Mutants
-------

The sign-off command's function checks, run with ``signoff run CONFIG
--only bench,coverage,mutants`` on the bench with the ordering checks, the
four-and-one cases and the skew cases, and the RTL at revision bab5a77, gave
the results below. The lane-quad partition is
tested where it stands, through ``dut.u_quad0`` to ``dut.u_quad2``.

.. list-table::
   :header-rows: 1

   * - Configuration and draw
     - Bench
     - Lines
     - Branches
     - Mutants (all, control)
   * - Lane-quad partition, default draw
     - 10 of 10 runs pass
     - 100%
     - 98.5%
     - 28 of 30, 20 of 20
   * - Top level, default draw
     - 10 of 10 runs pass
     - 99.7%
     - 99.4%
     - 28 of 30, 19 of 20
   * - Top level, ``--seed 2``
     - 10 of 10 runs pass
     - 99.7%
     - 99.4%
     - 27 of 30, 15 of 20
   * - Top level, ``--seed 3``
     - 10 of 10 runs pass
     - 99.7%
     - 99.4%
     - 26 of 30, 18 of 20
   * - Top level, ``--seed 4``
     - 10 of 10 runs pass
     - 99.7%
     - 99.4%
     - 28 of 30, 16 of 20

On the bench at revision 2d002ca the ``--seed 2`` draw caught 21 of 30 and
14 of 20, below the bar of 26. The new parts of the runs catch these of its
survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Caught by
   * - A sector late counter with bit 14 stuck at 0
     - ``late``: the late counters read above 16,384 and at 65535
   * - Geometry entry (11, 11) not reset
     - ``reset``: every entry read back, and a word on every lane and
       partition filtered, after a reset over written entries
   * - A valid-row flag of sector 0 stuck at 0 (row 17, high bank, slot 1)
     - ``late``: the full sector table over the ring
   * - The second pick of sector 2 in the low half lost when lane 4 goes
       first and lane 1 second
     - ``latency``: every order of two picks; the missing pick leaves one
       word a cycle behind in every crossing until a word is late
   * - The alive count of lane 6 read as zero at 2
     - ``phases``: the presence ladder, where lane 6 is absent while a lane
       with an earlier last frame beat is present
   * - Quad 0's forwarded-clock reset synchronizer with its first stage not
       reset
     - ``phases``: the restart ladder, where quad 0 leaves reset one edge
       early after its clock starts and is present while a quad with an
       earlier first frame beat is not
   * - The lower neighbour's first history entry of lane 0 seen as valid
       (control)
     - ``dup``: the key-zero word of lane 0 counted late, not as a duplicate

The two survivors in the partition change nothing that reaches the block's
ports:

* a lost reset on the second stage of the quad's read-side reset
  synchronizer. Its first stage is still reset, so the read side enters
  reset one ``core_clk`` cycle late, while the grid, the staging FIFOs and
  the counters are already held in reset;
* the FIFO fill level of lane 1 of a quad off by 16. It is used only to see
  that a lane holds the whole word of crossing X + 3 during alignment, so
  the grid can start about one cycle earlier, which the alignment's margin
  absorbs.

Survivors of the top level's ``--seed 2`` draw that change no output under
any input that the specification allows:

* the valid bits of lane 1's duplicate history not reset. The history
  shifts once a window from the first cycles after the reset, since the
  grid runs from then on, and no word is a candidate before the lanes are
  read on the grid. The drain lasts 128 cycles, 51 windows, and the history
  holds nine, so every entry from before the reset has left before the
  first word is classified. This holds for every input;
* the reset stage of head 3 stuck released, so head 3 is never reset. While
  the chip reset holds, the arbiter's grant registers are held at zero but
  its picks still clear the head's masks and take its configuration words,
  and no sector is crowded or blocked. Both entries of head 3 are spent
  within a few cycles, and its registers then hold their reset values. The
  specification's minimum reset is 100 ns, ten cycles;
* the first-beat flag of lane 6's reader, and the swap flag of head 11, not
  reset (control). Each is loaded in every cycle from signals that the
  reset holds at zero (the grid keeps every lane in drain mode, and the
  head's valid flags are reset), so each is zero after the first
  ``core_clk`` edge of any reset of the minimum length.

Survivors of that draw that the bench does not reach:

* the first stage of lane 8's read-pointer synchronizer into the forwarded
  domain not reset. It is used only for the full flag. While the forwarded
  clock runs during a reset it samples the read pointer, which the reset
  holds at zero. Only a clock that is stopped over the whole reset keeps
  the pointer from before it. For one edge after the release the full flag
  then compares the write pointer with that old pointer, and a beat is
  dropped only if the two lie 16 beats apart, one value in 32. The bench
  would have to stop quad 2's clock before a reset at a read count that it
  cannot see from the ports;
* a lane FIFO's full flag stuck at 0 in the write enable of one entry, on
  two lanes (control). The skew cases of the ``phases`` run now overflow
  the FIFOs of all lanes but the skewed one, and the overflows fall on
  every entry, yet the mutants change no output there. The full flag
  compares the write count with the read count after its two-flop
  synchronizer, which is one to two forwarded-clock edges old. A lane is
  read in the last two cycles of every window, so at most one core cycle
  passes without a read, and that delay always covers a read. The entry
  that the write pointer finds full has therefore already been read, and a
  write into it under the mutant destroys nothing. In the three cases of 8
  beats, a copy of the ``phases`` run (seed 10) that printed each lane
  FIFO's unread beats whenever its full flag was set found 13 or 14 at all
  542 such edges, never 16. Only a FIFO that is full while no reads take
  place, in the alignment's hold at skews from about 11 beats, holds 16
  unread beats, and then only the entry at its write pointer is hit;
* the arbiter's turn between the halves while a sector's allocation is
  crowded stuck at the upper half (control). The lower half then waits
  whenever both halves request a crowded sector. Within the rated load no
  word is lost by it, and above it the specification leaves free which
  words wait, overflow or find the sector full.

The default draw of the top level leaves three survivors:

* the saturation test of the duplicate counter of lane 5 without bit 0, so
  that the counter stops at 65534. A lane counts at most one duplicate a
  window, so a run would need 65,535 windows (1.635 ms) of duplicates on
  one lane, about 16 s of simulation at the bench's rate of about 100 us a
  second, for one counter. The sector late counters, which count up to
  twelve a window, are run to 65535 in the ``late`` run instead;
* the core reset synchronizer's bypass in test mode stuck at 0 (the
  sign-off command names the input after the chip reset at the first
  allocation unit's reset stage). In test mode every unit takes ``rst_n``
  directly through its own reset stage, and nothing else reads the core
  synchronizer, so this changes an output only if ``test_mode`` changes
  while ``rst_n`` is high. The specification makes ``test_mode`` static, and
  the ``reset`` run changes it only during a reset. No output changes for a
  static ``test_mode``;
* the retiring flag of sector 2's sequencer inverted (control), so that its
  valid rows are written in every cycle of a window but the one after the
  retiring crossing's last slot. A row then misses a slot only if that slot
  joins the crossing in the cycle after the window advances, which takes a
  word about 32 crossings behind ``bx_now`` at its arbitration. Words up to
  30 behind the read window in the ``late`` run's ring traffic did not
  catch it. Words 31 behind, whose fate the specification leaves to the
  arbitration cycle, were not used in that bench; ``behind_edge`` now
  sends them.

The ``--seed 4`` draw caught 25 of 30 and 16 of 20 on the bench at
revision 804ab96. The lost beat on every lane of the ``config`` run and the
alignment on each lane as the lowest present lane of the ``phases`` run
were added for two of its survivors: the frame-error flag of lane 8's
reader stuck at 0, and the flag of lane 9's first frame beat in the
alignment's search stuck at 0. Its remaining survivors have no test yet:

* the configuration words' round-robin order between lanes, with one term
  of its precedence stuck. The specification leaves the order between
  lanes free beyond round robin, and the model accepts the replies of one
  window in any order;
* the address check of the clear of one top-level counter inverted, so
  that it is cleared by a clear of another counter instead of its own. The
  clear sequence at the end of the ``config`` run now catches it, which
  brings the draw to 28 of 30;
* the outside flag of head 10's second entry stuck at 0. The bench sends
  words far outside the window only to lanes with nothing else to send, so
  such a word never waits behind another in a head;
* sector 5's output data loaded in cycles without a beat (control). The
  specification says nothing of ``sec<S>_data`` while ``sec<S>_valid`` is
  low;
* sector 0's valid rows written in the wrong cycle of the window (control),
  as the ``retiring`` survivor of the default draw;
* sector 2's count of two or more requesters in a half stuck at true
  (control). It changes the rotation and how often the allocation counts as
  crowded, and no word within the rated load was lost by it;
* the saturation of sector 4's full counter stuck off (control). The bench
  runs only the late counters to 65535.

The ``--seed 3`` draw caught 22 of 30 (one more is proved equivalent and
one set aside) and 18 of 20 in control on the bench at revision 0de7c24.
On the bench at revision d3c0b81 it caught 25 of 30 and 18 of 20, still
below the bar of 26. The parts of the runs added there catch three of its
survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Caught by
   * - The target check of the clear of one top-level counter stuck at 0,
       so that the counter is never cleared
     - ``config``: every counter cleared in turn while the top-level
       counters hold counts, and read back as zero
   * - Bit 13 of lane 11's copy into sector 4's second pick stuck at 1
     - ``latency``: the board number drawn for each word of the pick
       orders. Lane 11 sent only board 3, whose bit 13 is already 1
   * - The clock-gate enable of lane 1's staging-overflow counter in quad 0
       without the clear, so that a clear acts only with an event
     - ``overload``: the staging-overflow counters cleared while they hold
       the flood's counts, and read back as zero

Two of its survivors change no output under the specification's inputs:

* configuration words taken as requests for sector 0's picks. A
  configuration word is staged with a mask of zero, so it requests no
  sector either way;
* the first-beat error flag of lane 7's reader not reset. It is loaded in
  every cycle from the lane's run mode, which the reset holds off, as for
  the first-beat flag above.

Of its three survivors in the allocation, the new four-and-one cases of the
``late`` run catch one, which brings the draw to 26 of 30:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Caught by
   * - Sector 2's table row 30 taking last cycle's second allocation at
       distance 30 instead of 29 in a cycle in which the window advances
     - ``late``: four words of one crossing from four lanes of one half,
       then a fifth word of it. The second pair is picked a cycle after
       the first and allocated in the cycle before the window ends, so its
       slots join row 30 as the window advances. The mutant loses them
       there, and the fifth word overwrites one of the pair

The other two change no output while a sector's delay is fixed. This is a
reasoning from the RTL, not a test:

* ``b_open[0]`` left out of the low bank's room in sector 2's allocation,
  for the second word of a cycle when it is of another crossing than the
  first, and the taken slots 1011 left out of sector 3's full test of the
  second word of a cycle of one crossing. Both act only where slot 1 of a
  bank is taken while slot 0 of that bank is free and open under the late
  rule. A word takes slot 1 of a bank ahead of slot 0 only when slot 0 is
  not open: taken, or closed by the late rule. Slot 0's limit is never
  above slot 1's (both are the delay + 2, and slot 0 has delay + 3 only in
  the first cycle of a 3-cycle window, when slot 1 has it too), and a
  crossing's distance only grows, so a slot 0 that is closed stays closed;
* only a change of the limit, through a write to the sector's delay, could
  open such a slot 0 again. The write clears the sector's table, its
  pending and its waiting words in the cycle after the write, and from the
  cycle after that the limits follow the stored delay, so no slot taken
  against the old delay stays in the table.

The two lane FIFO full-flag survivors (control), one in the write enable of
an entry and one in the full flag itself, are not caught by the skew cases,
for the reason given for the ``--seed 2`` draw. With the full flag stuck at
0 the lane drops no beat at 8 beats of skew, so it loses fewer words than
the check allows.

The uncovered branches of the top level are the timeout of the alignment's
search for the lowest lane's frame beat and a quad's read of a counter
address outside its own.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the bench takes the reading
below and avoids depending on it where it can.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - The arbitration cycle of a word that does not wait
     - Two or three cycles after its read, in window n + 1 or n + 2. Offsets
       of -31 and +3 from the read window are used only in
       ``behind_edge``, where every word is arbitrated in window n + 1.
   * - Lane errors of an empty FIFO
     - At most one a window. A lane that finds its FIFO empty after a
       stopped clock counts at least one.
   * - A lane after a stopped clock
     - Out of step with the grid until the next alignment, because beats
       that arrive after the stop are read in earlier windows. The bench
       resyncs before the lane sends data again.
   * - Words held beyond ``STAGE_DEPTH``
     - Up to two a lane, in the registers after the staging FIFO. The flood
       check allows for them.
   * - A lane FIFO that overflows while alignment holds
     - Emptied by the next drain, as the specification's drain of 128
       cycles implies. Each skew case of the ``phases`` run, and
       ``lane_overflow``, ends with a reset, and the next alignment finds
       every lane within the range. The lane counts one lane error for
       each word lost at the full FIFO (``lane_overflow``).
   * - Read of a geometry entry within 16 cycles of a write to it
     - Not used.
   * - The cycle in which the drain ends, and the time from a lane pin to
       the presence test
     - Not fixed. The presence and restart ladders of the ``phases`` run
       place their frame beats around the end of the drain as the block
       has it (about 117 and 125 cycles after the release of the reset) and
       check only that presence follows the order of the beats' times,
       never where the boundary lies.

Sector enables
--------------

The RTL carries the sector enables, target 100 of the configuration, as
the interface specification states them in its section Sector enables.
The locked bench in ``tb/`` has no enables. ``bench/10_sector_enables.patch``
adds the register to the model, the runs ``sectors`` and
``sector_sweep`` and the checks below, and removes no check, and
``bench/30_sector_block.patch`` adds ``sector_block``. Both designs run
them, with the locked bench's runs (see `Runs`_).

Model of the enables
~~~~~~~~~~~~~~~~~~~~

The model holds the enables, 6'h3f after every reset, and executes a write
or read of target 100 at address 0 in the window in which it is read, as it
does every configuration word. A read returns bits 5:0 of the value after
the writes executed before it. Target 100 at any other address and targets
101 to 111 count a configuration error, with no write and no reply.

For a write read in window n, the model follows the specification's rules
at the ports:

1. A sector whose bit stays as it is keeps every word and count exactly as
   without the write.
2. For a sector whose bit goes from 1 to 0, words read up to window n - 2
   are queued as before. Words read from window n + 4 on are neither queued
   nor counted for it, and a word whose mask holds only disabled sectors is
   not counted as filtered. It is still a duplicate candidate, and a
   duplicate is still counted.
3. Crossings that the sector emits up to window n - 2 must leave whole.
   Those that it emits in windows n - 1 to n + 3 may leave whole, with beat
   0 only, or not at all, and no later crossing may leave.
4. For a sector whose bit goes from 0 to 1, no word read up to window
   n - 2 may leave, and words read from window n + 4 on are queued or
   counted as for any sector, at the stored delay.
5. A word read in windows n - 1 to n + 3 may go either way for a sector
   whose bit changes. Each full, late or outside drop that it may cause
   widens by one the range that a later read of the counter may return.
6. A delay write to a disabled sector stores the delay, counts a change if
   the value changes, and clears nothing.

The model classifies the words of windows n - 1 and n before it executes
the write of window n, so it keeps each sector's counts of the last two
windows, and the words that a disabled sector would have taken in them, and
revises both when a write changes the sector's bit.

A disable clears the sector as a delay write does, so a delay write of the
present value to an enabled sector follows rules 3 and 5 too, except
that a word of windows n - 1 to n + 3 may also stay queued, if the arbiter
takes it after the write. The locked bench treats words and crossings in
those windows as a stimulus error. A delay write that changes the value
keeps the locked bench's rules.

A clear of a counter also ends the range that rule 5 and the lane-error
rule of a stopped clock give it.

Disable check
~~~~~~~~~~~~~

The specification places the end of a disabled sector's output at the
cycle of execution E: a beat whose slot the sequencer reads in cycle E or
earlier leaves, no later beat does, and a beat leaves with every word of its
slot. E is not visible at the ports. The model checks what follows from it
over the crossings of four words in the band of each disable, in every
sector that the write disables, where all four words were read by window
n - 2:

* each beat leaves with both of its words or not at all;
* no beat leaves in the cycle of a beat that does not leave, or in a later
  cycle, in any sector of the write. So beat 1 never leaves without beat 0,
  and every sector that the write disables stops at the same cycle (review
  case ECO-3);
* a disable and a delay write of the present value that are read in one
  window execute one a cycle, in two cycles. Where both ends fall between
  beats of two consecutive cycles, which fixes each E, they must differ.

The cycles of the beats come from the window grid that the emitted beats
fix (`Checks`_, Window grid). A crossing of the band whose grid is not fixed
to one cycle fails.

The bench keeps away from what the specification leaves open around a
write of the enables. A sector's bit does not change again within windows
n - 1 to n + 3 of its last change, nor within four windows of a write to
its delay, and its delay is not written within those windows of a change.
A crossing that holds a word of those windows gets no word from later
windows. Target 100 is not read and written in one window on two lanes.
The model reports a stimulus error when a run breaks one of these rules.

Runs of the sector enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - What it checks
   * - ``sectors`` (seed 11)
     - Reads of target 100 after reset, and writes and reads of target 100
       at addresses 1, 128 and 255, of targets 101 to 111, and of target
       100 with operation 11. Then 126 crossings in which lanes 0 to 7 give
       every sector exactly four words of each crossing, sector delays 5
       (sectors 0 to 4) and 12 (sector 5), with writes on lane 8: sector 3
       off and on 12 windows later, a write of 16'hffff, sectors 0 and 5
       off while nine reads are in flight on sector output 0, the same
       value again, both on, all six off with 16'h0fc0, all on. While all
       six are off and after they are on, a fifth word of one crossing and
       a word 40 crossings behind for every sector. Then sectors 1, 2 and 3
       off; sector 3's delay written from 5 to 0 and sector 2's with its
       present value, with words for sector 3 around the writes; lane 0's
       partition 0 mapped to sector 3 alone, and a word on it with delay
       field 3 (review case ECO-1), two words outside the window and five
       of one crossing for sector 3; words for sectors 1 and 2, and 1 and
       3, alone; a word for sectors 2 and 4; a tie of two overlapped lanes
       on a word for sectors 1 and 2. The write that turns them on again
       waits on lane 7 behind six words for sectors 1 and 3 alone. Last,
       the same words with every sector on.
     - The reset value 6'h3f and each value read back, zero-extended. No
       write and no reply for the errors, and counter 62 reads 11. Every
       word of the sectors that stay on, and every crossing of a sector
       turned off, against the rules above. Replies leave while sector 0 is
       off. Counters 48 to 59 read 1 each after the first part: the drops
       while every sector is on count, those while all six are off do not.
       The filtered counters read zero, and lane 5's duplicate counter 1.
       Sector 3 reads back delay 0, counts one delay change (counter 60
       reads 7) and emits at delay 0 when it is on again, and counters 54
       and 55 keep 1 while it is off. The lane that carries the write keeps
       popping. With every sector on, counter 54 reads 2 and counter 55
       reads 4.
   * - ``sector_sweep`` (seed 12)
     - After a reset, an enables write of zero on each quad's first edge,
       which the drain takes; then 6'h2d written in the window after the
       first one that the model reads, with six geometry writes, and data
       for all six sectors. Then 32 steps 15 windows apart in four-word
       traffic on every sector, in which one to six sectors go off and
       come on 5 windows later. The write takes lane 8 or 9, and the other
       of the two carries, in two steps of three, a delay write of the
       present value to a sector that stays on, or a read; in one step of
       three, lane 10 adds a geometry write. Then a reset while sectors
       1, 2, 4 and 5 are off, and 16 minimum resets, one core cycle apart,
       from the start of the slot of a write that turns every sector off.
     - The value after the first write, and the first-edge write without
       effect. The disable check on every step. The sweep must show a
       crossing leave whole, one with beat 0 only and one not at all, and
       fix the cycles of at least one disable and delay write. After each
       reset, target 100 reads 6'h3f and every sector emits.
   * - ``sector_block`` (after ``sectors``, seed 11)
     - A reset of its own. Partition 0 of every lane mapped to sector 1
       (X) alone, partition 1 to sector 4 (Z) alone, and partitions 2 to 7
       to six sector pairs. First 36 cases 17 windows apart, X at a drawn
       delay of 30 to 129 and every other sector at 0: in window n, a
       delay write of X's present value, a disable of X (enabled again 6
       windows later), or a delay write of a drawn value while X is off,
       with zero to two geometry reads on other lanes; four words for X on
       four lanes in window n + 1, and a word for Z at delay field 0 on one
       of those lanes in n + 2. Cases alternate the window phase, and zero
       to two words for X and Z in window n - 2 vary the rotations. Then
       320 windows at full rate with sector delays 3, 4, 12, 32, 3 and 20:
       every lane a word a window at delay field 2, for the pairs, so that
       every sector takes four words of every crossing, and every 10 to 22
       windows one sector gets a delay write of its present value, a
       disable and an enable 5 to 8 windows later, or a disable, a delay
       write of its present value 5 windows later and an enable 5 windows
       after that, each in place of a data word. Counters 48 to 62 are
       read after each part.
     - Every word and counter against the model. The sectors that a write
       does not touch are judged strictly: their words leave in their
       crossings and their counters do not change. The written sector's
       words fall in the model's either-way band of the write.

All three also read counters at the end of their parts, as the other runs
do: ``sectors`` and ``sector_sweep`` all 63, ``sector_block`` 48 to 62.

Ordering outcomes of the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Stated outcome
     - Run and check
   * - A write of the enables and data words for a sector whose bit
       changes
     - Words read in window n - 2 or earlier follow the old value, those
       from window n + 4 on the new one, and those in between either,
       for queueing and for counts.
     - ``sectors`` and ``sector_sweep``, Words and Counters.
   * - A disable and the sequencer's reads of the sector
     - Reads up to E leave, none after. A crossing whose beats straddle E
       leaves with beat 0 only. No beat is split.
     - ``sector_sweep`` and ``sectors``, Disable check.
   * - A disable and a delay write in one window
     - Executed one a cycle in either order, each clearing from the cycle
       after its own.
     - ``sector_sweep``, Disable check, pairs.
   * - A delay write or a disable of one sector and words of other sectors
       on the same lanes
     - The other sectors' words and counts are as without the write.
     - ``sector_block``, Words and Counters.
   * - A read and a write of target 100
     - The read returns the value in the cycle of its execution.
     - ``sectors``: a read on the same lane one window after a write. On
       two lanes in one window, not used.
   * - A reset and a write of the enables
     - Every bit is 1 after the reset, also in the cycle of the write.
     - ``sector_sweep``: 16 resets one core cycle apart from the slot of
       the write.

Figures of the enables' runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the bench check of ``signoff run
signoff/pickerel_xmux_sector_enables.toml --only design,bench`` on the
patched RTL of ``eco/sector_enables/rtl.patch``, with ``+period_ns=9.98``.
That configuration is release 1.2's, which is no longer handed off and is
built at commit ada6cd6 (record "pickerel_xmux: the sector enables ECO
(release 1.2)").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``sector_sweep_disable_crossings_whole``, ``_beat0_only``, ``_none``
     - 93, 13 and 284 crossings of four words in the bands of the
       disables and delay writes
     - ``sector_sweep``
   * - ``sector_sweep_disable_first_missing_beat_at_8`` to ``_11``
     - 29, 11, 5 and 5: the first beat that did not leave lay 8, 9, 10 or
       11 cycles after the last cycle of the write's read window
     - ``sector_sweep``
   * - ``sector_sweep_disable_delay_write_pairs``
     - 6 pairs with both cycles of execution fixed
     - ``sector_sweep``
   * - ``sectors_disable_crossings_whole``, ``_beat0_only``, ``_none``
     - 8, 0 and 34
     - ``sectors``

The twelve runs take 7.0 s together in that check: ``sectors`` 0.17 s for
16 us simulated, ``sector_sweep`` 0.78 s for 72 us, and the ten runs of
the locked bench 6.0 s.

Bad cases
~~~~~~~~~

Each check above was seen to fail on a copy of the patched RTL with one of
ten faults, each switched on by a plusarg, outside the repository. Both new
runs were run with each fault at the seeds above.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing run and check
   * - No block on a change from 1 to 0, the clear alone (review case
       ECO-3)
     - ``sector_sweep``, Disable check: in 5 pairs the disable and the
       delay write ended the output at the same cycle. The crossings that
       left with beat 0 only rose from 13 to 56.
   * - No block on a change from 1 to 0 for sector 1 alone (the default
       draw's mutant below)
     - Both, Disable check: a beat of sector 1 left in the cycle of a beat
       of another sector of the same write that did not (7 disables in
       ``sector_sweep``, 1 in ``sectors``).
   * - The block held while a sector is off
     - Both: the heads keep the sector's bit, the lanes stall, and words
       of every sector are missing.
   * - The clear asserted in the cycle after the change only, not held
     - Both, Words: a disabled sector emits the words queued after the
       change.
   * - The clear asserted three cycles late, and the block for one cycle
     - Both, Disable check: a beat left after a beat that did not.
   * - The block that keeps the high bank's slot (in the sequencer)
     - Both, Disable check: a beat left with one of its two words.
   * - The drops of a disabled sector counted (review case ECO-1)
     - ``sectors``, Counters: the late counters 49 to 59 read 2 where 1 is
       expected, and counter 55 reads 7 and 10 where 1 and 4 are expected.
       The full counters do not change: the held clear keeps a disabled
       sector's slots empty, so no word finds them full.
   * - Target 100 taken at every address
     - ``sectors``, Replies and Counters: replies to the reads at addresses
       1 and 128, counter 62 reads 7 where 11 is expected, and the write of
       zero at address 255 turns every sector off.
   * - The read-back of target 100 inverted
     - Both, Replies: 0 returned where 63 is expected.
   * - The enables not reset
     - ``sector_sweep``, Words: after the reset while sectors are off, they
       stay off.

Mutants and coverage of the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``signoff run signoff/pickerel_xmux_sector_enables.toml --only
coverage,mutants``, and ``--only mutants`` with ``--seed 2`` and
``--seed 3``, on the bench of this section and the first form of the RTL
patch, which gated a disabled sector's counts at the configuration unit's
counter increments. The patch of record gates them in the allocators' count
registers instead (record "pickerel_xmux: the sector enables ECO (release
1.2)", run E8); on it, the whole sign-off run of the ECO's layout drew 28
of 30 mutants killed (control 19 of 20) with the default draw, and its
coverage check passed (run E9's sign-off run).

.. list-table::
   :header-rows: 1

   * - Configuration and draw
     - Bench
     - Lines
     - Branches
     - Mutants (all, control)
   * - Top level with the enables' patch, default draw
     - 12 of 12 runs pass
     - 99.7%
     - 99.5%
     - 28 of 30, 19 of 20
   * - Top level with the enables' patch, ``--seed 2``
     - 12 of 12 runs pass
     - 99.7%
     - 99.5%
     - 27 of 30, 15 of 20
   * - Top level with the enables' patch, ``--seed 3``
     - 12 of 12 runs pass
     - 99.7%
     - 99.5%
     - 26 of 30, 18 of 20

Lines 690 of 692 and branches 366 of 368 are covered. The two places left
are those left uncovered in `Mutants`_, and every patched line of the
configuration unit is covered.

The default draw holds one mutant in the patched logic: ``sector_off[1]``
stuck at 1 in the block of a change from 1 to 0, so that a disable of
sector 1 asserts the clear without the block. It survived the first form of
this bench, because at the ports a disable of sector 1 alone then looks like
one executed a cycle later. The disable check now requires every sector of
one write to stop at the same cycle. Both runs disable sector 1 together
with other sectors in four-word traffic, and the mutant fails ``sectors``. The draw's other
survivors are those of the same draw without the patch (`Mutants`_): the saturation test of lane
5's duplicate counter without bit 0, the core reset synchronizer's bypass
in test mode, and the retiring flag of sector 2 (control).

The ``--seed 2`` draw holds no mutant in the patched logic. Its survivors
are those of that draw without the patch, except that the arbiter's turn
between the halves is not drawn and one more control survivor is: the
configuration unit loads the quads' read select and address in every cycle
instead of on an accepted read. The quads register their read data at the
edge after the accept, when the select and address still hold the read's
own values, and nothing else uses them, so no output changes. The sweep's
reads that share their window with a geometry write do not catch it.

The ``--seed 3`` draw holds no mutant in the patched logic either, and its
survivors are exactly those of that draw without the patch.

Readings of the specification for the sector enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - The earliest write after a reset
     - The model reads from the window of the alignment's crossing, which
       it finds by the crossing number of an idle or data word, so the
       earliest write is in the next window. A write on the first edge
       after the release falls in the drain, and has no effect.
   * - Where E lies against the window of the write
     - Not fixed at the ports. The disable check depends only on the
       order of E and the beats, and on one E for every sector of a write.
       The figure of the first beat that did not leave shows the sweep
       moving E over four cycles against the grid.
   * - A crossing of the band whose words were not all read by window
       n - 2
     - Not checked beat by beat: one of its words may never have been
       queued, so it need not leave whole.
