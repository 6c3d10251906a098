.. ===========================================================================
.. r15_fallback.rst
.. Release 1.4 fallback ECO on release 1.3's routed database
.. ===========================================================================

=====================================================
Run r15: release 1.4, fallback ECO on release 1.3
=====================================================

1 What was run
==============

``make fallback THREADS=8`` at the commit of this record: release 1.4's
sources (release 1.3's with the patch of ``eco/release14``), their
synthesis, the proof of each register input of the warp's walker against
release 1.2's patched netlist, and the six steps of ``flow/10_1_patch.tcl``
to ``flow/10_6_finish.tcl`` on release 1.3's ``9_final`` database, which
make rebuilt from the frozen sources in this session. Then ``make views``,
``make fallback-picture RUN=r15``, ``make fallback-paths``, ``signoff run
signoff/ame_fallback.toml --record``, the own checks of ``make
r14-own-checks``, ``make r14-model-test r14-sim-unit r14-mutants-unit
r14-fails-on-13``, and the sign-off's design, bench, coverage and mutant
checks of the patched copy.

2 Steps
=======

The proof found the 104 inputs of the running vectors changed and the
other 300 of the walker's 397 registers equal, with no register added or
removed. The patch added their cones, 1,800 cells, and the released cells
that then drove nothing, 919, were removed.

.. code-block:: text

   eco patch: 397 registers in scope, 404 inputs compared, 300 equal, 104 differ: 104 registers, 1800 cells to add (0 for joined nets)
   eco patch: 104 register inputs changed, 1800 cells added, 919 removed, 2464 nets touched
   eco unfill: 102048 fill and decap cells removed, 0 left
   eco place: 1800 new cells placed, farthest 42.28 um from its start, 2074 cells free after repair, 2736 nets to route
   eco route: 2736 touched nets routed again, 0 of them gone
   eco route: 0 routing violations left
   eco repair 0: setup 19.0 ps, hold 8.2 ps, 0 slew and capacitance violations, shift hold 8.2 ps
   eco repair 1: setup 22.2 ps, hold 8.2 ps, 0 slew and capacitance violations, shift hold 8.2 ps
   eco repair: met after 1 rounds

The repair figures are the flow's own extraction, which reads release
1.3's worst path as 22.2 ps. The picture shows the ECO's cells in magenta,
enlarged by 1 um so that they show: the new logic in the free band west of
the warp's region (green), and the repair's buffers on the walker's
registers inside it. The spares keep their places (cyan).

.. image:: r15_fallback.png

3 Decisions on the way
======================

The first walker formed the flag and then selected the shifted operands of
one three-input adder. Synthesis added 1,072 cells to the warp, so the
start mux was written with shifts by the size code and only the flag
selecting late. The patch then had 1,800 cells.

The first placement took each new cell to the mean of its neighbours,
inside the warp's region, and legalized it. The region was full, the new
logic sat at up to 102% of a 5 um tile, global routing left an overflow of
1,814 tracks over the adjusted capacity, and detailed routing ended with
2,337 violations after 11 rounds. Padding of three sites a side spread it
enough to route clean, but the walker's paths then missed setup by 598 ps
on the routed layout and by 246 ps after three rounds of repair, with the
flag on a path of 34 stages through one released flop whose x1 output
drove 12.5 fF at 154 ps of slew. The new cells now join no region: the
global placer spreads them over the free sites beside the region with every
released cell fixed, and they are repaired for slew, capacitance and setup
on the placed wires before routing. A try at placement gave -190 ps before
and 0 ps after that repair.

A flag that selects the held vector in the steps made synthesis infer an
enable on the running vectors and rename their registers, which the patch
refuses, so the steps are masked instead and only the start vector is
selected late.

The repair on the routed layout shifted 49 released cells by one to five
sites, among them three spare clusters, although they were dont_touch, and
the sign-off's frozen check failed on them. Released cells now stay locked
through every round. The repair before routing had also buffered 64
released nets across the block, and the new wire of one of them cut the
hold slack of a window write into W1 from 26.0 to 4.1 ps at FF. Every net
that the patch did not touch is now held as well.

4 Worst paths through the changed logic
=======================================

``make fallback-paths`` gives the worst paths through the ECO's 2,074 cells
with the flow's parasitics:

.. code-block:: text

   == ss max
   u_warp.u_vector.row_y[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1263.7 1241.0   22.6 (MET)
   u_warp.u_vector.row_y[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1284.5 1260.7   23.7 (MET)
   u_warp.u_vector.mv_x[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1262.2 1230.7   31.5 (MET)
   == ff min
   u_warp.u_vector.d_ver[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  218.8  244.4   25.6 (MET)
   == ss min
   u_warp.u_vector.d_ver[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  392.4  454.9   62.5 (MET)

The worst setup path starts at the step register ``d_hor[3]`` and runs
through the shifted operand and the centre's adder into ``row_y[25]``.

5 Sign-off
==========

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS ame_fallback: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Table 1 compares the figures with release 1.3's (run r14).

=============================  =============  =============
Figure                         Release 1.3    Release 1.4
=============================  =============  =============
setup at SS                    +25.2 ps       +25.2 ps
hold at SS                     +23.2 ps       +23.2 ps
hold at FF                     +6.061 ps      +6.049 ps
clock-pin slew                 56.617 ps      56.635 ps
port skew (clk, SS)            31.6 ps        31.4 ps
IR drop                        0.55%          0.55%
power at TT, workload          79.604 mW      79.659 mW
utilization                    56.00%         56.30%
SLVT share                     10.86%         11.71%
cells added, removed, moved    165, 0, 0      2,074, 919, 0
nets rerouted                  38             3,843
cycles per CTU (workload)      5,675          5,675
cycles per CTU (worst)         5,655          5,655
=============================  =============  =============

Two margins are thinner, by 0.012 ps of FF hold and 0.018 ps of clock-pin
slew. Both sit on the same path and pin as in release 1.3, in the search
unit, far from the ECO, whose cells, places and wires the frozen check and
a comparison of the DEF's nets show unchanged. The difference comes from
the extraction of the changed wires around them and on the shared clock
nets, and was not traced further.

The own checks passed on the layout: floorplan (utilization 56.302%,
within the band's top of 56% raised by the planned 150 um2 to 56.407%),
SLVT share, register-file read, scan shift through all 16 chains, and the
four-state checks on RTL and netlist. ``make views`` passed the SDC check,
the port budgets and the spare table's reach check (48.5 um and 50.7 um).
The new warp unit case and the top-level case ``fallback`` failed on
release 1.3's RTL (``make r14-fails-on-13``) and pass on release 1.4's,
with coverage of 99.7% of lines and 99.6% of branches and the same two
surviving mutants as before, each killed by a unit bench.

6 Not run or not judged
=======================

The fallback's flag is not read by a cover point in the RTL, because the
same warp unit bench must run on release 1.3's RTL. The abstract was not
compared line by line with release 1.3's. ``flow/10_6_finish.tcl`` repeats
the steps of the earlier finishing scripts with other file names, so that
the frozen releases' stamps stay as they are.
