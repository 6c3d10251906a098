.. ===========================================================================
.. integration.rst
.. Notes for placing ame in the encoder top
.. ===========================================================================

=================================================
Ortler-AME affine motion estimator: integration
=================================================

1 Views
=======

``make views`` builds the hand-off views from the routed database of
release 1.5, the crossing ECO's layout, into ``build/views``.
Table 1 lists them. The figures of sections 1.1 to 1.3 were taken from the
views of release 1.1, built by run r08 from the RTL at commit ``cba6584``,
on the layout that the sign-off of run r08 read. Release 1.1's run r10
rebuilt that layout unchanged from a clean checkout. Sections 1.4 and 1.5
give the views of releases 1.2 and 1.3 against them.

=====================  ==========================================================
View                   Contents
=====================  ==========================================================
``ame.gds``            merged layout, standard cells and SRAMs included
``ame.lef``            abstract: outline, pins, obstructions up to M7
``ame_SS.lib``,        timing models at SS, TT and FF, each written in its own
``ame_TT.lib``,        session with the cells of every threshold flavour, from
``ame_FF.lib``         the functional constraints without the driving cell
``ame.v``              final netlist, scan stitched, without tap and fill cells
``ame.spef``           parasitics of the routed block
``ame_func.sdc``,      constraints of the two modes, each one file that reads
``ame_shift.sdc``      alone (section 1.2)
``port_budgets.txt``   port budgets against the SS and FF models
``sdc_check.txt``      each SDC read alone, and its port slacks against the
                       sign-off SDC (section 1.3)
``ame_spares.csv``     each spare cell's instance, master, place and cluster,
                       written from the database (section 1.5)
=====================  ==========================================================

The timing models leave the input drivers out, so the top times its own
drivers into the pins. The delay arcs of a model carry no derate, because
the top applies its own to every cell, while its setup and hold arcs include
the block's 5% derates. ``scan_en`` is held at 0 in the functional mode and
has no arc in any model.

The SRAMs have a typical view only. Each model is written with that view at
its own corner, under the 10% derate of the constraints, so every figure of
a model that passes through an SRAM is an estimate, as are the IR drop and
power. No port arc of a model passes through an SRAM.

1.1 Port budgets against the models
-----------------------------------

Table 2 compares the SS and FF models of run r08 with the functional port
budgets, as ``port_budgets.txt`` gives them. The figure is the worst setup
(inputs) or latest clock-to-output (outputs) of the group in the SS model,
from an ideal clock edge and, for outputs, into 4 fF. Margin is what the
model leaves of the budget once the period, the setup uncertainty, the 5%
derate on delays, the budget's BUFx2 driver and the clock arrival at the
reference register are counted. Hold margin is the same at FF against the
minimum budget of 0 ps. Every group keeps its budget in both models.

The reference registers are those that the views' SDC names (section 1.2).
Their clock arrival is measured in each model's own session, with an ideal
edge at the clock pin and without the BUFx2 driver of the constraints. At
SS ``clk`` reaches its register 353.3 ps early and 408.8 ps late, and
``ring_clk`` 387.2 ps early and 438.4 ps late. At FF the figures are 196.1
and 226.0 ps for ``clk`` and 204.7 and 231.1 ps for ``ring_clk``.

=========================  ====  ======  =========  ===========  ===========
Ports                      Dir   Budget  SS figure  SS margin    FF margin
                                 (ps)    (ps)       (setup, ps)  (hold, ps)
=========================  ====  ======  =========  ===========  ===========
win, src, cmd, rst_n       in    410     -22.9      57.3         27.0
win, src, cmd              out   410     698.6      91.8         33.4
res                        in    365     -79.0      128.0        41.8
res                        out   365     706.7      128.3        22.5
pt (pass-through)          in    500     -108.0     45.4         24.7
pt (pass-through)          out   500     614.4      90.2         17.2
ring_in, ring_rst_n        in    1,600   341.2      1,568.4      24.1
ring_out                   out   1,600   1,183.5    1,517.5      79.7
scan_in (clk chains)       in    365     -107.7     190.8        32.2
scan_in[0] (ring_clk)      in    365     -235.1     3,383.7      25.5
scan_out                   out   365     711.1      123.6        15.6
=========================  ====  ======  =========  ===========  ===========

The layout closes the north, south and pass-through inputs with 25 ps
more than their budgets, because a model cannot credit the clock path that
the reference register shares with the capturing register. In run r08 the
SS model reads those inputs 17 to 19 ps worse than the block's sign-off,
whose endpoint list at SS gives 76.7 ps of setup on the north inputs,
147.2 ps on the south and 62.7 ps on the pass-through inputs. The smallest
margins are those the top should watch. They are 45.4 ps of setup on the
pass-through inputs at SS (``pt_in_valid``), and at FF 15.6 ps of hold on
the scan outputs (``scan_out[12]``) and 17.2 ps on the pass-through
outputs.

Table 2 counts from the registers that the views' SDC names, at SS and at
FF alike, so the models, the SDC and the table share one reference for
each clock. Each model's session reads that register from the SDC and logs
its arrival before it writes the model.

1.2 Constraints
---------------

Each mode has one SDC file that reads alone in OpenSTA and OpenROAD. It
sources no other file, defines no procedure and writes every value out.
Times are in ps and loads in fF, the units of the cell libraries.
``flow/7_sdc.tcl`` writes it from the mode's sign-off constraints on the
routed database and ``ame.spef``. Table 3 lists what each file holds.

======================  ====================================  ====================================
Constraint              ``ame_func.sdc``                      ``ame_shift.sdc``
======================  ====================================  ====================================
Clocks                  ``clk`` 909 ps, ``ring_clk``          ``clk`` and ``ring_clk`` 10 ns, in
                        4,000 ps, both propagated             phase, both propagated
Crossing                ``set_max_delay 909`` each way with   none, the clocks are one
                        ``-ignore_clock_latency``, no hold    synchronous pair
                        check
Case analysis           ``scan_en`` at 0                      ``scan_en`` at 1
Uncertainty             27 ps for setup, 10 ps for hold       as in func
Derates                 5% early and late on cells and        as in func
                        nets, 10% on the SRAM cells
Driving cell and load   ``BUFx2_ASAP7_75t_R`` on every        as in func
                        input, 4 fF on every output
Port budgets (maximum)  north 410, south 365, pass-through    as in func, but scan 4,000 ps
                        500, ring 1,600 and scan 365 ps
Port budgets (minimum)  0 ps on every port                    as in func
Reference               one register clock pin for each       as in func
                        clock (Table 4)
======================  ====================================  ====================================

Every budget counts from the clock pin of one register of its clock,
written as ``-clock`` and ``-reference_pin``. Table 4 gives the registers
that both files name on the layout of run r08, with the mean clock
arrival at the registers at each corner and the named register's offset
from it, as the comment in each file records them.

============  =============================================  ======================  ===================
Clock         Reference pin                                  Mean arrival (ps)       Offset (ps)
                                                             SS, TT, FF              SS, TT, FF
============  =============================================  ======================  ===================
``clk``       ``u_warp.u_sad.d1_src_even[5]$_DFF_P_/CLK``    406.11, 287.90, 221.15  -0.07, +0.03, +0.07
``ring_clk``  ``u_ring.u_node.sad_mul[0]$_SDFFE_PP0P_/CLK``  435.74, 303.03, 227.04  -0.01, 0.00, +0.01
============  =============================================  ======================  ===================

The means are those of ``ame.spef``, the flow's own extraction. The
sign-off of run r08 extracts afresh and reads the mean of ``ring_clk`` at SS
5.2 ps later (441.0 ps) and that of ``clk`` 0.9 ps later (407.0 ps).

Sign-off measures the budgets against the mean clock arrival at the port
registers. In each corner's own session the sign-off command's helper
resolves that arrival to the register whose arrival, midway between early
and late, lies nearest the mean there, so sign-off counts from another
register at each corner. A file names one register for each clock, so the
views name the register that lies nearest the mean at every corner at
once, as the helper resolves it with SS, TT and FF loaded in one session.
Each corner is first timed in a session of its own, because several
loaded corners can mix clock latencies. On the layout of run r08 the means
with every corner loaded equal those of the single sessions to within
0.01 ps, and the named registers lie within 0.08 ps (``clk``) and 0.02 ps
(``ring_clk``) of each corner's mean. Table 5 gives the ``clk`` register
that each corner's session finds alone, and its offset from the mean at
every corner.

========  ==================================================  =====  =====  =====
Found at  Register                                            SS     TT     FF
                                                              (ps)   (ps)   (ps)
========  ==================================================  =====  =====  =====
SS        ``u_fit.u_sched.g_ctx[0].u_ctx.nd[20]$_DFFE_PP_``   0.00   -1.93  -2.16
TT        ``u_input.u_window.wr_data[101]$_DFF_P_``           +1.10  0.00   -0.85
FF        ``u_fit.u_residual.e3_error[0][17]$_DFFE_PP_``      -0.81  +0.07  0.00
views     ``u_warp.u_sad.d1_src_even[5]$_DFF_P_``             -0.07  +0.03  +0.07
========  ==================================================  =====  =====  =====

Each corner's own register lies up to 2.2 ps off the mean of another
corner, against 0.08 ps for the named register. For ``ring_clk`` the
register that SS finds alone is the named one, and every register found
alone lies within 0.28 ps of the mean at every corner.

The helper ranks registers by the midpoint of early and late arrival
alone. Registers with nearly the same midpoint split it differently, and
setup counts from the late arrival of the reference while hold counts from
its early one. Another timer or another extraction therefore finds another
register and places the budgets apart, by up to 1.8 ps on the layout of
run r08 (section 1.3).

1.3 Check of the constraints
----------------------------

``make views`` reads each mode's SDC in a fresh OpenSTA session with the
final netlist (``ame.v``), the SS Liberty of every threshold flavour and of
the SRAMs, and ``ame.spef``. The check fails on any message or error of
``read_sdc``, any sourced file, any name that matches nothing and any clock
that does not count from exactly one register. A second session reads the
mode's sign-off SDC in the same way, with its helper. Within each group of
ports (by edge, clock, direction and check) the setup and hold slacks of
the two files must differ by one common shift, to within 0.05 ps, which
shows that every budget, clock, derate and exception agrees. The shift
itself must not exceed the difference in arrival between the two files'
reference registers, since the helper picks its register again in each
timer.

OpenSTA passes no clock through the kit's clock gate while case analysis
holds its test enable at 1. With the kit's Liberty every register behind a
gate therefore has no clock in shift mode, the reference of ``clk``
included. The check reads copies of the flop libraries without that
condition on the gate's clock arc, and a top that times shift mode in
OpenSTA must do the same.

Table 6 gives the outcome on the views of run r08, from ``make views``
(``sdc_check.txt``), in ps. A shift is the hand-off file's port slack less
the sign-off file's, for the ports of each clock. Both files also read
without a message in one session of the router a mode, on the routed
database of run r08.

===================================  ==============================================  =====================================
Item                                 ``ame_func.sdc``                                ``ame_shift.sdc``
===================================  ==============================================  =====================================
messages of ``read_sdc``             none                                            none
files sourced                        none                                            none
ports compared                       1,037, ``scan_en`` held                         1,037, ``scan_en`` held
``clk`` register, views' SDC         ``u_warp.u_sad.d1_src_even[5]$_DFF_P_/CLK``     as in func
``clk`` register, sign-off SDC       ``u_fit.u_sums.t1_n[1][2]$_DFFE_PP_/CLK``       as in func
``ring_clk`` register, views' SDC    ``u_ring.u_node.sad_mul[0]$_SDFFE_PP0P_/CLK``   as in func
``ring_clk`` register, sign-off SDC  ``u_ring.u_node.res_thr[10]$_SDFFE_PP0P_/CLK``  as in func
references' difference in arrival    ``clk`` 0.619, ``ring_clk`` 1.770               as in func
shift, ``clk`` inputs                setup -0.428, hold -0.619                       setup -0.429 to -0.428, hold -0.619
shift, ``clk`` outputs               setup +0.428, hold +0.619                       setup +0.428 to +0.429, hold +0.619
shift, ``ring_clk`` inputs           setup +0.410 to +0.411, hold -1.770             setup +0.410 to +0.412, hold -1.770
shift, ``ring_clk`` outputs          setup -0.410, hold +1.770                       setup -0.412 to -0.411, hold +1.770
shift, clock pins                    0.000                                           ``clk`` setup +0.428, otherwise 0.000
worst port slack, setup              59.33 at ``pt_in_valid``                        5,630.07 at ``scan_out[14]``
                                     (sign-off SDC 59.76)                            (sign-off SDC 5,629.64)
worst port slack, hold               27.94 at ``ring_in_data[13]``                   as in func
                                     (sign-off SDC 29.71)
verdict                              PASS                                            PASS
===================================  ==============================================  =====================================

Both files read clean, and every budget, clock, derate and exception of
the sign-off SDC holds in them, since each group of ports differs from it
by one shift, constant within 0.002 ps. OpenSTA resolves the sign-off
SDC's ``clk`` reference to a register whose late arrival at SS lies
0.43 ps before that of the named register and whose early arrival lies
0.62 ps after it. Its ``ring_clk`` reference arrives after the named
register, by 0.41 ps late and by 1.77 ps early. These differences are the
whole shift. Sign-off itself resolved ``clk`` at SS to
``u_input.u_queue.g_entry[0].stored[64]$_DFF_P_/CLK`` and ``ring_clk`` to ``u_ring.u_send.u_sync_ack.meta$_SDFF_PP0_/CLK``, whose
arrivals lie up to 2.0 ps from those of the registers that OpenSTA finds
when all are timed on ``ame.spef``, so the sign-off SDC read by two timers
already places its budgets up to 2.0 ps apart.

On the views of run r08 the check was seen to fail on a file that sources
the block's common constraints, and with them the helper, and on one with
a misspelled reference pin. A fixed tolerance of 1 ps in place of the
references' difference would fail these files, because the hold slacks of
the ``ring_clk`` ports shift by 1.77 ps. That case was not run on r08.

1.4 Release 1.2
---------------

Release 1.2 changes one function: a tie among equal SADs in the integer
search goes to the candidate nearest the predictor (specification, section
4.1). The top sees it in the records. On flat or clipped content, CUs now
leave with the predictor as their control-point vectors, where release 1.1
gave vectors 8 pel off it, and some CUs pass or fail the warped check
differently. Ports, pins and their order, the outline, the record format,
the cycles per CTU and the clock structure are those of release 1.1.

The views of release 1.2 come from the ECO's routed database (run r11;
run r12 rebuilt the same layout from a clean checkout of release 1.2's
commit ``8f6e65c``).
The ECO adds 615 cells in the west of the search array and removes 32, all
inside the block, so the abstract, the pin shapes and the constraints are
unchanged. ``make views`` on that layout passed the check of both modes'
SDC and the port budgets against the SS and FF models. Its reference
arrivals lie within 0.1 ps of release 1.1's views of run r10 (``clk`` at
353.2 and 408.9 ps at SS, early and late, against 353.3 and 408.8), and so
does every port group's margin. A top that was closed with release 1.1's views needs no change of
its constraints or floorplan.

The block's worst hold slack is thin at FF: +6.1 ps in release 1.2 and
+6.0 ps in release 1.1 (runs r12 and r10), with 5% OCV and 10 ps of hold
uncertainty counted. The timing models carry only the port arcs, so a top
that times with them does not see the block's own register paths. A top
that times the block flat, from ``ame.v`` and ``ame.spef``, reads those
paths with its own clock tree, derates and extraction, and may find them
a few picoseconds worse than the block's sign-off did. A hold miss that
such a run finds inside the block is repaired by an ECO on the block's
routed database, not at the top.

1.5 Release 1.3
---------------

Release 1.3 adds 15 clusters of spare cells, 165 cells in all, to release
1.2's routed layout (specification, section 6.7). Function, ports, pins and
their order, the outline, the clock tree and the place and master of every
released cell are those of release 1.2, so the abstract and the pin table
are unchanged, and a top closed with release 1.2's views needs no change
of its constraints or floorplan. The netlist ``ame.v`` holds the spares,
their tie cells and tie nets (``spare_NN_low``), the GDS their layout, and
the models their leakage.

Each cluster holds a scan flop, an XOR, an AO22 that serves as a mux, an
AOI21, an OAI21, a NAND2, a NOR2, a buffer and two inverters, all RVT, and
a TIELO cell that drives every spare input. The outputs are open. The
spares, ties and tie nets are set dont_touch in the database. The spare
flops' clock pins are tied, so they are no sinks of the tree, and they are
on no scan chain. ``ame_spares.csv`` gives every spare's instance, master,
place and cluster, and the centre of each cluster.

``make views`` on release 1.3's layout (run r13) passed the check of both
modes' SDC and the port budgets against the SS and FF models. Its abstract
has the same lines as one written from release 1.2's database, and its
reference arrivals equal release 1.2's (``clk`` at 353.2 and 408.9 ps at
SS, early and late).

A fix found at the top that needs a few gates of the block is made as a
metal-only ECO on the block's routed database: the spare's inputs leave the
tie net for the signals of the fix, its output joins the sink, and only
M1 to M7 and their vias change. Its own sign-off configuration starts from
release 1.3's final layout and keeps ``base_layers`` (every cell and fill
in its place, with its master), the ports, pins, pin order and outline,
with the changed metal and via layers under ``layers``. A spare flop that
joins the clock tree is listed under ``except`` of the clock tree. The
block then hands the top a new GDS, netlist, SPEF and models, and the
same LEF.

1.6 Release 1.4
---------------

Release 1.4 changes the function as the specification, section 4.4, gives
it: a CU whose control-point vectors spread beyond the clause's bound of
165 is checked with the vector at its centre for every subblock, as a
decoder predicts it. The top sees the change only in the result records of
such CUs. Their control-point vectors and the record format stay, but the
cost field can change, a record can disappear or appear, and the end
record's count follows. The cycles per CTU are unchanged. On the generated
cases 8 of 3,301 fitted CUs of the six ordinary cases are in fallback, 4
of them with another result, and the workload has none. A mode decision
that later codes a CU with bi-prediction must cost it itself (section 4.4).

The change is a functional ECO on release 1.3's routed layout
(specification, section 6.8). Ports, pins and their order, the outline,
the clock tree, the spare clusters and the place and master of every
released cell are those of release 1.3, as the sign-off's frozen check
holds them, so the abstract's pins and outline and the pin table stand. The
abstract was not compared line by line with release 1.3's. A top closed
with release 1.3's views needs no change of its floorplan, and its timing
is to be checked again with release 1.4's models. The ECO removes 919 cells and adds 2,074,
placed in the free band west of the warp's region. ``make views`` on
release 1.4's layout (run r15) gives the GDS, abstract, netlist, SPEF,
models, both modes' SDC and the spare table, and passed the SDC check, the
port budgets against the SS and FF models and the spare reach check
(farthest register 48.5 um, farthest gate 50.7 um, as in release 1.3).

2 Outline and pins
==================

The block is a rectangle at 1.4:1 with its long side west to east. The size
is fixed at RTL freeze and given in the specification (section 6). Pins
stand on every edge in the order of Table 7, buses from bit 0.

=======  ======  ========================================================
Edge     Layer   Pins, in order
=======  ======  ========================================================
north    M5      win, src, cmd (valid, ready, data), clk, rst_n, west to east
south    M5      res (valid, ready, data), scan_en, scan_in, scan_out, west
                 to east
west     M6      pt_in_valid, pt_in_tag, pt_in_data, pt_credit_out, north
                 to south, beside the SRAM row
west     M4      ring_in_frame, ring_in_data, ring_clk, ring_rst_n, below
                 the pass-through pins
east     M6      pt_out_valid, pt_out_tag, pt_out_data, pt_credit_in, north
                 to south, facing the west pins
east     M4      ring_out_frame, ring_out_data
=======  ======  ========================================================

The pass-through pins of the west and east edges stand at the same heights,
so the top's bus runs straight through. Signal routing inside the block uses
M1 to M7. M8 and M9 are free for the top.

The position of every pin is given in the pin table (Ortler-AME affine
motion estimator: pin table, ``doc/pins.rst``), which ``make pins`` writes
from the routed layout of run r08 only once its pin order agrees with
Table 7.

3 Power
=======

The block's supply pins are its M7 straps, VDD and VSS alternating at
5.4 um. The top must drop its M8 straps across them, west to east, each net
every 21.6 um, VDD from 5.4 um above the die's south edge and VSS 10.8 um
above each VDD strap, with vias at every crossing of like nets. The
block's static IR drop was signed off with sources at exactly those
crossings (``signoff/ame_power.toml``). The requirements' limit of 3% a rail
is shared between the levels: the drop of the top's grid down to the
block's M7 pins adds to the block's own and must stay within the
remainder.

4 Clocks and resets
===================

In functional operation ``clk`` (909 ps) and ``ring_clk`` (4 ns) are
asynchronous, and the top must not time paths between them. In shift both
pins must be driven from one tester clock at 100 MHz, in phase at the
block's pins, and the top times the two clocks as one. Any skew that the
top adds between the two pins comes straight off the hold margin of the
crossing and of scan chain 0. Port budgets count from the mean clock
arrival at the block's registers, so the top balances its side to that
arrival, as given by the timing models. The views' SDC names the register
that stands for that arrival (section 1.2).

The sign-off of run r08 reads the mean register arrival from the port as
407.0 ps for ``clk`` and 441.0 ps for ``ring_clk`` at SS, 289.4 and
306.1 ps at TT, and 222.9 and 229.1 ps at FF. The layout delays the root of
the ``ring_clk`` tree so that the two means meet (specification, section
2.1), but in run r08 ``ring_clk`` arrives 34.0 ps after ``clk`` at SS and
6.2 ps after it at FF. Sign-off timed shift mode with both pins in phase and
met hold in it, by 23.2 ps at SS and 6.0 ps at FF over the whole block. The
port registers of ``clk`` lie within 31.6 ps of the mean at SS (limit
45.45 ps), and those of ``ring_clk`` within 1.4 ps.

``make clock-report`` gives the arrivals by group at each corner on the
flow's own extraction. For run r08 it gives means of 406.1 ps (``clk``) and
435.7 ps (``ring_clk``) at SS, and puts the ``clk`` port registers up to
32.5 ps off the mean.

Both resets are synchronous and active low. At power-up both are held
together, ``rst_n`` for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles. At power-up each reset's minimum counts from
its own clock's first rising edge, and ``rst_n`` stays low until
``ring_rst_n`` has been sampled low by two ``ring_clk`` edges. Either reset
may be applied alone later. The interface document (section 8) states what
each does.

5 Pass-through
==============

The reference-pixel bus (``pt_in_*`` to ``pt_out_*``, 273 bits) and its
credit (``pt_credit_in`` to ``pt_credit_out``) cross the block in exactly
two ``clk`` cycles each way, through a register stage at each edge. The
final netlist of run r08 was traced bit by bit: every bit passes exactly
one register of each stage, in order, and no other. Every bench run checks
that each beat and credit leaves exactly two cycles after it entered, also
across ``rst_n``. The stages have no reset: the top's own reset, which holds
``pt_in_valid`` and ``pt_credit_in`` low for two cycles, flushes them.

Table 8 confirms each segment against the top's budget, from the sign-off
of run r08 in functional mode. The slacks are the sign-off's own, counted
from the register that it resolves for ``clk`` at each corner (section
1.2). The crossing wires run over the SRAM row with a repeater in each of
the three pair channels, and their length is the routed length from the
launching to the capturing register.

===========================  ======  ========  =======  =======  ============  =========
Segment                      Budget  Setup SS  Hold SS  Hold FF  Wire (um)     Repeaters
                             (ps)    (ps)      (ps)     (ps)     longest       a wire
===========================  ======  ========  =======  =======  ============  =========
pt_in_* to west stage        500     62.7      55.1     14.0     -             -
west to east stage           909     198.5     288.2    143.1    482.6         3
east stage to pt_out_*       500     141.7     103.1    48.0     -             -
pt_credit_in to east stage   500     152.7     65.2     21.8     -             -
east to west stage           909     378.2     316.4    169.3    275.5         3
west stage to pt_credit_out  500     227.9     126.8    51.3     -             -
===========================  ======  ========  =======  =======  ============  =========

The two cycles stand as long as the top keeps its 500 ps at each edge
(input delay at most 500 ps and at least 0 ps, output delay likewise),
counted from the mean clock arrival of section 4, with its own clock tree
balanced to that arrival. Any skew between the top's registers and that
arrival comes off the margins above, of which the smallest are 62.7 ps of
setup and 14.0 ps of hold (at FF) on the beat's inputs.

6 Scan
======

Every flop is a scan flop, on 16 chains between ``scan_in[k]`` and
``scan_out[k]``. Chain 0 starts with the ``ring_clk`` flops and passes to
the ``clk`` flops through a lockup latch. The scan flops have an inverting
output, so a chain inverts when it holds an odd number of them. Shift runs
at 100 MHz on both clocks, from one tester clock and in phase (section 4),
with ``scan_en`` high. ``scan_en`` must be held
low in functional operation.

7 Configuration ring
====================

The block is ring node 0x15. Its registers and frames are given in the
interface document (section 7).

8 Rate
======

The block takes one CTU per 5,675 cycles on the sustained workload of the
testbench (RTL at commit ``cba6584``), against the limit of 8,800 and the 8,986 cycles that 4K60
needs. The window is stored six words a row at a stride of 13 samples
(specification, section 3.1), so every warped block takes two reads
whatever its vector, and the rate no longer depends on content. The
specification (section 5.4) bounds the period at 8,038 cycles for any
content, and in practice the search sets it. The two cases that give the
warp its most work, ``worst`` (every CU passes and every block would have
spanned two words of the release 1.0 layout) and ``stress`` (every CU
passes, blocks at every window x and clipped at each edge), each take 5,655
cycles per CTU (``make bench-worst``, which fails above 8,800). Release 1.0
took 9,236 cycles per CTU on ``worst``.

Table 9 gives what the top sees at the ports on these runs, as the longest
time that each ready or valid is low in the steady state, from the RTL
simulation of the testbench at commit ``cba6584``.

============  ===============  ===============  ===============
Port          ``workload``     ``worst``        ``stress``
============  ===============  ===============  ===============
win_ready     5,342 cycles     5,176 cycles     5,176 cycles
src_ready     5,565 cycles     5,399 cycles     5,399 cycles
cmd_ready     5,654 cycles     5,654 cycles     5,654 cycles
res_valid     1,139 cycles     973 cycles       973 cycles
============  ===============  ===============  ===============

``win_ready`` is also low in the cycle after each row's fifth window word,
so a window takes at least 480 cycles (interface document, section 4). The
top must hold window, source and command words while these readies are
low, and lose none.

