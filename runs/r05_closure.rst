.. ===========================================================================
.. r05_closure.rst
.. Whole sign-off of the register file as required
.. ===========================================================================

===================================================
Run r05: register file as required, SIGNOFF PASS
===================================================

1 What was run
==============

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout of
commit ``1e70aad``, with an empty build folder: synthesis, every layout
stage, the views, the feed points of the grid, the whole sign-off command
in both modes at SS, TT and FF, and the project's own checks. The figures
went to ``runs/signoff.csv``. The clean checkout had no locked limits beside
it, so its lock check had nothing to compare (N/A). ``signoff run
signoff/ame.toml --only lock`` in the working checkout, at the same commit,
passed. The tables of worst paths (``r05_paths.rst``) and of the
pass-through (``r05_passthru.rst``) were made from this run's sign-off
folder by ``make path-groups`` and ``make passthru-report``.

.. image:: r05_floorplan.png
   :width: 640

The picture shows the placed cells by unit, with the register file (red)
and its eight sum lanes (light orange) in their boxes at the centre. The
routed layout is in ``r05_routed.png``.

2 Cause and fix
===============

The review after run r04 found the register file built as 64 x 9 with four
paired read ports, where the requirements give 64 x 10 with eight read and
two write ports. The RTL now has eight independent 64:1 read ports, the
inlier mark in bit 9, written by the two residual lanes, and a rule that
keeps the CUs with reads in flight in one shape class. The file and its
lanes are guided to the centre of the fixed outline. The picture below
shows the centre, 70 x 60 um, with the file's 5,578 cells over its lanes.

.. image:: r05_centre.png
   :width: 560

Shift mode now times ``ring_clk`` and ``clk`` as one synchronous pair. On
the r04 layout that gave 21 hold misses of up to 198 ps at SS, because the
``ring_clk`` tree arrived 267 ps before the ``clk`` tree. The tree stage
now puts nine buffers at the ``ring_clk`` root, which brings its mean
arrival within 6.2 ps of that of ``clk``, and the ECO repairs shift hold
first.

The timing views' port-budget check failed on the first rebuild:
``src_valid`` left 403.2 ps of its 410 ps budget in the SS model, which
cannot credit the clock path shared with the reference register. The layout
stages now close the ``clk`` inputs with 25 ps more than the budget. In the
SS model the north inputs then keep 90.4 ps, the south inputs 111.1 ps and
the pass-through inputs 12.0 ps. At placement, with that margin, WNS is
-267 ps, nearly all on input paths. The ECO met setup (+4.7 ps) and hold
(+6.3 ps) in the flow after one round.

Global routing left 2,747 routing cells over their adjusted capacity, all
with free tracks, and detailed routing ended with no violation. The picture
below marks them over the placement. They gather over S0 and over S1 and
W2, where the pass-through crosses the SRAM row and the north-south traffic
between the north pins and the centre meets it, and at the north edge of
the register file's box.

.. image:: r05_congestion.png
   :width: 640

3 Results
=========

The report ended as below (excerpt).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 1204 s
   PASS  crossings    4 of 4 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 924 s
   PASS  lvs          7 of 7 items passed, 383 s
   SIGNOFF PASS ame: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every own check passed: SLVT share 10.31% of the final netlist,
utilization 54.6%, floorplan and chains (16 chains of 781 to 782
registers), the register-file read (eight 64:1 ports of 10 bits, one stage),
the scan shift through all chains, and the four-state reset check on the
RTL and the final netlist. Table 1 compares the figures with r04.

=============================  ==================  ==================
Figure                         r04                 r05
=============================  ==================  ==================
synthesized cells              55,709              57,212
placed cells                   68,198              69,807
utilization                    54.2%               54.6%
setup slack, func SS           +11.6 ps            +10.8 ps
hold slack, SS, FF             +13.4, +3.6 ps      +13.8, +7.6 ps
shift hold, ring_clk to clk    not checked         +39.4 ps (FF)
worst clock-pin slew, TT       53.2 ps             49.9 ps (limit 60)
port skew, SS                  38.2 ps             30.4 ps (limit 45.45)
clock latency (mean, SS)       417 ps              435 ps
static IR drop                 0.50%               0.54% (3.8 mV)
power, workload at TT          78.0 mW             78.7 mW (SRAMs 52.4)
wire length                    709 mm              763 mm
bench, workload                5,776 cycles/CTU    5,776 cycles/CTU
coverage, lines and branches   99.9%, 99.8%        99.9%, 99.8%
mutants (control)              96.7% (95%)         96.7% (95%)
router violations, DRC         0, 0                0, 0
verdict                        PASS                PASS
=============================  ==================  ==================

Figures that rest on the SRAMs' typical-only views (IR drop, power and the
paths through the SRAMs) are estimates.

4 What limits timing
====================

``r05_paths.rst`` gives the five worst setup and hold paths of each group at
SS and FF in both modes, from the sign-off's own files. Its own timing
session repeated the sign-off's listing path by path and found the same
worst slacks. In short:

- Setup at SS is set by the search lanes' row sums (+10.8 ps, 21 to 25
  stages of logic from the row banks and source registers), then the
  pass-through inputs (+28.5 ps, against the 500 ps budget), the handshake
  outputs (+116.3 ps) and the SRAM address and enable paths (+151.2 ps).
- Hold at FF is set by short register-to-register paths in the warp and on
  scan connections (+7.6 ps), the window write data into W2 and W3 against
  the SRAMs' 50 ps hold (+11.4 ps) and the ring and window inputs (+12.4 ps).
- In shift, the lockup latch of chain 0 has 4,754 ps of setup at SS, and
  the crossing from ``ring_clk`` to ``clk`` keeps +39.4 ps of hold at FF
  (``u_cfg.u_sync_req.meta``) and the latch's input +36.5 ps.

Table 2 gives the ready and valid outputs. Their worst setup paths start at
unit registers or at the new ``u_port_rst``, with at most one inverter of
its net on the way. ``cmd_ready``, ``win_ready`` and ``res_valid`` are among
the five worst register-to-output setup paths at SS.

================  ========  =======  ========  =======  ==============================
Port              SS setup  SS hold  FF setup  FF hold  Worst setup path from
================  ========  =======  ========  =======  ==============================
``cmd_ready``     116.3     225.3    272.9     111.8    ``u_cfg.cfg_need``
``pt_out_valid``  184.3     165.7    284.0     78.9     ``u_pt_east.beat_out_valid``
``res_valid``     143.3     219.3    317.9     111.0    ``u_port_rst.rst``
``src_ready``     180.4     155.9    313.8     72.0     ``u_input.load_set``
``win_ready``     121.1     220.0    276.0     103.8    ``u_input.load_set``
================  ========  =======  ========  =======  ==============================

``r05_passthru.rst`` gives the pass-through's segments against the top's
budgets. The beat's inputs keep +28.5 ps of setup at SS and +15.3 ps of hold
at FF; the crossing keeps +209.5 ps over 461.9 um of wire with three
repeaters.

5 What was not judged
=====================

The kit has no antenna rules and no device-level LVS deck, so the antenna
check had nothing to judge and LVS traced metal to the cells' pins only.
The sign-off's mutant check still counts the two mutants of run r04 as
survivors, because the top-level bench cannot see either. Each is killed
by a unit-bench test (``make mutants-unit``). The worst-case rate case runs
as an extra bench and in ``make bench-worst`` (9,236 cycles per CTU), not
among the sign-off's twelve runs.
