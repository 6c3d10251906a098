.. ===========================================================================
.. release_notes.rst
.. What each release of ame changed and left open
.. ===========================================================================

=================================================
Ortler-AME affine motion estimator: release notes
=================================================

``ame`` is the affine motion estimator of a camera SoC's VVC encoder,
hardened as one flat ASAP7 block with eight SRAM macros and closed at
1.1 GHz. For each 64x64 CTU it searches every 4x4 subblock over -8 to +7
pel, fits a 4-parameter affine model to each of the 196 CUs with sides of
8, 16 and 32, rejects outliers and refits once, and keeps the CUs whose
warped SAD passes a configured multiple of the search's. From release 1.2,
among candidates of equal SAD the search takes the one nearest the
predictor. The fit reads a 64 x 10 register file through eight 64:1
ports, one for each of its lanes. The window is stored six words a row at
a stride of 13 samples, so every warped block takes two reads and the CTU
rate holds for any content. The top's reference-pixel bus crosses the
block through two register stages, and configuration arrives on a
register ring.

1 Release 1.5
=============

Release 1.5 mends the configuration crossing after a ``clk`` reset
(specification, sections 2.3 and 2.4). In releases 1.1 to 1.4 the ring side
launched a transfer as soon as the ``clk`` side asked for values, and when
``rst_n`` outlasted that launch, the ``clk`` side took the waiting transfer's
values at the end of the reset and raised ``cmd_ready`` with them. Writes
made during the reset then reached only later commands. For example, with
RES_THR and SAD_MUL written during a reset of 200 cycles, the first CTU
after it was computed with the earlier values. Now the ``clk`` side
acknowledges every request, in reset too, and takes values only from the
first transfer that it captures after the reset, so ``cmd_ready`` rises
with every write that the rule of interface section 7.3 covers.

The change is a functional ECO on release 1.4's routed database
(specification, section 6.9). The acknowledge and both stages of the
request's synchronizer lose their reset. Each of their inputs takes one
inverter, three reset gates and two hold buffers that then drive nothing
are removed, and the repair adds three hold buffers on the new inputs. No
register is added, so the scan chains, the clock tree and the spare
clusters stay.

Six new top-level tests hold writes around a ``clk`` reset to the rule:
``reset_write``, ``reset_transfer``, ``powerup_write`` and
``powerup_idle`` fail on release 1.4's RTL and pass on release 1.5's,
and ``ring_stop`` and ``write_launch`` check a stopped ``ring_clk`` and a
write at the edge that starts a transfer. Every top-level test now checks
that ``cmd_ready`` rises within 16 ``ring_clk`` cycles of a reset's
release. The review of the change (design review, section 9) led to the
bound, the row for a write at a launch in interface Table 7, and
corrections of the documents' wording.

Table 1 gives the sign-off figures of run r17 against release 1.4's.

=============================  =============  =============
Figure                         Release 1.4    Release 1.5
=============================  =============  =============
setup at SS                    +25.158 ps     +25.157 ps
hold at SS, at FF              +23.2, +6.049  +23.2, +6.049
clock-pin slew                 56.635 ps      56.635 ps
port skew (clk, SS)            31.4 ps        31.4 ps
IR drop                        0.55%          0.55%
power at TT, workload          79.659 mW      79.659 mW
utilization                    56.30%         56.30%
cells added, removed, moved    2,074, 919, 0  6, 5, 0
cycles per CTU (workload)      5,675          5,675
=============================  =============  =============

Open in release 1.5: the new tests run only in release 1.5's copy, so
``ring_stop`` and ``write_launch``, which release 1.4 also passes, were not
run on releases before it; ``ring_stop`` stops ``ring_clk`` only with the
handshake idle; a write at a launch edge is reached by ``write_launch`` on
the settings tried, which no check of internal signals holds; and the
equivalence reference is release 1.4's reference with the proven patch
of the crossing. The release run from a clean checkout is run r18.

2 Release 1.4
=============

Release 1.4 derives the subblock vectors of the warped check as VVC does,
with the affine fallback of clause 8.5.5.9 (specification, section 4.4): a
CU whose control-point vectors spread beyond the bound of 165 is checked
with the vector at its centre for every subblock. Releases 1.1 to 1.3 left
the fallback out and sent some such CUs with costs that no decoder would
give, for example the random case's 8x8 CU at pel (16, 24) of CTU 0x11,
sent with cost 1,051 though its centre vector fails the check with 1,558.
Over the six ordinary generated cases 8 of 3,301 fitted CUs are in
fallback and 4 of them change result. The workload has none. The review of
the rule (design review, section 8) found that the bound of bi-prediction
depends on the prediction direction, not on the other list, and that the
two rules differ one way only. The block applies that of uni-prediction.

The change is a functional ECO on release 1.3's routed database
(specification, section 6.8), made by six scripts, each saving its
database. The walker's 104 running-vector inputs take the patched
synthesis's cones, 1,800 cells. The 919 cells that then drive nothing are
removed. The warp's region is full, so the new cells are spread by the
global placer over the free sites west of it, with every released cell
and net held, repaired before and after routing, and the fill is put back.
No register is added, so the scan chains, the clock tree and the spare
clusters stay.

Table 1 gives the sign-off figures of run r15 against release 1.3's.

=============================  =============  =============
Figure                         Release 1.3    Release 1.4
=============================  =============  =============
setup at SS                    +25.2 ps       +25.2 ps
hold at SS, at FF              +23.2, +6.061  +23.2, +6.049
clock-pin slew                 56.617 ps      56.635 ps
port skew (clk, SS)            31.6 ps        31.4 ps
IR drop                        0.55%          0.55%
power at TT, workload          79.604 mW      79.659 mW
utilization                    56.00%         56.30%
cells added, removed, moved    165, 0, 0      2,074, 919, 0
cycles per CTU (workload)      5,675          5,675
=============================  =============  =============

FF hold and clock-pin slew are 0.012 ps and 0.018 ps thinner, on the same
path and pin as in release 1.3, in the search unit, whose cells, places and
wires are unchanged. The difference comes from the extraction of changed
wires around them and was not traced further. The layout fills the core to
56.30%, above the floorplan check's band of 53 +- 3%, which belongs to the
implementation of the frozen RTL. The check holds it to 56% plus the ECO's
planned 150 um2, 56.41%.

Open in release 1.4: the new cells lie outside the warp's region; no cover
point reads the fallback flag in the RTL, because the warp unit bench must
also run on release 1.3's RTL, so the limit table's 40 cells are covered
on the model side only; the abstract was not compared line by line with
release 1.3's; and the equivalence reference is release 1.2's reference
with the proven patch of the walker. The release run from a clean checkout
is run r16.

3 Release 1.3
=============

Release 1.3 is commit ``7accc1e`` (tag ``v1.3``). It adds 15 clusters of
spare cells, 165 cells in all, to release 1.2's routed database as a
base-layer ECO (specification, section 6.7), so that a fix of a few gates
can later be made in metal and vias alone. Function, ports, pins and their
order, the outline, the clock tree and the master and place of every
released cell are those of release 1.2.

Each cluster holds a scan flop, an XOR, an AO22 that serves as a mux, an
AOI21, an OAI21, a NAND2, a NOR2, a buffer and two inverters, all RVT.
Every input is tied to the cluster's TIELO cell, and the outputs are open.

The sources of release 1.3 are those of release 1.2 with the fit's
read-port checker instantiated in its scheduler by the patch of
``eco/release13``, so the bench runs of release 1.3's sign-off carry the
port assertions.

3.1 Layout
----------

Figure 1 shows the routed block of release 1.3 (run r13) by unit. The
search array (blue) lies in the west, the register file (red) and its
eight sum lanes (light orange) at the centre, and the warp (green) in the
east. The SRAM row runs along the north edge, and the pins lie outside
each edge. The 15 clusters of spare cells (magenta, drawn enlarged) lie on
a grid below the SRAM row, in the three pin channels between the SRAMs,
under F0 and F1, and at the search control and the fit scheduler.

.. figure:: ../runs/r13_spares.png

   Figure 1. Release 1.3 (run r13, equal to r14): placed cells by unit,
   the 15 spare clusters in magenta, SRAMs and pins

3.2 Sign-off
------------

In a clean checkout of ``7accc1e``, ``make signoff THREADS=8``, without
``--record``, ended SIGNOFF PASS for all three configurations, and every
own check passed on all three layouts. Table 1 gives the checks passed in
each configuration. Those of release 1.3 include its frozen table and its
goals of 165 cells added and none removed or moved.

=======  ============================  =============
Release  Configuration                 Checks passed
=======  ============================  =============
1.1      ``signoff/ame.toml``          29
1.2      ``signoff/ame_eco.toml``      30
1.3      ``signoff/ame_spare.toml``    30
=======  ============================  =============

``signoff run signoff/ame_spare.toml --release`` on the same layout then
ended SIGNOFF PASS with 30 checks passed (run r14). The layout was made and
recorded by run r13. No margin is thinner than in release 1.2.

Release 1.3 is rebuilt by checking out ``7accc1e`` into an empty folder
and running ``make signoff`` there, which rebuilds and signs off releases
1.1, 1.2 and 1.3 in turn.

3.3 Targets
-----------

Table 2 gives each target against its measured figure for release 1.3
from run r14 (commit ``7accc1e``, whose layout and figures equal run
r13's), for release 1.2 from run r12 (commit ``8f6e65c``) and for release
1.1 from run r10 (commit ``56fd4a4``). Figures that rest on the SRAMs'
typical-only views (IR drop, power, paths through the SRAMs) are
estimates.

.. list-table:: Table 2. Targets and measured figures of releases 1.3, 1.2 and 1.1
   :header-rows: 1
   :widths: 22 18 14 14 14 18

   * - Target
     - Limit
     - Release 1.3 (r14)
     - Release 1.2 (r12)
     - Release 1.1 (r10)
     - Measured by
   * - Setup at SS, 5% OCV
     - 0 ps or better
     - +25.2 ps
     - +25.2 ps
     - +25.2 ps
     - sign-off, both modes
   * - Hold at SS and FF
     - 0 ps or better
     - +23.2 ps (SS), +6.1 ps (FF)
     - +23.2 ps (SS), +6.1 ps (FF)
     - +23.2 ps (SS), +6.0 ps (FF)
     - sign-off, both modes
   * - Clock-pin slew
     - 60 ps
     - 56.6 ps
     - 56.6 ps
     - 56.6 ps
     - sign-off
   * - Port skew to the mean arrival
     - 45.45 ps
     - 31.6 ps
     - 31.6 ps
     - 31.6 ps
     - sign-off
   * - SLVT share of cells
     - at most 28%
     - 10.86%
     - 10.89%
     - 10.96%
     - ``scripts/check_slvt.py``
   * - Static IR drop
     - 3% a rail
     - 0.55%
     - 0.55%
     - 0.55%
     - sign-off
   * - Power, sustained workload at TT
     - \-
     - 79.604 mW
     - 79.604 mW
     - 79.419 mW
     - sign-off
   * - Register-file read
     - one cycle, eight 64:1 ports
     - one cycle
     - one cycle
     - one cycle
     - ``scripts/check_rf_read.py`` and an RTL assertion
   * - Refit loop
     - at most 20 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - fit unit bench and an RTL assertion
   * - Pass-through latency
     - exactly two cycles
     - two cycles
     - two cycles
     - two cycles
     - every bench run
   * - Throughput, sustained workload
     - 8,800 cycles per CTU
     - 5,675
     - 5,675
     - 5,675
     - bench ``test=workload``
   * - Rate for any content
     - 8,800 cycles per CTU
     - 5,655 (``worst``, ``stress``)
     - 5,655
     - 5,655
     - sign-off extra runs, ``make bench-worst``
   * - Utilization
     - 53% (floorplan check 53 +- 3%)
     - 56.0%
     - 55.9%
     - 55.8%
     - ``scripts/check_floorplan.py``
   * - Die area (outline at freeze)
     - 37,728 um2
     - 37,728 um2
     - 37,728 um2
     - 37,728 um2
     - sign-off goal
   * - ECO cells added, removed, moved
     - 165, 0, 0 in 1.3 and 680, 350, 0 in 1.2
     - 165, 0, 0
     - 615, 32, 0
     - \-
     - sign-off frozen figures
   * - Spare reach, registers and gates outside the excluded areas
     - 59 um
     - 48.5 um, 50.7 um
     - \-
     - \-
     - ``scripts/spare_table.py``

3.4 Closed
----------

Releases 1.1, 1.2 and 1.3 close function (bench, gate-level simulation,
coverage, mutants), equivalence, crossings, timing in both modes at every
corner, clock slew and port skew, electrical limits, IR drop, DRC, LVS,
the die-area goal, the rate for every content, and hand-off constraints
that read on their own.

Release 1.3 also closes the frozen layout of release 1.2 and its goals of
165 cells added and none removed or moved, the spare table
(``build/views/ame_spares.csv``) with its check of mix, flavour, count and
reach, the floorplan check at 56.0% with the spares, the 15 spare flops
off the chains with tied clocks, the scan shift through all 16 chains, and
the fit's read-port assertions in every top-level bench run of its
sign-off.

3.5 Open items
--------------

The items below stay open or thin at release 1.3. The run records list
the rest.

- The spare plan (specification, section 6.7) wants 19 clusters, and the
  room left below the floorplan check's 56% takes 15. The result queue,
  the configuration, the warp's check and the command queue get no
  cluster of their own, a shortfall of 4 clusters and 5.13 um2. Release
  1.3 fills the core to 55.99980%, with no room left under that check.
- The reach of 59 um is derived for a fix on a control register at the
  first quartile of slack (203 ps). The tenth with under 89 ps would need
  a cluster within 16 um. 1,611 cells of the pass-through strips and of
  the F0 and F1 pin channels lie beyond 59 um, up to 78.8 um. Fixes there
  need a base-layer ECO.
- The sign-off's frozen clock tree counts each spare flop as an added
  flop, though its clock pin is tied, so the 15 spare flops stand under
  ``except`` with that reason. No metal-only fix has been made with the
  spares, so the cost of bringing a spare flop onto a clock leaf and into
  a chain is an estimate.
- The ECO's equivalence reference is release 1.1's netlist with the
  proven patch (``build/eco/flow/ame_patched.v``), not the patched RTL's
  own netlist, against which the check left 35 of the fit's registers
  undecided (run r11). The sign-off's rtl check compares the final
  netlist with the patched RTL, proving all but the compare points named
  in the last item.
- Yosys's equiv_simple reported one changed register input equal that a
  SAT miter shows to differ, so the patch script proves every input by a
  miter of its own cones. That takes about 8 minutes.
- Hold at FF keeps about 6 ps and the clock-pin slew 3.4 ps below its
  limit, both thinner than in release 1.0.
- The rate bound of 8,038 cycles per CTU rests on the fit's 3,407, which
  a cycle model gives over every outcome of every CU. The model matches
  the RTL on every CTU compared but is not proven equal to it. From the
  RTL's terms alone the fit's bound is 3,987 and the rate bound 8,618,
  within the limit. That count rests on a reading of the read port's
  priority and lock that 16 assertions now check, but only on the cycles
  simulated. They run in every fit unit bench run, in release 1.3's
  sign-off bench runs and in the top-level bench of releases 1.1 and 1.2
  (``make fit-assert-bench``). The sign-off refuses a bench that binds
  them into releases 1.1 and 1.2, and no run on the netlist carries them.
  Real content reaches 3,399 in the fit unit bench, above the 3,391 that
  release 1.1's specification gave as the fit's largest.
- ``ring_clk`` arrives 34.0 ps after ``clk`` at SS in shift mode, where
  the tree stage matched it within 17.6 ps. Shift hold is met.
- The sign-off's mutant check counts survivors within its bars, because
  the top-level bench cannot see them. Each listed one is killed by a
  unit-bench test (``make mutants-unit``).
- 20 and 24 search lanes are not built, so review finding R9 is not
  exercised.
- The kit gives no antenna rules and no device-level LVS deck, so those
  checks judged little.
- The sign-off itself states four checks as partial in every release
  (runs r12 and r13). Its rtl check leaves 1,157 of 41,212 compare points
  (1,156 in release 1.3), in the fit's residual unit, to 20,000 random
  cycles rather than a proof. Its DRC deck runs on 79 of the die's 391
  windows and does not judge the 13 rules that stock cells break too.
  Equivalence is compared with ``scan_en`` at 0 only. Power leaves glitch
  power out.

4 Release 1.2
=============

Release 1.2 is commit ``8f6e65c`` (tag ``v1.2``). It changes one
function: a tie among equal SADs goes to the candidate nearest the
predictor (specification, section 4.1), so flat content no longer reports
vectors 8 pel off the predictor.

Release 1.2 is a functional ECO on release 1.1's routed database
(specification, section 6.6). The patch in ``eco/`` applies to a copy of
the sources under ``build/eco/src``. The 36 register inputs of the search
minimum take 615 new cells, 32 released cells are removed, and no released
cell moves.

4.1 Sign-off
------------

In a clean checkout of ``8f6e65c``, ``make signoff THREADS=8``, without
``--record``, ended SIGNOFF PASS for both configurations, the recorded
figures included, and every own check on both layouts passed. Table 3
gives the checks passed.

=======  ============================  =============
Release  Configuration                 Checks passed
=======  ============================  =============
1.1      ``signoff/ame.toml``          29
1.2      ``signoff/ame_eco.toml``      30
=======  ============================  =============

``signoff run signoff/ame_eco.toml --release`` on the same layout then
ended SIGNOFF PASS with 30 checks passed, and ``signoff run
signoff/ame.toml --release`` on release 1.1's layout of that checkout with
29 (run r12). Table 2 (section 3.3) gives the figures of release 1.2.

Release 1.2 is rebuilt by checking out ``8f6e65c`` into an empty folder
and running ``make signoff`` there. That rebuilds release 1.1's layout and
signs it off, then runs the ECO, the views of release 1.2 and the ECO's
sign-off.

4.2 Rate bound after the release
--------------------------------

From commit ``d4eb166``, after the release, the specification's rate bound
is corrected. The fit can take up to 3,407 cycles per CTU by its cycle
model, not the 3,391 that release 1.2's text gives, so the bound for any
content is 8,038 cycles, not 8,022. Counted from the RTL's terms alone,
the fit's bound is 3,987 and the rate bound 8,618 (design review, section
6). The RTL, the layout and the release's figures are unchanged by
either.

4.3 Closed
----------

Beyond what section 3.4 gives for releases 1.1 to 1.3, release 1.2
closes the frozen layout of release 1.1 (ports, pins, pin order, outline,
placement, clock tree) and the ECO's cell budget. It also closes the new
search unit cases and the case ``flat``, each seen to fail on release
1.1's RTL (design review, section 5), and the scan shift through all 16
chains of the ECO's netlist.

5 Release 1.1
=============

Release 1.1 is commit ``56fd4a4`` (tag ``v1.1``). It stores the window
six words a row at a stride of 13 samples, so the rate holds for any
content, after the worst-case run of release 1.0 took 9,236 cycles per CTU
(specification, section 6.5). It keeps the earlier tie rule of the smaller
dy, then the smaller dx.

In a clean checkout of ``56fd4a4``, ``make signoff THREADS=8``, without
``--record``, and ``signoff run signoff/ame.toml --release`` both ended
SIGNOFF PASS with 29 checks passed (run r10). Run r12 signed off the same
layout again from ``8f6e65c``. Table 2 (section 3.3) gives the figures of
release 1.1.

Commit ``f37763c``, first named as release 1.1, is not a release. Its
``runs/signoff.csv`` still held release 1.0's figures, so it passes only
with ``--record`` (run r09).

Release 1.1 is rebuilt by checking out ``56fd4a4`` into an empty folder
and running ``make signoff`` there.

6 Release 1.0
=============

Release 1.0 is commit ``b255981``, signed off by run r06. It is rebuilt in
the same way as release 1.1.
