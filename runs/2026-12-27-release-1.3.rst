Release 1.3
===========

The release run: a checkout of commit 1fa4c3f with an empty ``build/``, 4
threads, on 2026-12-27 from 03:25 to 05:31 UTC (125 minutes 46 seconds)::

    make signoff SIGNOFF_ARGS=--record

``make signoff`` built the quad (layout and views), ran the sign-off command
on it, built the 1.1 top level, ran the sign-off command on it, ran the
project's own checks, built the sector enables ECO of release 1.2 on the
1.1 top with its sign-off run and ``make checks_eco``, then built the spares
of release 1.3 (``make signoff_spares``: the spared quad and its views, its
sign-off run, the spared top and its views, its sign-off run and ``make
checks_spares``); every step printed PASS. The final DEFs of the quad, the
1.1 top and the 1.2 ECO are those of the project's build byte for byte (the
ECO's is run E34's), and those of the spared quad and top are those of runs
Q8 and T10 (record "Spare cells (release 1.3)"), byte for byte. The five
sign-off runs recorded their figures into ``runs/signoff.csv``, which the
commit's copy already held: the file did not change.

Sign-off
--------

The five runs' last lines, as printed::

    SIGNOFF PASS xmux_quad: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pickerel_xmux: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pickerel_xmux_sector_enables: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS xmux_quad_spares: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS pickerel_xmux_spares: 31 passed; not applicable: rebuilt, faults, record

The spares' runs gave the figures of the runs on Q8 and T10 in the
project's build (``runs/signoff/xmux_quad_spares.txt`` and
``runs/signoff/pickerel_xmux_spares.txt``): top setup +0.079 ns at ss, hold
+0.086 ns at ff, cells added 1,129, nets rerouted 736, power 314.21 mW,
clock slew 135.4 ps at tt, IR drop 1.153%; quad setup +0.529 ns, hold
+0.098 ns, cells added 167, nets rerouted 105, power 14.15 mW.

The project's own checks printed PASS at every step: ``make checks`` on
the 1.1 runs, ``checks_eco: PASS`` on the 1.2 run, and ``checks_spares:
PASS`` on the 1.3 runs (spare checks of both levels; the quad's abstract
with its 485 pins and li1, met1, met3 and met4 obstructions unchanged; the
quad's and the top's scan chains, scan shift and capture skew; core_clk
3.909 ns and 0.636 ns at ss; flat timing; IR share; utilization 54.97%;
the four-state check). The held-wiring step of ``make checks_spares`` was
added after commit 1fa4c3f; it passes on the same layouts in the project's
build.

Hand-off
--------

``make handoff`` in the project's build (whose layouts the release run
reproduces, above), after the sign-off runs of Q8 and T10: ``handoff:
PASS``, 20 files in ``build/handoff/``, the two spare maps among them, in
2 minutes 32 seconds. ``make handoff RELEASE=1.2`` (``handoff: PASS``, into
``build/handoff_1.2/``) and ``make handoff RELEASE=1.1`` (``handoff:
PASS``) still build theirs.

CI
--

``.ci/run`` on a clean checkout of commit 1fa4c3f with an empty HOME, at 4
threads, 2026-12-27, 03:25 to 03:58 UTC, beside the release run: 17
passed, 0 failed, one listed miss (``equiv_pickerel_xmux``, the flow's own
equivalence run of the 1.1 top, as in 1.1 and 1.2), in 32 minutes 55
seconds. Its ``check_cases`` step ran the spare check's good case and its
thirteen bad cases, the abstract comparison's three cases and the
command-skew case.
