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
staging), hardened once and placed three times.

![Top-level layout, routed](doc/images/pickerel_xmux.png)

The lane quad, routed (529.92 x 704.48 um):

![Lane quad layout, routed](doc/images/xmux_quad.png)

## Status

**Both levels give SIGNOFF PASS**: the lane quad `xmux_quad` with 27
checks and the top level `pickerel_xmux` with 30, timing in both modes at
both corners, clocks, slew, DRC, LVS, antennas, IR drop, power,
equivalence, gate-level simulation, coverage and mutants among them. The
figures below come from the whole sign-off runs (`--record`) at commit
be08b6e, whose layout is that of commit 72fd374, at 4 threads
(`runs/signoff.csv`, `runs/signoff/`,
`runs/2026-12-25-pickerel_xmux-outline-and-eco.rst`), and from the
project's own checks (`make checks`) on the same layout.

One target of the specification that the sign-off command does not measure
stays open: the insertion of core_clk over every sink at every level is
4.721 ns at ss against 4.5 ns. It stands in `signoff/pending` with the
attempts made on it and what limits it. `.ci/run` (`make test`) on a clean
checkout of commit be08b6e gives 15 passed, 0 failed, no listed miss, in
19 minutes (`runs/2026-12-25-ci-dry-run.rst`).

RTL freeze: commit bab5a77 is the last change to `rtl/`; its reason (a reset
net across the die missed recovery by 1.19 ns) is in its message. Every later
commit changes the flow, constraints, configuration, tests or documents.

## Targets and results

| Target (specification) | Limit | Measured | Status |
| --- | --- | --- | --- |
| Throughput, all lanes at full rate | 0 words lost | 0 (`bench_fullrate_lost_words`, 5,538 words checked) | met |
| Latency, lane FIFO read to sector output register, minimum delay | at most 9 core cycles | 9 (beat 1), 8 (beat 0) (`bench_min_delay_latency_cycles`) | met |
| Size | about 85,000 cells, `STAGE_DEPTH` 8 to 36 | 85,646 synthesized cells over all levels (top 46,413, quad 13,230 x 3) at `STAGE_DEPTH` = 8 | met |
| Setup, ss 1.60 V 100 C, 5% OCV, both modes | slack at least 0 | quad +0.530 ns; top +0.090 ns; flat +0.090 ns | met |
| Hold, ss and ff | slack at least 0 | quad +0.098 ns; top +0.136 ns; flat +0.103 ns | met |
| core_clk insertion and skew, every sink at every level | 4.5 ns, 0.7 ns | 4.721 ns, 0.525 ns at ss; 1.741 ns, 0.249 ns at ff (flat clock check) | insertion open |
| Forwarded clocks, insertion from pin and skew in a quad | 3.5 ns, 0.5 ns | 1.927 ns, 0.308 ns at ss (flat clock check) | met |
| bx_clk insertion and skew | 4.0 ns, 0.6 ns | 2.499 ns, 0.088 ns at ss (flat clock check) | met |
| Per-lane capture skew, both corners | at most 0.8 ns | top: worst 0.143 ns at ss, 0.052 ns at ff; quad: 0.137 ns at ss, 0.050 ns at ff | met |
| Utilization on a 1.6 : 1 outline | 55% | 54.46% over all levels (cells, taps and SRAMs over the top's core); outline 3,840 x 2,400 um (1.600) | met |
| Signals on met1 to met4, met5 power only | met4 | sign-off routing layer check passes at both levels | met |
| Static IR drop per rail | 3% (2.4% top, 0.6% quad) | top 1.139%, quad 0.032%; at a quad's pins plus inside it at most 0.373% | met |
| DRC, LVS | clean | both levels clean (KLayout deck, Magic and Netgen) | met |
| Router violations and antennas | none | none at either level | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | clean at both levels | met |
| Scan chains, lockup latches, shift | 8 chains within 1%, a lockup latch at each change of clock | quad 620 to 621 flops, top 3,399 to 3,403 (0.12%); every chain shifts in exactly its length | met |

The SRAM figures (read timing, power, IR drop) rest on the kit's typical-only
SRAM model and are estimates.

Known weaknesses, found by the project's own runs:

- core_clk reaches its latest register through about ten tree stages of
  0.35 to 0.6 ns at ss; the tree builder's upper levels zigzag over the die.
- Mutants: the default draw catches 28 of 30 at both levels, and the top
  level's draws with `--seed 2` and `--seed 4` catch 27 and 28 of 30. The
  draw with `--seed 3` catches 25 of 30, below the bar of 26: three
  survivors in the allocators have no test that sees them. The testbench
  manual lists every survivor and the reasons for those that stand.
- A beat that finds its lane FIFO full is dropped, but the specification
  does not say what the ports show when that happens while alignment holds
  the lane (a lane later than the hold margin of about 4.8 beats). The
  bench does not check it, and mutants of the lane FIFOs' full flags
  survive there.
- The flow's own extraction is OpenROAD's, as sign-off's is; the router's
  own extraction read up to 0.24 ns more setup slack on long wires.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator,
and the sky130A process kit under `$PDK_ROOT`. `build/` holds every result;
it starts empty.

| Command | What it does |
| --- | --- |
| `make test` | The test run that CI makes: the sign-off command's function checks (bench, coverage, mutants) at both levels, both levels through detailed routing, the flow gate, equivalence, the early sign-off run and the floorplan and scan policy on each placed level, and the project's checks on their bad cases. A failing step that `signoff/pending` lists is printed as a listed miss. |
| `make flow` | Every level through detailed routing. |
| `make signoff` | Every level rebuilt to GDS and views, the sign-off command at each level, then the project's own checks. |
| `make checks` | The project's own checks on the sign-off runs under `build/signoff`: scan chains and shift, capture skew, clock trees and flat timing across the levels, IR drop across the levels, utilization, four-state reset. |
| `make handoff` | The hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode. |
| `make STAGE LEVEL=xmux_quad` | One stage of one level (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `views`). |

## Documents

- [doc/spec.rst](doc/spec.rst): the design specification, with the units, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers and ordering rules.
- [doc/constraints.rst](doc/constraints.rst): constraints by mode and the budgets behind them.
- [doc/testbench.rst](doc/testbench.rst): the testbench and its runs.
- [doc/checks.rst](doc/checks.rst): the project's own checks.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/design_review.rst](doc/design_review.rst): the design review table.
- [runs/](runs/): the run records and `runs/signoff.csv`.
