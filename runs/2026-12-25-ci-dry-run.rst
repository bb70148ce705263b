Test run from an empty build
============================

``.ci/run`` (which calls ``make test``) was run on a clean checkout of
commit be08b6e, with an empty build folder, an empty HOME and the default
thread count (4), as CI runs it. It took 18 minutes 32 seconds.

::

    PASS lock_quad, lock_top, function_xmux_quad (171 s), function_pickerel_xmux (275 s)
    PASS flow, gate_xmux_quad, equiv_xmux_quad, policy_xmux_quad, early_xmux_quad
    PASS gate_pickerel_xmux (183 s), equiv_pickerel_xmux, policy_pickerel_xmux, early_pickerel_xmux
    PASS gate_case, check_cases
    15 passed, 0 failed

No step failed and none was a listed miss: the utilization check on the
placed top level passes since the outline grew to 3,840 x 2,400 um
(53.86% of the core at placement).

Earlier runs on commits b7f6a44 and 286dfea gave the same 15 passes in
15 minutes 34 seconds and 18 minutes 11 seconds; the later commits add
three option sets to the top's tree builder and a longer bench.

The first run of this kind, on commit 2567020, passed 14 steps with the
utilization check as a listed miss (61.5% against 55% on the outline of
3,600 x 2,250 um).
