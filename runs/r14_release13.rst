.. ===========================================================================
.. r14_release13.rst
.. Release 1.3 signed off as checked out
.. ===========================================================================

================================================================
Run r14: release 1.3 as checked out, SIGNOFF PASS without record
================================================================

1 Cause
=======

Run r13 made the spare cells of release 1.3 and their sign-off with
``--record`` in the working build. Commit ``7accc1e`` holds the spare
steps, the plan, the sign-off configuration ``signoff/ame_spare.toml`` and
r13's figures in ``runs/signoff.csv`` beside those of releases 1.1 and 1.2.
A release must pass as it is checked out, so that commit was signed off
from an empty folder by the release steps of the README.

2 What was run
==============

In a clean checkout of ``7accc1e``, with an empty build folder and the
locked limits beside it, two runs were made one after the other:

1. ``make signoff THREADS=8``, without ``--record`` (84 minutes): release
   1.1's synthesis, every layout stage and its sign-off on
   ``signoff/ame.toml`` with its own checks; the ECO of release 1.2 on
   that layout and its sign-off on ``signoff/ame_eco.toml`` with its own
   checks; then the five spare steps on release 1.2's routed database,
   release 1.3's sources, its views, the sign-off on
   ``signoff/ame_spare.toml`` and the own checks on the spare layout.
2. ``signoff run signoff/ame_spare.toml --release --out
   build/signoff_release`` on the same layout (19 minutes).

CI ran beside the first run, in a fresh clone of the same commit with an
empty home folder (``.ci/run``), and passed in about 25 minutes, with the
sign-off sharing the machine. After the release, commit ``b62d9a8`` added
the design and bench sign-off of release 1.3's sources to CI, and CI
passed there alone in 10.5 minutes.

3 Results
=========

All three sign-offs of the first run ended SIGNOFF PASS, the record check
included, and every own check passed. Closing lines of the first run:

.. code-block:: text

   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ame_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ...
   PASS  frozen       7 of 7 items passed, 260 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_ctu=5675 synth_cells=60165 die_area_um2=37728
   core_area_um2=36882 cell_area_um2=11357 wire_length_um=7.8134e+05
   power_mw=79.604 period_ns=0.909 setup_slack_ns=0.025154
   hold_slack_ns=0.006061 timed_endpoints=56076 exceptions=6
   excepted_endpoints=48 max_delays_ns=0.909
   SIGNOFF PASS ame_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/flow/signoff.status:0
   build/flow/own_checks.status:0
   build/eco/flow/signoff.status:0
   build/eco/flow/own_checks.status:0
   build/spare/flow/signoff.status:0
   build/spare/flow/own_checks.status:0

The own checks on the spare layout passed as in run r13: SLVT share
10.86%, utilization 56.0%, the 15 spare flops off the chains with tied
clocks, the 16 chains of 832 to 833 registers and the scan shift through
them, the register-file read in one stage, and the four-state reset check
on release 1.3's sources and netlist. The views' spare table gave one mix
in 15 clusters, no SLVT spare, 165 cells, and every register and gate
outside the excluded areas within 48.5 and 50.7 um of a cluster.

The release run ended SIGNOFF PASS with 30 checks passed. Its closing
lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 287 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_ctu=5675 synth_cells=60165 die_area_um2=37728
   core_area_um2=36882 cell_area_um2=11357 wire_length_um=7.8134e+05
   power_mw=79.604 period_ns=0.909 setup_slack_ns=0.025154
   hold_slack_ns=0.006061 timed_endpoints=56076 exceptions=6
   excepted_endpoints=48 max_delays_ns=0.909
   SIGNOFF PASS ame_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The layouts are those of run r13: the spare layout's DEF and release 1.2's
DEF of this checkout have the same sha256 as those of the working build
that r13 signed off.

4 Figures
=========

Table 1 gives release 1.3's figures from this run against release 1.2's
from run r12.

=============================  =============  =============
Figure                         Release 1.2    Release 1.3
=============================  =============  =============
setup at SS                    +25.2 ps       +25.2 ps
hold at SS                     +23.2 ps       +23.2 ps
hold at FF                     +6.1 ps        +6.1 ps
clock-pin slew                 56.6 ps        56.6 ps
port skew                      31.6 ps        31.6 ps
IR drop                        0.55%          0.55%
power (workload, TT)           79.604 mW      79.604 mW
cell area                      11,338 um2     11,357 um2
utilization                    55.95%         56.00%
SLVT share                     10.89%         10.86%
cells added, removed, moved    615, 32, 0     165, 0, 0
cycles per CTU (workload)      5,675          5,675
=============================  =============  =============

5 Not run
=========

``signoff run --release`` was not repeated on releases 1.1 and 1.2 in
this checkout. Their configurations ended SIGNOFF PASS in the first run,
and their release runs stand in runs r10 and r12.
