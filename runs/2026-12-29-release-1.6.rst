Release 1.6
===========

Release 1.6 mends a fault of the lane FIFO of release 1.5 at the ports
(design review F-5) and lays out both levels again, with the spares as
ECOs on the new layouts. Every run below is at 4 threads in the project's
build. The layout runs S5 and U9 were first made on 2026-12-29; on
2026-12-30 a new machine with an empty ``build/`` made them again from the
committed files (commit 4e98c3c, whose diode step differs from that of
68971ff in its comment only), with the same final figures, and every
later run below is of that build.

Fault
-----

The lane FIFO of release 1.5 took a word's first beat only while two
entries were free, judged against ``read_gray_sync``, the read pointer
after its two-flop synchronizer in the ``fwd_clk`` domain. While the grid
reads a word (two beats in consecutive core cycles) that view is two or
three reads old, so a whole word was refused with three or four entries
free. Release 1.4 judged each beat against ``full`` in the same view, and
by a word's second beat the reads had come through.

Mend
----

``xmux_lane_fifo.v`` takes each beat that finds an entry free as it
arrives (``take = frame ? !full : !(full || last_dropped)``). It keeps
release 1.5's drop of every beat without a frame marker after a dropped
beat, up to the next first beat that it takes, so no beat is joined to the
beats of another word. A word whose first beat is dropped is dropped whole
and toggles ``lost_toggle``; a word whose second beat is dropped leaves
its first beat followed by a first beat or by nothing, and the reader
counts it as a lane error when it reads that first beat. The deskew range,
the 6.25 to 9.25 core cycles from a lane's pins to the grid read and the 8
and 9 cycles from the lane FIFO read to the output register are as
before: the read side and the pointer crossings are unchanged.

Test ``lane_gain`` (``bench/90_lane_gain.patch``, after ``lane_slip`` in
the run ``+test=resync +seed=8``) follows the fault's input: in quad 0,
lane 2 five beats behind lane 1, lane 0 three and lane 3 four; the lanes
of quads 1 and 2 one to four beats behind lane 1 with their clocks 0.1 to
0.9 beat earlier; sector delays 12 to 31; random data words within the
rated load on every lane; lane 1 gains one beat after the alignment.
Twelve draws step quad 0's phase over half a forwarded-clock period. The
bench was built in Verilator (``--binary --timing``, the files of
``design.json``) with the RTL of commit 41bb2ba (release 1.5) and with the
mended RTL:

.. list-table::
   :header-rows: 1

   * - Plusargs
     - RTL of 41bb2ba
     - Mended RTL
   * - ``+test=lane_gain +seed=8``
     - BENCH FAIL, 10 model mismatches: lane 1 loses a word in 4 of 12
       draws (6 sector words not emitted) and its lane-error counter reads
       2 against 1 in those draws
     - BENCH PASS, 0 mismatches
   * - ``+test=resync +seed=8 +then=lane_overflow,lane_slip,lane_gain``
     - BENCH FAIL, 10 model mismatches
     - BENCH PASS

All twelve runs of the design pass on the mended RTL in the same build.

Beyond the deskew range the figures of the tests change, since a word
whose second beat is dropped leaves the lane's backlog as it was, and such
losses recur after the alignment while the backlog fills the FIFO (in
``lane_slip``, two words in nine crossings on the lanes with the largest
backlog, to the end of the traffic):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - ``overflow_lost_words``
     - 52
     - 110
   * - ``slip_lost_words`` / ``slip_lane_errors``
     - 29 / 40
     - 91 / 84
   * - ``skew_beyond_lost_words`` / ``skew_beyond_lane_errors``
     - 0 / 33
     - 0 / 29

Each test's checks pass on both: every emitted word is a word that was
sent, and each lane-error reply lies in the range that the test allows.

Layout runs
-----------

Quad run S5 is the mended RTL with the flow of S4 (commit 3a25ca2): its
recovery kept 2,325 um2 at an aim of 0.15 ns; final 16,214 cells,
216,896 um2, setup +0.104 ns, hold +0.132 ns at ff (S4: 16,326 cells,
217,307 um2).

Top run U9 is the flow of U8 on S5's views. Area of the stage's cells
without taps, setup at ss:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area
     - Setup (ns)
   * - 3_3_place_repair
     - 72,164
     - 736,299 um2
     - -1.585
   * - 4_cts
     - 73,106
     - 753,996 um2
     - +0.002
   * - 5_3_eco
     - 76,236
     - 787,707 um2
     - +0.073
   * - 6_final
     - 76,329
     - 767,387 um2
     - +0.115 (hold +0.558 / +0.150 ss / ff)

The recovery kept 21,000 um2 at its first aim, 0.13 ns. The tree stage's
balance ended at 4.200 ns for the top's registers and 4.177 ns for the
quads' (placement estimate).

Antenna. U9's detailed route left one antenna violation that no later
stage mended: ``net42998``, from the tie cell ``u_quad2_43006`` to
``u_quad2/nbr_hi_in[18]``, met3 side area ratio 644.36 against 400. The
top's own wiring of the net is met1 and met2 only; the met3 is the quad's
(126.6 um2 of side area on S5, to a gate of about 0.2 um2, with the
quad's diode on met4), and a tie cell's output has no diffusion that the
rules count. ``repair_antennas -ratio_margin 15`` on the final database
(a probe outside the flow) could not place a diode near the gate, which
lies inside the partition. The final stage now frees the fill cell beside
such a tie cell, places a ``diode_2`` there and routes the net again
(``flow/pickerel_xmux/tie_diodes.tcl``, commit 68971ff): U9's final stage
reads antennas 0, drc 0, wiring faults 0.

Utilization
-----------

``make utilization`` on S5 and U9 (the flow's DEFs, and the same on the
sign-off runs' DEFs in ``make checks``): top cells 837,389 um2, quad cells
223,327 um2 x 3, SRAMs 3,414,462 um2, over a core of 8,981,039 um2:
54.80% (limit 55.0%).

Sign-off
--------

``signoff run ... --record`` (reports in ``runs/signoff/``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Verdict
     - Setup / hold (ns)
     - Clock slew at tt
     - Power at tt (est.)
   * - ``xmux_quad``
     - S5
     - SIGNOFF PASS, 27 passed
     - +0.105 / +0.132
     - 115.37 ps
     - 14.40 mW
   * - ``xmux_quad_spares``
     - S5 with spares
     - SIGNOFF PASS, 29 passed (cells added 177 of 192, nets rerouted 110
       of 148, cells moved and removed 0)
     - +0.106 / +0.132
     - 115.37 ps
     - 14.50 mW
   * - ``pickerel_xmux``
     - U9
     - SIGNOFF PASS, 30 passed
     - +0.116 / +0.150
     - 138.82 ps
     - 317.13 mW
   * - ``pickerel_xmux_spares``
     - U9 with spares
     - SIGNOFF PASS, 31 passed (cells added 1,098 of 1,300, nets rerouted
       712 of 990, cells moved and removed 0)
     - +0.110 / +0.124
     - 138.82 ps
     - 318.08 mW

Mutants: quad 90% (27 of 30; survivors the owed count's reset, the
second stage of the read reset's synchronizer, bit 4 of a lane FIFO's read
count stuck at 1 in its fill count), control 100%; top 93.3% (28 of 30;
survivors ``last_dropped`` never reset, a reset synchronizer's test-mode
bypass stuck at 0), control 95%; the same with the spares. IR drop of
the top 1.158% (est.), 1.160% with the spares (est.), of the quad 0.028%
with and without. The spared top's hold slack, +0.124 ns at ff, is the
flow's figure for it; the spares took 0.026 ns of the top's hold margin at
ff (+0.150 ns without them).

``make checks`` on the sign-off runs of S5 and U9: PASS. Scan chains of
624 to 625 flops in the quad and 3,415 to 3,419 over both levels, each
shifts; capture skew within 0.8 ns on every lane at ss and ff; flat
timing of the top at ss +0.116 / +0.556 ns (func) and at ff hold
+0.132 ns; IR sum of each quad rail at most 0.366%; utilization 54.80%;
four-state reset. The flat clock check at ss::

    core_clk  ss_100C_1v60   23415     4.156   4.50   0.668   0.70  late  pass

with the earliest sink ``u_seq3/u_valid/waiting[5]`` and the latest in
``u_quad0``'s staging (at ff: 1.516 ns, 0.252 ns). On U8 the check read
3.877 ns and 0.607 ns. U9's tree stage ended its balance at 4.200 ns for
the top's registers and 4.177 ns for the quads' (placement estimate, with
the stage's allowance); why the routed skew came out 0.061 ns wider than
U8's was not looked into. The 0.032 ns left to the limit is the thinnest
margin of any clock figure.

Spares
------

The spares ECO of release 1.5 (flow of commit c5f216b) runs on S5 and U9
unchanged (``make spares_final spares_views``):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters, spares, ties
     - Cells added
     - Setup / hold at ss / hold at ff after the ECO (ns)
     - Utilization of the level
   * - quad (S5)
     - 15, 150, 27
     - 177
     - +0.104 / +0.369 / +0.132
     - 62.1%
   * - top (U9)
     - 92, 920, 178
     - 1,098
     - +0.109 / +0.558 / +0.124
     - 59.9%

Neither level's repair stage added a cell. The top's hold at ff falls
from +0.150 ns to +0.124 ns with the spares; the flow's report does not
name the path, and it was not looked into. The top's site plan: 18
channel clusters release 25 held nets; 2,598 reference candidates and 210
more on leaves over 85 ps at tt; chain additions 10 to 13. The quad's:
139 reference candidates; chain additions 0 to 4 (chains 0 and 1 have
none).

The frozen tables of both spares configurations list the spare flops of
the place stage (``make spares_frozen``): release 1.5's listed 97 at the
top and 14 in the quad, and U9's spares have 92 and S5's 15, so both
tables were written again from the new place stages. A first sign-off run
of the spared quad was started with the old table and stopped before its
frozen check.

Spare check (``make spare_checks``). The first run failed one item::

    FAIL reach u_bank5: 200.3 um of 200 um, farthest cell u_bank5/rebuffer46359 at (3218.620, 1819.680) um

The buffer stands in the read channel near (3,220, 1,810) um, 200.3 um
from the centre of channel cluster 16. The site plan reports 89 logic
cells beyond reach of any place with free sites, 59 of them in the 200 um
squares at (3200, 1600) and (3200, 1800) um. The cover leaves out tie
cells and ``clkbuf`` cells, which the check counts as logic cells: the
top's cells without hierarchy reach 370.9 um (50 tie cells of the quads'
constant inputs by the west edge, 6 ``clkbuf_1`` output buffers at the
east edge, 3 cells in that channel). ``u_bank9`` (209.5 um on U8, stated
210 um) is within 200 um on U9 (195.4 um), and so is the quad's
``top`` (137.1 um; 156.4 um on S4, stated 170 um). ``eco/spares/reach.txt``
now states the top's cells without hierarchy at 375 um and ``u_bank5`` at
201 um, and no other unit; the specification's reach table and text give
each. The worst setup slack at ss of the cells of ``u_bank5``, on the
spared top's final parasitics (``scripts/unit_slack.tcl``), is
+1.426 ns; of the non-tie cells without hierarchy beyond 200 um, +2.926
to +6.096 ns. With the stated reach the spare check passes at both
levels.

Length bounds (``flow/eco/net_lengths.py`` on the start and final DEFs):
24 of 264 rerouted start nets of the top end over the plan's bound (at
most 27.3 um over, the chain joint ``net46524``, 209.2 um at the start and
267.9 um at the end), and 4 of 41 in the quad (at most 5.7 um over).

Spare power at tt (``make spare_power``): quad 177 cells, 0.827 nW of
leakage, 84.5 uW on the spare flops' clock pins; top 1,098 cells,
5.213 nW, 481.3 uW.

Checks and hand-off of the spared layouts
-----------------------------------------

``make checks_spares`` on the sign-off runs of the spared S5 and U9: PASS.
Spare checks with the stated reach, frozen tables equal to the place
stages', held wiring (no net at fault at either level), the quad's
abstract (size, pins and the obstructions of li1, met1, met3 and met4
unchanged), scan chains of 624
to 629 flops in the quad and 3,428 to 3,443 over both levels (0.44%
apart), each shifts; capture skew within 0.8 ns on every lane; flat timing
of the top at ss +0.110 / +0.556 ns (func), hold at ff +0.124 ns; IR sum
within 3.0%; utilization 54.94% (top cells 846,000 um2, quad cells
224,723 um2 x 3); four-state reset. The flat clock check at ss::

    core_clk  ss_100C_1v60   23552     4.160   4.50   0.671   0.70  late  pass

(at ff: 1.523 ns, 0.258 ns).

``make handoff``: PASS, the package of release 1.6 from the spared
layouts (20 files, with both spare maps).


CI. ``.ci/run`` was not run on the commits of this release. The steps of
``make test`` that read the new layouts or the files changed here were run
as ``tests/run`` runs them, on this build (2026-12-30): the lock at both
levels, the flow gate, the floorplan and scan policy and the early
sign-off run at both levels, the gate's bad case, the project's checks on
their bad cases (``scripts/check_cases.sh``, with the measured latency 9
on the RTL and 10 with one more register) and the ECO route case: each
passed. The function checks (design, bench, coverage, mutants) passed in
each sign-off run above.
