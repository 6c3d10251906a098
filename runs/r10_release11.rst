.. ===========================================================================
.. r10_release11.rst
.. Release 1.1 signed off as checked out
.. ===========================================================================

================================================================
Run r10: release 1.1 as checked out, SIGNOFF PASS without record
================================================================

1 Cause
=======

Commit ``f37763c``, first named as release 1.1, held release 1.0's figures
in ``runs/signoff.csv`` (57,212 synthesized cells, 10,847 um2 of cells,
52,820 timed endpoints and 5,776 cycles per CTU), because run r09 wrote
the new figures with ``--record`` in its own checkout only. A clean
checkout of that commit therefore fails the sign-off's record check under
``make signoff`` without ``--record``. The figures of r09 were committed
afterwards (``69b8698``). The README now gives the release steps, in which
the figures are committed before a release commit is checked out and
signed off.

2 What was run
==============

Commit ``56fd4a4`` has the RTL, constraints, flow and sign-off
configuration of ``f37763c``, the figures of r09 in ``runs/signoff.csv``,
and the release steps in the README. In a clean checkout of it, with an
empty build folder and the locked limits beside it, two runs were made
one after the other:

1. ``make signoff THREADS=8``, without ``--record``: synthesis, every layout
   stage, the views, the whole sign-off and the project's own checks
   (22 minutes).
2. ``signoff run signoff/ame.toml --release --out build/signoff_release``
   on the same layout (22 minutes).

3 Results
=========

Both ended SIGNOFF PASS with 29 checks passed, the record check included.
Excerpt of the first run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 659 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed passed: ``make bench-worst`` (``worst`` and
``stress``), SLVT share 10.96%, utilization 55.8%, the floorplan and the 16
chains of 832 to 833 registers, the register-file read, the scan shift
through all chains, and the four-state reset check on the RTL and the final
netlist. The release run closed with these figures:

.. code-block:: text

   figures: bench_cycles_per_ctu=5675 synth_cells=59581 die_area_um2=37728
   core_area_um2=36882 cell_area_um2=11287 power_mw=79.419 period_ns=0.909
   setup_slack_ns=0.025154 hold_slack_ns=0.006041 timed_endpoints=56076
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout and figures equal those of runs r08 and r09. The mutant check
counted survivor 109 in control logic (90% of control mutants caught by the
top-level bench, within the bar), which ``make mutants-unit`` kills.

4 Decision
==========

Release 1.1 is commit ``56fd4a4``. ``f37763c`` is not a release.
