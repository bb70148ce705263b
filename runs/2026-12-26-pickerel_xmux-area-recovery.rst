pickerel_xmux: area and power recovery
======================================

Release 1.0 left utilization over all levels at 55.04% against the
specification's 55%. This record gives the account of where the top's cell
area and power come from, the attempts at their causes (runs AP to AS in
``runs/flow_runs.csv``), and the change that release 1.1 keeps: the
recovery stage ``5_4_recover``. The RTL (bab5a77), the constraints and the
flow's repair margins are those of 1.0.

Account of release 1.0
----------------------

``make account`` and ``make power_account`` (doc/checks.rst, "Area and
power accounts") on the release 1.0 build of 06a158f.

Top level, cell area with taps 859,069 um2 (790,723 um2 without):

1. Synthesized logic 464,298 um2 and scan swap 77,197 um2.
2. Clock network 38,120 um2: gates 9,144, gate copies 14,192, leaf buffers
   8,361, the builder's buffers 5,928, trunk and ribs 350, delay cells 145.
3. Buffers of the placer's timing-driven repair (``rebufferN`` added in
   ``3_1_global_place`` and ``3_3_place_repair``): 17,270 cells, 107,696 um2
   at their final size. Setup repair after the tree added 4,154 more
   (25,680 um2) and rebuilt logic of 17,513 um2.
4. Design repair (``load_slewN``) 28,574 um2, hold buffers 4,865 um2,
   antenna diodes and repair 4,630 um2, port buffers 3,102 um2, taps
   68,346 um2.

The rebuffered nets, grouped by the units that they join (largest first):

=====================================  =======  ======  =============  ===================
group                                  cells    um2     max distance   driver slack at 3_4
=====================================  =======  ======  =============  ===================
u_seqN to u_seqN                       5,341    36,128  2,695 um       -0.106 / 1.608 ns
u_allocN to u_allocN                   3,113    15,066    978 um        0.329 / 3.316 ns
u_allocN to u_allocN and the banks     1,518    10,235  3,001 um        4.093 / 6.991 ns
u_allocN to u_allocN and u_seqN        1,088     7,393  3,238 um        0.398 / 2.932 ns
u_xbar to u_allocN, u_config, u_xbar     647     4,375  1,409 um        2.299 / 3.347 ns
scan_en to 17 units                      924     4,228  4,935 um        untimed
=====================================  =======  ======  =============  ===================

Slack is the worst and the median over the group's drivers. Of 10,424
drivers of rebuffered nets, 9,984 had setup slack of 0 or more at
``3_4_detail_place``: the buffers were not added for the setup slack of the
finished placement. 11,717 of the 21,424 cells stand between x = 400 and
1,200 um, where the allocation units, the crossbar and the sequencers'
inputs lie.

Power at tt (sign-off power table, 176.256 mW of the top's own cells and
SRAMs): rebuffers 32.711 mW, design-repair buffers 9.303 mW, registers
29.005 mW, clock network 27.431 mW, logic 9.746 mW, SRAMs 67.024 mW. Of the
rebuffers' 32.7 mW, 28.3 mW is switching power of the nets that they drive
and 4.45 mW their internal power: most of it is the cost of moving the data
across the die, which an unbuffered wire has as well. The clock tree's own
cells (``clkbuf_*``, ``clock_*``) draw 11.5 mW internal and 14.3 mW
switching power. The clock network by kind: the builder's
buffers 11.4 mW, leaf buffers 11.3 mW, gate copies 2.1 mW, gates 1.2 mW,
trunk and ribs 0.9 mW, delay cells 0.1 mW.

The quad's rebuffers are 5,256 um2 of its 223,247 um2 of cells with taps,
and its largest group is also the scan enable's tree.

Causes
------

1. The placer's timing-driven repair runs at a density overflow of 0.3 and
   0.18, while cells are still spreading. In 1.0 its first pass added
   92,864 um2. Its buffers stay on nets whose drivers end with slack to
   spare.
2. Setup repair after the tree and at global route aims at 0.1 and 0.05 ns
   over the estimates, and the routed layout then has more slack than the
   estimates gave (global route +0.088 ns, routed and extracted +0.179 ns
   in 1.0).

3. The scan enable reaches every scan flop of the die from its pin. Its
   net, untimed in ``func``, takes 924 rebuffer cells (4,228 um2) at the
   top and 344 (1,445 um2) in each quad, which serve its slew and
   capacitance. A planned tree for it was not tried.

Attempts on the placer's repair
-------------------------------

Each ran from ``3_1_global_place`` on the 1.0 inputs, at 4 threads.

============  ================================================  =============================================
run           change                                            result
============  ================================================  =============================================
AQ            placer keeps no repair in ``3_1``                 ``3_3`` repair added 162,741 um2; 774,044 um2
                                                                at ``3_3`` (1.0: 736,825), -5.087 ns; stopped
AR            as AQ, with the sizer's slack given for area      744,493 um2 at ``3_3``, -2.174 ns; stopped
AS            placer keeps no repair in ``3_1`` or ``3_3``      663,231 um2 at ``3_3`` at -9.497 ns; the tree
                                                                stage's repair added 16,596 buffers (759,229
                                                                um2, 1.0: 748,200); global route congested
============  ================================================  =============================================

The repair that the placer leaves out comes back larger in the next
repair. The placer's repair stays as in 1.0.

A probe on the routed layout of AP took out the 8,544 repair buffers
(50,304 um2) whose outputs had more than 2.0 ns of setup slack: repair of
slew and capacitance put back 24,467 um2 and setup repair 20,279 um2, to
-0.160 ns on the placement estimate. The gain of about 5,500 um2 did not
cover a fresh route of 6,900 nets, and it was not kept.

Recovery stage
--------------

``flow/common/recover.tcl`` runs after the ECO stage:

1. It reads the ECO stage's extracted parasitics.
2. It holds the clock network's cells (from each clock port through
   buffers, inverters and gates, 2,080 cells at the top).
3. It sizes cells down on paths whose setup slack at ss exceeds
   ``recover_setup_margin``, then repairs hold.
4. It routes the changed nets again, repairs antennas, and extracts.
5. ECO rounds (``flow/pickerel_xmux/eco.tcl``, margin 0.1 ns) run while a
   setup slack is under ``recover_setup_margin`` or any slack, slew or
   capacitance misses.

The margin, tried on the 1.0 layout with its parasitics:

=======  ========================================================
margin   result of the sizing
=======  ========================================================
0.10 ns  taken back whole by the sizer (it reached 0.070 ns)
0.09 ns  taken back whole (0.048 ns)
0.08 ns  kept: 789,347 to 765,239 um2, 0.099 ns
0.07 ns  kept: 765,193 um2, 0.083 ns
=======  ========================================================

0.08 ns is set. In the first run of the stage, the new routes left a
recovery path of the reset tree into ``u_config`` at +0.009 ns, and no
round ran, since a round then only followed misses under 0. The rounds now
also follow setup slack under the margin. Run AP (1.0 layout with the
stage): one round, top cells 766,117 um2 (-23,230 um2), setup +0.108 ns,
hold +0.138 ns at ff, no router marker or antenna. ``signoff run --only
slack,electrical,clocks,corners,power,antenna,routing`` passed on it:
setup +0.108 ns, hold +0.138 ns, power 312.93 mW (1.0: 314.39 mW).
Utilization over all levels: 54.78%. The area account gives -24,201 um2
of ``recovery_sizing``.

The same sizing on the quad's ECO layout gained 2,114 um2 and took setup
from +0.251 to +0.081 ns; hold repair then added 1,329 um2. A net 785 um2
per quad is not worth 0.17 ns of the quad's setup slack, so the quad has no
recovery margin and its stage only extracts.

The clock network keeps its cells. The gate copies and leaf buffers hold
sign-off's 150 ps clock slew at tt, the builder's buffers hold insertion
(3.907 ns against 4.5 ns), and the skew of 0.634 ns at ss leaves 0.066 ns
to the specification's 0.7 ns. The delay cells draw 0.1 mW.

The clock gate copies are unchanged by the stage, so the flow's own
equivalence run of the top meets the same 637 copies as in 1.0.
