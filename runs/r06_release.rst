.. ===========================================================================
.. r06_release.rst
.. Release 1.0 sign-off
.. ===========================================================================

=================================
Run r06: release 1.0, SIGNOFF PASS
=================================

1 What was run
==============

Release 1.0 is commit ``b255981`` (tag ``v1.0``). In a clean checkout of it,
with an empty build folder and the locked limits beside it, two runs were
made one after the other:

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis, every layout
   stage, the views, the grid's feed points, the whole sign-off and the
   project's own checks. It rewrote ``runs/signoff.csv`` with the same
   figures as run r05.
2. ``signoff run signoff/ame.toml --release`` on the layout of the first
   run, with the release bars, comparing its figures with
   ``runs/signoff.csv``.

The layout equals that of run r05: the routed DEF and the three timing
models are byte for byte the same, and of the 91 figures of the two reports
only the simulation time differs. The GDS differs in its header's date
only. ``r06_passthru.rst`` was made from the release run's sign-off folder
by ``make passthru-report``.

2 Results
=========

The release run ended as below (excerpt).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 698 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  clocks       16 of 16 items passed, 975 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The ``make signoff`` run before it ended ``SIGNOFF PASS ame: 28 passed``,
with the record check not applicable because it wrote the figures, and all
own checks passed: SLVT share 10.31%, utilization 54.6%, floorplan and the
16 chains, the register-file read in one stage through eight 64:1 ports,
the scan shift through all chains, and the four-state reset check on the RTL
and the final netlist.

Table 1 compares the release with run r04, the last before the register
file was rebuilt, and with the closure run r05.

=============================  ==================  ==================  ==================
Figure                         r04                 r05                 r06, release 1.0
=============================  ==================  ==================  ==================
register file                  64 x 9, 4 paired    64 x 10, 8 + 2      64 x 10, 8 + 2
synthesized cells              55,709              57,212              57,212
placed cells                   68,198              69,807              69,807
utilization                    54.2%               54.6%               54.6%
setup slack, func SS           +11.6 ps            +10.8 ps            +10.8 ps
hold slack, SS, FF             +13.4, +3.6 ps      +13.8, +7.6 ps      +13.8, +7.6 ps
shift hold, ring_clk to clk    not checked         +39.4 ps (FF)       +39.4 ps (FF)
worst clock-pin slew, TT       53.2 ps             49.9 ps             49.9 ps
port skew, SS                  38.2 ps             30.4 ps             30.4 ps
static IR drop                 0.50%               0.54%               0.54%
power, workload at TT          78.0 mW             78.7 mW             78.7 mW
bench, workload                5,776 cycles/CTU    5,776 cycles/CTU    5,776 cycles/CTU
coverage, lines and branches   99.9%, 99.8%        99.9%, 99.8%        99.9%, 99.8%
mutants (control)              96.7% (95%)         96.7% (95%)         96.7% (95%)
DRC                            0                   0                   0
verdict                        PASS                PASS                PASS (release)
=============================  ==================  ==================  ==================

3 What was not checked
======================

- The kit has no antenna rules and no device-level LVS deck, so the antenna
  check had nothing to judge and LVS traced metal to the cells' pins only.
- The SRAMs have typical-only views, so the IR drop, the power and every
  path through an SRAM are estimates.
- The sign-off's mutant check counts two mutants as survivors. The
  top-level bench cannot see them, and each is killed by a unit-bench test
  in ``make mutants-unit``, which is not part of the sign-off.
- The worst-case rate (9,236 cycles per CTU) is measured by
  ``make bench-worst`` and by the configuration's extra bench, which a
  release run does not count. 4K60 does not hold for such content.
- 20 and 24 search lanes are not built.
- The timing models were compared with the port budgets at SS and FF only,
  not at TT, and shift mode has no model.
