.. ===========================================================================
.. r18_release15.rst
.. Release 1.5 signed off as checked out
.. ===========================================================================

================================================================
Run r18: release 1.5 as checked out, SIGNOFF PASS without record
================================================================

1 Cause
=======

Run r17 made release 1.5's crossing ECO and its sign-off with ``--record``
in the working build. Commit ``24bfc40`` holds the patch of
``eco/release15``, the six ECO steps, the sign-off configuration
``signoff/ame_crossing.toml`` and r17's figures in ``runs/signoff.csv``
beside those of releases 1.1 to 1.4. A release must pass as it is checked
out, so that commit was signed off from an empty folder by the release
steps of the README.

2 What was run
==============

In a clean checkout of ``24bfc40``, with an empty build folder and the
locked limits beside it:

1. ``make signoff THREADS=8``, without ``--record`` (148 minutes): the
   layouts of releases 1.1 to 1.5 and release 1.5's views, then the
   sign-offs of ``signoff/ame.toml``, ``signoff/ame_eco.toml``,
   ``signoff/ame_spare.toml``, ``signoff/ame_fallback.toml`` and
   ``signoff/ame_crossing.toml`` one at a time, then each release's own
   checks. About 55 minutes went to the layouts and views, most of it to
   the proofs of the patch script for releases 1.2 and 1.4.
2. ``signoff run signoff/ame_crossing.toml --release --out
   build/signoff_release`` on the same layout, once ``make signoff`` had
   ended (20 minutes).

CI ran in a fresh clone of the same commit with an empty home folder
(``.ci/run``) beside the layout builds, and passed in 20 minutes, with the
five source sign-offs of design, bench, coverage and mutants two at a time.

3 Results
=========

All five sign-offs and the release run ended SIGNOFF PASS, the record
check included, and every own check passed. Closing lines:

.. code-block:: text

   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_fallback: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/layouts.status:0
   build/flow/own_checks.status:0
   build/eco/flow/own_checks.status:0
   build/spare/flow/own_checks.status:0
   build/r14/flow/own_checks.status:0
   build/r15/flow/own_checks.status:0

   --release, signoff/ame_crossing.toml:
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ame_crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5's DEF from the clean checkout is byte-identical to run r17's,
and its figures equal r17's (run r17, Table 1). The views passed the SDC
check, the port budgets and the spare table's reach check (48.5 um for
registers and 50.7 um for gates, limit 59 um), and release 1.4's own
checks now read release 1.4's own spare table, with the same reach.

4 Not run or not judged
=======================

The abstract of release 1.5 was not compared line by line with release
1.4's. The items that run r17 lists as not run stand.
