pickerel_xmux: the sector enables ECO (release 1.2)
===================================================

The change of the design specification's plan, "Change 1: sector enables,
an ECO on release 1.1", made on the routed top of release 1.1 (layout of
commit fda3bf5, rebuilt unchanged by ``make``). The interface manual's
section "Sector enables (release 1.2)" states the function. The RTL patch is
``eco/sector_enables/rtl.patch``; the ECO's stages are ``flow/eco/*.tcl``,
run by ``eco/sector_enables/eco.mk`` into
``build/pickerel_xmux_sector_enables/``.

The ECO's own targets, derived before the first run
---------------------------------------------------

Written after the patch and placement stages had run (commit f3c2a4d) and
before the first routing of the ECO.

The patch stage (``flow/eco/cones.py``) proved each of the configuration
unit's 1,012 register functions (the D pins of its 615 registers and the
reset pins of the 397 with a reset)
against the routed 1.1 netlist: 244 registers changed (the twelve sector
counters, 192 registers; the read pipeline's ``read2_valid``,
``read2_header``, ``read2_local``, ``read2_quad``, ``read2_value``,
``rd_sel`` and ``rd_addr``, 38; ``events``, 2; ``sector_clear`` and
``sector_block``, 12) and 18 are new (``sector_off``, ``off_count1``,
``off_count2``). Their cones, cut at 1.1 nets that a proof shows to carry
the same function, are 799 gates. The sweep then removes 679 cells of the
1.1 layout that fed only the old cones (gates, their repair buffers and
the antenna diodes of their nets).

1. Cells moved: 0. Every 1.1 cell is locked around each legalisation, and
   the stages stop when one moves. A cell that a round had to move would
   stand under ``except`` with its reason; none is planned.
2. Cells added: at most 950. The patch adds 817 cells (799 gates and the
   18 registers). Repair and antenna rounds add buffers and diodes on the
   new nets only; 133 more (a sixth of the patch) is the allowance, since
   the cones lie in a unit whose worst setup slack in 1.1 is +0.51 ns at
   ss, and the longest legalisation move at placement is 188 um.
3. Cells removed: the sweep's 679, each under ``except`` in the frozen
   check's placement item, with the reason.
4. Nets rerouted: at most 1,700. After placement 1,537 nets differ from
   1.1 in their connections (853 new nets and 684 nets of 1.1: the cut
   points that gain loads, the rewired registers' old D nets, the inputs
   of swept cells, the scan chain joints, the scan enable and reset nets
   of the new registers, and five leaf nets of ``core_clk``'s tree that
   clock them). Each repair buffer or diode changes at most one more net:
   1,537 + 133 = 1,670, bound 1,700.
5. Clock: no clock cell is added (the new registers hang on five existing
   leaf nets), so ``[frozen] clock_tree`` excepts only the 18 registers.
   core_clk insertion and skew stay within the specification: skew is
   0.635 ns of 0.70 ns in 1.1, and only the five leaf nets change.
6. Scan: the 18 registers join six of the eight chains after registers of
   the unit on a free-running clock; the top's chain segments go from
   1,539-1,540 to 1,539-1,543 registers, well within the 1% balance.

Runs that decided the stages
----------------------------

Each run is a ``make eco_final LEVEL=pickerel_xmux`` at 4 threads on the
1.1 build of commit fda3bf5, from the stage named. Times are wall clock.

E1, routing with every other net held (commit b901be6's first form).
   The router (``flow/eco/route_nets.tcl``) stopped at its pin access:
   261 pins of the new cells had no access point (DRT-0073). Fill cells have
   no pins, so 1.1 routed li1 and met1 freely over the free sites, and the
   held wiring stays there. Decision: new cells are kept off free sites
   under held wiring.
E2, every free site under any held li1 or met1 shape held from new cells.
   515,218 sites within 250 um of the new cells were held; legalisation
   moved cells up to 547 um (29 cells over 50 um). Not kept.
E3, sites held where a pin would lose its access (a vertical wire or a
   via over the site, or two horizontal wires). 46 pins without access at
   the first attempt, none after eight attempts that moved the failing
   cells; then 14 router markers, all met1 shorts of held wires with the
   met1 inside full adders and flip-flops. Decision: cells with met1 of
   their own are legalised first, away from every held li1 and met1 shape.
E4, two legalisation passes. The route closed with no marker, but the
   router had added 33 diodes and 4 load gates for antennas, which the
   splice would lose. Decision: the router cures antennas with metal
   bridges only (``-bridge_antennas``); the ECO's antenna stage adds any
   diodes that bridges leave.
E5, the first routed patch. Repair stage on the extraction: setup
   -31.409 ns at ss (the read pipeline's registers lie from x = 780 um to
   x = 2,950 um, and the new cones' nets ran unbuffered, with slews up to
   11 ns); hold +0.098 ns at ff. The repair added 958 cells. Stopped.
   Decision: the changed nets' long wires get buffers at placement, on
   placement estimates, before routing (``repair_design`` on the changed
   nets only; a start cell that it sizes gets its master back): 197
   buffers on 179 nets.
E6, a start cell whose output pin the router could not reach again
   (``u_config/rebuffer17070``, an inverter whose net gained two new
   loads). Keeping that net's 1.1 wiring as wiring that the router extends
   did not help. Decision: the new pins on such a net move to another 1.1
   net that the patch proved to carry the same function.
E7, router markers of a changed 1.1 net against a held neighbour at a 1.1
   cell's pin (li1 short at ``u_config/_2724_``). Keeping the 1.1 wiring of
   such nets as wiring that the router extends gave 1,095 markers: the kept
   wires reach the swept cells' places, where new cells now stand. Not
   kept. Decision: a held net named in a marker of a routed net is routed
   again in the next attempt; a clock net is never released.

E8, the patch with setup repair at placement. On placement estimates
   the design read -1.80 ns; ``repair_design`` and ``repair_timing`` added
   376 buffers (worst -0.23 ns, 1.1 paths among them) and the route of
   1,922 nets overflowed global routing around (730, 1710) um (114% of
   what detailed routing can fill) and left 510 markers. Stopped. Cause:
   the twelve sector counters' adders (192 registers, about 450 of the 799
   gates) were copied for a gate at their increments, into the unit's most
   crowded rows. Decision: the count gating moves to the allocators' count
   registers (``count_off``, the enables a cycle later, a port of each
   allocator), as the plan allows. The patch falls to 88 changed and 12 new
   registers, 261 gates and 182 swept cells; the twelve runs of the patched
   bench pass on it. Setup is repaired after routing only.

The bounds of section 2 and 4 above were set before E1 for the first form
of the patch (817 cells). They are derived again below for the patch of E8,
before its first routing.

The ECO's own targets for the patch of E8
-----------------------------------------

Derived from the placement stage of the patch of E8, before its first
routing (``build/pickerel_xmux_sector_enables/logs/2_patch.log``,
``4_place.log`` and the changed-net list of the first routing attempt).

1. Cells moved: 0, as before.
2. Cells added: at most 650. The patch adds 273 cells (261 gates and the
   12 registers ``sector_off`` and ``count_off``), and the long-wire repair
   at placement 231 buffers: 504. Setup and hold rounds after routing and
   antenna diodes add to the new nets only; the allowance is 146, about a
   buffer or diode for each two of the patch's 273 cells, since the E5 run
   showed the read pipeline's 2.2 mm paths to need chains of buffers.
3. Cells removed: the sweep's 182, each under ``except``.
4. Nets rerouted: at most 1,100. Before routing, 866 nets differ from 1.1
   in their connections: 504 new nets and 362 nets of 1.1 (cut points that
   gain loads, the rewired registers' old D nets, the inputs of swept
   cells, the scan joints, the new registers' scan enable and reset nets,
   and six leaf nets of core_clk that clock them). Each cell of the
   allowance changes at most one more net, and each held net that a router
   marker names is routed again (E7): 866 + 146 = 1,012, and the bound
   keeps 88 for such released nets.
5. Clock: no clock cell added; the 12 registers hang on six existing leaf
   nets of core_clk. Scan: the 12 registers join six chains; the top's
   segments go from 1,539-1,540 to 1,539-1,542 registers.

E9, the first complete pass of the patch of E8
----------------------------------------------

``make eco_final LEVEL=pickerel_xmux`` at commit 0756cd1 on the 1.1 build
of fda3bf5, 4 threads, ending 2026-12-26 at 11:43 UTC (stage times from
``build/pickerel_xmux_sector_enables/reports/*.seconds``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ``2_patch``, ``3_scan``
     - 273 cells added (261 gates, 12 registers), 182 swept, 88 D pins
       rewired; the 12 registers on chains 1 to 5 and 7 (top segments
       1,539 to 1,542 registers)
   * - ``4_place``
     - largest legalisation move 432 um, 49 cells moved over 50 um; 125
       new pins took a nearer 1.1 net of their function; long-wire repair
       added 231 buffers (worst setup on placement estimates -3.75 ns)
   * - ``5_route``
     - 866 nets; routed in attempt 8 of the loop (pin access, markers,
       one held net released), 444 s
   * - ``6_repair``
     - on the extraction before repair: setup -14.362 ns at ss
       (``u_config/sector_block[2]``: an o221ai_1 of the patch drives
       0.37 pF to a repair buffer legalised far from it), hold +0.010 ns
       at ss and -0.035 ns at ff; 351 misses under 0.06 ns; repair added
       613 cells and sized 199 of the ECO's cells
   * - ``6_1_route``
     - 1,588 nets, routed in attempt 9, 434 s
   * - ``6_2_antenna``
     - 1 violation; the repair added 31 diodes, with a ratio margin of 10%
       that also took held nets (fixed afterwards: diodes only, no margin)
   * - ``6_3_route``
     - 1,593 nets, 170 s
   * - ``6_final``
     - setup -9.092 ns at ss (``u_config/read2_header[4]``; 1.1 paths of
       the sequencers, such as ``u_seq0/issued[0]`` at -6.86 ns, lost
       slack where their nets gained loads or buffers), hold -0.283 ns at
       ss and -0.050 ns at ff; router DRC 9, wiring faults 15, antennas 0;
       top cells 773,624 um2 in the flow's count (1.1: 767,611)

Cells added over all stages: 273 + 231 + 613 + 31 = 1,148 against the
bound of 650. Nets routed in one of the three routing stages: 1,595, and
181 nets of 1.1 removed with the swept cells.

The held-wiring check (``flow/eco/held_wiring.py``) against the 1.1 final
DEF, with the nets of all three routing stages and the removed nets
listed: 20 nets differ that no routing stage listed. Each has a metal
bridge that the antenna stage's repair added (``net7675``: a met4 segment
at x = 1,859.6 um split at y = 291.1 um). That is the cause of the fix in
commit 5a70877.

What limits the ECO's timing, as read from the paths and the layout
picture (``doc/images/pickerel_xmux_sector_enables_unit.png``, the ECO's
cells highlighted):

1. The unit's free sites lie under held 1.1 wiring. Cells that the
   router could not reach there were moved away, and the new cells gather
   at the SRAM columns' edges and in the few clear rows.
2. Repair buffers placed by the repair commands move again in
   legalisation, by up to hundreds of um, so the buffer chains that
   repair built no longer follow the wire.
3. 1.1 cells keep their size, so a 1.1 flip-flop or gate whose net gains
   new loads (``u_config/word_header[9]``: 9 loads, 3.2 ns slew) slows the
   1.1 paths that it drives as well.
4. Each repair adds nets that the next route must fit between held wires.

Not tried: legalisation of repair buffers before their nets' parasitics
are read again (a repair round on the legalised places), and a route that
may move the held signal nets of the unit (not its clock nets) under a
bound of released nets.

Sign-off run on the layout of E9
--------------------------------

``signoff run signoff/pickerel_xmux_sector_enables.toml`` (sign-off 1.6d,
without ``--record``) on the build of E9, 2026-12-26, 11:44 to 12:05 UTC.
Verdicts as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  crossings    8 of 8 items passed, 70 s
    FAIL  frozen       5 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  bench        19 of 19 items passed, 277 s
    FAIL  grid         6 of 7 items passed, 320 s
    PASS  placement    4 of 4 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 329 s
    PASS  antenna      1 of 1 items passed, 329 s
    FAIL  electrical   7 of 19 items passed, 342 s
    FAIL  parasitics   0 of 3 items passed, 342 s
    PASS  corners      12 of 12 items passed, 345 s
    FAIL  slack        38 of 42 items passed, 345 s
    PASS  rtl          6 of 6 items passed, 408 s
    PASS  macros       11 of 11 items passed, 419 s
    FAIL  clocks       14 of 16 items passed, 446 s
    PASS  constrained  19 of 19 items passed, 447 s
    PASS  exceptions   3 of 3 items passed, 447 s
    PASS  sdc          24 of 24 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 593 s
    FAIL  routing      2 of 9 items passed, 602 s
    ERROR power        0 of 1 items passed, 618 s
    ERROR ir           0 of 1 items passed, 618 s
    FAIL  lvs          9 of 11 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 705 s
    FAIL  drc          3 of 5 items passed, 1101 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        3 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pickerel_xmux_sector_enables (not signed off): 19 passed; failed: frozen, grid, routing, power, ir, drc, lvs, parasitics, slack, clocks, electrical, goals, record

Figures and failures, from its ``report.json`` and log:

1. Function: the patched bench (twelve runs), gate-level simulation on
   the ECO's netlist (24 items), the equivalence of the ECO's netlist with
   the patched synthesis (``equiv``) and with the patched RTL (``rtl``),
   coverage and mutants (28 of 30, control 19 of 20) pass.
2. Frozen: ports, pins, pin order, outline and clock tree pass (the 12 new
   registers excepted). Placement fails on one change:
   ``u_config/_3386_`` moved by 0.46 um; and the except list names
   ``ANTENNA_189``, which matches no change (a new diode took that name).
   Figures: cells added 1,134, removed 181, resized 0, moved 1, nets
   rerouted 1,795; the goals fail on all three bounds.
3. Timing: setup -9.093 ns at ss and -0.154 ns at tt, +2.958 ns at ff;
   hold +0.015 ns at ss, +0.068 ns at tt, +0.122 ns at ff; recovery
   -2.799 ns (``u_config_reset/stage`` to ``u_config/queue_write[1]``);
   clock slew 1,579.5 ps at tt at ``u_config/delay_set[17]``.
4. Layout: the opens, shorts, li1 DRC and LVS faults all lie at
   ``u_config/_3386_``; 51 nets have partial parasitics, the six rerouted
   leaf nets of core_clk among them; the fill was on no supply net; the
   power and IR checks stopped on a net name that their parasitics did not
   hold.

Changed afterwards, in commit ac7fc61 and not yet signed off: the antenna
stage puts back cells that its repair moves (it was suspected of moving
``u_config/_3386_``; in E10 and E11 it moved none, and which stage moved
that cell in E9 is not known) and names its diodes of its own; the final
stage gives the grid's connection rules again.

E10, the E9 build again from the antenna stage, with the fixes of commit
   ac7fc61. The antenna stage found one violation, added 4 diodes and had
   no cell to put back. The reroute of 1,587 nets then left router markers
   between routed nets alone in four attempts with seeds 0 to 3 (see
   ``build/pickerel_xmux_sector_enables/route_6_3_route/drc_4.rpt``), and
   the stage stopped. The build's final layout stays that of E9.

Further checks on the patch of record
-------------------------------------

1. ``signoff run signoff/pickerel_xmux_sector_enables.toml --only mutants
   --seed 2``: 27 of 30 killed (90%), control 15 of 20 (75%).
2. ``make eco_equiv`` on the E9 netlist against the patched RTL: exit 2,
   no answer, "646 registers have no partner" (the clock gate copies of
   1.1, which the ECO keeps). Listed in ``signoff/pending``.
3. ``.ci/run`` on a clean checkout of commit 5a70877 with an empty HOME,
   at 4 threads: 17 passed, 0 failed, one listed miss
   (``equiv_pickerel_xmux``, as in 1.1), 33 minutes 16 seconds; the ECO's
   function step took 399 s.

E11, the whole ECO flow again from the patch stage with the fixes of
   commits ac7fc61, 9ce732f and the name keys after them (new registers'
   names escaped as the 1.1 registers'): the placement, the first route
   (8 attempts), the repair (the same figures as E9: setup -14.362 ns
   before repair, 613 cells added) and the second route (417 s) repeat
   E9; the antenna stage added 4 diodes and moved no cell. The third
   route stopped as in E10: li1 spacing markers at the pins of the 1.1
   full adder ``u_config/_3386_`` on its rerouted nets ``u_config/_1559_``
   and ``u_config/_1562_``, in all four attempts with seeds 0 to 3. In E9
   the same two nets came out open and shorted at that cell, with the cell
   one site off its place. Not understood yet; the build's final layout is
   not renewed, so the fixes after E9 are not signed off.

The rectification patch (runs E12 to E15, 2026-12-26)
-----------------------------------------------------

What limited E9, read again from its paths: the patch copied each changed
register's whole cone from the patched synthesis (273 cells), so that the
read pipeline's value and header bits, whose 1.1 cones were placed and
sized for +0.4 to +0.7 ns of setup slack at ss, were built again from
unsized gates wherever free sites were found. The 1.1 register-to-register
slacks at the changed D pins (``u_config/read2_value[3]`` +0.418 ns,
``read2_header[0]`` +0.502 ns, ``rd_addr[4]`` +0.508 ns, read on the 1.1
final layout with its sign-off parasitics) leave room for one gate, not
for a new cone.

The patch is now a rectification (``eco/sector_enables/rectify.v``, joined
to the 1.1 netlist by ``eco/sector_enables/rectify.map``): each changed
register keeps its 1.1 D cone, and a gate or two correct its D function
from register outputs (the target-100 decode, the reply queue's room, the
enables). ``flow/eco/rectify.py`` joins the mapped module to the 1.1
netlist; ``cones.py --check`` then proves every register function of the
changed units (4,384 D and reset functions) equal to the patched
synthesis, and ``cones.py`` cuts the module's cones at 1.1 nets of the same
function as before. Figures of the patch stage: 88 changed and 12 new
registers, 139 cells (127 gates, 12 registers), none swept, 88 D pins
rewired. The check was seen to fail on a bad input: with the read-back of
``rectify.v`` not inverted (``{10'd0, sector_off}``), it reports the six
registers ``u_config/read2_value[0]`` to ``[5]`` changed and stops.

The ECO's own targets stay those derived for the patch of E8 (cells added
at most 650, nets rerouted at most 1,100, cells moved 0): the
rectification adds 139 cells where that patch added 273, and its changed
nets before routing are 277 where those were 866.

E12, the rectification with the placement of E9 (commit 79e2585's
   first form). Legalisation away from every covered site moved new cells
   up to 574 um (44 over 50 um); on placement estimates
   ``u_config/sector_block[2]`` read -3.22 ns, its 1.1 driver (an
   o21ai_0) driving 0.088 pF to a gate placed far away. Stopped in the
   first route. Decision: a new cell may stand where held wiring covers the
   site, and the held nets that it meets are routed again
   (``flow/eco/release_place.py``: cost of a place is its distance plus
   4 um a released net; a gate that drives registers' D pins has them as
   its target, a new register the sinks of its clock leaf).
E13, the first complete pass with release placement: new cells within
   27 um of their targets (201 held nets released by the placement stage,
   326 by the repair stage). Setup before repair -5.720 ns, after the
   whole flow -1.165 ns at ss (TNS -29.45 ns, 22 endpoints), hold +0.477
   ns at ss and +0.138 ns at ff; router DRC 8, wiring faults 34. Causes,
   read from the paths: (1) rerouted nets went round SRAM columns, up to
   2.88 mm for 0.31 mm of half-perimeter (``net336``), among them 1.1
   nets released by the placement (``u_seq0/issued[0]``, a 1.1 path,
   -1.165 ns through a 2.68 mm net between two repair buffers); (2) the
   placement stage's ``repair_design`` moved 1.1 cells by a few sites
   though every 1.1 cell was dont_touch (``rebuffer619`` by 1.38 um, which
   left an open on its net), the likely cause of E9's moved
   ``u_config/_3386_`` as well. Decisions: the ECO's route drops the flow's
   global-route layer adjustments (met1 0.45, met2 0.35), since held
   wiring takes its tracks exactly; nets over 250 um are never released
   for a gate; each repair command's moves of placed cells are put back,
   and cells that it sizes are placed again; each route stage lists its
   detours (``flow/eco/detours.tcl``).
E14, from the placement stage with the route's adjustments dropped and
   the length limit (at 80 um the first try placed cells up to 427 um
   away, so 250 um was taken). The first route stopped in attempt 7 at
   markers at the 1.1 flip-flop ``u_config/counters[80]``, which the
   placement stage's repair had moved by 1.38 um (found here; the put-back
   above).
E15, E14 with the put-back (a repair moved 49 cells of 1.1 at the
   placement stage and 51 at the repair stage; all put back): the first
   route listed 25 detours; setup -8.403 ns at ss after the whole flow,
   since the 250 um limit sent new registers and repair buffers up to
   420 um from their targets (``u_config/sector_off[2]`` driving 0.50 pF).
   Router DRC 0 and wiring faults 0 for the first time. Decision: the
   limit goes to 1 mm; the flow's layer adjustments come back (E16 below
   listed 34 detours with them, so dropping them did not help).
E16, E15 with the 1 mm limit: new cells within 27 um, repair buffers
   within 23 um; first route 588 nets, 34 detours; setup -5.292 ns before
   repair, -2.254 ns after it at ss (``u_seq0/issued[0]``, a 1.1 path whose
   released net ``net36410`` came back round an SRAM column); router DRC
   0, wiring faults 0. Its sign-off run is below.
E17, E16 with a second repair round (``6_1_repair``, ``6_1_1_route``),
   all stages from the first route run again: setup -1.179 ns on the
   extraction before the second round (the same flow as E16 up to there;
   why it reads 1.07 ns better than E16's final figure is not known), and
   -1.240 ns after it (TNS -15.2 ns; new misses at 1.1 registers of the
   reply queue, ``u_config/queue[8]``), with 372 more cells: 1,011 cells
   added against the bound of 650. The second round does not converge:
   each round's buffers release further held nets. Removed again.
E18 and E19, in a build folder of their own from E16's placement: the
   released nets routed first and alone (``ECO_ONLY_LISTED``: every other
   net held or left unrouted), so that they take back their own tracks
   before the new nets compete for them; and cells without pin access
   moved by the release placement to nearby sites instead of the old
   legalisation. The first form stopped at pin access of the rewired
   registers, whose old D wiring was still held (E18); the second (E19)
   routed the 206 released nets first with no marker on them, and the
   first route listed 22 detours (E16: 34), but setup before repair read
   -5.984 ns (E16: -5.292 ns), and the second route stopped at markers
   between routed nets and 1.1 cells (``u_seq0/fresh``, ``u_seq0/_2832_``)
   that four seeds did not clear. The released nets' first route was
   removed again; the release placement for blocked cells stays (in E16
   the old legalisation had moved ``u_config/count_off[2]`` 400 um from
   its clock leaf: clock slew 335.5 ps at tt in E16's sign-off run).
E20, the flow of E16 with the release placement for blocked cells, in
   the main build folder. Three faults of the flow came out and were
   mended in turn: the antenna repair now puts fill cells beside its
   diodes (``FILLER_ANT_*``), which the legalisation's ``remove_fillers``
   destroyed under the stage's feet (stage stopped); the repair stage took
   the wiring off 1.1 nets that it touched and left them with their 1.1
   connections, so that no route listed them (20 opens on held 1.1 nets,
   ``_03622_`` among them, in a final layout with setup -0.615 ns at ss,
   TNS -9.94 ns); after the fix, such nets (301) and the nets released by
   the repair's buffers (686 in all) were routed again, and the last route
   left 12 markers between routed nets and at ``u_quad0`` that four seeds
   did not clear (stage stopped). Decision: repair buffers release only
   held nets up to 100 um long; and, read from the paths of E16 and E20,
   the read pipeline's accept gets a second copy for the registers at the
   unit's east end (``rectify.v``: the accept crossed the die twice on its
   way to ``read2_header[10]`` and ``read2_valid``, -1.7 ns).
E21, in the second build folder, the whole flow from the patch with the
   accept's second copy (138 cells mapped, 139 copied; all 4,384 register
   functions proved equal again) and the 100 um limit for the placement
   stage's buffers as well as the repair stage's: the placement put
   buffers up to 390 um away, and the first route left 123 markers at the
   mouth of the channel west of ``u_bank1`` (cut shorts of three nets at
   (1,012, 1,816) um) that four seeds did not clear. Decision: the limit
   stays at the repair stage only.
E22, E21 with the limit at the repair stage only: the first route
   closed in attempt 2 (34 detours); setup before repair -3.349 ns at ss
   (E16: -5.292 ns, with one accept); the repair added 487 cells, took the
   wiring off 351 held 1.1 nets that it had rebuffered and moved 404 fill
   cells (put back), and the second route left markers between routed
   nets that four seeds did not clear. Decision: the repair may change
   only the ECO's nets (those that the route before listed); held nets are
   dont_touch during it, as at the placement stage; fill is left to the
   final stage.
E23, E22 with held nets dont_touch in the repair: the repair added 270
   cells (E22: 487) and took the wiring off 132 nets (E22: 351); every
   route closed at the first or second attempt. The final stage then found
   614 overlaps of new cells with the 1.1 fill, which no antenna
   legalisation had taken out this time (the final stage now removes fill
   before it fills). Setup -15.892 ns at ss: the repair's buffers, limited
   to releasing nets up to 100 um, stood up to 429 um from their places,
   and a placement buffer of the read drop's path drove 0.52 pF
   (``u_config/load_slew69896``, 9.4 ns slew). Decision: the limit goes.
E24, the flow of commit 7e9b524: E23 with the repair's buffers placed
   by the release placement without a limit. Run from the repair stage in
   the second build folder on E23's first route (the stages before are the
   same files; the folder was then moved to
   ``build/pickerel_xmux_sector_enables/``, where ``make eco_final`` finds
   every stage's inputs unchanged). Figures:

   .. list-table::
      :header-rows: 1

      * - Stage
        - Result
      * - ``2_cones``, ``2_patch``, ``3_scan``
        - 4,384 register functions proved equal; 88 changed and 12 new
          registers, 139 cells; chains 1 to 5 and 7 at 1,539 to 1,542
          registers
      * - ``4_place``
        - new cells within 46.3 um of their targets, 129 held nets
          released; 16 cells that ``repair_design`` moved put back; 94
          buffers within 15.6 um, 103 more nets released
      * - ``5_route``
        - 569 nets, routed in attempt 2; 34 detours
      * - ``6_repair``
        - on the extraction before repair: setup -3.349 ns at ss, hold
          +0.477 ns at ss and +0.138 ns at ff; 205 misses under 0.06 ns;
          567 nets of the ECO may change; 270 cells added, 81 of the ECO's
          cells sized, 108 moved cells put back; the wiring of 132 nets
          taken off; buffers within 36.9 um, 248 nets released
      * - ``6_1_route``
        - 1,059 nets, routed in attempt 1; 20 detours
      * - ``6_2_antenna``, ``6_3_route``
        - no violation, nothing to route
      * - ``6_final``
        - setup -1.067 ns at ss (``u_config/sector_clear[3]``), TNS
          -17.714 ns; hold +0.476 ns at ss, +0.138 ns at ff; router DRC 0,
          wiring faults 0, antennas 0

   Cells added: 139 + 94 + 270 = 503. The held-wiring check
   (``flow/eco/held_wiring.py`` with the 1,020 nets of both routes): PASS,
   no unlisted net differs in wiring from 1.1. The committed frozen table
   is the one that the patch stage gives (``frozen_toml.py``, compared).
E25, E24 with a second repair round again (``6_1_repair``,
   ``6_1_1_route``), now that the repair may change only the ECO's nets
   (those of both routes before it), in a third build folder: 43 misses
   under 0.06 ns before it, 78 cells added, the wiring of 64 nets taken
   off; the route closed in attempt 1 (909 nets, 24 detours). Final setup
   -0.632 ns at ss (TNS -12.39 ns), router DRC 0, wiring faults 0; cells
   added 581, but 1,136 nets routed in all, over the bound of 1,100. Not
   signed off, and not kept: E24 stays the layout of record, since it
   meets every goal of the ECO. (A first try of E25 named its loop
   variable as the stage's and wrote the repaired database over
   ``5_route.odb`` of that folder; it was copied back from E24's and run
   again.)

Sign-off run on the layout of E16
---------------------------------

``signoff run`` (sign-off 1.6d, without ``--record``) of a copy of
``signoff/pickerel_xmux_sector_enables.toml`` whose ``files.def`` and
``files.gds`` name copies of E16's final DEF and GDS (taken before E17
overwrote the build folder; every other key as committed), 2026-12-26,
15:38 to 15:56 UTC. Verdicts as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  crossings    8 of 8 items passed, 62 s
    PASS  frozen       7 of 7 items passed, 200 s
    PASS  placement    4 of 4 items passed, 238 s
    PASS  antenna      1 of 1 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  bench        19 of 19 items passed, 274 s
    PASS  grid         7 of 7 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  parasitics   3 of 3 items passed, 373 s
    FAIL  electrical   11 of 19 items passed, 373 s
    PASS  corners      12 of 12 items passed, 373 s
    FAIL  slack        41 of 42 items passed, 374 s
    PASS  macros       11 of 11 items passed, 434 s
    PASS  routing      6 of 6 items passed, 473 s
    PASS  rtl          6 of 6 items passed, 485 s
    FAIL  clocks       14 of 16 items passed, 494 s
    PASS  constrained  19 of 19 items passed, 494 s
    PASS  sdc          24 of 24 items passed, 494 s
    PASS  exceptions   3 of 3 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  power        7 of 7 items passed, 586 s
    PASS  lvs          11 of 11 items passed, 642 s
    PASS  mutants      2 of 2 items passed, 655 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pickerel_xmux_sector_enables_e16 (not signed off): 27 passed; failed: slack, clocks, electrical, goals, record; not applicable: rebuilt, faults

Failures, from its log and ``report.json``:

1. slack: setup/func/ss_100C_1v60 -2.2525 ns, ``u_seq0/rd_en`` to
   ``u_seq0/issued[0]``; 29 of 26,857 endpoints miss, by 16.3 ns in all.
   Setup at tt +2.533 ns and at ff +2.958 ns; hold +0.474 ns at ss,
   +0.237 ns at tt, +0.138 ns at ff (both modes as 1.1).
2. electrical: 81 pins over the slew limit at ss (worst ``load_slew84/A``
   3.186 ns), 12 over the capacitance limit (``load_slew145/X`` 589.2 fF,
   at most 353.4 fF); the same nets at tt and ff and in shift mode.
3. clocks: slew 335.54 ps at tt (at most 150 ps) at
   ``u_config/count_off[2]/CLK``, 3 of 12,335 pins over; the register stood
   400 um from its leaf's other sinks (moved by the route loop's old
   legalisation, see E19). The command's core_clk skew figure is 0.972 ns
   (1.1: 0.699 ns).
4. goals: nets_rerouted 1,343 (at most 1,100); cells_added 635 (at most
   650), cells_moved 0, cells_removed 0, cells_resized 0.
5. record: the run was made without ``--record``; only signed-off runs go
   into ``runs/signoff.csv``.

Passed, among the rest: frozen 7 of 7 (the committed except list, with the
new registers' names escaped as the 1.1 registers', matched), equiv and
rtl on the ECO's netlist, gatesim, bench, coverage, mutants, routing, DRC,
LVS, antenna, grid, parasitics, power (313.75 mW) and IR (1.152%).

Sign-off run on the layout of E24
---------------------------------

``signoff run signoff/pickerel_xmux_sector_enables.toml`` (sign-off 1.6d,
without ``--record``) on the build folder of E24, with ``signoff/pending``
as committed in 28c5950, 2026-12-26, 18:05 to 18:22 UTC (a first run, with
the pending rows of E16, had the same results and failed only on the rows
for clocks and goals, which nothing failed under any more). Verdicts as
printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  crossings    8 of 8 items passed, 56 s
    PASS  frozen       7 of 7 items passed, 186 s
    PASS  placement    4 of 4 items passed, 280 s
    PASS  rtl          6 of 6 items passed, 286 s
    PASS  antenna      1 of 1 items passed, 312 s
    PASS  bench        19 of 19 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  grid         7 of 7 items passed, 322 s
    PASS  parasitics   3 of 3 items passed, 366 s
    PASS  corners      12 of 12 items passed, 366 s
    PASS  routing      6 of 6 items passed, 426 s
    PASS  macros       11 of 11 items passed, 444 s
    PASS  exceptions   3 of 3 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 484 s
    PASS  constrained  19 of 19 items passed, 485 s
    PASS  sdc          24 of 24 items passed, 485 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  power        7 of 7 items passed, 526 s
    PASS  lvs          11 of 11 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 608 s
    PASS  ir           2 of 2 items passed, 614 s
    PASS  drc          3 of 3 items passed, 994 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF OPEN pickerel_xmux_sector_enables (not signed off): 29 passed; open: slack, electrical, record; not applicable: rebuilt, faults

Failures under the open rows, as printed, without the pending rows' text::

    fail slew/func/ss_100C_1v60: 35 pins over; worst u_alloc0/table_flags[95]$_DFF_PP0_/SCD 2.89 ns (at most 0.75), load_slew75/A 2.846 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst load_slew81/X 496.8 fF (at most 353.4), load_slew65691/X 493 fF (at most 353.4)
    fail slew/func/tt_025C_1v80: 19 pins over; worst u_alloc0/table_flags[95]$_DFF_PP0_/SCD 1.871 ns (at most 0.75), load_slew75/A 1.821 ns (at most 0.75)
    fail slew/func/ff_n40C_1v95: 11 pins over; worst u_alloc0/table_flags[95]$_DFF_PP0_/SCD 1.298 ns (at most 0.75), load_slew75/A 1.26 ns (at most 0.75)
    fail slew/shift/ss_100C_1v60: 35 pins over; worst u_alloc0/table_flags[95]$_DFF_PP0_/SCD 2.89 ns (at most 0.75), load_slew75/A 2.846 ns (at most 0.75)
    fail capacitance/shift/ss_100C_1v60: 7 pins over; worst load_slew81/X 496.8 fF (at most 353.4), load_slew65691/X 493 fF (at most 353.4)
    fail slew/shift/tt_025C_1v80: 19 pins over; worst u_alloc0/table_flags[95]$_DFF_PP0_/SCD 1.871 ns (at most 0.75), load_slew75/A 1.821 ns (at most 0.75)
    fail slew/shift/ff_n40C_1v95: 11 pins over; worst u_alloc0/table_flags[95]$_DFF_PP0_/SCD 1.298 ns (at most 0.75), load_slew75/A 1.26 ns (at most 0.75)
    fail setup/func/ss_100C_1v60: -1.0638 ns (at least 0), u_config/word_data[3]$_DFFE_PP_/Q to u_config/sector_clear[3]$_DFF_PP0_/D; 40 of 26857 endpoints miss, by 17.62 ns in all

Figures from its ``report.json``: cells added 503, removed 0, resized 0,
moved 0, nets rerouted 1,002; setup -1.064 ns at ss, +2.562 ns at tt,
+2.958 ns at ff; hold +0.474 ns at ss, +0.236 ns at tt, +0.138 ns at ff
(shift +0.138 ns at ff); clock slew 135.0 ps; the command's core_clk
skew figure 0.787 ns (1.1: 0.699 ns); power 313.44 mW; IR drop 1.151%;
utilisation 59.84%.

``make checks_eco`` on that run (3 min 22 s): scan chains PASS, scan shift
PASS (8 chains), capture skew PASS, clock tree PASS (core_clk at ss: 23,335
sinks, insertion 3.924 ns, skew 0.651 ns, limits 4.50 and 0.70 ns), IR
drop sum PASS (at most 0.370%), utilization PASS (54.83%), four-state
check PASS; flat timing FAIL (func setup -1.064 ns, TNS -17.624 ns at ss;
hold +0.474 ns at ss and +0.103 ns at ff; shift met at both corners).
