.. ===========================================================================
.. r01_first_pass.rst
.. First pass to GDS and first whole sign-off run
.. ===========================================================================

=================================
Run r01: first pass and sign-off
=================================

1 What was run
==============

The first full netlist (80,551 cells at 16 lanes, fit unit 48,700 cells) was
taken through every stage of the flow to a merged GDS, and the whole
sign-off command was run on it in both modes. The RTL was that of the
working tree before commit ``a321578``, so the layout is older than the
reduced fit unit and the 12-lane search that followed.

.. image:: r01_first_pass.png
   :width: 480

2 Results
=========

The sign-off report gave the lines below (excerpt).

.. code-block:: text

   PASS   lock, design, bench, coverage, mutants, gatesim, size, equiv
   FAIL   rtl          4753 of 15052 registers' next states differ from the RTL
   PASS   structure, crossings, placement, macros, grid, routing, power
   ERROR  ir           power.sources: ['M7', 9.18, 5.4] lies on no wire of VDD
   PASS   drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals
   FAIL   slack        setup/func/SS -0.015599 ns, pt_in_data[11] to
                        u_pt_west.beat_out_data[11]; 87 of 32047 endpoints miss
   FAIL   clocks       port_skew/func/SS/clk 0.063431 ns (at most 0.04545);
                        slew/func/TT 165.35 ps (at most 60), 115 of 15556 pins
   FAIL   electrical   slew/func/SS 74 pins over, worst
                        u_pt_east.beat_out_data[125]/D 0.485 ns (at most 0.32)
   ERROR  record       runs/signoff.csv has no row for ame

Table 1 gives the main figures.

=============================  ============
Figure                         r01
=============================  ============
synthesized cells              80,551
placed cells                   101,024
die                            251.6 x 180.4 um
utilization                    54.5%
setup slack, func SS           -15.6 ps
hold slack, worst corner       +6.7 ps (FF)
router violations, DRC         0, 0
bench cycles per CTU           5,401 (16 lanes)
line and branch coverage       99.9%, 99.8%
mutants caught                 90% (control 95%)
power (workload)               87.6 mW, of which macros 52.5 mW
=============================  ============

3 Diagnosis and fixes
=====================

The rtl failure is the expected one for a layout older than its RTL: the
registers that differ belong to the fit unit, which was rebuilt after this
netlist was made.

The setup misses are all on the input paths of the pass-through's west
stage. Its registers are clocked later than the mean arrival, so hold repair
at FF lengthened the port paths, which then missed setup at SS. The port
registers are to be balanced to the mean arrival, as the plan asks. The same
late leaves put 26 port registers outside the port-skew limit, and the clock
tree's leaves, built with the stock settings, exceed the 60 ps slew limit of
the kit at TT.

The slew misses are the pass-through's wires between its two stages, which
cross the die over the SRAM row with no buffer. They are to be buffered in
the channels between the SRAM pairs.

The IR source points were typed for an earlier outline and lie on no strap.
They are to be derived from the layout by a script.

The fit unit's size (48,700 cells, most of them in the eight residual
lanes) was cut to 31,200 cells by taking pass 2 one pair a cycle, and the
search was set to 12 lanes. The next run starts from that netlist.

4 Not run or not judged
=======================

The static IR drop was not measured (the check could not place its source
points). The run was not recorded in ``runs/signoff.csv``.
