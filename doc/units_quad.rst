Lane-quad units
---------------

The partition ``xmux_quad`` holds four lane front ends, their staging FIFOs,
the geometry map of its lanes and the lane counters. Each lane is built from
the same chain of units, instantiated in the generate block ``g_lane[i]``
(i = 0 to 3, lane 4q + i of the block in quad q). The lane pins face west and
the staging ports east. The quad has two clock domains: ``fwd_clk`` for
capture and the write side of the lane FIFOs, and ``core_clk`` for everything
from the FIFOs' read side on.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``g_lane[i].u_capture``
     - ``xmux_lane_capture``
     - ``fwd_clk``
     - 17 capture flip-flops, pin to D with no logic between.
   * - ``g_lane[i].u_fifo``
     - ``xmux_lane_fifo``
     - both
     - 16-beat asynchronous FIFO of 17-bit beats, and the lost-word
       toggle with its synchronizer.
   * - ``g_lane[i].u_reader``
     - ``xmux_lane_reader``
     - ``core_clk``
     - Drain, hold and run modes, grid status, word assembly and the
       effective crossing.
   * - ``g_lane[i].u_map``
     - ``xmux_lane_map``
     - ``core_clk``
     - The lane's 16 geometry entries and the registered lookup.
   * - ``g_lane[i].u_history``
     - ``xmux_history``
     - ``core_clk``
     - The lane's candidates of the last 9 windows.
   * - ``u_lower_shadow``, ``u_upper_shadow``
     - ``xmux_history``
     - ``core_clk``
     - Copies of the histories of the lane below lane 0 and the lane above
       lane 3, which lie in the neighbouring quads.
   * - ``g_lane[i].u_classify``
     - ``xmux_classify``
     - none
     - Type decode, filters and the duplicate check (logic only).
   * - ``g_lane[i].u_stage``
     - ``xmux_stage_fifo``
     - ``core_clk``
     - Staging FIFO of ``STAGE_DEPTH`` words with bypass.
   * - ``u_counters``
     - ``xmux_quad_counters``
     - ``core_clk``
     - 16 saturating lane counters, and the lane errors owed for lost
       words.
   * - ``u_fwd_reset``, ``u_read_reset``
     - ``xmux_reset_sync``
     - ``fwd_clk``, ``core_clk``
     - Reset synchronizers of the forwarded-clock domain and of the lane
       FIFOs' read side.

Resets
~~~~~~

The forwarded-clock domain is reset by ``rst_n`` and ``core_rst_n``
together, through its own synchronizer (asynchronous assertion, release two
``fwd_clk`` edges after both inputs are high). Its output resets the write
pointers and the read pointers' synchronizers. The read side of the lane
FIFOs and the readers are reset by a second synchronizer on ``core_clk``
whose input is the forwarded-clock domain's reset. The read side is
therefore in reset whenever the write side is, and leaves reset two
``core_clk`` edges after it. A lane FIFO never runs with one pointer reset
and the other not. If ``fwd_clk`` is stopped the read side stays in reset,
and no word is read from the quad's lanes.

The geometry map, the histories, the staging FIFOs, the counters and the
read-back register are reset by ``core_rst_n``. With ``test_mode`` = 1 both
synchronizers pass their input straight through.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Resets
   * - forwarded-clock domain
     - ``rst_n`` and ``core_rst_n``, synchronized to ``fwd_clk``
     - Write pointers, read-pointer synchronizers, the odd-drop flag and
       the lost-word toggle.
   * - read side
     - the forwarded-clock domain's reset, synchronized to ``core_clk``
     - Read pointers, write-pointer and toggle synchronizers, the toggle's
       last seen value, reader state, grid status outputs, word-register
       flags.
   * - core
     - ``core_rst_n``
     - Geometry map (to 0), history valid bits, staging pointers and head
       flags, counters and owed counts, read-back register.

Capture flip-flops, FIFO beats, word data and staged words have no reset.
They are qualified by pointers and valid flags that do.

Pipeline in the quad
~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``grid_rd1`` is high, the last cycle of the
window.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - -1
     - ``grid_rd0``: a running lane pops its first beat and checks its frame
       marker. The beat's 16 data bits are loaded into the high half of the
       word register.
   * - 0
     - ``grid_rd1``: the second beat is popped into the low half. The
       effective crossing and the geometry entry of the word's partition are
       loaded at the end of the cycle.
   * - 1
     - Classification and the duplicate check. The word is on ``stg<i>_*``
       if the staging FIFO is empty, and is written into the FIFO unless the
       top pops it at the end of the cycle. The histories shift, and the
       counter events are registered, at the end of the cycle.
   * - 2
     - The counters count the events of cycle 1.

The high half of the word register is loaded by the first read of a window
and holds until the first read of the next window, which comes at the end
of cycle 1 at the earliest. The word is therefore whole in cycle 1 without a
second copy of its high half.

Capture
~~~~~~~

Each lane's 16 data pins and frame pin drive the D inputs of 17 flip-flops
on ``fwd_clk`` with no logic between, so the spread of data arrival minus
clock arrival over the lane stays within the capture-skew limit. The
flip-flops have no reset and no enable. Every ``fwd_clk`` edge captures one
beat.

Lane FIFO
~~~~~~~~~

The lane FIFO holds 16 beats of 17 bits (frame and data). Every captured
beat is written on the next ``fwd_clk`` edge unless the FIFO is full, in
which case the beat is dropped and its word is lost. Each entry has its own
clock gate, enabled when the entry is written. The write and read pointers
are 5-bit binary counts, each with a registered Gray copy that crosses to the other clock
through ``xmux_sync2``. The read side sees a beat once the write pointer's
Gray copy has passed its two stages, and the writer sees a slot freed once
the read pointer's has.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``head``
     - The oldest beat, from a 16:1 mux of the entries on the read pointer.
   * - ``head_valid``
     - The synchronized write pointer differs from the read pointer.
   * - ``next_valid``
     - At least two beats are available (used by hold mode).
   * - ``lost``
     - One ``core_clk`` cycle for each change of the synchronized lost-word
       toggle.

Write side. The FIFO takes each beat while an entry is free: ``full``
compares the write pointer with the read pointer after ``u_read_sync``, as
each beat arrives, so a word's second beat sees the reads that came through
while its first beat was written. A beat without a frame marker is also
refused when the beat before it was not taken: ``last_dropped`` marks a beat
that was not taken, so every beat without a frame marker after it is dropped
up to the next first beat that the FIFO takes, and no beat is joined to the
beats of another word. A word whose second beat is dropped leaves its first
beat in the FIFO, followed by a first beat or by nothing.

Lost words. ``frame_dropped`` marks a first beat that was not taken. When
the next beat carries no frame marker, the two are a whole word lost, and
``lost_toggle`` changes. A word whose second beat alone is dropped toggles
nothing: the reader counts it, since the grid reads its first beat and then
finds a first beat or an empty FIFO. A dropped beat that belongs to no whole
word (a first beat followed by another first beat, an extra beat) leaves no
framing fault for the reader and counts nothing. A lane so counts one lane
error for each word lost at its FIFO. The toggle changes at most once in
two ``fwd_clk`` cycles (24.95 ns), since a change needs a first beat and a
beat without a frame marker after it, so ``core_clk`` samples every value.
It crosses to ``core_clk`` through its own ``xmux_sync2``
(``u_lost_sync``), and ``lost`` is high for one ``core_clk`` cycle after
each change of the synchronized toggle.

Depth. The FIFO is also the deskew buffer for the grid, so it must hold
every beat between its write and the moment the writer sees its slot free.
The terms below are the worst case for a lane of the earliest quad, in core
cycles (9.98 ns) and in beats (12.475 ns).

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
     - Beats
   * - Write pointer to the reader: two ``core_clk`` stages and up to one
       cycle of phase
     - 3
     - 2.4
   * - Phase spread between quads (one ``fwd_clk`` period, 1.25 cycles) and
       synchronizer uncertainty (1 cycle)
     - 2.25
     - 1.8
   * - Alignment margin after the latest lane
     - 1
     - 0.8
   * - Window pattern of 3 and 2 cycles against the mean of 2.5
     - 0.5
     - 0.4
   * - Second beat read one cycle after the first
     - 1
     - 0.8
   * - Read pointer back to the writer: two ``fwd_clk`` stages and up to one
       period of phase
     -
     - 3
   * - The word's own two beats
     -
     - 2
   * - Total
     - 7.75
     - 11.2

The last two terms count in ``fwd_clk`` periods only. About 11 beats are
in flight from the writer's view, so 8 beats would
overflow. Gray pointers need a power of two, and 16 beats leave about 4.8
beats for the wait in hold mode while the latest lane arrives.

Reader
~~~~~~

The reader pops the lane FIFO according to the lane's two bits of
``grid_mode`` (00 and 11 drain, 01 hold, 10 run).

.. list-table::
   :header-rows: 1

   * - Mode
     - Pops
   * - drain
     - Every available beat, one a cycle.
   * - hold
     - Every available beat until the head is the frame beat whose crossing
       number (beat bits 12:1, word bits 28:17) equals ``grid_target``. Then
       nothing.
   * - run
     - The head on ``grid_rd0`` (first beat) and on ``grid_rd1`` (second
       beat), as below.

In run mode each window is handled as follows.

1. On ``grid_rd0``, an empty FIFO counts a lane error and nothing is popped.
2. On ``grid_rd0``, a head without its frame marker counts a lane error and
   is popped. This is the slip of one beat.
3. On ``grid_rd0``, a head with its frame marker is popped, and its data go
   to the high half of the word.
4. On ``grid_rd1``, after case 3 only, a head without its frame marker is
   popped into the low half and the word is valid in cycle 1. An empty FIFO,
   or a head with its frame marker, counts a lane error and the window
   delivers no word. A head with its frame marker is not popped: it is the
   next window's first beat.

A window counts at most one lane error. After a slip the lane's next first
read finds the frame beat of the following word, so a lane that lost or
gained one beat is back on the word boundary in the next window.

Grid status outputs, all registered:

.. list-table::
   :header-rows: 1

   * - Output
     - High in cycle t when
   * - ``grid_seen[i]``
     - A frame beat was popped in cycle t - 1 in drain or hold mode.
       ``grid_seen_bx[12i+11:12i]`` holds its crossing number in the same
       cycle (and the head's crossing number in other cycles).
   * - ``grid_alive[i]``
     - A frame beat was popped, in any mode, in one of cycles t - 8 to
       t - 1.
   * - ``grid_held[i]``
     - In cycle t - 1 the lane was in hold mode, its head was the frame beat
       of ``grid_target``, and the next beat was available.

The effective crossing is the crossing number minus the delay (word bits
16:14), plus 3564 if the difference is negative. It is loaded at the end of
cycle 0. The first beat holds the crossing and the delay's high bit, so the
crossing's high ten bits, less one for that delay bit, are formed from the
high half of the word register. The two low delay bits of the second beat
are then subtracted from the crossing's two low bits, and their borrow
selects the high ten bits or those less one more. One less than 0 in the
high ten bits is 890, the high ten bits of 3560, because 3564 is a multiple
of 4. The path from the lane FIFO read to the register is therefore a 2-bit
subtraction and a select.

Geometry map
~~~~~~~~~~~~

Each lane has 16 entries of 8 bits, one for each partition: upper overlap
(bit 7), lower overlap (bit 6) and sector mask (bits 5:0). Each entry has its
own clock gate, enabled by ``cfg_map_wr`` when ``cfg_map_addr`` selects it,
and resets to 0. The lookup uses the partition bits of the second beat
(beat bits 11:8) in cycle 0 and is registered, so the entry is ready at the
start of cycle 1. A write is used by every word whose second beat is read
after the write's cycle. A second read port serves ``cfg_rd_addr``.

Classification
~~~~~~~~~~~~~~

In cycle 1 each lane's word is classified by its type (bits 31:29).

.. list-table::
   :header-rows: 1

   * - Word
     - Outcome
     - Counted as
   * - idle (000)
     - dropped
     - not counted
   * - configuration (111), enabled lane or not
     - staged with mask 0, ``stg<i>_cfg`` = 1
     - not counted
   * - data (001) of a disabled lane (``cfg_lane_en``)
     - dropped
     - filtered
   * - data with a geometry mask of 0
     - dropped
     - filtered
   * - data that is a duplicate
     - dropped
     - duplicate
   * - other data
     - staged with the entry's mask
     - not counted
   * - 010, 011, 100, 101, 110
     - dropped
     - error

The lane enable is sampled with the second beat in cycle 0.

Duplicate check
~~~~~~~~~~~~~~~

A lane's candidate is its data word of an enabled lane, whatever its mask:
25 bits of valid, effective crossing (12), partition (4) and strips (8).
Each lane keeps its candidates of the last 9 windows in ``xmux_history``,
which shifts once a window at the end of cycle 1, driven by ``grid_rd1``
registered once. Entry 0 is the newest. Only the 9 valid bits are reset.

A word of lane i is a duplicate when it is a candidate with a non-zero mask
and either:

* its entry's lower overlap bit is set and it equals a valid entry of the
  lower neighbour's history or the lower neighbour's candidate of the same
  window, or
* its entry's upper overlap bit is set and it equals a valid entry of the
  upper neighbour's history.

Only the lower neighbour's current candidate is compared, so a tie in one
window keeps the lower lane. The 19 comparisons of each lane run in
parallel. For lane 0 the lower neighbour is lane 4q - 1: its candidate
arrives on ``nbr_lo_in`` in cycle 1 and its history is the shadow
``u_lower_shadow``, which shifts ``nbr_lo_in`` in with the lanes' histories.
For lane 3 the upper neighbour's history is ``u_upper_shadow``, fed by
``nbr_hi_in``. The top ties ``nbr_lo_in`` of quad 0 and ``nbr_hi_in`` of
quad 2 to zero, so the lower overlap bit of lane 0 and the upper overlap bit
of lane 11 have no effect.

``nbr_lo_out`` and ``nbr_hi_out`` carry the candidates of lanes 0 and 3 in
cycle 1, straight from the word register, the registered candidate flag and
the effective crossing, with no logic. Their valid bit is low in every other
cycle. The path from ``nbr_lo_in`` to ``stg0_valid`` is one 24-bit
comparison and the accept gate.

Staging FIFO
~~~~~~~~~~~~

Each lane's staging FIFO holds ``STAGE_DEPTH`` words: a head register with
the oldest word and a store of ``STAGE_DEPTH`` - 1 entries behind it, each
entry with its own clock gate. An entry is 36 bits: word bits 28:0, mask and
configuration flag. Staged words are of type 001 or 111, so the type bits
are rebuilt from the flag on the way out (``stg<i>_word[31:29]`` = 111 or
001).

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``stg<i>_valid``
     - The head register holds a word, or the lane accepts one in this
       cycle.
   * - ``stg<i>_word``, ``stg<i>_mask``, ``stg<i>_cfg``
     - The head register, or the accepted word when the head register is
       empty (bypass).

At each rising edge with ``stg<i>_pop`` and ``stg<i>_valid`` high the head
leaves. An accepted word then goes:

1. straight to the top, if the FIFO is empty and the top pops;
2. to the head register, if the head register is empty or leaves with an
   empty store;
3. to the store, if the store has room or the head leaves;
4. nowhere, if all ``STAGE_DEPTH`` words are held and no pop comes: it is
   dropped and counted as a staging overflow.

When the head leaves and the store holds words, the oldest moves to the head
register. The outputs therefore leave the quad through one 2:1 mux from
registers, and the store's 31:1 read mux lies inside the quad.

Counters and read-back
~~~~~~~~~~~~~~~~~~~~~~

Counter ``4i + k`` counts lane i's events of kind k: 0 errors, 1 filtered,
2 duplicates, 3 staging overflows. The reader and the classification give
a lane at most one event a window. Counter ``4i`` also counts the lane's
``lost`` pulses. Each lane has a two-bit owed count: a ``lost`` pulse adds
one, and the count pays one into counter ``4i`` in each cycle in which it
is not zero and the lane has no error event of its own. The pulses and the
error events each come at most once in two cycles, so at most two are
owed, and none is lost when both come in one cycle. Events are registered
at the end of cycle 1, and each counter, which has its own clock gate,
adds one at the end of cycle 2 and stops at 65535. A payment from the
owed count is registered at the end of its cycle and counted at the end
of the next.
``cfg_cnt_clr`` clears counter ``cfg_cnt_addr`` at the next edge. A clear
and an event on the same counter in the same cycle leave it at zero.

``cfg_rdata`` is registered. The value selected by ``cfg_rd_sel`` and
``cfg_rd_addr`` in cycle t is on ``cfg_rdata`` in cycle t + 1: a geometry
entry (``cfg_rd_sel`` = 0, address {lane, partition}, zero-extended) or a
counter (``cfg_rd_sel`` = 1, address {00, lane, kind}; a counter address
with bits 5:4 non-zero reads 0). An event of cycle 1 is counted at the end
of cycle 2, so a read presented in cycle 3 or later returns it.

Sizes
~~~~~

Flip-flops of one quad at ``STAGE_DEPTH`` = 32:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
   * - capture (4 x 17)
     - 68
     - 0
   * - lane FIFO entries (4 x 16 x 17)
     - 1,088
     - 64
   * - lane FIFO pointers, lost-word toggle and synchronizers (4 x 45)
     - 180
     - 0
   * - readers and word registers (4 x 67)
     - 268
     - 8
   * - geometry map and lookup (4 x 136)
     - 544
     - 64
   * - histories and shadows (6 x 225, and the shift flag)
     - 1,351
     - 6
   * - staging FIFOs (4 x 1,168)
     - 4,672
     - 128
   * - counters, events and owed counts
     - 280
     - 16
   * - reset synchronizers and read-back
     - 20
     - 0
   * - Total
     - 8,471
     - 286

A staging FIFO has 32 x 36 bits of words, one head flag and 15 pointer bits.
Each added word of ``STAGE_DEPTH`` adds 144 flip-flops and 4 clock gates to
a quad. The project's synthesis stage, run on commit 2d23e4a with the
quad's functional constraints at the slow corner (ss, 1.60 V, 100 C), gives
19,664 cells, of which 8,443 are flip-flops and 286 clock gates. The staging
FIFOs take about 45% of the cells, and the classification logic, almost all
of it the duplicate comparisons, about 15%.
