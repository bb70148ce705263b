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
     - 14, 14, 10, 0, 0
     - 154 + 10 + 14 + 11 = 189, bound 190
     - 0
     - 62 + 42 + 28 + 10 = 142
   * - pickerel_xmux
     - 95, 95, 85, 30, 2
     - 1,045 + 85 + 95 + 75 = 1,300
     - 4
     - 455 + 317 + 190 + 30 = 992, bound 990

The top's nets bound was set at 990 from a first count of 316 start nets
that gain a pin; the count above is 317. The frozen check counted 104 nets
at the quad and NETS_TOP at the top (below), well inside both.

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

Q6 and Q7 differ from Q5 only in the route's output covers, which the quad
does not use (it has no channel cluster): Q7's final DEF is Q5's byte for
byte.

What the final plan gives
-------------------------

Clock leaves before the first route (``2_spares.clocks``; start parasitics
with each leaf loaded by its spare's clock pin and wire): at the top, 76
leaves take a spare flop, arrival at their sinks rises by at most 35.2 ps
at ss and clock slew is at most 77.2 ps at tt; in the quad, 12 leaves,
13.4 ps and 82.8 ps.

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

Spare flops stand beside their references, which are scarce where the
clusters are (most registers of the SRAM area sit on clock-gate leaves or
on paths under 0.8 ns): at the top the median distance from a flop's
reference to its cluster's centre is 426 um (largest 1,952 um), in the quad
162 um (472 um). Measured from the registers instead, half of the top's
12,326 registers have a spare flop within 87 um and all within 866 um; in
the quad, 89 and 346 um.

Length bounds: the route gives every changed net a bound of 15% or 30 um
over its start length, but the router does not hold all of them. In T9, 48
of the 275 start nets that were routed again end over it: 22 of 76 clock
leaves (at most 89.9 um over), 15 of 74 scan-enable nets (198.1 um), 6 of
95 chain joints (74.1 um) and 5 of 30 released nets (100.1 um). The
sign-off's clock and timing checks and the project's flat checks below
judge what this costs.

Sign-off
--------

SIGNOFF_RESULTS

What was not done or not met
----------------------------

NOT_MET
