Release 1.2
===========

The release run: a checkout of commit 86575e3 with an empty ``build/``, 4
threads, on 2026-12-26 from 22:05 to 23:31 UTC (85 minutes 41 seconds)::

    make signoff SIGNOFF_ARGS=--record
    make handoff

``make signoff`` built the quad (layout and views), ran the sign-off command
on it, built the 1.1 top level, ran the sign-off command on it, ran the
project's own checks, then built the sector enables ECO on the 1.1 top
(``make signoff_eco``: its layout and views, its sign-off run and
``make checks_eco``); it ended with exit status 0. The quad's and the 1.1
top's final DEFs are those of the main build of fda3bf5, byte for byte, and
the ECO's final DEF is that of run E34 (record "pickerel_xmux: the sector
enables ECO (release 1.2)"), byte for byte. The three sign-off runs recorded
their figures into ``runs/signoff.csv``, which the commit's copy already
held: the file did not change.

Sign-off
--------

The three runs' last lines, as printed::

    SIGNOFF PASS xmux_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pickerel_xmux: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pickerel_xmux_sector_enables: 31 passed; not applicable: rebuilt, faults, record

The ECO's run printed the verdicts of its checks as in
``runs/signoff/pickerel_xmux_sector_enables.txt`` (the sign-off run on
E34's layout in the main build) and the same figures: setup +0.055 ns at
ss, hold +0.474 ns at ss and +0.138 ns at ff, cells added 421, nets
rerouted 888.

The project's own checks (``make checks`` on the 1.1 runs, ``make
checks_eco`` on the ECO's): each printed PASS (scan chains, scan shift,
capture skew, clock tree, flat timing, utilization and the four-state check
at each level; the IR share within its limit); ``checks_eco: PASS``.

Hand-off
--------

``make handoff`` after it (5 minutes 20 seconds; it built the 1.1 top's
views, which ``make signoff`` does not need): ``handoff: PASS``, 18 files
in ``build/handoff/`` from the ECO's views and sign-off run.

CI
--

``.ci/run`` on a clean checkout of commit 86575e3 with an empty HOME, at 4
threads, 2026-12-26, 22:04 to 22:36 UTC: 17 passed, 0 failed, one listed
miss (``equiv_pickerel_xmux``, the flow's own equivalence run of the 1.1
top, as in 1.1), in 31 minutes 21 seconds.
