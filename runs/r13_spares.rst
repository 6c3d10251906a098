.. ===========================================================================
.. r13_spares.rst
.. Release 1.3 spare cells on release 1.2's routed database
.. ===========================================================================

====================================================
Run r13: release 1.3, spare cells on release 1.2
====================================================

1 What was run
==============

``make spares THREADS=8`` at the commit of this record: the five steps of
``flow/9_1_unfill.tcl`` to ``flow/9_5_finish.tcl`` on release 1.2's
``8_final`` database, which make rebuilt from the frozen sources and the
patch of ``eco/`` in this session, each step saving its database. Then
``make spare-src``, ``make views``, ``make spare-paths``, ``signoff run
signoff/ame_spare.toml --record`` and the own checks of ``make
spare-own-checks``. The same layout was built at 4 and at 8 threads, and
both DEFs have the same sha256.

2 Steps
=======

The fill came out, the 15 clusters went into free sites with every
released cell locked, 345 spare inputs were tied to their clusters' TIELO
cells, the 15 tie nets were routed in the router's incremental mode, and
the fill went back in.

.. code-block:: text

   spare unfill: 102097 fill and decap cells removed, 0 left
   spare place: 15 clusters, 165 cells, 19.25 um2, 78070 released cells locked
   spare tie: 345 inputs on 15 tie cells, 165 cells held
   spare route: 165 spare cells set down again
       Completing 100% with 42 violations.
       Completing 100% with 1 violations.
       Completing 100% with 0 violations.
   [INFO DPL-0001] Placed 102048 filler instances.

The detailed router cleared the 42 shorts and spacing faults that the new
cells' pins made with released wires in three passes, and the sign-off
counts 38 nets rerouted, the 15 tie nets among them. The picture shows
the spares in magenta, enlarged by 1 um so that they show: eight clusters
on the grid of the band below the SRAM row, one in each of the three pin
channels, one under F0 and one under F1, and the own clusters of the
search control (in the search array) and of the fit scheduler.

.. image:: r13_spares.png

3 Decisions on the way
======================

The first grid of four columns and three lines covered the whole core.
Its northern line fell on the SRAMs, so its points moved up to 26 um to
the nearest free sites, two of them into the same area, and the channel
between W0 and W1 got none. The spare table then put 719 cells beyond
59 um, up to 78 um, and the F0 and F1 pin channels held most of them.
The grid now covers the band below the macro row, and each channel and
each area under F0 and F1 gets a cluster at its middle. The F0 and F1
channels, 7 um wide, are pin channels in full.

The first placement treated each row height as one row, but the rows are
cut at every macro, so only the segment east of the last macro was seen
and no free site was found above the band. Each row segment now counts.

The first sign-off run failed the frozen clock tree: it counts each spare
flop as an added flop, though its clock pin is tied low and it is no sink.
The 15 spare flops stand under ``except`` of the frozen table, with that
reason. The run that this record keeps is the second.

4 Paths near the spares
=======================

Table 1 gives the worst setup slack at SS and hold slack at FF of the
registers within 10 um of each cluster, on release 1.2's layout and on
release 1.3's, from the flow's own extraction (``make spare-paths``). The
flow's extraction reads slacks a few picoseconds below the sign-off's.
Cluster 8, in the pin channel between W0 and W1, has no register within
10 um.

.. code-block:: text

   cluster  registers  setup 1.2  setup 1.3  hold 1.2  hold 1.3  worst setup endpoint
   0        98         32.0       32.0       27.2      27.2      u_search.g_quad[1].g_lane[6].u_lane.row_sum[0][9]
   1        148        68.1       68.1       25.0      25.0      u_fit.u_loader.sad_table[7][13]
   2        75         50.6       50.6       33.4      33.4      u_fit.u_solver.s1_xx[16]
   3        82         123.6      123.6      22.9      22.9      u_fit.u_queue.out_data[76]
   4        190        161.1      161.1      14.1      14.1      u_search.u_rowbank_even.staging[36]
   5        112        82.4       82.3       16.1      16.1      u_fit.u_loader.sad_table[13][13]
   6        56         45.4       45.4       23.6      23.6      u_fit.u_solver.s3_nd[22]
   7        173        123.8      123.8      32.6      32.6      u_warp.u_sad.d1_win_odd[0]
   8        0          -          -          -         -         -
   9        67         31.0       31.0       21.0      21.0      u_fit.u_residual.e1_thr_hi[12]
   10       102        40.3       40.4       34.8      34.8      u_fit.u_vectors.g_divider[2].u_divider.remainder[17]
   11       3          85.9       85.1       17.0      17.0      u_pt_west.beat_out_data[149]
   12       93         164.5      164.5      22.5      22.5      u_fit.u_vectors.p1_q[3][17]
   13       113        34.8       34.8       13.8      13.9      u_search.g_quad[0].g_lane[0].u_lane.row_sum[3][8]
   14       148        36.5       36.6       27.8      27.8      u_fit.u_sched.g_ctx[1].u_ctx.ky[26]

No slack near a cluster moved by more than 0.8 ps. The block's worst
paths are those of release 1.2, and none ends near a cluster.

5 Sign-off
==========

``signoff run signoff/ame_spare.toml --record`` passed every check and
wrote release 1.3's figures to ``runs/signoff.csv``. Some of its lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 297 s
   PASS  frozen       7 of 7 items passed, 344 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  clocks       16 of 16 items passed, 1251 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_ctu=5675 synth_cells=60165 die_area_um2=37728
   core_area_um2=36882 cell_area_um2=11357 wire_length_um=7.8134e+05
   power_mw=79.604 period_ns=0.909 setup_slack_ns=0.025154
   hold_slack_ns=0.006061 timed_endpoints=56076 exceptions=6
   excepted_endpoints=48 max_delays_ns=0.909
   SIGNOFF PASS ame_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its report gives cells_added 165, cells_removed 0, cells_moved 0,
cells_resized 0 and nets_rerouted 38 for the frozen table.

The own checks on the layout and netlist of release 1.3 passed: SLVT
share 10.86%, utilization 56.0% with the spares (55.99980%), the 15 spare
flops off the chains with tied clocks, the 16 chains of 832 to 833
registers, the scan shift through all of them, the register-file read in
one stage, and the four-state reset check on the sources and the netlist.
The spare table's check passed: one mix in all 15 clusters, no SLVT
spare, 165 cells, every register outside the excluded areas within
48.5 um of a cluster and every gate within 50.7 um. Its note gives 1,611
cells of the excluded areas beyond 59 um, up to 78.8 um.

Table 2 gives the figures against release 1.2 (run r12).

=============================  =============  =============
Figure                         Release 1.2    Release 1.3
=============================  =============  =============
setup at SS                    +25.2 ps       +25.2 ps
hold at SS                     +23.2 ps       +23.2 ps
hold at FF                     +6.1 ps        +6.1 ps
clock-pin slew                 56.6 ps        56.6 ps
port skew                      31.6 ps        31.6 ps
IR drop                        0.55%          0.55%
power (workload, TT)           79.604 mW      79.604 mW
cell area                      11,338 um2     11,357 um2
utilization                    55.95%         56.00%
SLVT share                     10.89%         10.86%
cells added, removed, moved    615, 32, 0     165, 0, 0
cycles per CTU (workload)      5,675          5,675
=============================  =============  =============

No margin is thinner. The spares' leakage is 9.7 nW at TT and 133 nW at
SS by the kit's Liberty tables, which is below the power report's last
digit. Their tied inputs do not switch.

6 Not run or not judged
=======================

No metal-only fix has been made with the spares, so the cost of bringing
a spare flop onto a clock leaf and into a chain is estimated in the
specification, not measured. The reach of 59 um is derived from the
platform's average wire and the x1 gates' tables, not from a routed fix.

``flow/9_5_finish.tcl`` repeats the fill, extraction, report and GDS
steps of ``flow/6_finish.tcl`` and ``flow/8_finish.tcl`` with other file
names, as ``flow/8_finish.tcl`` repeated those of release 1.1. A shared
script would change the stage files that the frozen releases' stamps
hold, so the three stay apart.
