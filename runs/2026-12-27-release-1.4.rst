Release 1.4
===========

Release 1.4 lays out both levels again with the flow, from RTL that
carries the sector enables and three mends of faults at the ports, and
adds the spare cells as ECOs on the new layouts. Every run below is at 4
threads in the project's build.

Mends
-----

Each mend has a bench test that follows a related run of the design's
bench (``+then=``, ``bench/60_chained_runs.patch``). The three runs were
built once with the RTL of commit 0c7a84c (before the mends) and once with
the RTL of commit 67a78c7 (after them), with the same bench::

    +test=late +seed=6 +then=behind_edge
    +test=resync +seed=8 +then=lane_overflow
    +test=sectors +seed=11 +then=sector_block

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the mend
     - After it
   * - A delay write or a disable of one sector loses other sectors' words
     - ``sector_block``
     - BENCH FAIL, 31 model mismatches (``sector 0 did not emit word
       29e6a70f of lane 2``)
     - BENCH PASS, 8,807 words and 229 replies checked
   * - The behind edge depends on the window's length
     - ``behind_edge``
     - BENCH FAIL, 98 model mismatches; 0 of 20 edge words left after a
       2-cycle window, 20 of 20 after a 3-cycle window
     - BENCH PASS, 20 of 20 after each
   * - Whole words dropped at a full lane FIFO are not counted
     - ``lane_overflow``
     - BENCH FAIL, 17 bench errors (``lane 0 lost 6 words before its read
       in crossing 661 and counted 4 lane errors``)
     - BENCH PASS, 95 words lost and counted, 21 replies checked

Causes and mends, as the commits on branches f1, f2 and f3 give them:

1. ``xmux_arbiter.v`` masked every head's request for a sector with
   ``sector_block``, which the configuration unit raises in the cycle after
   a delay write or a disable and held to the end of the first cycle of the
   next window. A head with a word for that sector stayed for up to three
   cycles and the lane's next word missed its crossing. The term is gone;
   the allocators judge lateness by the stored delay (``delay_set``) from
   the cycle after the write, and the sequencer's reads are blocked from
   that cycle to the end of its window.
2. The crossbar formed each picked head's inside flag from ``next_ring``,
   the allocation cycle's ring, and the allocation unit's ``stepped`` took
   the flag from a waiting word at the window's advance. A word 32 behind
   at the pick in a window's last cycle lay 34 behind at the allocation.
   The flag is judged for the pick cycle, and the allocation table holds one
   more crossing (distances 0 to 34, the retiring register at 35), with the
   sequencer's reads and the grid's retiring row moved with it; a flag only
   leaves a waiting word whose crossing leaves the table, and such a word
   is counted late.
3. ``xmux_lane_fifo.v`` dropped a beat at a full FIFO and kept no record of
   it. Every second beat of a run of dropped beats now toggles a flop, which
   crosses to ``core_clk`` through ``xmux_sync2``; each change is one lane
   error, merged with the classify unit's errors by a two-bit owed count in
   ``xmux_quad_counters.v``.

The sign-off command's function groups on the top with the joined bench
(``signoff run signoff/pickerel_xmux.toml --only
design,bench,coverage,mutants``, RTL and bench of commit 7d0b84a): design
14 of 14 items, bench 19 of 19 (all twelve runs), coverage 3 of 3, mutants
2 of 2.

Latency
-------

``tests/cases/latency/extra_register.sh`` (a read probe bound into every
lane reader, the latency run, on the RTL and on a copy with one register
more before the sector outputs)::

    extra_register: min_delay_read_latency_cycles 9 on the RTL (...), 10 with the extra register (...)
    extra_register: PASS

The RTL it ran was that of commit 0c7a84c; the mends do not touch the
read path.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Top area (um2)
     - Top setup, ss
     - Notes
   * - T0
     - 0c7a84c (the enables, no mend)
     - 768,476
     - -0.038 ns
     - trial; the spares ECO on it needed the two fixes of commit 6df6d0f
       (a chain joint with 20 buffers, open antenna-load outputs)
   * - R1
     - 67a78c7 (mended)
     - 815,801 after the ECO stage, 815,916 final
     - +0.121 ns after the ECO stage
     - the recovery stage sized nothing at its margin of 0.08 ns
   * - R2
     - R1 with the recovery over 40% of paths at 0.05 ns
     - 815,916
     - +0.110 ns
     - the recovery ended at +0.009 ns and was taken back (RSZ-9930);
       stopped
   * - R3
     - R1 with the recovery aimed at 0.13 ns (commit f6dfeb0)
     - 787,022
     - +0.106 ns
     - kept: 10,271 cells sized down; hold +0.474 / +0.141 ns ss / ff
   * - R4
     - R3 with the crossbar's flag from the pick cycle's ring
     - 809,225
     - +0.100 ns
     - 12,200 um2 less at placement (743,068), but the recovery sized
       nothing; not kept
   * - R5
     - R3 with the scan stitch fix of commit 05d9e8d, from the stitch on
     - 781,439
     - +0.115 ns
     - every scan chain runs; its spared top failed sign-off on slew
       (section "Run R6")
   * - R6
     - R5 from the recovery stage on, flow of commit ad4dd0b
     - 782,019
     - +0.081 ns
     - layout of record: the recovery keeps the held ports' trees, and
       stage ``5_5_clock_slew`` split 2 clock gates

Probes of the recovery on R1's ECO database (``repair_timing
-recover_power P -setup_margin M`` alone):

.. list-table::
   :header-rows: 1

   * - M, P
     - Cells sized
     - Result
   * - 0.05 ns, 100%
     - 10,632
     - +0.009 ns, taken back
   * - 0.05 ns, 40% and 20%
     - 10,632
     - +0.009 ns, taken back
   * - 0.08 ns, 50%
     - 0
     - unchanged
   * - 0.13 ns, 100%
     - 10,271
     - +0.132 ns, 786,003 um2 (29,798 less)
   * - 0.17 ns, 100%
     - 10,124
     - +0.164 ns, 786,583 um2

R4's flag is the same function as R3's: a SAT proof of the two crossbars
(Yosys ``sat -seq 2`` over a miter with ``next_ring = rd1 ? ring + 1 :
ring``) ends in SUCCESS, and the same proof with the flag's bound at 32
finds a difference. An ECO stage with ``set_opt_config -area_per_period
20`` on T0 gave the same last miss (-0.033 ns against -0.032 ns) and was not
kept.

The flow's own antenna check on R3 names one net, the tie of
``u_quad2/nbr_hi_in[14]`` (met3 side-area ratio 677.9 against 400 from the
quad's own wiring to its pin). The sign-off antenna check passes on the
same layout.

Spares
------

The quad's spares are on the quad of R1: 13 clusters (130 spares, 22 tie
cells); setup +0.472 ns, hold +0.087 ns at ff. The top's were first laid
on R3 (98 clusters, 980 spares, 184 tie cells, 18 of the clusters in the
SRAM channels over 23 released nets; setup +0.080 ns), then on R5 (94
clusters, 940 spares, 173 tie cells, 1,124 cells added, setup +0.115 ns at
ss, hold +0.137 ns at ff) and then on R6, the layout of record: 91
clusters (910 spares, 165 tie cells, 18 channel clusters over 25 released
nets), 1,075 cells added, 696 nets routed, setup +0.079 ns at ss, hold
+0.073 ns at ff, no router violation, no electrical violator with the held
ports free. Its repair stage found no miss and added no cell. The spares
ECO on a new layout needed three fixes of its chain walk and start slacks
(commits 6df6d0f and 92b2284) and, on R6, the route's release of the held
nets under a marker (section "Run R6"). The spare checks pass with the
reach that ``eco/spares/reach.txt`` states; on R6 the cells without
hierarchy at the top reach 622.5 um (stated 625 um; R5: 618.3 um). The
spares' power at tt (``make spare_power``): leakage 5.124 nW and 467.6 uW
of clock power at the spare flops' clock pins over the top's 1,075 cells,
0.711 nW and 74.2 uW in each quad. Utilization over all levels (the
project's check): 54.97% on R6 and the quad of R1, 55.10% with their
spares, over the specification's 55%; on R5 it was 54.96% and 55.10%, on
R3 55.02% and 55.16%.

Scan chain 5
------------

The scan policy on the placed top (``make policy``, a step of CI) and the
project's chain trace on the final netlist fail on run R3::

    scan         FAIL  7 of 8 chains run from scan_in to scan_out: chain 5: 2 scan loads on net scan_in[5] after 0 flops

At global placement the placer drove ``scan_out[5]`` from quad 2 through
``rebuffer29392`` (``bufbuf_16``), ``rebuffer29393``, ``rebuffer24259`` and
``rebuffer9668``. The scan stitch walks back from each scan output port
through buffers and inverters to find the block that drives it, and starts
the top's segment there; its pattern of cell names left out ``bufbuf``, so
for chain 5 it found no block and started the top's segment at
``scan_in[5]``, beside the quads' segment. The quads' chain 5 (1,872
flops) then ended on the net of those four cells, which drove nothing and
kept the name ``scan_out[5]``. The sign-off command's structure check read
that net as a second driver of the port; the final stage's removal of dead
branches (commit 7f7660c) took the four cells out, after which the
structure check passes, but the quads' chain 5 still reaches no scan
output. The sign-off command does not trace chains.

Commit 05d9e8d adds ``bufbuf`` to the stitch's pattern. Run R5 is the top
laid out again from the scan stitch on, with the same synthesis and
placement as R3:

.. list-table::
   :header-rows: 1

   * - Stage
     - R3
     - R5
   * - 3_3_place_repair, area / setup at ss
     - 755,263 um2 / -2.212 ns
     - 755,643 um2 / -1.879 ns
   * - 4_cts
     - 786,624 um2 / +0.324 ns
     - 785,667 um2 / +0.186 ns
   * - 5_3_eco
     - 815,801 um2 / +0.121 ns
     - 809,864 um2 / +0.109 ns
   * - 5_4_recover
     - 787,022 um2 / +0.106 ns
     - 781,439 um2 / +0.115 ns
   * - 6_final: cells, hold at ss / ff
     - 77,742, +0.474 / +0.141 ns (after the dead-branch removal)
     - 77,380, +0.454 / +0.137 ns (no dead branch)

On R5 the scan policy passes on the placed top (``make policy``) and on
the final one: every chain runs from ``scan_in`` to ``scan_out``, chain 5
with 3,416 flops (624 in each quad and 1,544 in the top), 4 lockup
latches. Utilization over all levels on the flow's layouts is 54.96%
(scan policy's figure).

Run R6
------

The sign-off run of R5's spared top failed two checks (section
"Sign-off", the runs on R5). The same two checks on R5 without spares
(``signoff run signoff/pickerel_xmux.toml --only clocks,electrical``) fail
alike: 170 pins over 1.5 ns at ss (worst ``rebuffer53118/A`` 2.687 ns) and
153.32 ps of clock slew at tt on the same 8 pins. Both are the flow's, not
the spares ECO's.

Data slew. ``net22679`` is a net of the scan enable's tree: an ``inv_1``
(``u_seq5/u_valid/g_group[9].u_gate/rebuffer22679``) at (955.0, 1147.8) um
drives four loads 600 um away. After the ECO stage it was an ``inv_4``; the
recovery stage sized it down. The recovery resized 178 of the 1,074 buffers
and inverters of the held ports' trees (``test_mode``, ``scan_en``,
``rst_n``), since under case analysis those nets have no slack and no
slew, and the flow's electrical report, written with case analysis on, named
none of the 170 pins. The quad's recovery sizes nothing (it has no
recovery margin) and resized none. Mend (commit ad4dd0b): the recovery
holds the held ports' trees dont_touch, as it holds the clock tree; the
final stages write their electrical report with the held ports free. On
R5's final layout that report then lists 178 violators (with case analysis:
none), so it fails on the fault that sign-off found.

Clock slew. The 8 pins are the registers of one gate
(``u_seq0/u_valid/g_group[36].u_gate``, ``sdlclkp_4``), with 158 um of
routed wire. The tree stage splits a gate whose registers the placement
estimate gives more than 0.22 ns at ss; this gate read 0.217 ns there, and
0.265 ns at ss and 153.3 ps at tt once routed. Of the top's 1,024 gates it
is the only one over 150 ps at tt; the next reads 143.1 ps. No stage of the
flow loads tt. Mend (commit ad4dd0b): stage ``5_5_clock_slew`` after the
recovery extracts the routed layout at ss, ff and tt, reads every
register's and latch's clock slew at tt, and gives each clock gate over
0.140 ns a copy for the far half of its registers; the copies are
legalised with every other cell locked, the touched nets are routed again,
and the ECO rounds follow. Its reading of the failing pin on R5, 153.3 ps,
is sign-off's 153.32 ps. The quad has no register over 0.140 ns (its worst
108.5 ps at sign-off) and the stage leaves it as it is: the quad's final
database, DEF, views and Liberty are byte for byte those that its sign-off
runs read; only its GDS files were written again, with new timestamps in
their headers and otherwise the same records, and the ones that sign-off
read were put back.

Run R6 is R5 from the recovery stage on with both mends:

.. list-table::
   :header-rows: 1

   * - Stage
     - R5
     - R6
   * - 5_4_recover, area / setup at ss
     - 781,439 um2 / +0.115 ns
     - 781,974 um2 / +0.081 ns
   * - 5_5_clock_slew
     - -
     - 2 gates split (153.3 and 143.1 ps at tt before, none over 0.140 ns
       after), 782,019 um2, +0.081 ns, no router violation
   * - 6_final: cells, hold at ss / ff
     - 77,380, +0.454 / +0.137 ns
     - 77,382, +0.453 / +0.137 ns; electrical report with the held ports
       free: no violator

The recovery keeps 535 um2 more than on R5 and ends 0.034 ns lower, above
its margin of 0.08 ns, so no ECO round follows it.

The spares ECO on R6 first stopped in its route: a short between
``clock_leaf406_clock`` and ``spare_c0_q`` over the clock pin of a start
flop (``u_alloc4/high_wr_addr[7]``) stood through four seeds of the router,
and no new cell stood near it. The route now releases the held nets of the
start cells under such a marker (commit ad4dd0b). A first form released
every held net within the reach of a new cell (35 nets); the next route
left 73 markers among them and the release grew to 254 nets, so it was
stopped. With the cells under the marker alone (7 nets) the route ended in
attempt 4. A run that was stopped left its stages' lists of new cells and
routed nets in the folder, which the next run's route and the held-wiring
check read; the ECO's stages now delete their own lists first, and the
spared top was laid again from an empty folder, with the same DEF.

Sign-off
--------

The sign-off runs of the layouts of record, one at a time, with
``--record`` (reports in ``runs/signoff/``)::

    SIGNOFF PASS xmux_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS xmux_quad_spares: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS pickerel_xmux: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pickerel_xmux_spares: 31 passed; not applicable: rebuilt, faults, record

The quad's two runs are on the quad of R1 and its spares. R6 did not
change them: the quad's final database, DEF, views, Liberty and SPEF
(apart from its date line) are those that these runs read, as the hashes
in each run's report show; the quad's GDS files, written again with new
header timestamps and otherwise the same records, were put back to the
bytes that the runs read. The top's runs are on R6 (flow of commit
ad4dd0b) and its spares (flow of commit cdc7125). Their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pickerel_xmux`` (R6)
     - ``pickerel_xmux_spares``
   * - Setup / hold slack, worst corner
     - +0.083 / +0.137 ns
     - +0.082 / +0.073 ns
   * - Clock slew at registers, tt
     - 139.74 ps
     - 143.39 ps
   * - Worst data slew at ss (SDC limit 0.75 ns)
     - 0.713 ns
     - 0.713 ns
   * - IR drop, VDD / VSS (est.)
     - 1.110% / 1.164%
     - 1.112% / 1.166%
   * - Power at tt (est.)
     - 318.15 mW
     - 319.06 mW
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Goals
     - lost words 0, latency 9 of 9, die area 9.1222 of 9.13 mm2
     - the same, and cells moved 0, removed 0, added 1,075 of 1,300, nets
       rerouted 696 of 990

The first whole run of the spared top on R6 was stopped after its
electrical check: the rows of R5's two failures still stood in
``signoff/pending``, and the sign-off command fails a pending row under
which nothing fails. The rows were removed and the run made again whole.

Earlier runs. On R3 the top passed (30 checks) with scan chain 5 broken,
since the sign-off command traces no chain; its first run on R3 failed its
structure check on the net ``scan_out[5]`` (section "Scan chain 5") and was
stopped. The spared top of R5 failed two checks::

    fail slew/func/tt_025C_1v80: 153.32 ps (at most 150), u_seq0/u_valid/g_group[36].flags[7]$_DFF_P_/CLK; 8 of 12452 pins over
    fail slew/func/ss_100C_1v60: 172 pins over; worst rebuffer53118/A 2.687 ns (at most 1.5), u_seq5/u_valid/g_group[9].u_gate/rebuffer22588/A 2.687 ns (at most 1.5)

and R5 without spares fails the same two (``--only clocks,electrical``);
section "Run R6" gives the causes.

``make checks`` on the runs of the quad and of R6: scan chains PASS at
both levels (the top's 3,412 to 3,416 flops, 0.12% apart, every chain
from ``scan_in`` to ``scan_out``), scan shift PASS (8 chains at each
level); capture skew PASS (top 0.143 / 0.043 ns at ss / ff, quad 0.122 /
0.038 ns); clock trees PASS (core_clk 4.487 / 0.652 ns insertion / skew at
ss, 1.630 / 0.235 ns at ff); flat timing PASS (+0.083 ns setup and
+0.455 ns hold at ss, +0.108 ns hold at ff); IR share PASS (0.362% at
most); utilization PASS (54.97%); four-state PASS.

``make checks_spares`` on the spared runs: spare checks PASS (91 and 13
clusters, reach as ``eco/spares/reach.txt`` states), frozen tables PASS,
held wiring PASS at both levels (no net at fault), the quad's abstract
PASS, scan chains PASS (624 to 627 flops in the quad, 0.48% apart; 3,425
to 3,438 at the top, 0.38%) and scan shift PASS, capture skew PASS (top
0.143 / 0.043 ns at ss / ff), clock trees PASS (core_clk 4.499 / 0.663 ns
at ss, 1.632 / 0.237 ns at ff), flat timing PASS (+0.082 ns setup,
+0.453 / +0.073 ns hold at ss / ff), IR share PASS (0.363% at most),
four-state PASS; utilization FAIL (55.10%), so the target fails. core_clk's
insertion at ss stands 1 ps under the specification's 4.5 ns with the
spares and 13 ps without; on R3 it was 4.183 ns, and the cause of the rise
was not looked into.

``make handoff``: PASS (package from the spared layouts, with the spare
maps; every package read and check passes).

CI
--

``.ci/run`` on a clean checkout of commit ae318b1 with an empty HOME, at 4
threads, beside the spared top's sign-off run: 18 passed, 0 failed, one
listed miss (``equiv_pickerel_xmux``), in 5,929 s. Its ``check_cases`` step
ran the latency case: ``min_delay_read_latency_cycles 9 on the RTL ..., 10
with the extra register``, PASS. The later commits change only the README,
the manuals and ``runs/``.

An earlier run on commit 0de2b1a (before the stitch fix): 17 passed, 1
failed (``policy_pickerel_xmux``: chain 5), one listed miss, in 6,313 s.
