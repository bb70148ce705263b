Release 1.3
===========

The release run: a checkout of commit 1fa4c3f with an empty ``build/``, 4
threads, on 2026-12-27 from 03:25 UTC (RELEASE_TIME)::

    make signoff SIGNOFF_ARGS=--record

``make signoff`` built the quad (layout and views), ran the sign-off command
on it, built the 1.1 top level, ran the sign-off command on it, ran the
project's own checks, built the sector enables ECO of release 1.2 on the
1.1 top with its sign-off run and ``make checks_eco``, then built the spares
of release 1.3 (``make signoff_spares``: the spared quad and its views, its
sign-off run, the spared top and its views, its sign-off run and ``make
checks_spares``). RELEASE_RESULT

Sign-off
--------

RELEASE_SIGNOFF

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
