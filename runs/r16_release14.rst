.. ===========================================================================
.. r16_release14.rst
.. Release 1.4 signed off as checked out
.. ===========================================================================

================================================================
Run r16: release 1.4 as checked out, SIGNOFF PASS without record
================================================================

1 Cause
=======

Run r15 made release 1.4's fallback ECO and its sign-off with ``--record``
in the working build. Commit ``a97ea7f`` holds the patch of
``eco/release14``, the six ECO steps, the sign-off configuration
``signoff/ame_fallback.toml`` and r15's figures in ``runs/signoff.csv``
beside those of releases 1.1 to 1.3. A release must pass as it is checked
out, so that commit was signed off from an empty folder by the release
steps of the README.

2 What was run
==============

In a clean checkout of ``a97ea7f``, with an empty build folder and the
locked limits beside it:

1. ``make signoff THREADS=8``, without ``--record`` (125 minutes): the
   layouts of releases 1.1 to 1.4 and release 1.4's views (35 minutes),
   then the sign-offs of ``signoff/ame.toml``, ``signoff/ame_eco.toml``,
   ``signoff/ame_spare.toml`` and ``signoff/ame_fallback.toml`` one at a
   time, then each release's own checks. A sign-off took up to 27 GB of
   the machine's 47 in run r15, so none ran side by side.
2. ``signoff run signoff/ame_fallback.toml --release --out
   build/signoff_release`` on the same layout (16 minutes). It started
   when release 1.4's sign-off had ended, while the own checks ran.

CI ran in fresh clones with an empty home folder (``.ci/run``). At
``a97ea7f`` it failed in ``make r14-mutants-unit``: the mutant check
counted the copy's unit lists from the copy's root, where a clean checkout
below it held the same relative paths, and found the test benches missing.
The working build had passed because its copy lies outside the checkout.
Commit ``36b1eb0`` counts a list from its own folder first, and CI passed
there in 12 minutes, beside this run's layout builds. ``make signoff``
does not run that check, so the release's sign-off is not affected.

3 Results
=========

All four sign-offs and the release run ended SIGNOFF PASS, the record
check included, and every own check passed. Closing lines:

.. code-block:: text

   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_fallback: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/layouts.status:0
   build/flow/own_checks.status:0
   build/eco/flow/own_checks.status:0
   build/spare/flow/own_checks.status:0
   build/r14/flow/own_checks.status:0

   --release, signoff/ame_fallback.toml:
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ame_fallback: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4's DEF from the clean checkout is byte-identical to run r15's,
and its figures equal r15's. Table 1 compares them with release 1.3's.

=============================  =============  =============
Figure                         Release 1.3    Release 1.4
=============================  =============  =============
setup at SS                    +25.2 ps       +25.2 ps
hold at SS                     +23.2 ps       +23.2 ps
hold at FF                     +6.061 ps      +6.049 ps
clock-pin slew                 56.617 ps      56.635 ps
port skew (clk, SS)            31.6 ps        31.4 ps
IR drop                        0.55%          0.55%
power at TT, workload          79.604 mW      79.659 mW
utilization                    56.00%         56.30%
cells added, removed, moved    165, 0, 0      2,074, 919, 0
cycles per CTU (workload)      5,675          5,675
=============================  =============  =============

The two thinner margins and their cause are given in run r15's record.

4 Not run
=========

The layouts were not built at another thread count in this run.
