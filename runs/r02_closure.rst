.. ===========================================================================
.. r02_closure.rst
.. Timing, slew and IR closure on the frozen netlist
.. ===========================================================================

==========================================
Run r02: closure on the frozen netlist
==========================================

1 What was run
==============

The netlist of the reduced fit unit and the 12-lane search (55,709 cells)
was taken through the flow with the fixes that r01 called for, and the
sign-off command was run with ``--only slack,electrical,clocks`` and
``--only ir`` on the result. The layout is the one that commit ``ab71267``
rebuilds.

2 Causes and fixes
==================

- The pass-through's input paths missed setup because hold had been
  repaired on global-route estimates, which over-padded them. Port delays
  are now read again once parasitics exist, and hold is repaired only in a
  new ECO stage after routing, on extracted wires, in up to three rounds.
- Port registers were clocked away from the mean arrival. After the tree,
  each port register, or a whole clock gate's group, is moved to another net
  of the tree whose arrival is nearer the mean, and the ECO stage checks
  again on extracted wires.
- The SRAM clock pins had loaded register leaves. Each now has its own
  BUFx12 beside the pin.
- The pass-through's wires had no buffer over the SRAM row. Each wire now
  has a repeater in each of the three pair channels (822 in all).
- 133 ports had no buffer, and the scan_en tree had slow leaves. The ports
  are buffered and the scan_en tree is repaired in every stage.
- Scan chains ended on registers without a reset, so scan_out was unknown
  after reset. Each chain now ends on a register with a synchronous reset.
- The IR source points are written by ``scripts/power_sources.py`` from the
  layout's M7 straps and the top's M8 pitch.

3 Results
=========

Table 1 compares the sign-off figures with r01.

============================  ==============  ==============
Figure                        r01             r02
============================  ==============  ==============
setup slack, func SS          -15.6 ps        +11.6 ps
hold slack, func FF           +6.7 ps         +2.6 ps
port skew, SS                 63.4 ps         30.7 ps (limit 45.45)
clock-pin slew, TT            165.4 ps, 115   102.8 ps, 3 pins
                              pins over       over (limit 60)
wire slew, SS                 0.485 ns, 74    pass, worst 0.293 ns
                              pins over       (limit 0.32)
static IR drop                not measured    VDD 0.44%, VSS 0.80%
placed cells (flow count,     96,997          68,241
no tap or fill)
core                          249.4 x 178.2   227.3 x 162.3 um
============================  ==============  ==============

The sign-off report gave these lines for the clocks check (excerpt).

.. code-block:: text

   FAIL  clocks   slew/func/TT  102.78 ps (at most 60),
                  u_pt_west.beat_out_valid$_DFF_P_/CLK; 3 of 12671 pins over
   PASS           port_skew/func/SS/clk 0.0307 ns (at most 0.04545)

4 Open
======

Three clock pins (both pass-through valid registers and one SRAM read
register) hang directly on trunk nets, where the balancing put them, and
exceed the slew limit at TT. A buffer for each fixed the slew but moved the
routed port skew to 43.7 to 50 ps, so it was not kept. Hold at FF on the
pass-through's input paths has only 2.6 ps to spare.
