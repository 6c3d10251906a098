.. ===========================================================================
.. r07_window_layout.rst
.. First layout of the stride-13 window RTL
.. ===========================================================================

=============================================================
Run r07: first layout of the stride-13 window, stopped at CTS
=============================================================

1 What was run
==============

``make place`` and then ``make finish`` with 8 threads, in a build folder of
its own, on commit ``ca4ddc7``, the first RTL with the window layout of the
specification (section 3.1). The layout stages were those of release 1.0.

2 Cause and fix
===============

The search array's row buffer feeds its lanes on the paths that held the
worst setup slack of release 1.0 (+10.8 ps in run r05), so the new
realigners were placed in front of the row buffer's staging register, off
those paths, and the change was judged at placement before any routing.
Synthesis gave 59,362 cells (9,126.2 um2 of standard cells, 2,150 cells and
374 um2 more than release 1.0). Placement filled 54.0% of the core, with a
WNS of -103.6 ps and a TNS of -3,095.6 ps at the flow's placement
parasitics, against -267 ps in run r05. The worst endpoints were the fit's
sum-lane registers (``u_fit.u_sums.t1_r``, -103.6 ps) and the search lanes'
row sums (``row_sum``, -59.6 ps), as in release 1.0. No path through a
realigner or the window writer was among the twenty worst of ``clk``.

The clock-tree stage then stopped:

.. code-block:: text

   Error: 4_cts.tcl, 55 scan: chain 8 has 0 successors after 825 elements

The last element of chain 8 was ``u_input.u_window.row_base[0]``. The
window writer's row base is six times the row pair, so its bit 0 was always
zero. Synthesis kept the register, and its output had no load that the
chain trace could follow to ``scan_out[8]``. Commit ``2a21851`` holds the
base in units of two words, so no register bit is constant. The next
layout (run r08) passed the tree stage.

3 What was not run
==================

Nothing past the clock-tree stage, and no sign-off check, ran on this
layout.
