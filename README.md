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

## Release 1.3: spare cells

Release 1.3 adds spare cells to both levels, as ECOs on their routed,
signed-off layouts (the plan's "Change 2"), so that a later logic fix of a
few tens of gates can be made in the metal layers alone (mcon to met4; the
base layers through li1, and met5 and via4, stay). The function is that of
1.2. The quad's spares are an ECO on its 1.1 layout, the top's on 1.2's
(run E34), with the spared quad's views. Release 1.3 is commit 1fa4c3f; its
layouts are runs Q8 and T10 of the run record "Spare cells (release 1.3)"
(in `runs/`).
The release run (run record "Release 1.3"): `make signoff
SIGNOFF_ARGS=--record` from an empty `build/` of 1fa4c3f at 4 threads
rebuilt the quad, the 1.1 top, the 1.2 ECO and both spared levels in 126
minutes and gave **SIGNOFF PASS** for all five configurations
(xmux_quad 27 checks, pickerel_xmux 30, pickerel_xmux_sector_enables 31,
xmux_quad_spares 29, pickerel_xmux_spares 31), with `make checks`,
`make checks_eco` and `make checks_spares` passing; every final DEF is that
of the project's build byte for byte (the spared ones Q8's and T10's), and
`runs/signoff.csv` did not change. The commits after 1fa4c3f change
documents, `runs/`, and add the held-wiring step and `make spare_power` to
the checks of release 1.3. What is open or weak is listed at the end of
this section.

Closed:

- Spares (`flow/spares/`, `eco/spares/`): clusters of ten spare cells, one
  of each kind (mux2, xor2, buf_4, nor2b, a21oi, o21ai, nand2, nor2, inv_2
  and a scan flop with reset), and a tie cell; inputs tied low, or high
  where a low would make the output constant; outputs open. The quad has
  14 clusters (140 spares, three times in the top), the top 95 (950
  spares). Clusters stand only on free fill with no held li1 or met1 over
  them; in the SRAM read channels, where no such site is left, each bank
  column gets two clusters on the row windows whose few covering nets may
  be released (no clock net, none of a path under 0.8 ns of setup slack at
  ss): 30 nets, routed again. Each spare flop follows a free-running
  reference register with slack (leaf, scan enable, chain place), within
  40 um of it; a flop away from its cluster has a tie cell of its own.
  Only the changed nets are routed, every other net held, met1 the lowest
  layer. The specification's section "Spare cells (release 1.3)" states
  the count, mix, names, ties, sites, reach and what a metal-only change
  may touch.
- The top's ECO first takes out two repair inverter pairs of release 1.2
  that no longer gain (paths under 0.15 ns, driver and loads within
  100 um): `word_header[1]` to `read2_value[3]` goes from +0.055 to
  +0.103 ns at ss, `read2_value[5]` from +0.098 to +0.164 ns (sign-off).
- Sign-off: **SIGNOFF PASS** for `xmux_quad_spares` (29 checks) and
  `pickerel_xmux_spares` (31 checks), with `[frozen]` on the start
  layouts (ports, pins, pin order, outline, placement, clock tree with the
  spare flops excepted and the four inverters under `except`, layers via4
  and met5) and the goals derived from the plan's counts: quad 167 cells
  added of at most 192, 105 nets rerouted of 148; top 1,129 of 1,300 added,
  4 removed, 0 moved, 736 nets of 990.
- The project's checks (`make checks_spares`): the spare checks (ties,
  flops, functional nets, li1, met1 access, reach by unit, counts; each
  with a bad case in `scripts/check_cases.sh`), the quad's abstract against
  1.1's (size and all 485 pins the same; obstructions of li1, met1, met3
  and met4 unchanged; met2 726 um2 more, from the spare nets), scan chains
  and shift at both levels, capture skew, core_clk tree, flat timing with
  the spared quad three times, IR share, utilization, the four-state
  check and the held-wiring check (no net that a route did not list
  differs from the start layout): all pass.
- The sign-off command's own core_clk skew figure (0.699, 0.759 and
  0.748 ns in 1.1, 1.2 and 1.3) is explained in the checks manual: it is
  the spread of the top's own sinks, set in each release by a scan lockup
  latch's falling edge against a flip-flop's rising edge with no path
  between them. The widest skew between sinks that a path joins is
  0.550 ns in 1.3 (0.549 ns in 1.2); the flat check gives 0.636 ns.
- `make handoff` builds the 1.3 package with the spare maps;
  `RELEASE=1.2` and `RELEASE=1.1` build theirs.
- CI: `.ci/run` on a clean checkout of commit 1fa4c3f with an empty HOME:
  17 passed, 0 failed, one listed miss (the flow's own equivalence run of
  the 1.1 top, as in 1.1 and 1.2), in 33 minutes.

| Figure | 1.2 (run E34) | 1.3 (runs Q8, T10) |
|---|---|---|
| Spares: top clusters / spares / tie cells | - | 95 / 950 / 179 |
| Spares: quad clusters / spares / tie cells | - | 14 / 140 / 27 |
| Cells added / removed / moved, top | 421 / 0 / 0 | 1,129 / 4 / 0 |
| Cells added / moved, quad | - | 167 / 0 |
| Nets rerouted, top / quad | 888 / - | 736 / 105 |
| Utilization (project's check) | 54.82% | 54.97% |
| Setup slack, func, ss / tt / ff | +0.055 / +2.555 / +2.958 ns | +0.079 / +2.550 / +2.958 ns |
| Setup slack, shift, ss | +4.216 ns | +4.220 ns |
| Hold slack, func, ss / tt / ff | +0.474 / +0.237 / +0.138 ns | +0.464 / +0.153 / +0.086 ns |
| Hold slack, shift, ss / tt / ff | +0.562 / +0.257 / +0.138 ns | +0.464 / +0.153 / +0.086 ns |
| Quad setup / hold (ss / ff) | +0.530 / +0.098 ns | +0.529 / +0.098 ns |
| core_clk insertion / skew, ss (flat check) | 3.908 / 0.636 ns | 3.909 / 0.636 ns |
| core_clk insertion / skew, ff (flat check) | 1.426 / 0.258 ns | 1.427 / 0.259 ns |
| core_clk skew, command's figure | 0.759 ns | 0.748 ns |
| Capture skew, worst lane, ss / ff | 0.142 / 0.050 ns | 0.142 / 0.050 ns |
| Clock slew at tt, top / quad | 135.0 / 113.5 ps | 135.4 / 118.6 ps |
| Power at tt, top (quads included) / quad | 313.24 / 14.05 mW | 314.21 / 14.15 mW |
| Spares' leakage at tt, top / quad | - | 5.38 / 0.78 nW |
| Spare flops' clock pins at tt, top / quad | - | 484 / 80 uW |
| IR drop, top / quad, worst sum at a quad | 1.151% / 0.032% | 1.153% / 0.032%, 0.372% |

The spared layouts, with the spares highlighted:

![Top with spares](doc/images/pickerel_xmux_spares_cells.png)
![Quad with spares](doc/images/xmux_quad_spares_cells.png)

Open, and weaknesses noted:

- Reach. The quad's clusters reach every logic cell within 150 um. At the
  top, 61 of 75 unit areas are within 200 um; 14 are not, and the
  specification states their reach: the sequencers, banks 0, 1, 4 to 7,
  the configuration unit and allocators 1 and 3 (201 to 264 um, at the
  read channels' middles), and the cells without hierarchy in the strip
  south of the quads (419 um). The read channels' fill lies under held
  met1; four attempts at more channel clusters are in the record (a
  300 um pitch released a net that then shorted a clock leaf; narrower
  windows left markers among released nets). The sequencers' and the
  configuration unit's worst paths have +0.074 to +0.163 ns of setup at
  ss, so a fix there through a far spare needs margin first.
- Spare count. The reach needs more clusters than 1% of the synthesized
  cells gives: 2.05% at the top, 1.06% in the quad; utilization is 54.97%
  of the 55.0% allowed.
- Spare flops stand beside references with slack on free-running leaves,
  which are scarce where many clusters are: a flop's reference is a median
  387 um from its cluster's centre at the top (largest 2,736 um). Half of
  the top's registers have a spare flop within 90 um, all within 866 um.
- Length bounds. The routes give every changed net its start length plus
  15% or 30 um as a bound, but the router does not hold all of them: 43 of
  277 start nets at the top end over it (19 of 78 clock leaves, at most
  36.4 um over; 14 scan-enable nets, up to 169 um), 6 of 37 in the quad.
  Clock slew, skew and timing pass at sign-off.
- The plan's count of the read channels' free met2 and met3 tracks for a
  later fix was not made.
- The spares' layout stages run in `make signoff`, not in CI; CI runs the
  spare checks' and the abstract comparison's bad cases.

## Release 1.2: sector enables

Release 1.2 adds one configuration register, the sector enables (target
100), as a functional ECO on the routed top of release 1.1 (the plan's
"Change 1"). Release 1.2 is commit 86575e3 (the commits after it change
documents, `runs/` and comments in two flow scripts; `make eco_final` at
the last of them gives the same final DEF); the ECO's layout is run E34 of the record
`runs/2026-12-26-pickerel_xmux-sector-enables-eco.rst` (flow of commit
7db526f). The release run (`runs/2026-12-26-release-1.2.rst`):
`make signoff SIGNOFF_ARGS=--record` from an empty `build/` of 86575e3 at
4 threads rebuilt the quad, the 1.1 top and the ECO in 86 minutes and gave
**SIGNOFF PASS** for all three configurations (xmux_quad 27 checks,
pickerel_xmux 30, pickerel_xmux_sector_enables 31), with `make checks` and
`make checks_eco` passing; the ECO's final DEF is E34's, byte for byte.
`make handoff` then built the 1.2 package. What is open or weak is listed
at the end of this section.

Closed:

- Function. The interface manual's section "Sector enables (release 1.2)"
  states the register, its errors and read-back, a disabled sector, a
  disable and an enable around the write's cycle, and what the ports show.
  The RTL patch (`eco/sector_enables/rtl.patch`, applied by
  `make eco_sources` to a copy under `build/`; `rtl/` stays frozen) holds
  the enables in the configuration unit, holds a disabled sector's clear,
  blocks the sequencer's read for a cycle on a 1-to-0 change as a delay
  write does, and gates a disabled sector's drop counts in the allocators'
  count registers, off the grant loop. The patched bench
  (`eco/sector_enables/tb.patch`) adds the runs `sectors` and
  `sector_sweep`; all twelve runs pass on the patched RTL, the ten of 1.1
  unchanged. Mutants of the patched RTL: 28 of 30 (default draw) and 27 of
  30 (`--seed 2`); the coverage check passes.
- The netlist patch is a rectification of the 1.1 netlist
  (`eco/sector_enables/rectify.v`, joined by `rectify.map`): each of the 88
  changed registers keeps its 1.1 D cone and gains a gate or two from
  register outputs; 12 registers are new; 139 cells in all, no 1.1 cell
  swept. Before it is applied, a Yosys proof shows all 4,384 register
  functions of the changed units equal to the patched synthesis
  (`flow/eco/cones.py --check`; a wrong read-back bit fails it).
- The ECO flow (`flow/eco/`, `eco/sector_enables/eco.mk`): patched
  synthesis; the patch; targets for the new cells from their logic (the
  medians of their nets' bounds, round the SRAMs); each new register on the
  clock leaf, scan enable and chain place of the 1.1 register nearest its
  target; placement on free sites next to the targets, where the held 1.1
  nets that a cell covers are routed again, but for clock nets and the
  nets of 1.1 paths with under 0.8 ns of setup slack at ss; routing of the
  changed and released nets with every other net held as fixed wiring,
  with length bounds and without the global router's rip-up rounds (which
  had sent nets round SRAM columns: 34 detours in E24's first route, 1 in
  E34's); two repair rounds that may change only the ECO's nets, the
  second by sizing only; antennas, fill, extraction, GDS and views; the
  frozen table and the ECO's targets in
  `signoff/pickerel_xmux_sector_enables.toml`. The held-wiring check
  (`flow/eco/held_wiring.py`) passes on run E34: no net that the ECO did
  not list differs in wiring from 1.1.
- Sign-off on run E34's layout (sign-off 1.6d, `--record`, 2026-12-26):
  `SIGNOFF PASS`, 31 checks, among them frozen (ports, pins, pin order, outline, placement
  with no 1.1 cell moved or removed, clock tree with the 12 new registers
  excepted), the ECO's goals (cells moved 0, cells added 421 of at most
  650, nets rerouted 888 of at most 1,100), slack, electrical, clocks,
  equiv and rtl on the ECO's netlist, bench, gatesim, coverage, mutants,
  routing, DRC, LVS, antenna, power and IR. Its figures are in
  `runs/signoff.csv`; excerpts in the run record. Every setup and hold
  slack is at least +0.05 ns at ss and ff in both modes.
- `make handoff` builds the package of release 1.2 from the ECO's layout
  (`handoff: PASS`, 18 files); `make handoff RELEASE=1.1` builds that of
  1.1.
- The project's own checks on that run (`make checks_eco`): scan chains,
  scan shift (8 chains), capture skew, clock tree (core_clk insertion
  3.908 ns, skew 0.636 ns of 0.70 ns at ss; 1.1: 0.635 ns), flat timing,
  IR share, utilization (54.82%) and the four-state check pass.
- The design review's Change 1 findings have rows ECO-1 to ECO-3 and three
  notes in `doc/design_review.rst`.
- CI: `.ci/run` on a clean checkout of commit 86575e3 with an empty HOME:
  17 passed, 0 failed, one listed miss (the flow's own equivalence run of
  the 1.1 top, as in 1.1), in 31 minutes.

The ECO's layout (run E34), the whole die and the configuration unit's
area with the ECO's cells highlighted:

![ECO layout, routed](doc/images/pickerel_xmux_sector_enables.png)
![ECO cells in the configuration unit's area](doc/images/pickerel_xmux_sector_enables_unit.png)

| Figure (sign-off command) | 1.1 | 1.2 ECO, run E34 |
|---|---|---|
| Cells added / removed / resized / moved | - | 421 / 0 / 0 / 0 |
| Nets rerouted | - | 888 |
| Setup slack, func, ss / tt / ff | +0.108 ns / - / - | +0.055 / +2.555 / +2.958 ns |
| Hold slack, func, ss / tt / ff | +0.474 / - / +0.138 ns | +0.474 / +0.237 / +0.138 ns |
| core_clk skew (command's figure) | 0.699 ns | 0.759 ns |
| Clock slew, worst | 135.0 ps | 135.0 ps |
| Power | 312.93 mW | 313.24 mW |
| IR drop | 1.150% | 1.151% |
| Utilisation (command's figure) | 59.80% | 59.84% |

Open, and weaknesses noted:

- The flow's own equivalence run of the ECO (`make eco_equiv`, on E34's
  netlist) ends with no answer, as on 1.1 (clock gate copies); listed in
  `signoff/pending`. The sign-off command's equiv and rtl checks pass on
  the same netlist.
- Setup slack at ss is +0.055 ns, 0.005 ns over the ECO's own margin of
  +0.05 ns; the flow's own figure before sign-off was +0.051 ns. The late
  paths are 1.1 paths of the read pipeline (`word_header[1]` to
  `read2_value[3]`, 0.418 ns of slack in 1.1) that end in the patch's
  gates and a pair of repair inverters.
- The ECO's layout stages do not run in CI: they start from the 1.1 final
  layout, which CI does not build. CI runs the patched bench, mutants and
  coverage of release 1.2; `make signoff` runs the layout stages.
- The repair leaves inverter pairs that no longer gain: on the late path
  above, a pair between two gates of the patch 67 um apart costs 0.22 ns.
  The flow does not take such pairs out; the second round's `unbuffer`
  move took out none.

## Release 1.1

Release 1.1 is commit 9b9ddb1; release 1.2's work starts after it. It
recovers area and
power on the top level: a recovery stage after the ECO stage sizes cells
down where setup slack exceeds 0.08 ns, on the frozen RTL and with the
constraints and repair margins of 1.0. Its layout and figures come from one
run from an empty `build/` of commit fda3bf5, at 4 threads:
`make signoff SIGNOFF_ARGS=--record` (both levels through layout, the
sign-off command at each level, then the project's own checks) and
`make handoff`. Later commits change only the scan-shift check's build
(`scripts/scan_shift.sh`), documents, `runs/` and `signoff/pending`; the
project's checks ran again on the same build at commit 9820a70, which
carries the new scan-shift build, and `.ci/run` ran on that commit.
The run record is `runs/2026-12-26-release-1.1.rst`; the sign-off figures
are in `runs/signoff.csv` and `runs/signoff/`; the area and power accounts
of both releases are in `runs/accounts/`.

- Both levels give **SIGNOFF PASS**: `xmux_quad` with 27 checks and
  `pickerel_xmux` with 30.
- The project's own checks (`make checks`) all pass, utilization among
  them (54.78%).
- The hand-off package builds and passes its own reading in OpenSTA.
- `.ci/run` (`make test`) on a clean checkout of commit 9820a70 with an
  empty HOME: 14 passed, 0 failed, one listed miss (the flow's own
  equivalence run of the top, below), in 25 minutes.

| Figure | Release 1.0 (06a158f) | Release 1.1 (fda3bf5) |
| --- | --- | --- |
| Top-level cell area, without / with taps | 790,723 / 859,069 um2 | 767,611 / 835,957 um2 |
| Quad cell area, with taps (x 3) | 223,247 um2 | 223,247 um2 (unchanged) |
| Utilization over all levels | 55.04% | 54.78% |
| Power at tt (est.): top's sign-off figure / top's own cells and SRAMs / quad | 314.39 / 176.26 / 14.05 mW | 312.93 / 174.79 / 14.05 mW |
| Top's rebuffers, design-repair buffers, logic (power at tt) | 32.71, 9.30, 9.75 mW | 31.83, 9.23, 9.42 mW |
| Setup slack at ss: top (est.) / quad / flat | +0.114 / +0.530 / +0.118 ns | +0.108 / +0.530 / +0.107 ns |
| Hold slack: top / quad / flat | +0.138 / +0.098 / +0.103 ns | +0.138 / +0.098 / +0.103 ns |
| core_clk insertion and skew, flat, ss | 3.907 ns, 0.634 ns | 3.907 ns, 0.635 ns |
| Forwarded clocks, bx_clk, flat, ss | 1.927 / 0.308 ns; 2.461 / 0.099 ns | 1.927 / 0.308 ns; 2.462 / 0.101 ns |
| Per-lane capture skew, top, ss / ff | 0.142 / 0.050 ns | 0.142 / 0.050 ns |
| Static IR drop, top (est.) | 1.156% | 1.150% |

RTL freeze: commit bab5a77 is the last change to `rtl/`; its reason (a reset
net across the die missed recovery by 1.19 ns) is in its message. Every later
commit changes the flow, constraints, configuration, tests or documents.

## Targets and results

Figures of the release 1.1 run. Releases 1.2 and 1.3 move some of them,
and their sections above give the figures that moved (in 1.3: top setup
+0.079 ns and hold +0.086 ns, utilization 54.97%, chains of 3,411 to 3,430
flops, 0.55% apart); every target stays met. Those that rest on the kit's
typical-only SRAM model are estimates, marked (est.): the banks' read
timing, the power and the IR drop.

| Target (specification) | Limit | Measured | Status |
| --- | --- | --- | --- |
| Throughput, all lanes at full rate | 0 words lost | 0 (`bench_fullrate_lost_words`, 5,538 words checked) | met |
| Latency, lane FIFO read to sector output register, minimum delay | at most 9 core cycles | 9 (beat 1), 8 (beat 0) (`bench_min_delay_latency_cycles`) | met |
| Size | about 85,000 cells, `STAGE_DEPTH` 8 to 36 | 85,646 synthesized cells over all levels (top 46,413, quad 13,230 x 3) at `STAGE_DEPTH` = 8 | met |
| Setup, ss 1.60 V 100 C, 5% OCV, both modes | slack at least 0 | quad +0.530 ns; top +0.108 ns (est.); flat +0.107 ns | met |
| Hold, ss and ff | slack at least 0 | quad +0.098 ns; top +0.138 ns; flat +0.103 ns | met |
| core_clk insertion and skew, every sink at every level | 4.5 ns, 0.7 ns | 3.907 ns, 0.635 ns at ss; 1.407 ns, 0.239 ns at ff (flat clock check) | met |
| Forwarded clocks, insertion from pin and skew in a quad | 3.5 ns, 0.5 ns | 1.927 ns, 0.308 ns at ss (flat clock check) | met |
| bx_clk insertion and skew | 4.0 ns, 0.6 ns | 2.462 ns, 0.101 ns at ss (flat clock check) | met |
| Clock slew at registers, tt | 150 ps | sign-off clock check passes at both levels | met |
| Per-lane capture skew, both corners | at most 0.8 ns | top: worst 0.142 ns at ss, 0.050 ns at ff; quad: 0.137 ns at ss, 0.050 ns at ff | met |
| Utilization on a 1.6 : 1 outline | 55% | 54.78% over all levels (cells, taps and SRAMs over the top's 8.981 mm2 core); the project's check holds it at most 55.0% | met |
| Die area (specification, at RTL freeze) | at most 9.13 mm2 | 9.122 mm2, 3,820 x 2,388 um (1.600 : 1) | met |
| Signals on met1 to met4, met5 power only | met4 | sign-off routing layer check passes at both levels | met |
| Static IR drop per rail | 3% (2.4% top, 0.6% quad) | top 1.150% (est.), quad 0.032%; at a quad's pins plus inside it at most 0.370% | met |
| DRC, LVS | clean | both levels clean (KLayout deck, Magic and Netgen) | met |
| Router violations and antennas | none | none at either level | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | clean at both levels | met |
| Scan chains, lockup latches, shift | 8 chains within 1%, a lockup latch at each change of clock | quad 620 to 621 flops, top 3,399 to 3,403 (0.12%); every chain shifts in exactly its length | met |
| Mutants | 26 of 30 | 28 of 30 at both levels; top draws `--seed 2`, `3`, `4`: 27, 26, 28 | met |

## Open items and weaknesses

- The flow's own equivalence run of the top level (`make equiv`, a step of
  `make test`) gives no answer: the 637 clock gate copies have no partner
  in the RTL. The recovery stage holds the clock network's cells, so the
  copies are those of 1.0. It is a listed miss of `make test`; the sign-off
  command's equivalence check passes on the same layout.
- Deskew range: each lane FIFO holds 16 beats, and a present lane may run
  at most 5 beats behind the earliest present lane (3 for the
  lowest-numbered present lane). Beyond that the lanes ahead lose words,
  each counted as a lane error, until a resync (interface manual,
  Alignment). Two lane FIFO full-flag mutants survive the bench: the full
  flag reads a read count one edge old, so an overwrite under the mutant
  destroys no unread beat (testbench manual).
- Two allocation mutants of the top's `--seed 3` draw change no port while
  a sector's delay is fixed; the testbench manual gives the reasoning,
  which is not a test.
- The top's cell area still holds 98,224 um2 of buffers that the placer's
  timing-driven repair adds while cells are still spreading, most of them
  on nets whose drivers end with slack to spare. Three runs that kept less
  of that repair gave more area, and a probe that took out the buffers with
  over 2 ns of slack after routing gained about 5,500 um2 at the cost of a
  fresh route (run record "pickerel_xmux: area and power recovery"). Most
  of the rebuffers' power (28.3 of 32.7 mW in 1.0) is switching of the long
  wires that they drive, so power fell by only 1.46 mW.
- The quad keeps its 1.0 layout: the same sizing there gave a net 785 um2
  per quad for 0.17 ns of its setup slack.
- The placement estimate sees the top's side of core_clk about 0.45 ns
  earlier than routing does; the flow balances the two sides with that
  allowance (`clock_top_allowance`).

## Hand-off

`make handoff` builds the package of release 1.3 for chip integration in
`build/handoff/`, from the spared layouts, with each level's spare map
(`make handoff RELEASE=1.2` builds the one of release 1.2 in
`build/handoff_1.2/`, `RELEASE=1.1` the one of release 1.1 in
`build/handoff_1.1/`):
GDS, LEF, Liberty at ss, tt and ff, the netlists of the top and the lane
quad, SPEF at ss, tt and ff for both, the constraints of both modes in a
form that plain OpenSTA reads, the lane capture-skew report and a note.
OpenSTA reads each SDC on the package with no warning and no unconstrained
endpoint. The target fails if the sign-off runs are not of the views'
layout. Every SRAM-dependent figure in the package is marked as an estimate:
the banks' timing at every corner and the Liberty arcs through them, the
power and the IR drop. The integration notes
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
| `make test` | The test run that CI makes: the sign-off command's function checks (bench, coverage, mutants) at both levels and on the patched copy of release 1.2 (which release 1.3 keeps), both levels through detailed routing, the flow gate, equivalence, the early sign-off run and the floorplan and scan policy on each placed level, and the project's checks on their bad cases, the spare checks and the abstract comparison among them. A failing step that `signoff/pending` lists is printed as a listed miss. |
| `make flow` | Every level through detailed routing. |
| `make signoff` | The quad rebuilt to GDS and views and the 1.1 top to GDS, the sign-off command at each level, then the project's own checks; then the ECO of release 1.2 (`make signoff_eco`: its layout and views, its sign-off run and `make checks_eco`); then the spares of release 1.3 (`make signoff_spares`: the spared quad, its sign-off run, the spared top, its sign-off run and `make checks_spares`). The spares' layout stages run only here, not in CI. `make handoff` builds the views it needs. |
| `make spares_final LEVEL=...` | The spares ECO of a level to its final layout and GDS (`spares_views`, `spares_image` for its views and pictures); the quad first, since the top reads its views. |
| `make checks_spares`, `make spare_checks`, `make spare_power` | The project's checks on the 1.3 sign-off runs; the spare checks alone, with the spare maps; the spares' power at tt. |
| `make eco_final LEVEL=pickerel_xmux` | The ECO of release 1.2 from the 1.1 top's final layout to its final layout and GDS (`make eco_views`, `make eco_equiv`, `make eco_frozen`, `make eco_image` for its views, the flow's equivalence run, the frozen table's check and its pictures). |
| `make checks` | The project's own checks on the sign-off runs under `build/signoff`: scan chains and shift, capture skew, clock trees and flat timing across the levels, IR drop across the levels, utilization, four-state reset. |
| `make handoff` | The hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode. |
| `make account LEVEL=...`, `make power_account` | The cell area of each stage by origin, the rebuffered nets by the units that they join, and each level's sign-off power by class (doc/checks.rst, "Area and power accounts"). |
| `make STAGE LEVEL=xmux_quad` | One stage of one level (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `recover`, `finish`, `views`). |

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification, with the units, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers and ordering rules.
- [doc/constraints.rst](doc/constraints.rst): constraints by mode and the budgets behind them.
- [doc/testbench.rst](doc/testbench.rst): the testbench and its runs.
- [doc/checks.rst](doc/checks.rst): the project's own checks.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/design_review.rst](doc/design_review.rst): the design review table.
- [runs/](runs/): the run records and `runs/signoff.csv`.
