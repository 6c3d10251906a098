.. ===========================================================================
.. r09_release.rst
.. Release 1.1 sign-off
.. ===========================================================================

==================================
Run r09: release 1.1, SIGNOFF PASS
==================================

1 What was run
==============

Release 1.1 is commit ``f37763c`` (tag ``v1.1``). In a clean checkout of it,
with an empty build folder and the locked limits beside it, two runs were
made one after the other:

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, synthesis, every layout
   stage, the views with their port-budget and SDC checks, the grid's feed
   points, the whole sign-off and the project's own checks, ``make
   bench-worst`` included. It took 21 minutes and rewrote
   ``runs/signoff.csv`` with the figures of this layout.
2. ``signoff run signoff/ame.toml --release`` on the layout of the first
   run, with the release bars, comparing its figures with
   ``runs/signoff.csv``.

The layout equals that of run r08. The routed DEF has the same placement
and wiring, and differs only in the order in which the floorplan's region
groups list their cells. The SS timing model is byte for byte the same.
Of the 91 figures of the two sign-off reports only the simulation time and
the share of control mutants caught differ (90% here, 95% in r08), because
the release run's mutant check left mutant 94 undecided, a reset value of
the window writer's form stage, which r08's run had not counted as a
survivor. The worst paths of each
group are those of ``r08_paths.rst``, and the pass-through those of
``r08_passthru.rst``.

2 Results
=========

The release run ended as below (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  clocks       16 of 16 items passed, 951 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The ``make signoff`` run before it ended ``SIGNOFF PASS ame: 28 passed``,
with the record check not applicable because it wrote the figures, and all
own checks passed: SLVT share 10.96%, utilization 55.8%, floorplan and the
16 chains, the register-file read in one stage through eight 64:1 ports,
the scan shift through all chains, the four-state reset check on the RTL
and the final netlist, and the worst-case rate (5,655 cycles per CTU on
``worst`` and ``stress``, limit 8,800).

Table 1 compares release 1.1 with release 1.0 (run r06).

=============================  ==================  ==================
Figure                         r06, release 1.0    r09, release 1.1
=============================  ==================  ==================
window layout                  five words a row    six words a row,
                                                   stride 13
synthesized cells              57,212              59,581
placed cells                   69,807              71,740
utilization                    54.6%               55.8%
setup slack, func SS           +10.8 ps            +25.2 ps
hold slack, SS, FF             +13.8, +7.6 ps      +23.2, +6.0 ps
worst clock-pin slew           49.9 ps             56.6 ps (limit 60)
port skew                      30.4 ps             31.6 ps (limit 45.45)
static IR drop                 0.54%               0.55%
power, workload at TT          78.7 mW             79.4 mW
SLVT share                     10.31%              10.96%
bench, workload                5,776 cycles/CTU    5,675 cycles/CTU
``test=worst``                 9,236 cycles/CTU    5,655 cycles/CTU
case ``stress``                5,804 cycles/CTU    5,655 cycles/CTU
rate bound, any content        none                8,022 cycles/CTU
coverage, lines and branches   99.9%, 99.8%        99.9%, 99.8%
mutants (control)              96.7% (95%)         96.7% (90%)
DRC                            0                   0
hand-off SDC                   sources the         reads alone,
                               sign-off helper     checked
verdict                        PASS (release)      PASS (release)
=============================  ==================  ==================

Release 1.0's ``stress`` figure comes from ``make bench-worst``'s check on
its RTL with the case copied in, which failed on ``worst`` (9,236 above
8,800).

3 What was not checked
======================

- The kit has no antenna rules and no device-level LVS deck, so the antenna
  check had nothing to judge and LVS traced metal to the cells' pins only.
- The SRAMs have typical-only views, so the IR drop, the power and every
  path through an SRAM are estimates.
- The sign-off's mutant check counts three mutants as survivors (9, 94 and
  109), within its bars. The top-level bench cannot see them, and each is
  killed by a unit-bench test in ``make mutants-unit``, which is not part
  of the sign-off. Mutant 94 makes the window writer write once more after
  a load completes, which the top unit bench's window-writer test and an
  RTL assertion catch.
- The worst-case rate is measured by ``make bench-worst`` and by the
  configuration's two extra benches, which a release run does not count.
  The rate bound rests on the fit's cycles per CTU, which are measured by
  its unit bench and not derived.
- 20 and 24 search lanes are not built.
- The timing models were compared with the port budgets at SS and FF only,
  not at TT, and shift mode has no model.
