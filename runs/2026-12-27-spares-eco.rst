Spare cells (release 1.3)
=========================

The change of the design specification's plan, "Change 2: spare cells in
the base layers (release 1.3)", made as ECOs on two routed layouts: the
quad's final layout of release 1.1 (which 1.2 keeps) and the top's final
layout of release 1.2 (run E34 of the sector-enables record, as ``make``
rebuilds it). The stages are ``flow/spares/*`` with the ECO scripts of
release 1.2 (``flow/eco/route.sh``, ``route_nets.tcl``, ``repair.tcl``,
``antenna.tcl``, ``final.tcl``), run by ``eco/spares/eco.mk`` into
``build/xmux_quad_spares/`` and ``build/pickerel_xmux_spares/``. Every run
below is ``make spares_final LEVEL=...`` at 4 threads; a whole level takes
2 to 4 minutes.

Bounds of the frozen check's goals
----------------------------------

The plan asks for these bounds before the first route of each level. They
were written after the trial routes Q1 to Q3 and T1 below, and they are
derived from the final plan's counts alone (``plan/plan.tcl``,
``plan/release.txt``, ``2_0_unpair.removed``), by the rule that follows.
C is the number of clusters, F the spare flops (one a cluster), T the
flops with a tie cell of their own, R the held nets released under the
channel clusters, P the inverter pairs removed.

1. Cells moved: 0. Every start cell is locked; the place stage stops when
   one moves.
2. Cells added: 11 C + T (ten spares and a tie cell a cluster, and the
   flops' own tie cells), plus one repair buffer for each new chain joint
   (F) and one antenna diode for every ten changed nets.
3. Cells removed: 2 P, each under ``except`` with its reason.
4. Nets rerouted: the new nets (2 C + 2 T tie nets and F spare Q nets),
   the start nets that gain a pin (at most F joint nets, F clock leaves and
   F scan-enable nets), R released nets and the P pairs' input nets; plus
   two nets for each repair buffer (2 F) and 10 (quad) or 30 (top) held
   nets that router markers may release.

.. list-table::
   :header-rows: 1

   * - Level
     - C, F, T, R, P
     - Cells added (bound)
     - Cells removed
     - Nets rerouted (bound)
   * - xmux_quad
     - 14, 14, 13, 0, 0
     - 154 + 13 + 14 + 11 = 192
     - 0
     - 68 + 42 + 28 + 10 = 148
   * - pickerel_xmux
     - 95, 95, 84, 30, 2
     - 1,045 + 84 + 95 + 75 = 1,299, bound 1,300
     - 4
     - 453 + 317 + 190 + 30 = 990

The frozen check counted 167 cells added and 105 nets rerouted at the quad
(run Q8) and 1,129 cells added, 4 removed and 736 nets rerouted at the top (run T10).

Runs that decided the stages
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - Q1
     - 11 clusters from a greedy cover of the quad's logic cells by
       discs of 150 um less 10 um, on free fill (no held li1 or met1 over
       the cells); gates within 40 um of the centre
     - routed in one attempt (64 nets); the spare check's reach 166.7 um
       against 150 (the flop, by its reference, pulled the centre), then
       169.7 um with the centre taken from the gates alone
   * - Q2
     - margins of 25 um in the cover and for the gates: 14 clusters
     - spare check passes; the quad's abstract gained met2 and met3
       obstructions within 1 um of its west and east edges
   * - T1
     - top: 86 clusters, each flop tied to its cluster's tie cell
     - route failed: tie nets of clusters 62 and 83 ran 700 um to flops in
       the east strip and shorted there; held top wires met the new quad
       obstructions (``net29350`` on met3 at ``u_quad0``, ``net317`` on
       met2 at ``u_quad2``)
   * - Q3, T2
     - the quad's routes keep 2 um off its edges on the layers without pins
       and off the pins' layer between pins (as its own flow did); a flop
       farther than 50 um from its cluster's tie cell gets its own
       (``spare_c<k>_tie_1``)
     - quad abstract: li1, met1, met3 and met4 obstructions unchanged as
       regions; met2 grows by 715.8 um2. T2's route failed: three changed
       nets shorted at a scan-chain joint 150 um long in the east strip
       (``spare_c49_q``, ``net32404``, ``net42244``)
   * - Q4, T3
     - a reference's chain successor within 60 um of it
     - T3 failed: one short between two joint nets of four and six loads at
       the pins of ``u_alloc5/_2373_``, under four router seeds
   * - Q5, T4
     - a joint net of at most four loads, no two sharing a load
     - both route in one attempt; top setup +0.076 ns at ss before
       sign-off. The read channels hold no cluster: their fill lies under
       held met1 almost everywhere (column 0: 0 free sites of 58,826 in
       channel A, 0 of 56,859 in channel B), so sequencer and bank units
       reach 350 to 365 um
   * - T5
     - clusters in the channels between SRAM rows, two a bank column, each
       on the row window (within 120 um of its place) whose held nets are
       fewest and may all be released (no clock net, setup slack at least
       0.8 ns at ss); 18 channel clusters, 30 nets released and routed
       again within their start lengths' bounds
     - routed in one attempt; reach of the channel units 201 to 264 um;
       six open outputs of channel clusters lost their free met1 access
       under the released nets' new wires
   * - T6
     - channel clusters 300 um apart (27, releasing 50 nets)
     - route failed: a released net shorted the held clock leaf
       ``clock_leaf539_clock``, which may not be released
   * - T7
     - windows within 60 um, a released net weighing as 10 um of distance
       (41 nets); every open output of a channel cluster kept free by a
       met1 obstruction over its li1 shapes
     - route failed: the cluster's own tie wires could not reach inputs
       beside the obstructions; cells moved and moved again
   * - T8
     - windows within 120 um, 30 um a net (35 nets); one mcon's met1 cover
       kept free at each open output of a channel cluster
     - route failed: four released nets of channel B, column 0, left one
       short under four seeds
   * - Q7, T9
     - T5's windows (fewest released nets first, then distance) with T8's
       mcon covers
     - both route in one attempt (top: 702 nets, 455 new; 4 detours); the
       spare checks pass with the reach stated by unit; top setup +0.072 ns
       at ss before sign-off, hold +0.477 / +0.137 ns at ss / ff

   * - Q8, T10
     - a flop's reference first sought among those with a free place within
       15 um, within 200 um of the cluster's centre; else as before
     - both route in one attempt (top: 702 nets, 453 new); T9's sign-off
       had failed the clock slew limit at tt (159.68 ps at
       ``u_alloc2/limit0[2]``, on ``clock_leaf466_clock``, which its spare's
       route took from 55.8 to 175.7 um); T10's clocks pass (135.4 ps).
       Top setup +0.074 ns at ss before sign-off, hold +0.465 / +0.086 ns
       at ss / ff

Q6 and Q7 differ from Q5 only in the route's output covers, which the quad
does not use (it has no channel cluster): Q7's final DEF is Q5's byte for
byte.

What the final plan gives (Q8, T10)
-----------------------------------

Clock leaves before the first route (``2_spares.clocks``; start parasitics
with each leaf loaded by its spare's clock pin and wire): at the top, 78
leaves take a spare flop, arrival at their sinks rises by at most 35.2 ps
at ss and clock slew is at most 76.6 ps at tt; in the quad, 12 leaves,
13.4 ps and 81.9 ps. The estimate holds the routes to the start's shape;
run T9 showed that a route can do worse.

Reach (``make spare_checks``): the quad meets 150 um in every unit (largest
147.2 um). At the top, 61 of 75 unit areas meet 200 um. The 14 that do not
lie in the read channels, at the channels' middles, and in the strip south
of the quads, whose fill is under held wiring (the unit "top" gathers the
cells without hierarchy):

.. list-table::
   :header-rows: 1

   * - Unit
     - Reach (um)
   * - u_seq0, u_seq1, u_seq2
     - 244.3, 254.5, 254.6
   * - u_seq3
     - 204.0
   * - u_bank0, u_bank1
     - 264.0, 255.8
   * - u_bank4, u_bank5, u_bank6, u_bank7
     - 209.1, 205.9, 201.0, 210.6
   * - u_config, u_alloc1, u_alloc3
     - 243.2, 249.1, 206.3
   * - top (cells without hierarchy)
     - 419.0

A fix in these units would spend the slack of their paths. The worst setup
slack at ss of any output pin of each unit's cells (``scripts/unit_slack.tcl``
on T10's final database with the flow's ss parasitics; that session read
the 1.1 quad's timing views, which the top's units do not cross): u_seq0
+0.147, u_seq1 +0.163, u_seq2 +0.150, u_seq3 +0.163, u_config +0.074,
u_alloc1 +0.321, u_alloc3 +0.284 ns; the bank units u_bank0, 1, 4 to 7
+2.24 to +2.88 ns. A fix on a sequencer's or the configuration unit's late
paths through a spare 250 um away would need those paths' margin back
first; the banks' input registers have time for the wire.

Spare flops stand beside their references, which are scarce where the
clusters are (most registers of the SRAM area sit on clock-gate leaves or
on paths under 0.8 ns): at the top a flop stands a median 14.1 um from its
reference (largest 39.9 um), and the median distance from the reference to
its cluster's centre is 387 um (largest 2,736 um); in the quad, 23.6 um
(39.1 um) and 189 um (368 um). Measured from the registers instead, half
of the top's 12,326 registers have a spare flop within 90 um and all
within 866 um; in the quad, 101 and 340 um. 84 of the top's 95 flops and
13 of the quad's 14 have a tie cell of their own. Chain segments: top
1,539-1,546 to 1,550-1,558 flops, quad 620-621 to 620-625.

Length bounds: the route gives every changed net a bound of 15% or 30 um
over its start length, but the router does not hold all of them. In T10,
43 of the 277 start nets with the same role end over it: 19 of 78 clock
leaves (at most 36.4 um over), 14 of 74 scan-enable nets (169.1 um), 6 of
95 chain joints (52.6 um) and 4 of 30 released nets (115.4 um); in Q8, 6
of 37 (3 leaves, 10.3 um; 2 joints, 12.0 um; 1 scan-enable net, 4.0 um).
(The two input nets of the removed inverter pairs gain loads 67 um away
and have no start length to keep.) The sign-off's clock and timing checks
and the project's flat checks below judge what this costs.

Sign-off
--------

Both layouts signed off on 2026-12-27 with sign-off 1.6d and ``--record``
(``signoff run signoff/xmux_quad_spares.toml`` on Q8, then
``signoff/pickerel_xmux_spares.toml`` on T10):

.. code-block:: text

   SIGNOFF PASS xmux_quad_spares: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 14 changes
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS pickerel_xmux_spares: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        7 of 7 items passed

T9's sign-off run, before the last change of the planner, had failed one
check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 159.68 ps (at most 150), u_alloc2/limit0[2]$_DFF_PP0_/CLK; 6 of 12430 pins over

.. list-table:: Sign-off figures (1.2 is run E34's sign-off run)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Top: cells added / removed / moved, nets rerouted
     - 421 / 0 / 0, 888
     - 1,129 / 4 / 0, 736
   * - Quad: cells added / moved, nets rerouted
     - -
     - 167 / 0, 105
   * - Top setup slack, func, ss / tt / ff
     - +0.055 / +2.555 / +2.958 ns
     - +0.079 / +2.550 / +2.958 ns
   * - Top hold slack, func and shift, ss / tt / ff
     - +0.474 / +0.237 / +0.138 ns (shift +0.562 at ss)
     - +0.464 / +0.153 / +0.086 ns (shift the same)
   * - Quad setup / hold, ss / ff
     - +0.530 / +0.098 ns
     - +0.529 / +0.098 ns
   * - core_clk skew, command's figure, top / quad
     - 0.759 / 0.509 ns
     - 0.748 / 0.509 ns
   * - Clock slew at tt, top / quad
     - 135.0 / 113.5 ps
     - 135.4 / 118.6 ps
   * - Power at tt, top / quad
     - 313.24 / 14.05 mW
     - 314.21 / 14.15 mW
   * - IR drop, top / quad
     - 1.151% / 0.032%
     - 1.153% / 0.032%

The worst setup path at ss is now ``word_header[1]`` to ``read2_value[2]``
(+0.079 ns). The two removed inverter pairs lay on ``read2_value[3]`` and
``read2_value[5]``; at sign-off those endpoints go from +0.055 to +0.103 ns
and from +0.098 to +0.164 ns. In the flow's report the end of the first
path reads, before and after:

.. code-block:: text

   E34:  eco_sector_enables_44/Y (nor2_4)  0.16  12.50
         rebuffer315/Y (inv_2)             0.11  12.61
         rebuffer318/Y (clkinv_4)          0.10  12.72
         eco_sector_enables_45/Y (a21oi_2) 0.06  12.78
   T10:  eco_sector_enables_44/Y (nor2_4)  0.27  12.61
         eco_sector_enables_45/Y (a21oi_2) 0.12  12.73

The worst hold slack, +0.086 ns at ff in both modes, is a spare flop's
chain joint (``spare_c20_flop_0/Q`` to ``u_alloc0/table_flags[1]/SCD``);
the repair round's margin is 0.06 ns, so it added no cell.

The project's checks (``make checks_spares`` on both runs, 4 min 21 s):
the spare checks at both levels; the quad's abstract against 1.1's (size
and 485 pins the same; li1, met1, met3, met4 obstructions unchanged; met2
726.0 um2 added and 4.2 um2 removed, the spare nets' wiring; the wells of
the spares that replace fill); scan chains (top 3,411 to 3,430 flops,
0.55% apart; quad 620 to 625) and scan shift of all eight chains; capture
skew 0.142 / 0.050 ns at ss / ff; core_clk 3.909 / 0.636 ns at ss and
1.427 / 0.259 ns at ff over 23,472 sinks; flat timing in both modes at ss
and ff (setup +0.079 ns, hold +0.086 ns); IR share at most 0.372% at a
quad's pins and inside; utilization 54.97% of 55.0%; the four-state check.
All pass.

Power of the spares at tt (``make spare_power``): top 1,129 spare and tie
cells, leakage 5.380 nW, and 484.0 uW in the spare flops' clock pins at
the default activity; quad 167 cells, 0.778 nW and 80.0 uW.

The release run, ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` of commit 1fa4c3f, is in the run record "Release 1.3". That
commit's ``make checks_spares`` has no held-wiring step yet (added after
it); the check was run on Q8 and T10 by hand with the same command.

What was not done or not met
----------------------------

- The bounds of the goals were written after the trial routes Q1 to Q3 and
  T1, not before the first route as the plan asks; they follow from the
  final plan's counts by the rule above.
- Reach: 14 of the top's 75 unit areas miss the plan's 200 um (201 to
  264 um in the read channels, 419 um south of the quads); the
  specification states their reach. Listed in ``signoff/pending``.
- Length bounds: 43 of the top's 277 and 6 of the quad's 37 start nets
  that were routed again end over their bound. Listed in
  ``signoff/pending``.
- Count: 2.05% of the top's synthesized cells and 1.06% of the quad's,
  against about 1% in the plan, since the reach needs the clusters.
- The read channels' free met2 and met3 tracks, which the plan asks to
  count for each channel cluster, were not counted.
- The pre-route clock estimate (at most 76.6 ps of slew at tt) did not
  foresee T9's 159.68 ps: it holds the route's shape to the start's.
- The held-wiring check (``flow/eco/held_wiring.py``, now a step of
  ``make checks_spares``) was run on Q8 and T10 after the sign-off runs
  and passes at both levels: no net that a route did not list differs
  from the start layout (top: 79,268 nets the same; the four nets that the
  removed inverters drove are listed as removed).
