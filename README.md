# Pickerel-XMUX

Pickerel-XMUX is the link-to-sector multicast crossbar of a muon-trigger RPC
splitter ASIC, in sky130 (`sky130_fd_sc_hd`) at 100.2 MHz. Twelve link-board
lanes each deliver one 32-bit word per 25 ns bunch crossing. The block drops
words that overlapping link boards repeat, looks up each word's sectors, and
queues it for up to six trigger sectors in twelve 512 x 32 SRAM banks. Each
sector emits every crossing at its own configured delay. A 72-bit readout bus
passes through on its own clock.

The block has two levels: the top level `pickerel_xmux` (heads, picks,
allocation, banks, sequencers, configuration, pass-through) and the lane-quad
partition `xmux_quad` (capture, lane FIFOs, classification, duplicate check,
staging), hardened once and placed three times. The die is 3,820 x 2,388 um.

![Top-level layout, routed](doc/images/pickerel_xmux.png)

## Release 1.4

Release 1.4 lays out both levels again with the flow, from RTL that
carries the sector enables (the configuration register of release 1.2,
now in `rtl/`) and three mends of faults at the ports, and adds the spare
cells of release 1.3 as ECOs on the new layouts. Its flow is that of
commit cdc7125 (the top of run R6: R5 from the recovery stage on), and its
runs are in the run record "Release 1.4" (`runs/`). Releases 1.1 to
1.3 are no longer handed off (see "Earlier releases" below).

Mends, each shown by a bench test that fails on the RTL before it and
passes after it (run record "Release 1.4", "Mends"):

1. A delay write or a disable of one sector no longer loses other
   sectors' words. The arbiter no longer masks every head's request for
   the written sector, which held a lane's next words behind a head for up
   to three cycles. The allocators judge lateness by the stored delay from
   the cycle after the write, and the sequencer's reads stay blocked from
   that cycle to the end of its window, so the new delay still applies
   from the window after the write. Test `sector_block` (36 single-word
   cases, then 320 windows at full rate with writes of a sector's own
   delay and disable/enable pairs): 31 model mismatches before, none
   after.
2. The window's behind edge is judged with `bx_now` of the pick cycle,
   whatever the length of the next window. The crossbar's inside flag
   takes the pick cycle's ring count, the allocation table holds one more
   crossing (distances 0 to 34, the retiring register at 35), and a word
   waiting in the allocation unit keeps its flag while its crossing is in
   the table. Test `behind_edge`: 98 model mismatches before (no edge word
   left after a 2-cycle window), none after.
3. A word lost at a full lane FIFO counts a lane error. The FIFO toggles a
   flop for every second beat of a run of dropped beats; the toggle
   crosses to `core_clk` through a two-flop synchronizer, and an owed
   count in the quad counters merges each change with the classify unit's
   errors. The odd beat of a run still counts through the framing fault at
   the read, so a lane counts one lane error for each word lost. Test
   `lane_overflow`: 17 bench errors before (lanes that lost whole words
   counted none), none after.

Checks that could not fail, restored:

- Latency. The sign-off goal `bench_min_delay_latency_cycles` reads the
  locked bench's figure, a reconstruction of the read from the outputs
  that cannot exceed 9, because the sign-off bench may not reach inside
  the design and the read is not visible at the pins. The project's
  latency check (`tests/cases/latency/extra_register.sh`, run by
  `scripts/check_cases.sh`) binds a probe into every lane reader and
  measures `min_delay_read_latency_cycles`: 9 core cycles (beat 1) and 8
  (beat 0) on the RTL, 10 on a copy with one register more between the
  sector output register and the pins, where the check fails as it
  should.
- `make handoff` requires every check's zero status and its PASS verdict;
  a failing clock-tree check fails the hand-off (three cases in
  `scripts/check_cases.sh`).
- The top's directed tests and the quad's own bench build again and run
  in `make test` (steps `top_directed` and `quad_bench`).

The bench is the locked bench in `tb/` with the project's patches in
`bench/`, applied by `make bench`. The sign-off command allows twelve
bench runs, so the three new tests follow related runs in the same run
(`+then=`): late then `behind_edge`, resync then `lane_overflow`, sectors
then `sector_block`.

State of the release. The layouts of record are the quad of run R1 and the
top of run R6, each with its spares (run record "Release 1.4"). R6 is the
top of run R5 laid out again from the recovery stage on, and R5 is run R3
laid out again from the scan stitch on:

1. R3's top carried a broken scan chain: the placer drove `scan_out[5]`
   through a `bufbuf_16`, the stitch's walk back to quad 2 did not pass
   that cell, and the quads' 1,872 flops of chain 5 reached no scan
   output. The sign-off command's checks do not trace chains; the
   project's scan policy in CI and `make checks` failed on it. The stitch
   fix of commit 05d9e8d mends it in R5.
2. The sign-off run of R5's spared top failed on slew, and the same two
   checks fail on R5 without spares. Data slew at ss (170 pins over 1.5 ns,
   worst 2.687 ns): the recovery stage had sized 178 cells of the scan
   enable's and the resets' trees down, since under case analysis they
   have no slack or slew. Clock slew at tt (153.32 ps against 150 ps on 8
   pins): one clock gate's routed leaf, which the placement estimate read
   short. In R6 the recovery keeps the held ports' trees, the final
   electrical report judges them as sign-off does, and a new stage
   (`5_5_clock_slew`) splits each clock gate whose registers read more
   than 0.140 ns at tt on the routed layout (2 gates on R6).

Release 1.4 is signed off at both levels, with and without spares (table
below), and `make handoff` builds its package from the spared layouts.
The spared top of R6 passes every sign-off check (31 passed); its clock
slew at tt is 143.39 ps and its worst data slew at ss 0.713 ns. One
target of the specification stays open: utilization with the spares
(55.10% against 55%, "Open items and weaknesses").

Sign-off runs (`signoff run ... --record`, reports in `runs/signoff/`):

| Configuration | Layout | Verdict | Setup / hold slack, worst corner (ns) | Power at tt (mW, est.) | Mutants | Goals |
| --- | --- | --- | --- | --- | --- | --- |
| `xmux_quad` | R1 | PASS, 27 checks | +0.523 / +0.101 | 14.01 | 90% (27 of 30) | - |
| `xmux_quad_spares` | R1 with spares | PASS, 29 checks | +0.523 / +0.087 | 14.10 | 90% (27 of 30) | cells moved 0, removed 0, added 152 of 192, nets rerouted 94 of 148 |
| `pickerel_xmux` | R6 | PASS, 30 checks | +0.083 / +0.137 | 318.15 | 96.7% (29 of 30) | lost words 0, latency 9 of 9, die area 9.1222 of 9.13 mm2 |
| `pickerel_xmux_spares` | R6 with spares | PASS, 31 checks | +0.082 / +0.073 | 319.06 | 96.7% (29 of 30) | cells moved 0, removed 0, added 1,075 of 1,300, nets rerouted 696 of 990; lost words 0, latency 9 of 9 |

The quad's two runs are those of the record's earlier sign-off (the quad's
layouts did not change: its database, DEF, views and Liberty are byte for
byte those that the runs read). The project's checks: `make checks` on the
runs of the quad and of R6 passes every check (scan chains and shift of
both levels, capture skew, clock trees, flat timing, IR share,
utilization 54.97%, four-state). `make checks_spares` on the spared runs
passes every check but utilization (55.10%, an open item): the spare
checks, the frozen tables, the held wiring, the quad's abstract, scan
chains (3,425 to 3,438 flops at the top, 624 to 627 in the quad) and
shift, capture skew, clock trees (core_clk 4.499 ns insertion at ss, 1 ps
under the limit), flat timing, IR share and four-state. `make handoff`
passes and builds the package from the spared layouts. CI (`.ci/run`, the
README's `make test`) on a clean checkout of commit ae318b1 with an empty
HOME: 18 steps passed, none failed, one listed miss (`equiv_pickerel_xmux`),
in 5,929 s; the later commits change only documents and records.

What is open or weak is listed under "Open items and weaknesses".

## Earlier releases

Releases 1.1 (commit 9b9ddb1, the recovery of area and power), 1.2
(commit 86575e3, the sector enables as an ECO on the routed 1.1 top) and
1.3 (commit 1fa4c3f, spare cells as ECOs on the 1.1 quad and the 1.2 top)
were signed off on layouts of the RTL before the mends. Each has the
behind-edge fault and the uncounted lane FIFO loss; 1.1 has the
sector-block fault for delay writes, 1.2 and 1.3 for delay writes and
disables. They are no longer built or handed off. Commit ada6cd6 is the
last that builds them (`make signoff`, `make handoff RELEASE=1.1`,
`RELEASE=1.2`); their flows stay in the tree outside the build and CI
(`eco/sector_enables/`, `signoff/pickerel_xmux_sector_enables*.toml`, the
1.2 ECO's scripts in `flow/eco/` and `flow/spares/unpair.tcl`), and their
records are in `runs/` ("Release 1.1", "Release 1.2", "Release 1.3",
"pickerel_xmux: the sector enables ECO (release 1.2)", "Spare cells
(release 1.3)").

## Targets and results

Figures of release 1.4's sign-off runs and project checks (run record
"Release 1.4"), on the spared layouts that are handed off unless named.
Those that rest on the kit's typical-only SRAM model are estimates, marked
(est.): the banks' read timing, the power and the IR drop.

| Target (specification) | Limit | Measured | Status |
| --- | --- | --- | --- |
| Throughput, all lanes at full rate | 0 words lost | 0 (`bench_fullrate_lost_words`, 5,538 words checked) | met |
| Latency, lane FIFO read to sector output register, minimum delay | at most 9 core cycles | 9 (beat 1), 8 (beat 0), measured by the project's latency check (`min_delay_read_latency_cycles`); the sign-off goal reads the reconstruction, 9 | met |
| Size | about 85,000 cells, `STAGE_DEPTH` 8 to 36 | 87,293 synthesized cells over all levels (top 47,291, quad 13,334 x 3) at `STAGE_DEPTH` = 8 | met |
| Setup, ss 1.60 V 100 C, 5% OCV, both modes | slack at least 0 | quad +0.523 ns; top +0.083 ns (est.); flat +0.083 ns; spared top +0.082 ns | met |
| Hold, ss and ff | slack at least 0 | quad +0.101 ns; top +0.137 ns; flat +0.455 ns at ss, +0.108 ns at ff; spared top +0.073 ns at ff | met |
| core_clk insertion and skew, every sink at every level | 4.5 ns, 0.7 ns | 4.487 ns, 0.652 ns at ss; 1.630 ns, 0.235 ns at ff; spared top 4.499 ns, 0.663 ns at ss (flat clock check) | met, 1 ps under the insertion limit at ss with the spares |
| Forwarded clocks, insertion from pin and skew in a quad | 3.5 ns, 0.5 ns | 1.858 ns, 0.241 ns at ss (flat clock check) | met |
| bx_clk insertion and skew | 4.0 ns, 0.6 ns | 2.572 ns, 0.118 ns at ss (flat clock check) | met |
| Clock slew at registers, tt | 150 ps | top 139.74 ps, quad 108.52 ps, spared quad 132.41 ps, 143.39 ps (sign-off clock check) | met |
| Per-lane capture skew, both corners | at most 0.8 ns | top: worst 0.143 ns at ss, 0.043 ns at ff; quad: 0.122 ns at ss, 0.038 ns at ff | met |
| Utilization on a 1.6 : 1 outline | 55% | 54.97% over all levels on the flow's layouts, 55.10% with the spares (project's check) | missed with the spares |
| Die area (specification, at RTL freeze) | at most 9.13 mm2 | 9.122 mm2, 3,820 x 2,388 um (1.600 : 1) | met |
| Signals on met1 to met4, met5 power only | met4 | sign-off routing layer check passes at both levels | met |
| Static IR drop per rail | 3% (2.4% top, 0.6% quad) | top 1.164% (est.), quad 0.026%; at a quad's pins plus inside it at most 0.362% | met |
| DRC, LVS | clean | both levels clean (KLayout deck, Magic and Netgen) | met |
| Router violations and antennas | none | none at either level at sign-off; the flow's own antenna check names one tied quad input (open items) | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | clean at both levels, with and without spares (worst data slew at ss: top 0.713 ns, spared top 0.713 ns, against the SDC's 0.75 ns) | met |
| Scan chains, lockup latches, shift | 8 chains within 1%, a lockup latch at each change of clock | quad 623 to 624 flops, top 3,412 to 3,416 (0.12% apart); with spares 624 to 627 and 3,425 to 3,438 (0.38%); every chain shifts | met |
| Mutants | 85% of the draw, 70% of the control draw | quad 90% (27 of 30), control 100%; top 96.7% (29 of 30), control 95% | met |

Figures from the sign-off runs and `make checks` on the quad of run R1 and
the top of run R6, unless the spared levels are named; the spared levels'
figures from their sign-off runs and `make checks_spares`; the reports are
in `runs/signoff/`.

## Open items and weaknesses

- Utilization: the specification's 55% is missed with the spares, 55.10%
  over all levels on the spared layouts of record; the flow's layouts
  alone read 54.97% (project's check, `signoff/pending` row
  `utilization`). The mends and the sector enables add about 8,000 um2 of
  synthesized cells at the top, the spares 12,100 um2 over both levels;
  release 1.3 stood at 54.97% with its spares. The recovery stage's aim
  (kept) took back 29,800 um2; the crossbar's flag taken from the pick
  cycle's ring (the same function, proved) gave 12,200 um2 less at
  placement but ended 22,200 um2 larger and was not kept. A larger outline
  was not tried: the die-area bar of 9.13 mm2 leaves 0.1%.
- Latency: the sign-off goal `bench_min_delay_latency_cycles` reads the
  locked bench's reconstruction of the read, which cannot exceed 9,
  because the sign-off bench may not reach inside the design and the read
  is not visible at the pins. Only the project's latency check measures
  the read (9 and 8 cycles, 10 with one more register).
- Spares: the plan's reach is missed only by the cells without hierarchy,
  at the top 622.5 um against 200 um (input buffers and tie cells at the
  west edge) and in the quad 167.3 um against 150 um (an output buffer at
  its east edge); the specification states each unit's reach. The plan's
  length bound (15% or 30 um over the start length) is missed by 46 of 275
  rerouted start nets at the top (at most 73.9 um over) and 5 of 37 in the
  quad (15.1 um); timing and clocks pass at sign-off. The reach needs 91
  clusters at the top, 1.9% of its synthesized cells, against the plan's
  1%, and the chains' spare additions spread by three (10 to 13 a chain),
  where the specification asks for two where references allow. The
  channels' free met2 and met3 tracks for a later fix were not counted.
  The spare flops' clock pins draw 467.6 uW at the top and 74.2 uW in
  each quad at tt (`make spare_power`).
- Scan chains are traced only by the project's scan policy and chain
  trace: the sign-off command's checks do not trace them, and run R3
  passed sign-off with chain 5 broken.
- core_clk's insertion at ss is 4.487 ns on run R6 and 4.499 ns with its
  spares, against the specification's 4.5 ns (flat clock check): 13 ps
  and 1 ps of margin. On R3 it was 4.183 ns; R5 and R6 build the tree
  again on the placement after the scan stitch's fix, and the cause of the
  0.30 ns rise was not looked into.
- Clock slew at tt is judged by the flow only in stage `5_5_clock_slew`,
  after the recovery; it splits clock gates alone, and a leaf buffer's net
  over the bound is listed but not mended (none on release 1.4's layouts).
  The top's worst register reads 139.74 ps at sign-off, the stage's bound
  being 140 ps.
- The flow's own antenna check names one net, the tie of
  `u_quad2/nbr_hi_in[14]` (the quad's own met3 from its pin gives a
  side-area ratio of 677.9 against 400); the sign-off antenna check passes
  on the same layout.
- The flow's own equivalence run of the top level (`make equiv`, a step of
  `make test`) gives no answer: the clock gate copies have no partner in
  the RTL. It is a listed miss of `make test`; the sign-off command's
  equivalence check passes on the same layout.
- Lane FIFO losses: a lost word's error can be counted up to two cycles
  after a clear of its counter; a run of dropped beats that starts at a
  second beat would count one error for two words and pass a word made of
  two words' beats (not seen: the hold's runs start at a frame beat). A lane
  that drops an odd number of beats keeps losing words until a resync, as
  the interface manual says. Two mutants in the new counting logic survive
  (the owed count's reset, and an error event at the same cycle as a lost
  word).
- Sector block: the written sector's own words are judged by the model's
  either-way band, so a delay decrease with words in flight is not tested
  strictly.
- Behind edge: a waiting word whose crossing leaves the allocation table
  is dropped and counted late; by the waiting rules this needs a fifth word
  of its crossing, which is argued, not tested.
- Deskew range: each lane FIFO holds 16 beats, and a present lane may run
  at most 5 beats behind the earliest present lane (3 for the
  lowest-numbered present lane). Beyond that the lanes ahead lose words,
  each counted as a lane error, until a resync (interface manual,
  Alignment). Two lane FIFO full-flag mutants survive the bench (testbench
  manual).
- The placement estimate sees the top's side of core_clk about 0.45 ns
  earlier than routing does; the flow balances the two sides with that
  allowance (`clock_top_allowance`).

## Hand-off

`make handoff` builds the package of release 1.4 for chip integration in
`build/handoff/`, from the spared layouts, with each level's spare map:
GDS, LEF, Liberty at ss, tt and ff, the netlists of the top and the lane
quad, SPEF at ss, tt and ff for both, the constraints of both modes in a
form that plain OpenSTA reads, the lane capture-skew report and a note.
OpenSTA reads each SDC on the package with no warning and no unconstrained
endpoint. The target fails if any of its checks fails or gives no PASS
verdict, and if the sign-off runs are not of the views' layout. Every
SRAM-dependent figure in the package is marked as an estimate: the banks'
timing at every corner and the Liberty arcs through them, the power and
the IR drop. The integration notes
([doc/integration.rst](doc/integration.rst)) describe the pins, clocks,
budgets and power feeds.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator,
and the sky130A process kit under `$PDK_ROOT`. `build/` holds every result;
it starts empty.

| Command | What it does |
| --- | --- |
| `make test` | The test run that CI makes: the bench (`make bench`), the lock, the sign-off command's function checks (bench, coverage, mutants) at both levels, the top's directed tests and the quad's own bench, both levels through detailed routing, the flow gate, equivalence, the early sign-off run and the floorplan and scan policy on each placed level, and the project's checks on their bad cases (the spare checks, the abstract comparison, the hand-off verdict and the measured latency among them). A failing step that `signoff/pending` lists is printed as a listed miss. |
| `make bench` | The bench: `tb/` with the patches of `bench/` applied in order, into `build/bench/tb/`. |
| `make flow` | Every level through detailed routing. |
| `make signoff` | The quad rebuilt to GDS and views and the top to GDS, the sign-off command at each level, then the project's own checks; then the spares (`make signoff_spares`: the spared quad, its sign-off run, the spared top, its sign-off run and `make checks_spares`). The spares' layout stages run only here, not in CI. `make handoff` builds the views it needs. |
| `make spares_final LEVEL=...` | The spares ECO of a level to its final layout and GDS (`spares_views`, `spares_image` for its views and pictures); the quad first, since the top reads its views. |
| `make checks_spares`, `make spare_checks`, `make spares_frozen`, `make spare_power` | The project's checks on the spared sign-off runs; the spare checks alone, with the spare maps; the frozen tables against the place stages; the spares' power at tt. |
| `make checks` | The project's own checks on the sign-off runs under `build/signoff`: scan chains and shift, capture skew, clock trees and flat timing across the levels, IR drop across the levels, utilization, four-state reset. |
| `make handoff` | The hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode. |
| `make account LEVEL=...`, `make power_account` | The cell area of each stage by origin, the rebuffered nets by the units that they join, and each level's sign-off power by class (doc/checks.rst, "Area and power accounts"). |
| `make STAGE LEVEL=xmux_quad` | One stage of one level (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `recover`, `clock_slew`, `finish`, `views`). |

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification, with the units, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers and ordering rules.
- [doc/constraints.rst](doc/constraints.rst): constraints by mode and the budgets behind them.
- [doc/testbench.rst](doc/testbench.rst): the testbench and its runs.
- [doc/checks.rst](doc/checks.rst): the project's own checks.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/design_review.rst](doc/design_review.rst): the design review table.
- [runs/](runs/): the run records and `runs/signoff.csv`.
