Pickerel-XMUX interface
=======================

Pickerel-XMUX takes the words of twelve link-board lanes, drops duplicates
from overlapping link boards, and queues each word for up to six trigger
sectors. Each sector emits the words of one bunch crossing at its own
configured delay. This document gives what is seen at the ports of the block
and of its lane-quad partition, the word formats, the configuration registers
and the ordering rules. It is complete enough to write a reference model and
a testbench from. The internal pipeline and the floorplan are described in
the design specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``core_clk``
     - 100.2 MHz (9.98 ns)
     - All logic after the read side of the lane FIFOs.
   * - ``fwd_clk0`` .. ``fwd_clk2``
     - 80.16 MHz (12.475 ns)
     - Lane capture for quad 0 (lanes 0 to 3), quad 1 (4 to 7) and quad 2
       (8 to 11). The phases are unknown to each other and to ``core_clk``.
   * - ``bx_clk``
     - 40.08 MHz (24.95 ns)
     - The readout pass-through bus only.

The core clock runs at exactly 2.5 times the bunch-crossing rate, and each
forwarded clock at exactly twice it. All three come from one bunch clock, so
the long-term rates agree and only the phases are unknown.

``rst_n`` is asynchronous and active low. It resets the core domain and the
three forwarded-clock domains. Each domain has its own two-flop reset
synchronizer, so the reset is asserted at once and released on the domain's
own clock two edges after ``rst_n`` rises. The pass-through bus has no reset.

The minimum length of a low pulse on ``rst_n`` is 100 ns. This covers eight
periods of the slowest reset clock (12.475 ns) and therefore both
synchronizer stages, the lane FIFO pointers and their synchronizers, which
must all be cleared together. A domain whose clock is stopped stays in reset
until its clock has run two edges after ``rst_n`` rises.

The read side of each quad's four lane FIFOs is held in reset while the
quad's forwarded-clock domain is in reset, through a two-flop synchronizer
into ``core_clk``. A forwarded-clock domain can therefore never run with
stale read pointers. No port takes a word while the logic behind it is in
reset: lane beats are ignored, and every ``sec<S>_valid`` is low.

After reset the block aligns the lanes (see `Alignment`_) and then runs.
While ``test_mode`` is 1 the reset synchronizers are bypassed and ``rst_n``
acts directly, so that the tester controls reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lane<L>_data``, L = 0..11
     - in
     - 16
     - ``fwd_clk<L/4>``
     - One beat of a lane word.
   * - ``lane<L>_frame``
     - in
     - 1
     - ``fwd_clk<L/4>``
     - 1 on the first beat of each word.
   * - ``sec<S>_data``, S = 0..5
     - out
     - 64
     - ``core_clk``
     - One output beat: slot A in bits 31:0, slot B in bits 63:32.
   * - ``sec<S>_valid``
     - out
     - 1
     - ``core_clk``
     - 1 when ``sec<S>_data`` holds a beat.
   * - ``ro_in_data``, ``ro_in_valid``
     - in
     - 72, 1
     - ``bx_clk``
     - The chip's readout bus.
   * - ``ro_out_data``, ``ro_out_valid``
     - out
     - 72, 1
     - ``bx_clk``
     - The readout bus, three ``bx_clk`` cycles later.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 for scan test: reset synchronizers bypassed.
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - 1 to shift the scan chains.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - all clocks at 25 MHz
     - The eight scan chains.

Lane timing at the pins: data and frame are valid from 3.0 ns before to
3.0 ns after each rising edge of the quad's forwarded clock, lane-to-lane skew
included. Sector outputs change after the rising edge of ``core_clk`` and are
to be captured 4.5 ns before the next one. The readout bus arrives 11 ns after
a rising edge of ``bx_clk`` and must leave 10 ns before one.

Lane words
----------

Each lane delivers one 32-bit word in every bunch crossing, as two beats on
consecutive ``fwd_clk`` edges. The beat with ``frame`` = 1 is bits 31:16 of
the word, and the next beat is bits 15:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Data word (type 001)
   * - 31:29
     - Type: 000 idle, 001 data, 111 configuration, 110 read-back reply
       (output only). Other types are counted as lane errors and dropped.
   * - 28:17
     - Crossing number, 0 to 3563, as sent by the link board.
   * - 16:14
     - Delay d, 0 to 7. The word belongs to effective crossing
       (crossing number - d) modulo 3564.
   * - 13:12
     - Link-board number.
   * - 11:8
     - Partition number, 0 to 15.
   * - 7:0
     - Strip bits.

An idle word carries the crossing number in bits 28:17 like a data word. Its
other bits are ignored. Idle words are dropped and not counted.

Alignment
---------

All lanes are read in step with the core's crossing counter ``bx_now``, one
word per lane per crossing. After reset and after a resync command the block
aligns the lanes as follows.

1. Every lane FIFO is drained for 128 core cycles. A lane FIFO read faster
   than it is written (one beat a core cycle against 0.8) is then empty,
   even if it was full at the start. A lane is *present* if it delivered a
   frame beat in the last 8 core cycles of that time.
2. The crossing number X of the next frame beat of the lowest-numbered
   present lane is taken. Every present lane then discards beats until the
   frame beat of crossing X + 3 is at its head. X + 3 lies far enough ahead
   that no lane within the deskew range (below), whatever its quad's phase,
   has passed that beat before it is told to stop.
3. When every present lane holds a whole word of crossing X + 3, and the
   current crossing window has ended, ``bx_now`` is set to X + 3 and the
   lanes are read on the grid from then on. If this does not happen within
   32 core cycles of step 2, alignment starts again at step 1. The cycle in
   which the grid reads the second beat of the latest present lane's word
   of X + 3 begins 6.25 to 9.25 core cycles after the rising edge of the
   quad's forwarded clock on which that beat is at the pins: 2.25 to 3.25
   cycles through the lane FIFO and its two-flop synchronizer, 2 cycles for
   the check that the whole word is held, and 2 to 4 cycles to the end of
   the current window and the read in the next. Every later emission can
   therefore move by one crossing against the pins at each alignment.
4. Lanes that are not present are drained and ignored until the next
   alignment.

While alignment runs, queued words are still emitted (see
`Queues and sector output`_), and no new word enters. No word read from a
lane is classified or executed. Steps 2 and 3 take crossing numbers from
frame beats, so the lanes must carry data or idle words then. A
configuration word there can make the alignment start again. Words of the
crossings skipped during alignment are lost.

Each crossing window is 3 or 2 core cycles, alternating, so that windows
average exactly 2.5 cycles. A lane's two beats are read in the last two
cycles of each window. A lane whose first beat in a window lacks its frame
marker, whose second beat carries one, or whose FIFO is empty at a read,
counts a lane error and delivers no word in that window. A first beat without
its frame marker is discarded, so the lane slips by one beat. A second beat
with a frame marker stays in the FIFO as the next window's first beat. A lane
that lost or gained one beat is therefore back on the word boundary in the
next window.

Each lane FIFO holds 16 beats. Alignment reads every lane's word of one
crossing in the same window, so a lane whose words arrive earlier than those
of the latest present lane keeps that difference as a backlog in its FIFO.
The deskew range is measured at the pins, from the frame beat of a crossing
on the earliest present lane to the frame beat of the same crossing on
another present lane:

* every present lane may be up to 5 beats behind the earliest present lane
  (62.4 ns at 80.16 MHz, two and a half crossings);
* the lowest-numbered present lane may be up to 3 beats behind the earliest
  present lane (37.4 ns, one and a half crossings), because its crossing
  gives X in step 2.

Within the range no word is lost and no lane error is counted, in any phase
of the quads.

A lane that is more than 5 beats behind the earliest present lane can make
the FIFOs of the lanes ahead of it overflow. A lane FIFO takes each beat
that finds an entry free when it arrives. A beat that finds the FIFO full
is dropped, and so is every beat without a frame marker after a dropped
beat, up to the next first beat that the FIFO takes, so no beat is joined
to the beats of another word. A word lost at the FIFO counts one lane
error:

* A word whose first beat is dropped is dropped whole, and the lane counts
  the error when the second beat is dropped. The lane is then read one
  crossing early for each word lost so, until the next alignment. Its
  later words whose effective crossing is more than one crossing ahead of
  ``bx_now`` are dropped as outside the window and counted late for their
  sectors (see `Queues and sector output`_); its lane error counter does
  not count them.
* A word whose second beat is dropped leaves its first beat in the FIFO,
  followed by a first beat or by nothing. The grid reads that first beat
  in a window of its own, finds a second beat with a frame marker or an
  empty FIFO after it, and counts the error. The lane stays on its word
  boundary.

A dropped beat that belongs to no whole word (a first beat followed by
another first beat, or an extra beat) counts nothing, since it leaves no
framing fault at a read. Overflow recurs every few crossings while the
alignment holds the lanes ahead, and after it for as long as a lane's
backlog fills its FIFO, since a word whose second beat is dropped leaves
the backlog as it was. The words of the latest lane are not lost. Every
word that is emitted is a word that was sent, emitted once, with its own
data, in its own crossing and to the sectors of its geometry entry. No
word is emitted with data of another word.

When the lowest-numbered present lane is more than 3 beats behind another
present lane, the lane ahead can have passed the frame beat of crossing
X + 3 before it is told to stop. The alignment then times out, starts
again, and does not complete while the skew lasts. No word enters
meanwhile.

The block does not align again by itself in either case. The chip, or the
system, brings the link boards within the deskew range and then sends a
resync command or resets the block.

Classification
--------------

Each word read from a lane is handled as follows.

1. An idle word is dropped.
2. A configuration word (type 111) is passed on to the configuration unit,
   from every present lane whether enabled or not.
3. A data word of a disabled lane is dropped and counted as filtered.
4. The geometry entry (lane, partition) gives a 6-bit sector mask and two
   overlap bits. A data word whose mask is zero is dropped and counted as
   filtered.
5. The duplicate check (below) may drop the word, counted as a duplicate.
6. The word is queued for the sectors of its mask.

Other types are dropped and counted as lane errors.

Duplicate check
---------------

Overlapping link boards can send the same partition on two neighbouring
lanes. A lane's *candidates* are its data words of an enabled lane, whatever
their mask, and whether or not they are dropped as duplicates. Each lane remembers its candidates of the last 9 windows, as
effective crossing, partition number and strip bits.

A word of lane L is a duplicate if its geometry entry has the lower overlap
bit set and its effective crossing, partition and strips equal those of a
candidate of lane L-1 in the last 9 windows or in the same window, or if its
entry has the upper overlap bit set and they equal those of a candidate of
lane L+1 in the last 9 windows. A tie in one window therefore keeps the lower
lane. The overlap bits of lane 0 (lower) and lane 11 (upper) have no effect.
The configuration gives both lanes of an overlapped partition the same mask,
so the copy that is kept goes to the same sectors.

Queues and sector output
------------------------

Each sector S owns two SRAM banks, 2S (slot A) and 2S+1 (slot B). Each bank
holds two words of every crossing in a ring of 256 crossings. A sector
therefore emits at most four words per crossing, as two output beats:

* beat 0: bank 2S slot 0 in bits 31:0, bank 2S+1 slot 0 in bits 63:32;
* beat 1: bank 2S slot 1 in bits 31:0, bank 2S+1 slot 1 in bits 63:32.

An empty half carries zero (an idle word). A beat with both halves empty is
not emitted (``sec<S>_valid`` stays low). A crossing can leave beat 1
without beat 0. The order of the words of one crossing within a sector's
beats is free. A receiver must take the words of one (sector, crossing) as
a set.

Sector S emits effective crossing c in the window in which ``bx_now`` is
c + delay(S). An alignment can set ``bx_now`` one above or below the value
that its count would have reached, also with steady lanes. A word queued
before it keeps its time: where ``bx_now`` was set j crossings above the
count, the word leaves in the window in which ``bx_now`` is
c + delay(S) + j. A word read in window n at minimum delay reaches the
output register 8 core cycles (beat 0) or 9 core cycles (beat 1) after the
cycle in which its second beat was read from the lane FIFO, which is the
last cycle of window n.

A word is queued for a sector of its mask unless one of these holds, in which
case that sector is cleared from the word's mask and a drop is counted for
the sector:

* the sector already has four words for the word's crossing (full);
* the sector has already emitted the crossing, or is emitting it (late);
* the crossing is more than 32 crossings behind ``bx_now`` or more than one
  ahead of it (outside the window). ``bx_now`` here is its value in the
  cycle in which the word is arbitrated, two cycles after the word's read at
  the earliest.

A word read in window n with delay field d is never late for a sector whose
delay is at least d, provided it does not wait in a staging FIFO.

A slot is never written in or after the cycle in which the sector reads it
for output. A word that could only be written then is counted late. Each word
therefore leaves in the beats of its own crossing or is counted late, and
never appears with a later crossing of the ring. For a word that does not
wait, read in window n with effective crossing c, the edge lies between two
windows: the word is in time if c + delay(S) is at least n, and late if it
is less. For a word that waits in a staging FIFO, the cycle of its
arbitration decides, and on which side of the edge it falls is free.

Throughput: each bank takes one word a core cycle. All twelve lanes at full
rate, with each word for up to three sectors and up to four words per sector
per crossing, pass without loss. Of a burst above that, a lane holds
``STAGE_DEPTH`` words (8) in its staging FIFO and up to two more in the head
registers after it. A word that finds its staging FIFO full is dropped and
counted as a staging overflow.

Arbitration order: when several lanes' head words compete for one bank in one
cycle, the outcome (which word is queued first) is free, and so are the slot
and the beat that each word takes. When more than four words of one crossing
reach a sector in one window, which four are queued is free. Exactly four are
queued, and each of the others is counted full. No word within the rated load
is dropped because of the order.

Configuration
-------------

A configuration word is one lane word of type 111. It can arrive on any
present lane. Configuration words of one lane are executed in their order on
that lane. Between lanes the order is round robin, with turns of up to two
words, and is otherwise free.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - 111
   * - 28:27
     - Operation: 00 write, 01 read, 10 resync, 11 reserved.
   * - 26:24
     - Target: 000 geometry entry, 001 sector delay, 010 lane enables,
       011 counter, 100 sector enables (see `Sector enables`_). Others are
       reserved.
   * - 23:16
     - Address.
   * - 15:0
     - Data (write).

.. list-table::
   :header-rows: 1

   * - Target
     - Address
     - Data
     - Reset value
   * - Geometry entry
     - bits 7:4 lane (0 to 11), bits 3:0 partition
     - bits 7:0: upper overlap (7), lower overlap (6), sector mask (5:0)
     - 0
   * - Sector delay
     - sector, 0 to 5
     - bits 7:0: delay in crossings, 0 to 240. A larger value is stored as 240.
     - 0
   * - Lane enables
     - 0
     - bits 11:0, one bit a lane
     - all 1
   * - Counter
     - see below
     - a write clears the counter; a read returns it
     - 0

Configuration words wait in their lane's staging FIFO behind the data words
queued there, and are executed one a core cycle. Without a backlog in its
lane, a configuration word is executed within 4 core cycles of the window in
which it was read.

A write to a geometry entry or to the lane enables takes effect for words
classified 16 or more core cycles after its execution. A data word read in
the same window as the configuration word, or in an earlier window, is
classified before the execution and sees the old value. A word classified
in between sees either the old or the new value, and the order is free. It
sees the whole of one value: its sectors are those of the old entry or
those of the new one, never a mix. A read of the same entry in that time may
also return either value.

A write to a sector delay clears every word queued for that sector, even if
the value is unchanged, and adds one to the delay-change counter if the
stored value changed. The new delay applies from the window after the one
in which the write is executed. Resync starts alignment again.

An operation of 11, a reserved target, a lane above 11, a sector above 5 or a
lane-enables address other than 0 is ignored, with no write and no reply,
and counted as a configuration error. Resync ignores the target, address and
data fields.

Read-back
---------

A read produces one reply word, which leaves on sector output 0 in the next
free beat: a cycle in which sector 0 emits no data beat. The reply is in
bits 31:0, bits 63:32 are zero, and ``sec0_valid`` is 1.

A data beat always has the cycle. A reply never delays or displaces a data
beat. It leaves in the first cycle without a data beat after it reaches the
head of the queue. While sector 0 emits both beats of every crossing, one
cycle in five is free, so replies still leave.

.. list-table::
   :header-rows: 1

   * - Bits
     - Reply word (type 110)
   * - 31:29
     - 110
   * - 28:27
     - 01
   * - 26:24
     - The request's target.
   * - 23:16
     - The request's address.
   * - 15:0
     - The value, zero-extended.

Replies leave in the order of their requests. A reply enters the queue at
the end of cycle E + 2, where E is the read's execution. It shows on
``sec0_data`` in the first free cycle from E + 4 on, and counts as waiting
until the cycle before. Up to four replies wait in a queue. A read that
finds four replies waiting or being formed is dropped and counted.

Counters
--------

Every counter is 16 bits wide and stops at 65535.

A clear and an event of the same counter in one cycle leave the counter at
zero: the event is lost. Because the cycle of execution is fixed only to
within 4 core cycles, whether an event in the cycles around a clear is
counted before it (and lost) or after it is free. Likewise a read returns
the value in the cycle of its execution, and whether events in the cycles
around it are included is free.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
   * - 4L + 0, L = 0..11
     - Lane L errors: missing frame marker, second beat with a frame marker,
       empty FIFO at a grid read, beat dropped at a full lane FIFO, reserved
       word type.
   * - 4L + 1
     - Lane L filtered: data words of a disabled lane or with a zero mask.
   * - 4L + 2
     - Lane L duplicates.
   * - 4L + 3
     - Lane L staging overflows.
   * - 48 + 2S, S = 0..5
     - Sector S full: words that found the sector's four slots taken.
   * - 48 + 2S + 1
     - Sector S late: words late or outside the window for the sector.
   * - 60
     - Delay changes that cleared a sector's queue.
   * - 61
     - Reads dropped because the reply queue was full.
   * - 62
     - Configuration errors.

Other addresses read as zero and count as configuration errors.

Readout pass-through
--------------------

``ro_in_data`` and ``ro_in_valid`` pass to ``ro_out_data`` and
``ro_out_valid`` through three register stages on ``bx_clk``, unchanged, with
no reset. Output cycle k carries input cycle k - 3.

Scan
----

With ``test_mode`` = 1 and ``scan_en`` = 1 every flip-flop shifts. The eight
chains run from ``scan_in[k]`` to ``scan_out[k]``. The chains are balanced
within 1%. Every clock pin is driven at 25 MHz in phase during shift.

Sector enables
--------------

The sector enables are one configuration register, target 100. A sector
whose receiver is absent or out of service is switched off by it alone,
without a rewrite of the geometry entries.

Register
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Address
     - Data
     - Reset value
   * - 100, sector enables
     - 0
     - bits 5:0, one bit a sector (bit S for sector S); bits 15:6 are
       ignored
     - all 1 (6'b111111)

1. The reset value enables every sector, so that after reset every sector
   is served as its geometry entries and delay say. ``rst_n`` sets every
   bit to 1, also while sectors are disabled and in the cycle of a write.
2. A read of target 100 at address 0 returns the enables in bits 5:0 of the
   reply's value, zero-extended, with target 100 and address 0 in the
   reply. It returns the value in the cycle of its execution, as every read
   does.
3. Target 100 with an address other than 0 is a configuration error, as for
   the lane enables: no write, no reply, and counter 62 adds one. Targets 101
   to 111 stay reserved: a word with one of them is a configuration error.
4. Configuration words with target 100 are executed in their order with the
   other configuration words, one a core cycle, within 4 core cycles of the
   window in which they were read (section Configuration).

In the rest of this section, E is the core cycle in which the write is
executed. The new value holds from cycle E + 1.

A disabled sector
~~~~~~~~~~~~~~~~~

While bit S is 0:

1. No word is queued for sector S.
2. No full, late or outside drop is counted for sector S: counters 48 + 2S
   and 48 + 2S + 1 do not change, except by a clear.
3. Sector S emits no data beat: ``sec<S>_valid`` is low, except for
   read-back replies on sector output 0.
4. A word is still classified, checked for duplicates and counted in its
   lane's counters as before. A word whose mask holds enabled and disabled
   sectors is queued for the enabled ones only. A word whose mask holds only
   disabled sectors is dropped without a count: the lane counters do not
   count it as filtered. It still passes its lane's staging FIFO and is
   picked.
5. Read-back replies still leave on sector output 0 while sector 0 is
   disabled, in the next free beat. Once sector 0's last data beat has
   left, every cycle is free.
6. A write to the sector delay of a disabled sector stores the delay
   (clamped to 240), adds one to the delay-change counter (60) if the stored
   value changes, and clears nothing that is not already empty. The sector
   stays disabled. The new delay applies when the sector is enabled again.

Disable: bit S from 1 to 0
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that takes bit S from 1 to 0 clears sector S exactly as a delay
write to sector S does, without touching the stored delay:

1. Every word queued for sector S up to cycle E is cleared, and the
   sequencer's read of sector S is blocked. The clear and the block are
   asserted in the same cycle, E + 1, as for a delay write, and the block
   ends, as for a delay write, with the last cycle of the window in which
   cycle E + 1 lies. The
   clear is held while the bit stays 0. The delay-change counter does not
   count a disable.
2. A beat of sector S whose slot is read by the sequencer in cycle E or
   earlier leaves as usual; it is in the output register in cycle E + 3 at
   the latest.
   No beat whose slot would be read in cycle E + 1 or later leaves. From
   cycle E + 4 on, sector S emits no data beat.
3. A crossing whose beats straddle the write (beat 0 read in the last cycle
   of a window, in cycle E, and beat 1 in the first cycle of the next
   window, cycle E + 1) leaves with beat 0 only. Its beat 1 never leaves,
   and a beat that leaves carries every word of its slot: the write never
   splits a beat.
4. A word for sector S that the arbiter takes in cycle E or later is neither
   queued nor counted. A word taken in cycle E - 1 or earlier is handled as
   for an enabled sector: it is queued and then cleared by step 1, or
   counted full, late or outside. A word taken in cycle E - 1 that waits a
   cycle for a bank may go either way: not counted, or counted.

Enable: bit S from 0 to 1
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Sector S starts with an empty queue: no word queued before the disable
   is ever emitted.
2. A word for sector S that the arbiter takes in cycle E or later is queued
   or counted as for any enabled sector. A word taken in cycle E - 1 or
   earlier is dropped without a count, and one taken in cycle E - 1 that
   waits a cycle for a bank may go either way.
3. The first crossing that sector S emits after the enable holds only words
   queued from cycle E + 1 on, at the sector's stored delay.

Bits that do not go from 1 to 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that leaves bit S at 1 does not disturb sector S: nothing is cleared
or blocked, and no word or count differs from a run without the write. A
write that leaves bit S at 0 keeps the sector disabled and changes nothing.

Around the write, as seen at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle E is fixed only to within 4 core cycles of the window n in which the
configuration word was read, and one cycle later for each configuration
word of another lane that was read in the same window and is executed
before it (configuration words are executed one a core cycle). A data word
is taken by the arbiter two or more cycles after its read. At the ports, therefore, for a write read in
window n without a backlog in any lane:

1. Data words read in window n - 2 or earlier are handled by the old value,
   and words read in window n + 4 or later by the new value. A word read in
   windows n - 1 to n + 3 may go either way, for its queueing and for its
   count. A word that waits in a staging FIFO is decided by the cycle in
   which the arbiter takes it.
2. After a disable, sector S emits every crossing whose emission window is
   n - 2 or earlier in full. A crossing whose emission window is n - 1 to
   n + 3 leaves in full, with beat 0 only, or not at all. No later crossing
   is emitted.
3. After an enable, no crossing that sector S emits holds a word read in
   window n - 2 or earlier.
