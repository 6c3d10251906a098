.. ===========================================================================
.. r11_eco.rst
.. Release 1.2 ECO on release 1.1's routed database
.. ===========================================================================

=====================================================
Run r11: release 1.2, search tie ECO on release 1.1
=====================================================

1 What was run
==============

``make eco THREADS=8`` at the commit of this record: the patched copy of
the sources (``eco/search_ties.patch``), its synthesis, the proof of each
register input of the search minimum against release 1.1's netlist
(``flow/8_patch.py``), and the three layout steps on release 1.1's
``6_final`` database, rebuilt by make from its frozen sources
(``flow/8_patch.tcl``, ``flow/8_repair.tcl``, ``flow/8_finish.tcl``).
Then ``make views``, ``signoff run signoff/ame_eco.toml --record`` and
``make eco-own-checks``. Release 1.1's database was compared with that of
run r10 (clean checkout of ``56fd4a4``): its DEF holds the same lines.

2 Patch
=======

The patched RTL's netlist has 62,173 cells against release 1.1's 59,581,
because synthesis of the flat design takes other choices in every unit,
so the ECO takes only the register inputs that differ. Of the 627
registers of ``u_search.u_min``, 593 inputs were proved equal and 36
different:

.. code-block:: text

   eco patch: 627 registers in scope, 629 inputs compared, 593 equal, 36 differ:
              36 registers, 615 cells to add (0 for joined nets)
   eco patch: 36 register inputs changed, 615 cells added, 32 removed
   eco patch: 615 of 615 new cells join a unit's region
   max displacement            3.4 u
   eco patch: 947 nets routed again
   eco repair 0: setup -136.9 ps, hold 8.2 ps, 0 slew and capacitance violations, shift hold 8.2 ps
   [INFO RSZ-0051] Resized 29 instances: 1 up, 0 up match, 0 down, 28 VT
   eco repair 1: setup 22.2 ps, hold 8.2 ps, 0 slew and capacitance violations, shift hold 8.2 ps

The slacks of the flow are those of its own extraction. The 22.2 ps of
round 1 is release 1.1's own worst path (a divider of the fit), which the
flow read at 22.2 ps in release 1.1 too. The picture shows the added cells
in magenta, all in the south-west of the search array, where the minimum's
registers sit. The 32 removed cells are listed in
``signoff/ame_eco_frozen.toml``.

.. image:: r11_eco_search.png

3 Decisions on the way
======================

The first patch also took the B-C pair's tie term (40 inputs, 680 cells).
Its new cells were placed at the mean of their neighbours but were not
members of the search array's region, so the legalizer moved them up to
65.5 um out of it, and the worst patched path missed by 463 ps after three
rounds of repair. With each new cell in the region of the released cells
it connects to, the largest move fell to 4.3 um and the repair met in one
round. The B-C tie term was then removed from the patch, because the pair
is read only in phase 2, where B is always the nearer (review row T8).

The register inputs were first sorted by Yosys's equiv_simple, with a SAT
miter only for those it left unproven. The sign-off's rtl check then failed
on ``quad_index[1][0]``, whose next state differs from the patched RTL:
equiv_simple had reported that input equal, and a miter of its two cones
alone shows the difference (quad B's index on a tie in phases 0 and 1).
Every input is now proved by a miter of its own cones, which found 36
inputs that differ, and the patch has 615 cells. The run's figures are those
of this patch.

The first sign-off of the ECO took the patched RTL's own netlist as the
reference of the equivalence check, and 35 registers of the fit's sums
(``u_fit.u_sums.t1_p``) stayed undecided, because the fit's multipliers
are built differently in the two netlists. The reference is now release
1.1's netlist with the proven patch applied (``build/eco/flow/
ame_patched.v``), and the check passes. The sign-off's rtl check proves the
final netlist against the patched RTL.

A ``make views`` at 4 threads rebuilt release 1.1's layout, since every
stage's stamp holds the thread count. It was stopped and the layout rebuilt
at 8 threads, which gave the DEF of run r10 again.

4 Worst paths through the changed logic
=======================================

``scripts/eco_paths.tcl`` on the final database and its extraction (flow
figures):

.. code-block:: text

   == ss max
   u_search.u_min.write_word[7]$_DFF_P_/D                        22.5 (MET)
   u_search.u_min.best[15][7]$_DFF_P_/D                          22.5 (MET)
   u_search.u_min.g_split_subblocks.tail_index[3]$_DFF_P_/D      29.6 (MET)
   == ff min
   u_search.u_min.g_split_subblocks.quad_index[1][0]$_DFF_P_/D   29.4 (MET)
   u_search.u_min.g_split_subblocks.level1_index[0]$_DFF_P_/D    35.6 (MET)

The worst runs from ``final_index`` through the candidate's cost adder
(full adders) and the cost comparison to the running best, about 15 cells.
No patched path is the block's worst at either corner.

5 Sign-off
==========

``signoff run signoff/ame_eco.toml --record`` ended as below (excerpt), and
``make eco-own-checks`` passed: ``worst`` and ``stress`` at 5,655 cycles
per CTU, SLVT share 10.89%, utilization 55.9%, the floorplan and the 16
chains of 832 to 833 registers, the register-file read, the scan shift
through all chains of the ECO's netlist, and the four-state reset check on
the patched RTL and the ECO's netlist.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 84 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  frozen       7 of 7 items passed, 214 s
   PASS  rtl          7 of 7 items passed, 819 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_cycles_per_ctu=5675 synth_cells=60165 cell_area_um2=11338
   power_mw=79.604 setup_slack_ns=0.025154 hold_slack_ns=0.006061 cells_changed=647
   SIGNOFF PASS ame_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Table 1 compares the figures with release 1.1 (run r10).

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
mutants caught (control)        96.7% (90%)   96.7% (95%)
cycles per CTU, workload        5,675         5,675
==============================  ============  ============

The synthesized cell count is that of the reference netlist (release
1.1's with the patch), 60,165. Not run for release 1.2: the clean-checkout
``make signoff`` and the ``--release`` run.
