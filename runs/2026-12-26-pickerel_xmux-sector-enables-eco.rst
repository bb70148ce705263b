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
