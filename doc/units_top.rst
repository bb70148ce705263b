Top-level units
---------------

The top level ``pickerel_xmux`` holds the crossing grid, the head registers,
the sector picks, the crossbar, one allocation unit for each sector, the
twelve SRAM banks, the six sector sequencers with their valid rows, the
configuration unit and the readout pass-through. All of it runs on
``core_clk`` except the pass-through, which runs on ``bx_clk``. The three
lane quads (``u_quad0`` to ``u_quad2``) are described in the lane-quad units
section.

Banks are allocated by the sectors. In cycle 2 each sector picks up to two
heads without looking at its slots, and a picked head drops the sector from
its mask. In cycle 3 the sector's allocation unit looks up its own count
table for the picked words' crossings and gives each a bank and slot, or
drops it. In cycle 4 the bank is written from registers.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cycle
     - Function
   * - ``u_core_reset``
     - ``xmux_reset_sync``
     - none
     - Synchronizer of ``rst_n`` into ``core_clk``. Its output
       ``core_rst_n`` also goes to the quads.
   * - ``u_grid``
     - ``xmux_grid``
     - all
     - Window counter, ``bx_now``, ring count, read strobes and the
       alignment state machine.
   * - ``u_head0`` .. ``u_head11``
     - ``xmux_head``
     - 1, 2
     - Head entry and next entry of each lane, the registered ``stg_pop``,
       the ring index and outside flag of each entry, and the entry that
       the picks see.
   * - ``u_arbiter``
     - ``xmux_arbiter``
     - 2
     - Sector picks, mask clearing, outside drops and the configuration
       word pick.
   * - ``u_xbar``
     - ``xmux_xbar``
     - 2, 3
     - Head word copies, the picked words' distances, one pair of 12:1
       word multiplexers a sector, and the configuration word.
   * - ``u_alloc0`` .. ``u_alloc5``
     - ``xmux_allocator``
     - 3, 4
     - The sector's count table, bank and slot allocation, waiting words,
       drop counts and the write registers of its two banks.
   * - ``u_bank0`` .. ``u_bank11``
     - ``xmux_bank``
     - 4 to 6
     - One ``sky130_sram_2kbyte_1rw1r_32x512_8`` each (``u_sram``). Port 0
       writes and port 1 reads.
   * - ``u_seq0`` .. ``u_seq5``
     - ``xmux_sequencer``
     - 5 to 8
     - Sector reads, read registers and output registers. Sector 0 also
       sends the read-back replies.
   * - ``u_seq0/u_valid`` .. ``u_seq5/u_valid``
     - ``xmux_valid_bits``
     - 5, 6
     - The sector's slot flags of the crossings that have left its count
       table.
   * - ``u_config``
     - ``xmux_config``
     - 3 to 6
     - Configuration words, sector delays, lane enables, top counters and
       the reply queue.
   * - ``u_ro_stage1`` .. ``u_ro_stage3``
     - ``xmux_ro_stage``
     - ``bx_clk``
     - The three 73-bit stages of the readout bus.

Pipeline
~~~~~~~~

Cycle 0 (E) is the last cycle of window n, in which a lane's second beat is
read. A word without contention moves as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - E - 1, E
     - ``grid_rd0`` and ``grid_rd1``: the quads pop the two beats.
   * - E + 1
     - Classification in the quad. On the bypass the word is on
       ``stg<i>_*`` and the head entry takes it at the end of the cycle,
       with its ring index and outside flag.
   * - E + 2
     - Picks. A picked head drops the sector from its mask. The picks, the
       picked words' distances and the copies of every head's word are
       registered at the end of the cycle.
   * - E + 3
     - Allocation: table lookup, bank and slot, or a drop. The bank's
       write enable, address and data are registered at the end of the
       cycle.
   * - E + 4
     - Bank write. The SRAM latches it at the end of the cycle.
   * - E + 5
     - Window n + 2 in its last cycle (delay 0): the sector reads slot 0
       and samples its flags. The SRAM latches the address at the end of
       the cycle.
   * - E + 6
     - The sector reads slot 1. Slot 0's data arrive after the falling
       edge and are loaded into the read register at the end of the cycle.
   * - E + 7
     - Output register loaded with beat 0 (slot 0 of both banks).
   * - E + 8
     - Beat 0 is on ``sec<S>_data``, and the output register is loaded
       with beat 1.

At delay 0 a word therefore reaches its output register 8 cycles (beat 0)
or 9 cycles (beat 1) after cycle E, in any phase of the quads. Window n + 1
is 3 cycles long or 2, so E + 5 is always the last cycle of window n + 2
and E + 6 the first cycle of window n + 3.

Crossing grid
~~~~~~~~~~~~~

Windows are 3 and 2 cycles long in turn, and the first window after reset
is 3 cycles long. ``grid_rd0`` is high in the second to last cycle of every window
and ``grid_rd1`` in the last. Both are registers. The window counter runs
from reset on and is never moved, so alignment changes only ``bx_now``.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Function
   * - ``bx_now``
     - 12
     - Crossing of the current window. It steps at the end of every window,
       from 3563 to 0, and takes the alignment target at the end of the
       window in which alignment completes. Reset value 0.
   * - ``bx_bases``
     - 18
     - The low six bits of ``bx_now`` + 1, + 45 and + 21, for the heads'
       distances. The sums are formed for the target and for the next
       crossing before the selects.
   * - ``ring``
     - 8
     - Ring count. It steps at the end of every window and is never loaded,
       so a jump of ``bx_now`` leaves the queued words in order. Reset
       value 0.
   * - ``lane_mode``
     - 24
     - ``grid_mode`` of the three quads, two bits a lane (00 drain, 01 hold,
       10 run).
   * - ``target``
     - 12
     - ``grid_target``, the crossing that hold mode stops at.

The quads' ``grid_alive``, ``grid_held`` and ``grid_seen`` are registered at
the top level before use, and so is ``grid_seen_bx`` of the lowest present
lane alone, so the state machine sees them one cycle late. This cycle is the margin between the latest lane's word and
the grid.

.. list-table::
   :header-rows: 1

   * - State
     - Lane modes
     - Leaves when
   * - DRAIN
     - all drain
     - After 128 cycles. The present lanes are those with ``grid_alive`` in
       the 128th cycle. With none present, DRAIN starts again, and otherwise SEEK.
   * - SEEK
     - all drain
     - The lowest present lane shows ``grid_seen``: X is its
       ``grid_seen_bx``, the target becomes X + 3 modulo 3564, and the state
       goes to HOLD. After 16 cycles without it, DRAIN.
   * - HOLD
     - present lanes hold, others drain
     - Every present lane shows ``grid_held`` in the last cycle of a window:
       at the end of that cycle ``bx_now`` takes the target and the state
       goes to RUN. After 32 cycles in HOLD, DRAIN.
   * - RUN
     - present lanes run, others drain
     - A resync word.

A resync word sends every state to DRAIN. ``lane_mode`` is registered with
the state, so a lane's first ``grid_rd0`` in run mode comes with its mode.
The SEEK time-out is not required by the interface. It keeps a lane that
stops during alignment from holding the block in SEEK.

Head registers
~~~~~~~~~~~~~~

Each lane has a head entry H and a next entry N, each with the word, the
remaining-sector mask, the configuration flag, the ring index and the
outside flag. The picks see one entry a lane, the presented entry: H, or N in
the cycle after H was spent. H is spent when its mask empties or its
configuration word is picked. The register ``swap`` records this at the end
of the pick cycle, so no pick drives a load select. In the next cycle N, if
valid, is presented and picked from while H is dropped, and at the end of
that cycle N moves to H with its mask cleared by that cycle's picks. A word
therefore waits no cycle behind a head that has finished. The flag is held
twice (``present_next`` for the picks, ``swap`` for the words and the
entry's own selects) to halve the load on each.

A word entering from ``stg<i>_*`` goes to H when H is empty or leaves in
that cycle and N is empty, else to N. ``stg_pop`` is a register. It is high
in a cycle unless both entries will be full at its end, so a word offered
in a cycle can always be taken. The word registers of H and N sit behind a
clock gate each, whose enable is the load signal.

The distance of a word is ``bx_now`` + 1 - c, where c is its effective
crossing (crossing number minus the delay field, modulo 3564). Its six low
bits are formed from six-bit sums of the crossing number's low bits, the
delay field and a registered copy of the low six bits of ``bx_now`` + 1. A
word inside the window whose crossing lies across the orbit's wrap has its
crossing number in the top quarter of the orbit and ``bx_now`` in the bottom
quarter, or the reverse. 3564 is then added or subtracted, which is 44 or 20
modulo 64, and the grid keeps all three copies. The full sum decides only the
outside flag.

When a word is loaded its ring index is set to ``ring`` + 1 - distance.
``ring`` and ``bx_now`` step together, so the index never changes. The
window is distances 0 to 33 (crossings ``bx_now`` + 1 down to ``bx_now`` -
32). A word outside it when loaded, judged for the first cycle in which it
can be picked, is flagged outside and stays so. A word whose crossing leaves
the window while it waits (its index equals ``ring`` - 32 at the end of a
window) becomes outside then.

Picks
~~~~~

A head requests sector S when it is valid, is not a configuration word and
has S in its mask. A requesting head that
is outside the window drops all its sectors at once, each counted late for
its sector. The others are pickable.

Each sector picks up to two pickable heads a cycle. The heads form two
halves, lanes 0 to 5 and 6 to 11, each with its own rotating order. A half
with a pickable head gives its first in order, and a half gives its second
only when the other half has none. Two heads are therefore picked whenever
two are pickable, and each pick is a gate over six heads. The order of a
half is a matrix of which head goes before which, formed from its rotation
register, and restarts after the half's last pick. A picked head drops the
sector from its mask at the end of the cycle, whatever happens to the word
later. Nothing about slots, fullness or lateness is looked up in this cycle.

A sector is crowded when its allocation unit will hold three words in the
next cycle: two waiting words and one pick of this cycle's allocation, or
one waiting word and two. The waiting words and last cycle's pick counts are
registers, so the test is early. A crowded sector picks one head. When both
halves have a pickable head in a crowded cycle they take turns.

Configuration words are picked one a cycle, in their own rotating order
over all twelve heads, by the same kind of matrix.

Registered outputs: the two picks of each sector (``first_q``,
``second_q``, 12 bits each), the configuration pick, and for each sector
the number of outside drops of the cycle.

Crossbar
~~~~~~~~

At the end of every cycle the crossbar copies every presented entry's word,
since a picked head may leave. In the pick cycle it selects each pick's
distance for the next cycle (``next_ring`` + 1 - index) with a flag for a
crossing inside the window in the pick cycle (distances 1 to 34 after a
window's last cycle, 0 to 33 otherwise) and registers it, so the
allocation's table lookup starts from a register. In the allocation cycle the registered picks select the
two picked words of each sector from the copies: one 12:1 AND-OR
multiplexer of 32 bits a pick. The configuration word is the copy that the
registered configuration pick selects.

Allocation
~~~~~~~~~~

Each sector's allocation unit keeps a count table: for each crossing at
distances 0 to 34, the four slot flags low 0, low 1, high 0 and high 1, where
low is bank 2S and high bank 2S + 1 (140 flip-flops). Distance 34 holds a
word picked 32 crossings behind ``bx_now`` in a window's last cycle and
allocated after the window advanced. The table
moves one step older at the end of every window. The crossing that leaves it
is kept in the retiring register for the valid rows.

Late rule. Sector S with delay D reads crossing c on port 1 in the last
cycle of window c + D + 2 (slot 0) and in the next cycle (slot 1). A slot
allocated in cycle a is written in cycle a + 1 and latched at its end. That
write must come at least one cycle before the read of the same address, so
a slot may be allocated only if its read is latched at the end of cycle
a + 2 or later. With the distance d of the word's crossing in cycle a:

.. list-table::
   :header-rows: 1

   * - Distance d
     - Slot 0
     - Slot 1
   * - D + 2 or less
     - allowed
     - allowed
   * - D + 3
     - allowed only in the first cycle of a 3-cycle window
     - allowed except in the last cycle of a window
   * - D + 4 or more
     - never (late)
     - never (late)

D is limited to 33 for these limits, which are registered for the next cycle
(``limit0``, ``limit1``). A word read in window n with delay field d and
picked in E + 2 is allocated in E + 3 at distance d + 2 (window n + 1), or
d + 3 in the first cycle of a 3-cycle window n + 2: both slots are allowed
for every sector of delay d or more. In E + 4 it lies at distance d + 3, in
the first cycle of a 2-cycle window n + 2 or the second of a 3-cycle one,
and slot 1 is allowed. At the rated load of four words per sector and
crossing, with no word waiting, two words of a window are allocated in E + 3
(slot 0 of both banks, written in E + 4) and two in E + 4 (slot 1, written in
E + 5).

Words. In each cycle the unit considers two words, X and Y, and holds a
third, U. Waiting words come first, then last cycle's picks, in order:

.. list-table::
   :header-rows: 1

   * - Waiting words
     - X
     - Y
     - U (waits)
   * - none
     - first pick
     - second pick
     - none
   * - one
     - the waiting word
     - first pick
     - second pick
   * - two
     - the older waiting word
     - the newer waiting word
     - first pick

The selects are one-hot registers of their own, formed with the waiting
words' valid bits. Of X and Y the word of the older crossing (the larger
distance) is A and the other is B. With equal distances A is X.

Slots. A word's open slots are those free in the table and allowed by the
late rule, in the order of filling: low 0, high 0, low 1, high 1. A takes
its first open slot. B of another crossing takes the first open slot of the
other bank, and B of the same crossing takes the first open slot of the
other bank after A's. Where B has an open slot only in A's bank it waits in the
unit's older waiting word and is allocated again in the next cycle. The
banks' words therefore follow from A's slots alone (low takes A when A's
first open slot is low). A word with no open slot is dropped: counted as full
(counter 48 + 2S) when all four slots of its crossing are taken, including
those that A took in the same cycle, and as late (counter 48 + 2S + 1)
otherwise, as is a word that has left the window.

A word that waits is of a newer crossing than the word that took the slot,
so its emission lies at least one window later. Its distance steps with the
window like the table's, and it keeps the inside flag of its pick. A word
that would step past distance 34 loses the flag and is dropped as late.

Waiting words. The unit holds at most three words: its waiting words and
last cycle's picks. A or B is always written or dropped, so at most two words
are left over, and a crowded sector picks one head. The older waiting word
takes B, and the newer U, in every cycle. Their valid bits decide whether
they count.

Table update. The cycle's slots are registered with their distances in the
next cycle (the pending slots) and join the table in that cycle. Lookups
in that cycle add the pending slots of the same distance. The late rule
allocates no slot within two cycles of its read, so the sequencer's reads
of the table need no such correction.

Write registers. Each bank's write enable, address {ring index, slot} and
data are registers of the unit, loaded at the end of the allocation cycle,
with no logic between them and the SRAM's port 0 but the inverter of its
chip select. The ring index is
``ring`` + 1 - distance of the word written. Bank b holds slots 0 and 1 of
ring index i at addresses 2i and 2i + 1.

Drop counts. The outside drops of the picks and the full and late drops of
the allocation are registered and summed a cycle later, into 4-bit counts
for the configuration unit's counters.

Valid rows
~~~~~~~~~~

The slot flags of a crossing that has left the count table no longer
change. Each sector keeps its own four flags of every ring index in its
``xmux_valid_bits`` (``u_valid``, inside the sequencer, so it is placed with
the sequencer beside the sector's banks): 256 rows of 4 flip-flops, 1,024 a
sector. The rows are written once a lap from the retiring register, in the
second cycle after their crossing left the table, when the slots allocated
in the last cycle have joined it. The row is ``retire_row``, a register of
the grid equal to ``ring`` - 34. Rows form groups of four behind one clock
gate (64 gates a sector). The first three rows of a group wait in a 12-bit
buffer and the fourth writes all four. A read of a buffered row takes the
buffer.

The rows are not reset and not cleared on emission. A row is used only if
its crossing was still in the table at the sector's last delay write or
reset: the sector counts the windows since then (up to 255), and the row of
the crossing at distance x counts when that number is at least x - 34. This
test is registered. A crossing is emitted once a lap and its row is written
again, from the table, before its next emission, so the rows give the same
outputs as flags cleared on emission, at one write port and no clear logic.

Sector sequencers
~~~~~~~~~~~~~~~~~

In every window, sector S reads its two banks at {``ring`` - D - 2, 0} in
the last cycle, and at {``ring`` - D - 3, 1} in the first cycle of the next
window (the same crossing, since ``ring`` has stepped). The enable and the
address are registers. The crossing then lies at distance D + 3 and D + 4.
In the same cycles the sequencer samples the addressed slot's two flags:
from the count table for distances up to 34, from the retiring register at
35, and from its valid rows above. From the cycle after a delay write to
the end of that cycle's window its flags count as clear, so that no word of
the cleared queue leaves and no read with the old delay emits a word
queued after the write. A read whose two flags are clear loads nothing. Otherwise the read
register takes both banks' data in the next cycle, and the output register
takes the beat in the cycle after, with an empty half as zero. A beat with
both halves empty is not emitted and ``sec<S>_valid`` stays low. Sector 0
loads the head of the reply queue in every cycle without a beat.

Configuration unit
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - C0 (E + 3 without waiting)
     - The configuration word is registered, with the decoded clears of the
       top counters.
   * - C1
     - Decode and checks. Writes update their registers at the end of C1.
       Every output to the quads (``cfg_map_*``, ``cfg_cnt_*``,
       ``cfg_rd_*``, ``cfg_lane_en``) is a register loaded at the end of
       C1, with no logic after it.
   * - C2
     - A sector delay write clears the sector's count table, its pending
       slots, waiting words and retiring register, drops the words that
       the sector allocates in C2, and restarts its valid-row count. A read
       of a quad presents its address.
   * - C3
     - The quad's ``cfg_rdata`` is valid, and the reply enters the queue at
       the end of the cycle.

.. list-table::
   :header-rows: 1

   * - Word
     - Action
   * - write, geometry entry
     - ``cfg_map_wr`` of quad lane / 4, address {lane[1:0], partition},
       data bits 7:0.
   * - write, sector delay
     - Bits 7:0, 241 to 255 stored as 240. The sector's queue is cleared in
       C2, counter 60 counts one if the stored value changed, and the new
       delay applies from the window after the one in which C1 lies. The
       picks go on, and from C2 the allocation judges every word by the new
       delay. The sequencer's reads are blocked from C2 to the end of the
       window in which C2 lies.
   * - write, lane enables
     - Address 0 only, bits 11:0. Reset value all ones: reset clears the
       register like every other, and the first cycle after reset sets it
       to all ones, long before the alignment lets a word be classified.
   * - write, counter
     - Addresses 0 to 47 clear a quad counter (``cfg_cnt_clr``), 48 to 62 a
       top counter. A clear and an increment in the same cycle leave zero.
   * - read
     - One reply through the queue. Top counters, delays and enables are
       read in C1, and geometry entries and lane counters from the quad in C3. A
       counter address of 63 or more replies zero and counts an error.
   * - resync
     - The grid returns to DRAIN.
   * - errors
     - Operation 11, targets 4 to 7, a lane above 11, a sector above 5, a
       lane-enable address other than 0 and a counter address above 62
       count on counter 62. The word is otherwise ignored.

The reply queue has four entries. A read is accepted in C1 when the entries
filled plus the reads in C2 and C3 are fewer than four. Otherwise it is
dropped and counted on counter 61. Replies leave in the order of their
reads. The top counters are 16 bits and stop at 65535. The drop counts reach
them one cycle after the drop, and the configuration events (60 to 62) one
cycle after C1.

Resets, scan and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` resets every control register of the top level: the grid, the
entries' valid bits, ``swap`` and ``stg_pop``, the picks and rotations, the
count tables, pending slots, limits and waiting-word valid bits and selects,
the write enables, the sequencers' enables and ``sec<S>_valid``, the
configuration registers, counters and queue pointers. Words, copies, write
addresses and data, read and output data, the valid rows and the
pass-through have no reset. The valid rows are qualified by the windows
counted since reset. Every flip-flop is a positive-edge D flip-flop, with or
without an asynchronous active-low reset. The clock gates are
``xmux_clock_gate`` instances with ``scan_en`` on their test input: 384 valid
row groups (64 a sector) and 24 head entries. The grid's outputs to the
quads (``grid_rd0``, ``grid_rd1``, ``grid_mode``, ``grid_target``) are
registers with no logic after them.

Sizes and cost
~~~~~~~~~~~~~~

Cell counts are from trial synthesis of each unit alone for area (no clock,
slow-corner library), with the quads as black boxes, on the RTL of commit
c46124f. The flip-flops are exact.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
   * - picks
     - 269
     - 1,960
   * - allocation units (6)
     - 2,124
     - 11,980
   * - head registers (12)
     - 1,200
     - 5,000
   * - crossbar
     - 468
     - 4,720
   * - sequencers with their valid rows (6)
     - 7,194
     - 15,960
   * - of which: valid rows (6 x 256 rows of 4 flags)
     - 6,216
     - 12,220
   * - configuration
     - 611
     - 2,400
   * - grid
     - 158
     - 570
   * - whole top level
     - 12,225
     - 46,140

Built for the 9.98 ns clock with the functional constraints at the slow
corner (``synthesize -effort medium``, registers kept, same RTL), the top
level comes to 47,900 cells with a worst slack of -2.28 ns before sizing and
buffering, and 1,196 endpoints lie below the aim of +1.0 ns. The groups
below the aim are the allocation's pending slots, write enables, registered
selects and drop registers (-2.3 ns to -1.7 ns, from the selects through
the table lookup, the age order and the slot choice of B), the picked
distances in the crossbar (-1.8 ns, from ``present_next`` through the picks
and the 12:1 distance multiplexer), the rotation registers (-1.8 ns), the
heads' ``swap`` and masks (-1.7 ns and -1.4 ns, through the picks and the
mask clearing), the bank write data and addresses (-1.5 ns, from the lookup
through A's first open slot to the word select), the grid's state counter
(-1.0 ns) and the sequencers' sampled flags (-0.8 ns). From one run to the
next of small RTL changes the worst slack has moved between -1.8 ns and
-2.3 ns.

The plan's estimate for the top level was about 35,000 cells. Most of the
difference lies in the valid rows (12,220 cells, of which 6,144 are the row
flip-flops) and in the twelve 12:1 word multiplexers of the crossbar.
