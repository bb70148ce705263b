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
SRAM channels over 23 released nets; setup +0.080 ns) and then on R5, the
layout of record: 94 clusters (940 spares, 173 tie cells, 18 channel
clusters over 26 released nets), 1,124 cells added, setup +0.115 ns at ss,
hold +0.137 ns at ff, no router violation. The spares ECO on a new layout
needed three fixes of its chain walk and start slacks (commits 6df6d0f and
92b2284). The spare checks pass with the reach that
``eco/spares/reach.txt`` states. Utilization over all levels (the
project's check): 54.96% on R5 and the quad of R1, 55.10% with their
spares, over the specification's 55%; on R3 it was 55.02% and 55.16%.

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

Sign-off
--------

The sign-off runs, one at a time, with ``--record`` (reports in
``runs/signoff/``)::

    SIGNOFF PASS xmux_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS xmux_quad_spares: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS pickerel_xmux: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL pickerel_xmux_spares (not signed off): 29 passed; failed: clocks, electrical; not applicable: rebuilt, faults, record

The last is the spared top of R5 (flow of commit 92b2284)::

    fail slew/func/tt_025C_1v80: 153.32 ps (at most 150), u_seq0/u_valid/g_group[36].flags[7]$_DFF_P_/CLK; 8 of 12452 pins over
    fail slew/func/ss_100C_1v60: 172 pins over; worst rebuffer53118/A 2.687 ns (at most 1.5), u_seq5/u_valid/g_group[9].u_gate/rebuffer22588/A 2.687 ns (at most 1.5)

The worst data slew is on ``net22679`` (``u_seq5``'s valid rows), which the
spares ECO lists in none of its routes; the flow's own electrical report of
R5 names no violation. The cause was not found: R5 without spares has no
sign-off run to tell whether the slews are R5's or the ECO's. Its other
figures: setup +0.117 ns, hold +0.137 ns, power 319.07 mW, goals cells
added 1,124 of 1,300 and nets rerouted 726 of 990, mutants 29 of 30.

The quad's runs are on the quad of R1 and its spares, which R5 keeps. The
top's run is on R3 with its final stage's dead-branch removal: it passes,
with chain 5 broken, since the sign-off command traces no chain; its first
run on R3 failed its structure check on the net ``scan_out[5]`` (above)
and was stopped. R5 without spares has no run of its own. A run on R3's
spared top was started and stopped when R5 was laid out.

``make checks`` on the runs of the quad and of R3: scan chains of the quad
PASS, of the top FAIL (chain 5), so the top's scan shift cannot run;
capture skew PASS (top 0.143 / 0.043 ns at ss / ff, quad 0.122 /
0.038 ns); clock trees PASS (core_clk 4.183 / 0.636 ns at ss); flat timing
PASS (+0.107 ns setup, +0.474 ns hold at ss); IR share PASS (0.364% at
most); utilization FAIL (55.02%); four-state PASS.

``make checks_spares`` and ``make handoff`` were not run on R5's spares,
since their sign-off run fails.

CI
--

``.ci/run`` on a clean checkout of commit 0de2b1a with an empty HOME, at 4
threads, beside the layout and sign-off runs: 17 passed, 1 failed
(``policy_pickerel_xmux``: chain 5, which commit 05d9e8d mends), one listed
miss (``equiv_pickerel_xmux``), in 6,313 s. Its ``check_cases`` step ran
the latency case on the mended RTL: ``min_delay_read_latency_cycles 9 on
the RTL ..., 10 with the extra register``, PASS. The later commits change
the scan stitch, the spares' chain walk and final stage, the check cases'
latency line, configurations' frozen tables and open items, documents and
``runs/``; CI was not run again on them.
