.. ===========================================================================
.. r08_closure.rst
.. Whole sign-off of the stride-13 window layout
.. ===========================================================================

=======================================================
Run r08: stride-13 window layout, whole sign-off
=======================================================

1 What was run
==============

``make finish`` with 8 threads on commit ``cba6584`` (the RTL of the
specification's section 3.1 with the warp table of four CUs), then the
whole sign-off command on that layout in the working checkout
(``signoff run signoff/ame.toml -j 12``, its own output folder), the
project's own checks (``make own-checks``, which now includes ``make
bench-worst``), ``make views``, ``make path-groups`` and ``make
passthru-report``. The tables of worst paths (``r08_paths.rst``) and of the
pass-through (``r08_passthru.rst``) are generated from this run's sign-off
folder. The release run that follows repeats the whole sequence from a clean
checkout.

.. image:: r08_placement.png
   :width: 640

The picture shows the placed cells of this run by unit after global
placement. The search array (blue) keeps the west half under the SRAM row,
the register file (red) and its sum lanes (light orange) the centre, and the
warp (green) the east edge, as in release 1.0.

2 Cause and fix
===============

Release 1.0 took 9,236 cycles per CTU on ``test=worst``, because a warped
block that spans two window words took four reads. The window is now stored
six words a row at a stride of 13 samples, so every block takes two reads.
The writer forms the stored words from the port beats and holds
``win_ready`` low one cycle a row. Two realigners rebuild the search's
aligned words in front of its row buffer's staging register, so that the
row buffer to lane paths, the worst of release 1.0, gain no logic. Run r07
stopped at the clock tree on a constant register bit of the writer, and the
warp unit bench showed 20 idle read cycles a CTU with a table of three CUs.
Both were fixed in the RTL before this run.

At placement the flow's WNS was -132.2 ps (TNS -2,154 ps) against -267 ps in
run r05, on the fit's sum lanes and the search lanes' row sums. The clock
tree stage met setup, and the ECO met setup and hold in the flow after one
round. Global routing left 1,658 routing cells over their adjusted
capacity, all with free tracks (2,747 in r05), and detailed routing ended
with no violation. The picture marks them over the placement. They gather
over S0 and over S1 and W2, where the pass-through crosses the SRAM row and
meets the north-south traffic to the register file, as in r05.

.. image:: r08_congestion.png
   :width: 640

3 Results
=========

The report ended as below (excerpt).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 252 s
   PASS  lvs          7 of 7 items passed, 343 s
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 11287, recorded as 10847 (within 217)
           fail synth_cells: 59581, recorded as 57212 (within 1.14e+03)
           fail timed_endpoints: 56076, recorded as 52820 (within 1.06e+03)
   SIGNOFF FAIL ame (not signed off): 28 passed; failed: record; not
   applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed. The record check compares the figures
with ``runs/signoff.csv``, which still held run r05's, and the new RTL has
more cells and endpoints, so it failed as expected; the release run writes
the new figures with ``--record``. Every own check passed: SLVT share
10.96%, utilization 55.8%, floorplan and chains (16 chains of 832 to 833
registers), the register-file read, the scan shift, the four-state reset
check on the RTL and the final netlist, and ``make bench-worst`` (5,655
cycles per CTU on ``worst`` and ``stress``). ``make views`` passed its
port-budget and SDC checks. Table 1 compares the figures with release 1.0
(run r06).

=============================  ==================  ==================
Figure                         r06 (release 1.0)   r08
=============================  ==================  ==================
synthesized cells              57,212              59,581
registers                      12,510              13,320
placed cells                   69,807              71,740
utilization                    54.6%               55.8%
placement WNS (flow)           -267 ps             -132.2 ps
congested routing cells        2,747               1,658
setup slack, func SS           +10.8 ps            +25.2 ps
hold slack, SS, FF             +13.8, +7.6 ps      +23.2, +6.0 ps
worst clock-pin slew           49.9 ps             56.6 ps (limit 60)
port skew                      30.4 ps             31.6 ps (limit 45.45)
mean clock arrival, SS         435 ps (clk)        407 ps (clk),
                                                   441 ps (ring_clk)
static IR drop                 0.54%               0.55% (3.8 mV)
power, workload at TT          78.7 mW             79.4 mW (SRAMs 52.4)
wire length                    763 mm              778 mm
SLVT share                     10.31%              10.96%
bench, workload                5,776 cycles/CTU    5,675 cycles/CTU
``test=worst``                 9,236 cycles/CTU    5,655 cycles/CTU
coverage, lines and branches   99.9%, 99.8%        99.9%, 99.8%
mutants (control)              96.7% (95%)         96.7% (95%)
router violations, DRC         0, 0                0, 0
=============================  ==================  ==================

Figures that rest on the SRAMs' typical-only views (IR drop, power and the
paths through the SRAMs) are estimates.

4 What limits timing
====================

The worst setup path at SS runs from a search quad's source register
(``source_c``) through 26 stages of a lane's absolute differences into its
row sum (+25.2 ps), and the next from the fit's numerator registers into a
control-point divider (+25.5 ps). No path through a realigner or the window
writer is among the five worst of any group. The worst hold path at FF is a
scan connection in the search array (+6.0 ps), where the capturing flop's
clock arrives 25 ps after the launching one's. The pass-through inputs keep
62.7 ps of setup at SS in sign-off. ``r08_paths.rst`` lists the five worst
paths of each group in both modes at SS and FF.

5 What is thin or unchecked
===========================

Hold at FF keeps 6.0 ps and the worst clock-pin slew 3.4 ps below its
limit, both thinner than in release 1.0. The kit has no antenna rules, so
that check judged nothing.
