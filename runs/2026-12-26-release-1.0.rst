Release 1.0
===========

The release run: a checkout of commit 06a158f with an empty ``build/``, 4
threads, on 2026-12-26 from 00:48 to 01:40 UTC::

    make signoff SIGNOFF_ARGS=--record
    make handoff

``make signoff`` built the quad (layout and views), ran the sign-off command
on it, built the top level, ran the sign-off command on it, then ran the
project's own checks. Both sign-off runs recorded their figures into
``runs/signoff.csv``. The top's DEF is byte for byte that of run AM in
``runs/flow_runs.csv`` (record "pickerel_xmux: planned core clock trunk").
Commits after 06a158f change only documents, ``runs/`` and
``signoff/pending``.

Sign-off
--------

Full reports: ``runs/signoff/xmux_quad.txt`` and
``runs/signoff/pickerel_xmux.txt``. Excerpts::

    SIGNOFF PASS xmux_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pickerel_xmux: 30 passed; not applicable: frozen, rebuilt, faults, record
    pickerel_xmux: setup_slack_ns=0.11404 hold_slack_ns=0.13828 power_mw=314.39 die_area_um2=9.1222e+06
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed       (ir_drop_pct 1.156)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed
    PASS  mutants      2 of 2 items passed       (28 of 30, control 19 of 20)

``record`` reads "not applicable" since the run wrote the figures.

Project's checks
----------------

From ``make checks`` in the same run::

    scan chains of xmux_quad: PASS (620 to 621 flops, 0.16 % apart)
    scan chains of pickerel_xmux: PASS (3399 to 3403 flops, 0.12 % apart; 27203 scan flops, 36 lockup latches)
    scan shift: PASS, 8 chains (both levels)
    capture_skew quad: PASS (worst 0.137 ns at ss, 0.050 ns at ff)
    capture_skew top: PASS (worst 0.142 ns at ss, 0.050 ns at ff)
    core_clk  ss_100C_1v60   23323     3.907   4.50   0.634   0.70  late  pass
    core_clk  ff_n40C_1v95   23323     1.407   4.50   0.239   0.70  late  pass
    clock_tree top: PASS
    flat_timing top: PASS (func ss setup 0.118 ns, func ff hold 0.103 ns)
    IR drop at a quad's pins plus inside it: at most 0.372 % (limit 3.0 %)
    utilization       55.04 %   limit 55.0 %      FAIL
    xcheck: PASS (quad and top)

Utilization stays open in ``signoff/pending`` with its attempts.

Hand-off
--------

``make handoff`` ended with ``handoff: PASS``: 18 files in ``build/handoff``
(GDS, LEF, Liberty at ss, tt and ff, both netlists, SPEF at ss, tt and ff for
both levels, both SDCs, the capture-skew report, the OpenSTA reading and the
note). OpenSTA on the package alone::

    mode  corner           setup     hold unconstrained unannotated
    func  ss_100C_1v60     0.118    0.463             0           0
    func  ff_n40C_1v95     2.958    0.103             0           0
    shift ss_100C_1v60     4.195    0.526             0           0
    shift ff_n40C_1v95     7.242    0.103             0           0

The capture-skew report is in ``runs/2026-12-26-release-1.0-capture-skew.txt``.

Test run
--------

``.ci/run`` (which calls ``make test``) ran on a clean checkout of commit
ba7ab8a (the release figures' commit; it differs from 06a158f only in
documents, ``runs/`` and ``signoff/pending``), with an empty build folder,
an empty HOME and the default 4 threads, as CI runs it. It took 22 minutes
23 seconds and ended with exit status 0::

    PASS lock_quad (1 s)
    PASS lock_top (0 s)
    PASS function_xmux_quad (205 s)
    PASS function_pickerel_xmux (302 s)
    PASS flow (493 s)
    PASS gate_xmux_quad (3 s)
    PASS equiv_xmux_quad (2 s)
    PASS policy_xmux_quad (0 s)
    PASS early_xmux_quad (8 s)
    PASS gate_pickerel_xmux (183 s)
    MISS equiv_pickerel_xmux (96 s), listed in signoff/pending: the flow's own equivalence run of the top level ends with no answer: [...]
    PASS policy_pickerel_xmux (1 s)
    PASS early_pickerel_xmux (39 s)
    PASS gate_case (5 s)
    PASS check_cases (5 s)
    listed misses, not passed: equiv_pickerel_xmux
    14 passed, 0 failed

The listed miss is the flow's own equivalence run of the top level, which
gives no answer with the 637 clock gate copies (``signoff/pending``).

