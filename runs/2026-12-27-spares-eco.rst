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
(run Q8) and TOP_COUNTS at the top (run T10).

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

SIGNOFF_RESULTS

What was not done or not met
----------------------------

NOT_MET
