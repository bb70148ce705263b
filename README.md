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

## Release 1.6

Release 1.6 mends a fault of the lane FIFO at the ports (design review
F-5) and lays out both levels again from the mended RTL with the flow,
with the spare cells as ECOs on the new layouts. Its layouts of record are
the quad of run S5 and the top of run U9, each with its spares, built by
the flow of commit 4e98c3c; their runs are in the run record "Release 1.6"
(`runs/`). Release 1.6 is signed off at both levels, with and without
spares, and handed off (`make handoff`).

The lane FIFO's rule, as laid out: each lane FIFO holds 16 beats and takes
each beat that finds an entry free when it arrives. A beat that finds the
FIFO full is dropped, and so is every beat without a frame marker after a
dropped beat, up to the next first beat that the FIFO takes, so no beat is
joined to the beats of another word. A word whose first beat is dropped is
dropped whole and counts one lane error. A word whose second beat is
dropped leaves its first beat, and the lane counts one lane error when the
grid reads that beat (interface manual, Alignment).

The fault of release 1.5: its lane FIFO took a word's first beat only
while two entries were free in its view of the read pointer, which the
two-flop synchronizer leaves two or three reads old while the grid reads a
word, so it refused whole words with three or four entries free. A lane
that gained a beat after an alignment within the deskew range could lose
a later word and count two lane errors for one fault. Test `lane_gain`
(after `lane_slip` in the resync run) gains a beat on lane 1 with lane 2
at the edge of the range, in twelve draws over half a period of quad 0's
phase: BENCH FAIL on the RTL of release 1.5 (lane 1 loses a word in 4 of
12 draws), BENCH PASS on the mended RTL. The read side and the pointer
crossings are unchanged, so the deskew range, the 6.25 to 9.25 core cycles
from a lane's pins to the grid read, and the 8 and 9 cycles from the lane
FIFO read to the output register stay as the interface manual gives them.

Layout. The flow is that of release 1.5 with one step added: the top's
final stage places an antenna diode beside a tie cell whose net into a
partition pin breaks an antenna rule, and routes the net again
(`flow/pickerel_xmux/tie_diodes.tcl`); on U9 it places one.

State of the release, with the flow of commit 4e98c3c and the spares ECO
of commit c5f216b: the sign-off command passes at both levels, with and
without spares (table below). `make checks` passes on S5 and U9, with
core_clk at ss over every sink of both levels at 4.156 ns insertion and
0.668 ns skew (limit 0.7 ns). Utilization over all levels meets the
specification: 54.80% on the flow's layouts, 54.94% with the spares (`make
utilization`). `make checks_spares` passes on the spared runs (core_clk
skew 0.671 ns at ss), and `make handoff` passes and builds the package of
release 1.6.

Sign-off runs (`signoff run ... --record`, reports in `runs/signoff/`):

| Configuration | Layout | Verdict | Setup / hold slack, worst corner (ns) | Power at tt (mW, est.) | Mutants | Goals |
| --- | --- | --- | --- | --- | --- | --- |
| `xmux_quad` | S5 | PASS, 27 checks | +0.105 / +0.132 | 14.40 | 90% (27 of 30) | - |
| `xmux_quad_spares` | S5 with spares | PASS, 29 checks | +0.106 / +0.132 | 14.50 | 90% (27 of 30) | cells moved 0, removed 0, added 177 of 192, nets rerouted 110 of 148 |
| `pickerel_xmux` | U9 | PASS, 30 checks | +0.116 / +0.150 | 317.13 | 93.3% (28 of 30) | lost words 0, latency 9 of 9, die area 9.1222 of 9.13 mm2 |
| `pickerel_xmux_spares` | U9 with spares | PASS, 31 checks | +0.110 / +0.124 | 318.08 | 93.3% (28 of 30) | cells moved 0, removed 0, added 1,098 of 1,300, nets rerouted 712 of 990; lost words 0, latency 9 of 9 |

What is open or weak is listed under "Open items and weaknesses".

## Earlier releases

Release 1.5 (commit 41bb2ba: the mend of F-4, the quad of run S4 and the
top of run U8, each with its spares) was signed off at both levels with
and without spares and handed off. It has the lane FIFO fault F-5.
Commit 41bb2ba builds its package (`make signoff`, `make handoff`), and
its record is "Release 1.5" in `runs/`.

Release 1.4 (commit 585a2bf: the sector enables in the RTL, the mends of
F-1 to F-3, the quad of run R1 and the top of run R6, each with its spares)
was signed off at both levels with and without spares and handed off. It
has the lane FIFO fault F-4, and its spared layouts stood at 55.10%
utilization. Commit 585a2bf builds its package (`make signoff`, `make
handoff`), and its record is "Release 1.4" in `runs/`.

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

Figures of release 1.6's sign-off runs and project checks (run record
"Release 1.6") on the layouts without spares (quad S5, top U9), unless
named.
Those that rest on the kit's typical-only SRAM model are estimates, marked
(est.): the banks' read timing, the power and the IR drop.

| Target (specification) | Limit | Measured | Status |
| --- | --- | --- | --- |
| Throughput, all lanes at full rate | 0 words lost | 0 (`bench_fullrate_lost_words`, 5,538 words checked) | met |
| Latency, lane FIFO read to sector output register, minimum delay | at most 9 core cycles | 9 (beat 1), 8 (beat 0), measured by the project's latency check (`min_delay_read_latency_cycles`); the sign-off goal reads the reconstruction, 9 | met |
| Size | about 85,000 cells, `STAGE_DEPTH` 8 to 36 | 87,115 synthesized cells over all levels (top 47,014, quad 13,367 x 3) at `STAGE_DEPTH` = 8 | met |
| Setup, ss 1.60 V 100 C, 5% OCV, both modes | slack at least 0 | quad +0.105 ns, spared quad +0.106 ns; top +0.116 ns, spared top +0.110 ns (est.) | met |
| Hold, ss and ff | slack at least 0 | quad +0.132 ns, spared quad +0.132 ns; top +0.150 ns, spared top +0.124 ns | met |
| core_clk insertion and skew, every sink at every level | 4.5 ns, 0.7 ns | 4.156 ns, 0.668 ns at ss; 1.516 ns, 0.252 ns at ff (flat clock check); with the spares 4.160 ns, 0.671 ns at ss | met |
| Forwarded clocks, insertion from pin and skew in a quad | 3.5 ns, 0.5 ns | 1.831 ns, 0.266 ns at ss (flat clock check) | met |
| bx_clk insertion and skew | 4.0 ns, 0.6 ns | 2.581 ns, 0.115 ns at ss (flat clock check) | met |
| Clock slew at registers, tt | 150 ps | top 138.82 ps, spared top 138.82 ps, quad 115.37 ps, spared quad 115.37 ps (sign-off clock check) | met |
| Per-lane capture skew, both corners | at most 0.8 ns | every lane within 0.8 ns at both corners, at both levels (`make checks`) | met |
| Utilization on a 1.6 : 1 outline | 55% | 54.80% over all levels on the flow's layouts, 54.94% with the spares (project's check) | met |
| Die area (specification, at RTL freeze) | at most 9.13 mm2 | 9.122 mm2, 3,820 x 2,388 um (1.600 : 1) | met |
| Signals on met1 to met4, met5 power only | met4 | sign-off routing layer check passes at both levels | met |
| Static IR drop per rail | 3% (2.4% top, 0.6% quad) | top 1.158% (est.), quad 0.028%; every quad rail within 3.0% over both levels (`make checks`) | met |
| DRC, LVS | clean | both levels clean (KLayout deck, Magic and Netgen) | met |
| Router violations and antennas | none | none at either level at sign-off | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | clean at both levels | met |
| Scan chains, lockup latches, shift | 8 chains within 1%, a lockup latch at each change of clock | quad 624 to 625 flops, top 3,415 to 3,419 (0.12% apart), with the spares 3,428 to 3,443 (0.44% apart); every chain shifts (`make checks`, `make checks_spares`) | met |
| Mutants | 85% of the draw, 70% of the control draw | quad 90% (27 of 30), control 100%; top 93.3% (28 of 30), control 95% | met |

The reports are in `runs/signoff/`.

## Open items and weaknesses

- Latency: the sign-off goal `bench_min_delay_latency_cycles` reads the
  locked bench's reconstruction of the read, which cannot exceed 9,
  because the sign-off bench may not reach inside the design and the read
  is not visible at the pins. Only the project's latency check measures
  the read (9 and 8 cycles, 10 with one more register).
- Spares: the plan's reach is missed at the top by the cells without
  hierarchy (370.9 um against 200 um: 50 tie cells by the west edge that
  tie the quads' constant inputs, 6 output buffers at the east edge and 3
  buffers and inverters in an SRAM read channel) and by `u_bank5`
  (200.3 um), whose farthest cell stands in that channel, where the
  placement leaves no free site for a cluster within reach. The ECO's
  cover leaves out tie cells and `clkbuf` cells, which the spare check
  counts as logic cells, so it plans no cluster for the tie cells and the
  output buffers. The specification states each such unit's reach and the
  setup slack that a fix would spend, and the spare check holds it; the
  quad meets 150 um in every unit. The plan's length bound (15% or 30 um
  over the start length) is missed by 24 of 264 rerouted start nets at
  the top (at most 27.3 um over) and 4 of 41 in the quad (5.7 um); timing
  and clocks pass at sign-off. The reach needs 92 clusters at the top,
  1.96% of its synthesized cells, against the plan's 1%. The chains' spare
  additions spread from 10 to 13 at the top and 0 to 4 in the quad, where
  chains 0 and 1 have no reference; the specification asks for two where
  references allow. The channels' free met2 and met3 tracks for a later
  fix were not counted. The spare flops' clock pins draw 481.3 uW at the
  top and 84.5 uW in each quad at tt (`make spare_power`).
- Scan chains are traced only by the project's scan policy and chain
  trace: the sign-off command's checks do not trace them, and run R3
  passed sign-off with chain 5 broken.
- Clock slew at tt is judged by the flow only in stage `5_5_clock_slew`,
  after the recovery; it splits clock gates alone, and a leaf buffer's net
  over the bound is listed but not mended. On U9 it split 3 gates (140.6
  to 144.5 ps before). The top's worst register reads 138.82 ps at
  sign-off, the stage's bound being 140 ps; with the spares also 138.82
  ps. The spares ECO keeps its flops off leaves over 85 ps at tt in the
  start layout, since a routed spare added up to 56 ps to its leaf on U8's
  first spares run (164.31 ps at sign-off); its own clock stage, on lumped
  loads, estimates far less than the routed leaves read, and no stage of
  the ECO reads the routed clock slew at tt before sign-off.
- The top's final stage draws the wiring of `u_quad2/stg0_valid` itself
  when the checks before it find a router marker on that net
  (`flow/pickerel_xmux/finish.tcl`): on run U7 the router reached the pin
  with a jog within met3 spacing of the quad's obstruction above it, and a
  reroute gave the same jog. The step draws U7's wiring and applies only
  where the net's loads stand as on U7; on U8 and U9 the router left no
  marker there and the step did nothing. Why the router's access at that pin
  differed from the one it takes at the same pin of the other two quads
  was not found.
- The recovery's outcome hangs on which aims the sizer keeps, which does
  not follow the aim: on U7 only an aim of 0.19 ns kept area, and every
  aim from 0.04 to 0.17 ns was taken back; on U8 0.13 and 0.12 ns were
  taken back and 0.11 ns kept 18,924 um2 (record "Release 1.5"); on U9
  the first aim, 0.13 ns, kept 21,000 um2 (record "Release 1.6"). The
  stage's list of aims comes from the runs of releases 1.4 and 1.5; a new
  layout may keep none, and then ends about 20,000 um2 larger.
- The flow's own equivalence run of the top level (`make equiv`, a step of
  `make test`) gives no answer: the clock gate copies have no partner in
  the RTL. It is a listed miss of `make test`; the sign-off command's
  equivalence check passes on the same layout.
- Lane FIFO losses: a lost word's error can be counted up to two cycles
  after a clear of its counter. A dropped first beat followed by another
  first beat, and an extra beat, belong to no whole word and count nothing
  when dropped. A word whose second beat is dropped is counted when the
  grid reads its first beat, not when the beat is dropped (interface
  manual, Alignment). Test `lane_slip` takes the alignment's crossing
  X + 3 from the words that the sectors emit after it, since the bench
  cannot see the alignment, and checks only that it lies after the drain,
  so an alignment one crossing off on every lane would not be seen; its
  data words carry delay field 7, so that words of a lane read early stay
  in their window, and it does not read the sector counters. Test
  `lane_gain` reaches a gained beat after an alignment within the deskew
  range on one lane (lane 1, with lane 2 at the edge of the range) in
  twelve draws over half a period of quad 0's phase; a slip on a lane of
  another quad, or several slips on one lane, are not reached by a test.
- The locked bench's `phases` run asked, beyond the deskew range, for at
  least one lost data word. The lanes ahead lose only idle words there
  (29 lane errors, no data word), and `bench/80_skew_beyond.patch` asks
  for the lane errors instead; every other check of those cases stands.
- Mutants that survive the bench: in the quad the owed count's reset, the
  second stage of the read reset's synchronizer, and bit 4 of the lane
  FIFO's read pointer stuck at 1 in its fill count (which only the hold's
  `next_valid` reads); at the top the lane FIFO's `last_dropped` never reset (after a reset the read side drains every beat for 128 cycles, so a beat that the mutant drops is discarded anyway: argued, not proved, to be invisible at the pins) and a reset synchronizer's test-mode bypass stuck at 0.
- Sector block: the written sector's own words are judged by the model's
  either-way band, so a delay decrease with words in flight is not tested
  strictly.
- Behind edge: a waiting word whose crossing leaves the allocation table
  is dropped and counted late; by the waiting rules this needs a fifth word
  of its crossing, which is argued, not tested.
- Deskew range: each lane FIFO holds 16 beats, and a present lane may run
  at most 5 beats behind the earliest present lane (3 for the
  lowest-numbered present lane). Beyond that the lanes ahead lose words
  at their FIFO while an alignment holds them and after it, while a lane's
  backlog fills its FIFO; a lane that lost words whole is read early until
  the next alignment, and its words more than one crossing ahead of
  `bx_now` are counted late (interface manual, Alignment).
- The placement estimate sees the top's side of core_clk about 0.45 ns
  earlier than routing does; the flow balances the two sides with that
  allowance (`clock_top_allowance`) and a delay cell's step of about
  0.12 ns to 0.19 ns, so the two sides end up to about 0.1 ns apart. On
  U9 the quads' latest sinks read 4.156 ns at ss and the top's earliest
  3.488 ns; the skew of 0.668 ns leaves 0.032 ns to the limit of 0.7 ns
  (0.671 ns and 0.029 ns with the spares), the thinnest margin of any
  clock figure (on U8 0.093 ns). Why U9's
  routed skew came out wider than U8's was not looked into.

## Hand-off

`make handoff` builds the package of release 1.6 for chip integration in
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
