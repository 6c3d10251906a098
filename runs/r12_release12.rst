.. ===========================================================================
.. r12_release12.rst
.. Release 1.2 signed off as checked out
.. ===========================================================================

================================================================
Run r12: release 1.2 as checked out, SIGNOFF PASS without record
================================================================

1 Cause
=======

Run r11 made the ECO of release 1.2 and its sign-off with ``--record`` in
the working build (commit ``524862b``). Commit ``8f6e65c`` holds the same
RTL, patch, constraints, flow and sign-off configuration, the figures of
r11 in ``runs/signoff.csv`` beside release 1.1's, and the README that names
r11's commit. A release must pass as it is checked out, so that commit was
signed off from an empty folder by the release steps of the README.

2 What was run
==============

In a clean checkout of ``8f6e65c``, with an empty build folder and the
locked limits beside it, three runs were made one after the other:

1. ``make signoff THREADS=8``, without ``--record`` (57 minutes): release
   1.1's synthesis, every layout stage and its sign-off on
   ``signoff/ame.toml`` with its own checks; then the patched copy of the
   sources, its synthesis, the proof of the patch, the ECO stages on
   release 1.1's routed database, the views of release 1.2, the sign-off
   on ``signoff/ame_eco.toml`` and the own checks on the ECO's layout.
2. ``signoff run signoff/ame_eco.toml --release --out
   build/signoff_release`` on the same layout (16 minutes).
3. ``signoff run signoff/ame.toml --release --out
   build/signoff_release11`` on release 1.1's layout of the same checkout
   (21 minutes).

3 Results
=========

Both sign-offs of the first run ended SIGNOFF PASS, the record check
included, and every own check passed. Closing lines of the first run:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  frozen       7 of 7 items passed, 282 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_ctu=5675 synth_cells=60165 die_area_um2=37728
   core_area_um2=36882 cell_area_um2=11338 power_mw=79.604 period_ns=0.909
   setup_slack_ns=0.025154 hold_slack_ns=0.006061 timed_endpoints=56076
   SIGNOFF PASS ame_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on release 1.1's layout passed as in run r10. Those on the
ECO's layout passed: ``worst`` and ``stress`` at 5,655 cycles per CTU, SLVT
share 10.89%, utilization 55.9%, the floorplan and the 16 chains of 832 to
833 registers with 13,320 scan flops, the register-file read (eight 64:1
ports, one stage), the scan shift through all 16 chains of the ECO's
netlist, and the four-state reset check on the patched RTL and on the ECO's
netlist.

Closing lines of the release run:

.. code-block:: text

   signoff 1.6d: ame_eco (block, asap7); logs in build/signoff_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 307 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  rtl          7 of 7 items passed, 787 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_ctu=5675 synth_cells=60165 die_area_um2=37728
   core_area_um2=36882 cell_area_um2=11338 wire_length_um=7.8125e+05
   power_mw=79.604 period_ns=0.909 setup_slack_ns=0.025154
   hold_slack_ns=0.006061 timed_endpoints=56076
   SIGNOFF PASS ame_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The third run, on release 1.1's configuration, closed with:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_ctu=5675 synth_cells=59581 die_area_um2=37728
   core_area_um2=36882 cell_area_um2=11287 power_mw=79.419 period_ns=0.909
   setup_slack_ns=0.025154 hold_slack_ns=0.006041 timed_endpoints=56076
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4 Notes of the sign-off
=======================

- Mutants: 96.7% of all mutants and 90.0% of the control mutants are
  caught by the design's own bench alone, which is what binds at a
  release (bars 85% and 70%). The two survivors, 9 (the reset value of
  ``v4_valid`` in the warp's vector unit) and 109 (a condition of
  ``source_take`` in the search), are the same as release 1.1's, and each
  is killed by a unit-bench test of ``make mutants-unit``.
- The rtl check proves the ECO's netlist against the patched RTL except
  for 1,157 of 41,212 compare points in the fit's residual unit, which
  rest on 20,000 random cycles. The patch itself touches only the search
  minimum, whose register inputs the patch script proves one by one.
- The DRC deck ran on 79 of the die's 391 windows, and 82,977 markers in
  13 rules that stock cells break too were not judged. The kit has no
  antenna rules and no device-level LVS deck; LVS traced the GDS's metal
  and vias to the cells' pins. Equivalence was compared with ``scan_en``
  at 0 only, and power leaves glitch power out.
- The layout of this checkout equals that of run r11: release 1.1's
  ``6_final.def`` and the ECO's ``8_final.def`` sort to the same lines,
  and the patched netlist is byte-equal.

5 Figures against release 1.1
=============================

Table 1 gives the figures of this run against release 1.1 (run r10). The
layout, and with it every figure, equals run r11's.

==============================  ============  ============
Figure                          Release 1.1   Release 1.2
==============================  ============  ============
setup slack, SS                 +25.2 ps      +25.2 ps
hold slack, SS / FF             +23.2 / +6.0  +23.2 / +6.1
clock-pin slew                  56.6 ps       56.6 ps
port skew                       31.6 ps       31.6 ps
IR drop                         0.55%         0.55%
power                           79.4 mW       79.6 mW
cell area                       11,287 um2    11,338 um2
cells added / removed / moved   -             615 / 32 / 0
mutants, all / control          96.7 / 90.0%  96.7 / 90.0%
cycles per CTU, workload        5,675         5,675
cycles per CTU, worst, stress   5,655         5,655
SLVT share                      10.96%        10.89%
==============================  ============  ============

6 Decision
==========

Release 1.2 is commit ``8f6e65c``. Release 1.1 (``56fd4a4``) is rebuilt as
before and stays valid for a top that keeps the earlier tie rule.
