Release 1.1
===========

The release run: a checkout of commit fda3bf5 with an empty ``build/``, 4
threads, on 2026-12-26 from 05:53 to 06:47 UTC::

    make signoff SIGNOFF_ARGS=--record
    make handoff

``make signoff`` built the quad (layout and views), ran the sign-off command
on it, built the top level, ran the sign-off command on it, then ran the
project's own checks; it ended with exit status 0. Both sign-off runs
recorded their figures into ``runs/signoff.csv``. The quad's layout and
figures are those of release 1.0. The top's recovery stage ended as in run
AP (record "pickerel_xmux: area and power recovery"): one ECO round, top
cells 766,117 um2 in the flow's count. Commits after fda3bf5 change only the
scan-shift check's build (``scripts/scan_shift.sh``), documents, ``runs/``
and ``signoff/pending``.

The routed top level of release 1.1 (``make image``; the README shows the
same picture):

.. image:: ../doc/images/pickerel_xmux.png
   :width: 600

What changed from 1.0
---------------------

1. The recovery stage ``5_4_recover`` (``flow/common/recover.tcl``): cells
   on paths with more than 0.08 ns of setup slack at ss are sized down on
   the extracted parasitics, the clock network's cells held; hold is
   repaired, the changed nets are routed again, and ECO rounds run while a
   setup slack is under 0.08 ns or anything misses. Only the top has the
   margin; the quad's stage extracts and saves.
2. The area account (``make account``) and the power account
   (``make power_account``).
3. The scan-shift check builds its bench with the threads given.

Sign-off
--------

Full reports: ``runs/signoff/xmux_quad.txt`` and
``runs/signoff/pickerel_xmux.txt``. Excerpts::

    SIGNOFF PASS xmux_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pickerel_xmux: 30 passed; not applicable: frozen, rebuilt, faults, record
    pickerel_xmux: setup_slack_ns=0.10808 hold_slack_ns=0.13777 power_mw=312.93 cell_area_um2=7.6761e+05 die_area_um2=9.1222e+06
    xmux_quad: setup_slack_ns=0.53041 hold_slack_ns=0.098095 power_mw=14.045 cell_area_um2=2.173e+05
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed       (ir_drop_pct 1.150)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
    PASS  mutants      2 of 2 items passed       (28 of 30, control 19 of 20)

Project's checks
----------------

From ``make checks`` in the release run::

    scan chains of xmux_quad: PASS (620 to 621 flops, 0.16 % apart)
    scan chains of pickerel_xmux: PASS (3399 to 3403 flops, 0.12 % apart; 27203 scan flops, 36 lockup latches)
    scan shift: PASS, 8 chains (both levels)
    capture_skew quad: PASS (worst 0.137 ns at ss, 0.050 ns at ff)
    capture_skew top: PASS (worst 0.142 ns at ss, 0.050 ns at ff)
    core_clk  ss_100C_1v60   23323     3.907   4.50   0.635   0.70  late  pass
    core_clk  ff_n40C_1v95   23323     1.407   4.50   0.239   0.70  late  pass
    fwd_clk0  ss_100C_1v60    1240     1.927   3.50   0.308   0.50  late  pass
    bx_clk    ss_100C_1v60     220     2.462   4.00   0.101   0.60  late  pass
    clock_tree top: PASS
    top   func   ss_100C_1v60  setup      0.107      0.000  pass
    top   func   ff_n40C_1v95  hold       0.103      0.000  pass
    flat_timing top: PASS
    IR drop sum: every quad rail within 3.0% (at most 0.370 %)
    utilization       54.78 %   limit 55.0 %      pass
    utilization: PASS
    xcheck: PASS (quad and top)

The release run's checks built the scan-shift benches as fda3bf5 does. At
commit 9820a70, whose ``scripts/scan_shift.sh`` splits the bench's C++ for
the threads given, ``make checks`` ran again on the same build at 4 threads
and passed with the same lines, in 216 s for all checks. The top's
scan-shift bench took 100.8 s in Verilator (41.3 s of it the C++ compile)
and ran in about 3 s; the quad's took 15.1 s. Release 1.0's top bench took
607.6 s, 538.2 s of it the compile (doc/checks.rst, scan shift).

Area and power, 1.0 and 1.1
---------------------------

``runs/accounts/release-1.0/`` and ``runs/accounts/release-1.1/`` hold both
accounts of each release (``make account``, ``make power_account``). Top
level, um2 of cells at their final size:

==========================  ===========  ===========  ========
origin                      1.0          1.1          change
==========================  ===========  ===========  ========
synthesized logic           559,955      552,534      -7,421
placement rebuffers         107,696       98,224      -9,472
setup rebuffers              25,680       23,140      -2,540
logic rebuilt by repair      17,513       16,321      -1,192
design repair                28,574       27,256      -1,318
port buffers                  3,102        2,967        -135
antenna repair                3,254        2,063      -1,191
hold buffers                  4,865        4,903         +38
antenna diodes                1,376        1,494        +118
clock network                38,120       38,120           0
all cells with taps         859,069      835,957     -23,112
==========================  ===========  ===========  ========

Each row is rounded to 1 um2. The synthesized logic includes the scan
flops. The sign-off power table at
tt, top's own cells and SRAMs: 176.256 mW to 174.793 mW (rebuffers 32.711 to
31.830, logic 9.746 to 9.423, registers 29.005 to 28.931, design-repair
buffers 9.303 to 9.232, clock network 27.431 to 27.442, SRAMs 67.024 to
67.026). The top's sign-off figure, with the three quads and the SRAM
estimate: 314.392 mW to 312.929 mW. The quad: 14.045 mW in both.

Hand-off
--------

``make handoff`` ended with ``handoff: PASS`` (exit status 0): 18 files in
``build/handoff`` (GDS, LEF, Liberty at ss, tt and ff, both netlists, SPEF at
ss, tt and ff for both levels, both SDCs, the capture-skew report, the
OpenSTA reading and the note), the top's views from the 1.1 layout. OpenSTA
on the package alone::

    mode  corner           setup     hold unconstrained unannotated
    func  ss_100C_1v60     0.107    0.474             0           0
    func  ff_n40C_1v95     2.958    0.103             0           0
    shift ss_100C_1v60     4.190    0.526             0           0
    shift ff_n40C_1v95     7.240    0.103             0           0

The capture-skew report is in ``runs/2026-12-26-release-1.1-capture-skew.txt``;
its spreads equal those of release 1.0.

Test run
--------

``.ci/run`` (which calls ``make test``) ran on a clean checkout of commit
9820a70 (the release commit; it differs from fda3bf5 only in the scan-shift
check's build, documents, ``runs/`` and ``signoff/pending``), with an empty
build folder, an empty HOME and the default 4 threads, as CI runs it. It
took 24 minutes 31 seconds and ended with exit status 0::

    PASS lock_quad (0 s)
    PASS lock_top (1 s)
    PASS function_xmux_quad (210 s)
    PASS function_pickerel_xmux (304 s)
    PASS flow (511 s)
    PASS gate_xmux_quad (4 s)
    PASS equiv_xmux_quad (1 s)
    PASS policy_xmux_quad (0 s)
    PASS early_xmux_quad (8 s)
    PASS gate_pickerel_xmux (283 s)
    MISS equiv_pickerel_xmux (99 s), listed in signoff/pending: the flow's own equivalence run of the top level ends with no answer: [...]
    PASS policy_pickerel_xmux (0 s)
    PASS early_pickerel_xmux (40 s)
    PASS gate_case (4 s)
    PASS check_cases (6 s)
    listed misses, not passed: equiv_pickerel_xmux
    14 passed, 0 failed

The listed miss is the flow's own equivalence run of the top level. The
recovery stage holds the clock network's cells, so the 637 gate copies are
those of 1.0, and the run gives no answer as before (646 registers without
a partner; tools/README.rst). The gate step of the top now runs through the
ECO and recovery stages, 283 s against 183 s in 1.0.
