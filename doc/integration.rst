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
``build/views``. Table 1 lists them.

=====================  ==========================================================
View                   Contents
=====================  ==========================================================
``ame.gds``            merged layout, standard cells and SRAMs included
``ame.lef``            abstract: outline, pins, obstructions up to M7
``ame_SS.lib`` and     timing models at SS, TT and FF, each written in its own
TT, FF                 session from an SDC without a driving cell
``ame.v``              final netlist, scan stitched
``ame.spef``           parasitics of the routed block
``ame_func.sdc``,      constraints of the two modes, flattened
``ame_shift.sdc``
=====================  ==========================================================

2 Outline and pins
==================

The block is a rectangle at 1.4:1 with its long side west to east. The size
is fixed at RTL freeze and given in the specification (section 6). Pins
stand on every edge in the order of Table 2, buses from bit 0.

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
given by the timing models. In run r04 the mean arrival of ``clk`` at SS is
417 ps from the port, and the port registers lie within 38.2 ps of it.
``make clock-report`` gives the arrivals by group at each corner.

Both resets are synchronous and active low. At power-up both are held
together, ``rst_n`` for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles. Either may be applied alone later. The
interface document (section 8) states what each does.

5 Pass-through
==============

The reference-pixel bus and its credit cross the block in exactly two
``clk`` cycles each way, through a register stage at each edge, and the
top's budget of 500 ps applies at both edges. The testbench checks every
beat and credit in every run, across block resets. The stages have no
reset: the top's own reset, which holds ``pt_in_valid`` and
``pt_credit_in`` low for two cycles, flushes them.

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
