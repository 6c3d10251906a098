.. ===========================================================================
.. r03_signoff.rst
.. Whole sign-off run on the frozen RTL
.. ===========================================================================

=========================================
Run r03: whole sign-off on the frozen RTL
=========================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--record`` at commit ``dd3219c``: the
layout was rebuilt with the frozen outline (601 rows by 4,209 sites), the
views were written, the whole sign-off command ran in both modes at SS, TT
and FF, and the project's own checks followed. The figures went to
``runs/signoff.csv``.

.. image:: r03_signoff.png
   :width: 480

2 Results
=========

The verdict was SIGNOFF OPEN: 27 checks passed and the one open item is the
pending clock-pin slew at TT. The report gave these lines (excerpt).

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl
   PASS  structure, crossings, placement, macros, grid, routing, power, ir
   PASS  drc, lvs, corners, parasitics, slack, electrical, sdc
   PASS  constrained, exceptions, goals
   OPEN  clocks       14 of 16 items passed
         slew/func/TT 102.78 ps (at most 60), u_pt_west.beat_out_valid/CLK;
         3 of 12671 pins over
   SIGNOFF OPEN ame (not signed off): 27 passed; open: clocks

The own checks passed: SLVT share 12.28%, utilization 54.2% of the core,
floorplan and chains, the register-file read in one stage, the scan shift
through all 16 chains (791 to 792 registers each), and the four-state reset
check on the RTL and on the final netlist.

Table 1 gives the main figures.

=============================  ==============================
Figure                         r03
=============================  ==============================
setup slack, func SS           +11.6 ps
hold slack, func SS, FF        +13.5 ps, +2.6 ps
setup slack, shift SS          +681 ps
port skew (SS)                 30.7 ps (limit 45.45)
clock-pin slew, TT             102.8 ps on 3 pins (limit 60)
clock latency (mean, SS)       417 ps
static IR drop                 0.50% (3.5 mV)
power, workload at TT          78.0 mW, of which SRAMs 52.3 mW
synthesized cells              55,709
placed cells                   68,233
die                            229.45 x 164.43 um
utilization                    54.2%
router violations, DRC         0, 0
bench cycles per CTU           5,776
line and branch coverage       99.9%, 99.8%
mutants caught                 96.7% (control 95%)
=============================  ==============================

The IR figure rests on the SRAMs' typical-only views, so it is an estimate.

3 Diagnosis
===========

The open item is the one r02 left: three clock pins hang directly on trunk
nets of the tree, where the port-register balancing put them. The first run
of the own checks also failed the register-file check, because its defaults
still described eight single ports; the fit unit has four paired ports
(5 address bits, two lanes of 9 bits each). The defaults were corrected and
the check passed on the same netlist.

4 Not run or not judged
=======================

The kit has no antenna rules and no LVS deck for devices, so the antenna
check had nothing to judge and LVS traced metal to the cells' pins only.
