.. ===========================================================================
.. r04_signoff_pass.rst
.. Whole sign-off run that passed
.. ===========================================================================

=====================================
Run r04: whole sign-off, SIGNOFF PASS
=====================================

1 What was run
==============

``make signoff SIGNOFF_ARGS=--record`` at commit ``e94bb9a``: the layout
was rebuilt from the clock tree onward with the trunk-register buffers, the
views were written, the whole sign-off command ran in both modes at SS, TT
and FF, and the project's own checks followed. The figures went to
``runs/signoff.csv``.

.. image:: r04_signoff_pass.png
   :width: 480

2 Cause and fix
===============

In r03 three registers (both pass-through valid registers and one SRAM read
register) hung directly on clock trunk nets, where the port-register
balancing had moved them, and their clock pins saw the trunks' slow edges,
up to 103 ps at TT. A plain buffer at each pin had pushed the west stage
73 ps off the mean arrival. The ECO stage now gives each such register a
BUFx4 fed from its routed tap, tries the buffer's flavours and the trunk
driver's size, and keeps the choice whose extracted arrival lies nearest
the mean. Later balancing moves registers to leaf nets only.

3 Results
=========

The report ended as below (excerpt).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS ame: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every own check passed: SLVT share 12.28%, utilization 54.2%, floorplan and
chains, the register-file read in one stage, the scan shift through all 16
chains, and the four-state reset check on the RTL and the final netlist.
Table 1 compares the figures with r03.

=============================  ==================  ==================
Figure                         r03                 r04
=============================  ==================  ==================
setup slack, func SS           +11.6 ps            +11.6 ps
hold slack, func SS, FF        +13.5, +2.6 ps      +13.4, +3.6 ps
worst clock-pin slew, TT       102.8 ps (3 over)   53.2 ps (limit 60)
port skew, SS                  30.7 ps             38.2 ps (limit 45.45)
clock latency (mean, SS)       417 ps              417 ps
static IR drop                 0.50%               0.50% (3.5 mV)
power, workload at TT          78.0 mW             78.0 mW (SRAMs 52.3)
placed cells                   68,233              68,198
utilization                    54.2%               54.2%
router violations, DRC         0, 0                0, 0
verdict                        OPEN                PASS
=============================  ==================  ==================

Figures that rest on the SRAMs' typical-only views (IR drop, power and the
paths through the SRAMs) are estimates.

The five worst setup and hold paths of each group, taken afterwards from
this run's sign-off folder by ``make path-groups``, are in
``r04_paths.rst``. Setup at SS was set by the search lanes' row sums
(+11.6 ps) and hold at FF by the pass-through inputs (+3.6 ps).
``cmd_ready`` was the worst register-to-output path at SS and FF (+118.0 and
+262.3 ps), from the reset register through the buffered reset tree.

4 Margins and what was not judged
=================================

The fix spent port-skew margin: 7.3 ps remain at SS. Hold at FF on the
pass-through's input paths keeps 3.6 ps. The kit has no antenna rules and
no device-level LVS deck, so the antenna check had nothing to judge and
LVS traced metal to the cells' pins only. The ECO stage runs no antenna
repair after it reroutes the trunk.
