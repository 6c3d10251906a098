.. ===========================================================================
.. r17_crossing.rst
.. Release 1.5 crossing ECO on release 1.4's routed database
.. ===========================================================================

=====================================================
Run r17: release 1.5, crossing ECO on release 1.4
=====================================================

1 Cause
=======

After a ``clk`` reset the ring side launched a transfer as soon as the
``clk`` side asked for values, and could not launch another until that one
was acknowledged, which the ``clk`` side in reset never did. At the end of
a long ``rst_n`` the ``clk`` side took the waiting transfer and raised
``cmd_ready`` with values that writes made during the reset had replaced.
With RES_THR 0x004 and SAD_MUL 0x30 written 20 cycles into a reset of 200,
release 1.4 computed the next CTU with the earlier 0x020 and 0x18:

.. code-block:: text

   FAILS  top:reset_write:crossing: BENCH FAIL cycle 6677 (6069.783 ns): record 0 of slot 0 (CTU 0, case record 0)
     seen     result tag=b0 cu=(2,0) size=8x8 cpv0=(-114052,5520) cpv1=(-114044,5512) sad=138
     expected result tag=b0 cu=(3,2) size=8x8 cpv0=(-114032,5520) cpv1=(-114032,5520) sad=104

The fix (specification, section 2.4) leaves the request's synchronizer
unreset and lets the acknowledge follow the synchronized request in reset
too, so a transfer captured during the reset is unused and the first
capture after it raises ``cmd_ready``.

2 What was run
==============

``make crossing THREADS=8``: release 1.5's sources (release 1.4's with the
patch of ``eco/release15``), their synthesis, the renaming of the three
registers that lose their reset, the proof of each register input of
``u_cfg`` against release 1.4's patched netlist, and the six steps of
``flow/11_1_patch.tcl`` to ``flow/11_6_finish.tcl`` on release 1.4's
``10_final`` database, which make rebuilt from the frozen sources in this
session. Then ``make views``, ``make crossing-picture RUN=r17``, ``make
crossing-paths``, ``make r15-own-checks``, ``make r15-fails-on-14``, the
unit benches on the copy's listed mutants, the model tests of the copy,
and ``signoff run signoff/ame_crossing.toml --record``.

3 Steps
=======

Synthesis named the three registers after the flops that it inferred
(``u_cfg.cfg_ack$_DFF_P_`` in place of ``u_cfg.cfg_ack$_SDFFE_PP0P_``), and
the patch script refused registers that one netlist has and the other
lacks. ``flow/11_registers.py`` now gives them their released names first.

.. code-block:: text

   registers: 3 renamed under u_cfg
   eco patch: 24 registers in scope, 24 inputs compared, 21 equal, 3 differ: 3 registers, 3 cells to add (0 for joined nets)
   eco patch: 3 register inputs changed, 3 cells added, 5 removed, 9 nets touched
   eco place: 3 new cells placed, farthest 3.69 um from its start, 3 cells free after repair, 9 nets to route
   eco route: 0 routing violations left
   eco repair 0: setup 22.2 ps, hold -1.4 ps, 0 slew and capacitance violations, shift hold -1.4 ps
   eco repair 1: setup 22.2 ps, hold 8.2 ps, 0 slew and capacitance violations, shift hold 8.2 ps

The five removed cells are three reset gates of ``u_cfg`` and two hold
buffers of the old inputs. Without them the new inputs missed hold in
``shift`` mode by 1.4 ps on the flow's extraction, and the repair added
three hold buffers. The picture shows the six new cells in magenta, beside
the ring and configuration logic west of W0.

.. image:: r17_crossing.png

4 Worst paths through the changed logic
=======================================

``make crossing-paths`` gives, with the flow's parasitics:

.. code-block:: text

   == ss max
   u_cfg.u_sync_req.meta$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  886.4  159.0  727.4 (MET)
   u_cfg.cfg_ack$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL) 1269.6  607.6  662.0 (MET)
   == ff min
   u_cfg.u_sync_req.q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  219.0  245.5   26.5 (MET)
   u_cfg.cfg_ack$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)  245.1  272.4   27.3 (MET)

The first stage's input is the crossing path, bounded to one ``clk`` period
in ``func``.

5 Sign-off
==========

A first sign-off, before the bench had the tests ``ring_stop`` and
``write_launch``, passed every check but the record, which had no figures
yet. The recorded run:

.. code-block:: text

   PASS  crossings    4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS ame_crossing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Table 1 compares the figures with release 1.4's (run r15).

=============================  =============  =============
Figure                         Release 1.4    Release 1.5
=============================  =============  =============
setup at SS                    +25.158 ps     +25.157 ps
hold at SS                     +23.2 ps       +23.2 ps
hold at FF                     +6.049 ps      +6.049 ps
clock-pin slew                 56.635 ps      56.635 ps
port skew (clk, SS)            31.4 ps        31.4 ps
IR drop                        0.55%          0.55%
power at TT, workload          79.659 mW      79.659 mW
utilization                    56.30%         56.30%
SLVT share                     11.71%         11.71%
cells added, removed, moved    2,074, 919, 0  6, 5, 0
nets rerouted                  3,843          17
cycles per CTU (workload)      5,675          5,675
cycles per CTU (worst)         5,655          5,655
=============================  =============  =============

The own checks passed on the layout: floorplan (utilization 56.301%,
within release 1.4's top of 56.407%), SLVT share, register-file read, scan
shift through all 16 chains, and the four-state checks on RTL and netlist.
``make views`` passed the SDC check, the port budgets and the spare table's
reach check. The four tests of writes around a ``clk`` reset failed on
release 1.4's RTL (``make r15-fails-on-14``, 4 of 4) and pass on release
1.5's. Coverage is 99.7% of lines and 99.6% of branches, and the two
surviving mutants are the ones of release 1.4, each killed by a unit bench.

6 CI
====

CI with coverage and mutants on every release's copy (commit ``40c6d5b``,
without release 1.5) passed in a fresh clone with an empty home folder in
28 minutes, while this run's recorded sign-off ran beside it.

7 Not run or not judged
=======================

``ring_stop`` and ``write_launch`` pass on release 1.4's RTL too, and were
not run on the earlier releases. ``ring_stop`` stops ``ring_clk`` only
while the handshake is idle. That ``write_launch`` meets the edge that
starts a transfer rests on a probe of internal signals on the settings
tried, which no check repeats. The abstract was not compared line by line
with release 1.4's. ``flow/11_1_patch.tcl`` to ``flow/11_6_finish.tcl``
repeat release 1.4's steps with other file names, so that its scripts and
stamps stay as they are.
