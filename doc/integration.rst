.. ===========================================================================
.. integration.rst
.. Notes for placing ame in the encoder top
.. ===========================================================================

=================================================
Ortler-AME affine motion estimator: integration
=================================================

1 Views
=======

``make views`` builds the hand-off views from the routed database into
``build/views``. Table 1 lists them. The views described here were built by
run r06, the sign-off of release 1.0 (commit ``b255981``).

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

Table 2 compares the SS and FF models of run r06 with the functional port
budgets. The figure is the worst setup (inputs) or latest clock-to-output
(outputs) of the group in the SS model, from an ideal clock edge and, for
outputs, into 4 fF. Margin is what the model leaves of the budget once the
period, the setup uncertainty, the budget's BUFx2 driver and the clock
arrival at the reference register (385.0 ps early, 438.0 ps late at SS) are
counted. Hold margin is the same at FF against the minimum budget of 0 ps.
Every group keeps its budget in both models.

=========================  ====  ======  =========  ===========  ===========
Ports                      Dir   Budget  SS figure  SS margin    FF margin
                                 (ps)    (ps)       (setup, ps)  (hold, ps)
=========================  ====  ======  =========  ===========  ===========
win, src, cmd, rst_n       in    410     -81.7      90.4         24.8
win, src, cmd              out   410     756.9      62.2         42.8
res                        in    365     -95.5      111.1        56.4
res                        out   365     760.2      103.7        23.0
pt (pass-through)          in    500     -97.0      12.0         29.3
pt (pass-through)          out   500     643.0      91.8         20.1
ring_in, ring_rst_n        in    1,600   175.3      1,735.3      23.6
ring_out                   out   1,600   868.4      1,848.2      55.9
scan_in (clk chains)       in    365     -133.8     187.8        32.4
scan_in[0] (ring_clk)      in    365     -199.6     3,349.1      36.0
scan_out                   out   365     731.8      133.6        25.1
=========================  ====  ======  =========  ===========  ===========

The layout closes the ``clk`` inputs with 25 ps more than their budgets,
because a model cannot credit the clock path that the reference register
shares with the capturing register, and reads those inputs 11 to 18 ps
worse than the block's sign-off. The smallest margins, 12.0 ps on the
pass-through inputs at SS and 20.1 ps on its outputs at FF, are those the
top should watch.

Table 2 counts from the register that each corner's own session found in
run r06. Counted from the register that the views' SDC names (section
1.2), ``make views`` on the same layout moves every margin by 0.9 ps or
less, and the pass-through inputs keep 11.6 ps at SS.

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
Port budgets            north 410, south 365, pass-through    as in func, but scan 4,000 ps
(maximum)               500, ring 1,600 and scan 365 ps
Port budgets            0 ps on every port                    as in func
(minimum)
Reference               one register clock pin for each       as in func
                        clock (Table 4)
======================  ====================================  ====================================

Every budget counts from the clock pin of one register of its clock,
written as ``-clock`` and ``-reference_pin``. Table 4 gives the registers
that both files name on the layout of run r06, with the mean clock
arrival at the registers at each corner and the named register's offset
from it. A comment in each file records the same figures.

============  =============================================  ======================  ===================
Clock         Reference pin                                  Mean arrival (ps)       Offset (ps)
                                                             SS, TT, FF              SS, TT, FF
============  =============================================  ======================  ===================
``clk``       ``u_input.g_set[1].stored[50]$_DFF_P_/CLK``    435.48, 309.00, 236.64  -0.26, +0.25, -0.21
``ring_clk``  ``u_ring.u_node.sad_mul[5]$_SDFFE_PP0P_/CLK``  434.16, 303.31, 228.14  -0.01, -0.02, -0.02
============  =============================================  ======================  ===================

The means are those of ``ame.spef``, the flow's own extraction. Sign-off
extracts afresh and reads the mean of ``ring_clk`` at SS 5.7 ps later
(439.9 ps) and that of ``clk`` 0.9 ps earlier (434.6 ps). The reference
register follows the tree in either extraction.

Sign-off measures the budgets against the mean clock arrival at the port
registers. In each corner's own session the sign-off command's helper
resolves that arrival to the register whose arrival, midway between early
and late, lies nearest the mean there, so sign-off counts from another
register at each corner. A file names one register for each clock, so the
views name the register that lies nearest the mean at every corner at
once, as the helper resolves it with SS, TT and FF loaded in one session.
Each corner is first timed in a session of its own, because several
loaded corners can mix clock latencies. On this layout the means with
every corner loaded equal those of the single sessions, and the named
register lies within 0.26 ps of each corner's mean. Table 5 gives the
``clk`` register that each corner's session finds alone, and its offset
from the mean at every corner.

========  ==================================================  =====  =====  =====
Found at  Register                                            SS     TT     FF
                                                              (ps)   (ps)   (ps)
========  ==================================================  =====  =====  =====
SS        ``u_fit.u_regfile.g_row[1].row_data[0]$_DFFE_PP_``  -0.01  -6.38  -9.71
TT        ``u_mem.u_w2.rdata[81]$_DFF_P_``                    -2.70  0.00   +1.16
FF        ``u_fit.u_residual.e3_error[1][2]$_DFFE_PP_``       -3.85  -1.09  0.00
views     ``u_input.g_set[1].stored[50]$_DFF_P_``             -0.26  +0.25  -0.21
========  ==================================================  =====  =====  =====

No corner's own register serves the other corners, since each lies up to
9.7 ps off their mean. For ``ring_clk`` every register found alone lies
within 0.16 ps of the mean at every corner.

The helper ranks registers by the midpoint of early and late arrival
alone. Registers with the same midpoint split it differently, by a few ps
at SS, and setup counts from the late arrival of the reference while hold
counts from its early one. Another timer or another extraction therefore
finds another register and places the budgets a few ps apart (section
1.3).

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

Table 6 gives the outcome on the views of run r06's layout, from ``make
views`` at this revision. Both files also read without a message in one
OpenROAD session a mode, with the routed DEF.

==================================  ==================================  ==================================
Item                                ``ame_func.sdc``                    ``ame_shift.sdc``
==================================  ==================================  ==================================
messages of ``read_sdc``            none                                none
files sourced                       none                                none
ports compared                      1,037, ``scan_en`` held             1,037, ``scan_en`` held
``clk`` register of the sign-off    ``u_warp.u_record.g_entry[2]``      as in func
SDC in OpenSTA                      ``.sad[17]$_DFF_P_/CLK``
slack difference, ``clk`` ports     setup 2.24 ps, hold 1.74 ps         as in func
slack difference, ``ring_clk``      0.50 ps or less                     as in func
ports
references' difference in arrival   ``clk`` 2.24 ps, ``ring_clk``       as in func
                                    0.50 ps
verdict                             pass                                pass
==================================  ==================================  ==================================

Both files read clean, and every budget, clock, derate and exception of
the sign-off SDC holds in them, since each group of ports differs from it
by one shift, constant within 0.003 ps. OpenSTA resolves the sign-off
SDC's ``clk`` reference to a register whose late arrival at SS lies
2.24 ps after that of the named register and whose early arrival lies
1.74 ps before it, which is the whole shift. Sign-off itself resolved
``clk`` at SS to ``u_warp.u_vector.mv_y[21]$_DFF_P_/CLK``, whose late
arrival lies 1.76 ps from that of the register that OpenSTA finds when
both are timed on ``ame.spef``, so the sign-off SDC read by two timers
already places its budgets a few ps apart. The check was seen to fail on
a file that sources the helper, on one with a misspelled reference pin,
and, with a fixed tolerance of 1 ps in place of the references'
difference, on these files.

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
from the routed layout of run r06 only once its pin order agrees with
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
block's pins, and the top times the two clocks as one. The block gives both
clocks matched mean insertion delays, so any skew that the top adds between
the two pins comes straight off the hold margin of the crossing and of scan
chain 0. Port budgets count from the mean clock arrival
at the block's registers, so the top balances its side to that arrival, as
given by the timing models. The views' SDC names the register that stands
for that arrival (section 1.2). In run r06 the mean register arrival at SS is
435 ps from the port for ``clk`` and 440 ps for ``ring_clk``, and the port
registers lie within 30.4 ps of the mean.
``make clock-report`` gives the arrivals by group at each corner.

Both resets are synchronous and active low. At power-up both are held
together, ``rst_n`` for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles. Either may be applied alone later. The
interface document (section 8) states what each does.

5 Pass-through
==============

The reference-pixel bus (``pt_in_*`` to ``pt_out_*``, 273 bits) and its
credit (``pt_credit_in`` to ``pt_credit_out``) cross the block in exactly
two ``clk`` cycles each way, through a register stage at each edge. The
final netlist of run r06 was traced bit by bit: every bit passes exactly
one register of each stage, in order, and no other. Every bench run checks
that each beat and credit leaves exactly two cycles after it entered, also
across ``rst_n``. The stages have no reset: the top's own reset, which holds
``pt_in_valid`` and ``pt_credit_in`` low for two cycles, flushes them.

Table 8 confirms each segment against the top's budget, from the sign-off
of run r06 in functional mode. The slacks are the sign-off's own. The
crossing wires run over the SRAM row with a repeater in each of the three
pair channels, and their length is the routed length from the launching to
the capturing register.

===========================  ======  ========  =======  =======  ============  =========
Segment                      Budget  Setup SS  Hold SS  Hold FF  Wire (um)     Repeaters
                             (ps)    (ps)      (ps)     (ps)     longest       a wire
===========================  ======  ========  =======  =======  ============  =========
pt_in_* to west stage        500     28.5      71.6     15.3     -             -
west to east stage           909     209.5     276.0    146.6    461.9         3
east stage to pt_out_*       500     136.1     107.3    51.7     -             -
pt_credit_in to east stage   500     154.9     57.2     26.5     -             -
east to west stage           909     353.8     336.7    169.1    272.1         3
west stage to pt_credit_out  500     242.1     113.5    53.8     -             -
===========================  ======  ========  =======  =======  ============  =========

The two cycles stand as long as the top keeps its 500 ps at each edge
(input delay at most 500 ps and at least 0 ps, output delay likewise),
counted from the mean clock arrival of section 4, with its own clock tree
balanced to that arrival. Any skew between the top's registers and that
arrival comes off the margins above, of which the smallest are 28.5 ps of
setup and 15.3 ps of hold on the beat's inputs.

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
specification (section 5.4) bounds the period at 8,022 cycles for any
content, and in practice the search sets it. The two cases that give the
warp its most work, ``worst`` (every CU passes and every block would have
spanned two words of the release 1.0 layout) and ``stress`` (every CU
passes, blocks at every window x and clipped at each edge), each take 5,655
cycles per CTU (``make bench-worst``, which fails above 8,800). Release 1.0
took 9,236 cycles per CTU on ``worst``.

Table 5 gives what the top sees at the ports on these runs, as the longest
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

