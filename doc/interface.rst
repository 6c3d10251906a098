.. ===========================================================================
.. interface.rst
.. Ports, records, ring frames and registers
.. ===========================================================================

=========================================
Ortler-AME affine motion estimator: ports
=========================================

1 Overview
==========

The block ``ame`` has one clock domain for the datapath (``clk``) and one for
the configuration ring (``ring_clk``). Every handshake port is on ``clk`` and
transfers a word at a rising edge where its valid and ready are both high.
Ready never depends combinationally on valid. A valid output stays high,
with its word unchanged, until the word is taken or ``rst_n`` clears it
(section 8). An input's valid may fall before its word is taken. Every port
budget is counted from the mean clock arrival at the registers.

2 Port list
===========

Table 1 lists every port with its edge, clock and budget.

=================  =====  ======  ==========  ======  =====================================
Port               Dir    Width   Clock       Edge    Use
=================  =====  ======  ==========  ======  =====================================
clk                in     1       --          north   datapath clock, 909 ps
rst_n              in     1       clk         north   synchronous reset, active low
win_valid          in     1       clk         north   window word offered
win_ready          out    1       clk         north   window word taken
win_data           in     128     clk         north   window word
src_valid          in     1       clk         north   source word offered
src_ready          out    1       clk         north   source word taken
src_data           in     128     clk         north   source word
cmd_valid          in     1       clk         north   CTU command offered
cmd_ready          out    1       clk         north   CTU command taken
cmd_data           in     46      clk         north   CTU command
res_valid          out    1       clk         south   result record offered
res_ready          in     1       clk         south   result record taken
res_data           out    109     clk         south   result or end record
scan_en            in     1       --          south   scan shift enable
scan_in            in     16      --          south   scan chain inputs
scan_out           out    16      --          south   scan chain outputs
ring_clk           in     1       --          west    ring clock, 4 ns
ring_rst_n         in     1       ring_clk    west    synchronous ring reset, active low
ring_in_data       in     16      ring_clk    west    ring word in
ring_in_frame      in     1       ring_clk    west    ring header marker in
ring_out_data      out    16      ring_clk    east    ring word out
ring_out_frame     out    1       ring_clk    east    ring header marker out
pt_in_valid        in     1       clk         west    pass-through beat valid
pt_in_tag          in     16      clk         west    pass-through tag
pt_in_data         in     256     clk         west    pass-through data
pt_out_valid       out    1       clk         east    pass-through beat valid
pt_out_tag         out    16      clk         east    pass-through tag
pt_out_data        out    256     clk         east    pass-through data
pt_credit_in       in     1       clk         east    credit returned by the consumer
pt_credit_out      out    1       clk         west    credit returned to the producer
=================  =====  ======  ==========  ======  =====================================

3 CTU command
=============

A command names one CTU. Commands are paired in order with buffer loads: the
k-th command accepted after reset belongs to the k-th group of 400 window
words and 256 source words. Table 2 gives the layout of ``cmd_data``.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
7:0        tag       returned in every record of the CTU
21:8       pred_x    predictor, integer pel, two's complement
35:22      pred_y    predictor, integer pel, two's complement
40:36      valid_w   valid width in subblocks; 0 to 16, values above 16 read as 16
45:41      valid_h   valid height in subblocks; 0 to 16, values above 16 read as 16
=========  ========  ==========================================================

A subblock (bx, by) is valid when bx < valid_w and by < valid_h. The
configuration in force when the command is accepted is stored with it and
applies to the whole CTU.

4 Window and source words
=========================

The reference window is 80 x 80 samples. Sample (x, y) of the window is the
reference picture sample at (ctu_x + pred_x - 8 + x, ctu_y + pred_y - 8 + y),
where (ctu_x, ctu_y) is the CTU's position in the picture. The sender pads the
picture edges. Window words come in raster order: word k holds row k / 5,
samples 16 (k mod 5) to 16 (k mod 5) + 15, with sample i of the word in bits
8i + 7 to 8i.

Source words come one 4x4 subblock to a word, subblocks in raster order
(word k is subblock bx = k mod 16, by = k / 16). Sample (i, j) of the subblock
is in bits 8 (4j + i) + 7 to 8 (4j + i).

The window and source streams are independent of each other and of the
command stream. A stream's ready is high while the buffer set being loaded is
free and that stream has not yet delivered its words for the set, except that
``win_ready`` is low in the cycle after each transfer of a row's fifth word
(window words 5r + 4). A window therefore takes at least 480 cycles, and
exactly 480 when ``win_valid`` is high in every cycle that ``win_ready`` is.
The source takes at least 256 cycles. The set is loaded when both streams are
complete, and loading moves to the other set as soon as that set is free.

``win_ready`` and ``src_ready`` rise within 16 cycles of the later of two
events: the transfer of the end record of the CTU two before, and the end of
the previous CTU's load. Once the configuration is present, ``cmd_ready``
rises within 16 cycles of the later of two events: the last command's
acceptance, and the transfer of the end record of the CTU accepted before
it. After a ``rst_n`` reset the first window and source go to set 0 from their
first words, whatever was loaded before.

5 Result records
================

Each CU that passes the warped check leaves as one result record, and each
CTU ends with one end record. Table 3 gives the layout of ``res_data``.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
108        end         0 for a result record, 1 for the end record
107:100    tag         the CTU's tag
99:97      cu_x        CU left edge in units of 8 pel
96:94      cu_y        CU top edge in units of 8 pel
93:92      size_w      CU width: 0 is 8, 1 is 16, 2 is 32
91:90      size_h      CU height, coded as size_w
89:72      cpv0_x      top-left control-point vector, 1/16 pel, predictor included
71:54      cpv0_y      as cpv0_x
53:36      cpv1_x      top-right control-point vector, 1/16 pel, predictor included
35:18      cpv1_y      as cpv1_x
17:0       sad         warped SAD of the CU, unsigned
=========  ==========  ========================================================

In the end record, bits 7:0 hold the number of result records of the CTU and
bits 99:8 are zero.

Records leave in a fixed order. CTUs leave in command order. Within a CTU the
quadrants are taken in raster order (north-west, north-east, south-west,
south-east). Within a quadrant the shape classes are taken in the order
8x8, 16x8, 8x16, 16x16, 32x8, 8x32, 32x16, 16x32, 32x32 (width x height),
and the CUs of a class in raster order.

6 Pass-through
==============

The pass-through carries the top's reference-pixel bus from west to east and
its credit from east to west. ``pt_out_valid`` and ``pt_out_tag`` and
``pt_out_data`` equal ``pt_in_valid``, ``pt_in_tag`` and ``pt_in_data`` two
``clk`` cycles earlier, and ``pt_credit_out`` equals ``pt_credit_in`` two
cycles earlier. Tag and data are only defined while valid is high. The
pass-through has no reset and no ready. Two cycles with ``pt_in_valid`` and
``pt_credit_in`` low flush it. A reset of the block does not disturb it.

7 Configuration ring
====================

7.1 Frames
----------

The ring is a chain of nodes clocked by ``ring_clk``. Every word entering on
``ring_in_data`` and ``ring_in_frame`` leaves on ``ring_out_data`` and
``ring_out_frame`` one ``ring_clk`` cycle later. ``ring_clk`` may stop
between frames, and section 7.3 counts its edges. A frame is two words: a
header with ``ring_in_frame`` high, then a data word with it low. Table 4
gives the header layout.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
15         read      1 for a read, 0 for a write
14:8       node      ring node address; this block answers to 0x15
7:0        address   register address
=========  ========  ==========================================================

A write addressed to this block loads the data word into the register. A read
addressed to this block replaces the data word, as it passes, with the
register's value, so the frame leaves east with the answer. A header followed
by another header has no effect, and the second starts a new frame. Every
word still passes unchanged. A data word
that no header precedes passes unchanged. Writes to read-only or unmapped
addresses change nothing, and reads of unmapped addresses return 0.

7.2 Registers
-------------

Table 5 lists the registers of node 0x15.

=======  ==========  ======  ========  =========================================
Addr     Name        Bits    Default   Meaning
=======  ==========  ======  ========  =========================================
0x00     RES_THR     11:0    0x020     residual threshold, 1/16 pel (2 pel)
0x01     SAD_MUL     7:0     0x18      warped SAD multiple, 1/16 (1.5)
0x02     ID          15:0    0x0A3E    read only
=======  ==========  ======  ========  =========================================

Bits above a register's width read as 0 and are ignored on writes.

7.3 Reaching the clk domain
---------------------------

RES_THR and SAD_MUL reach the ``clk`` domain through a four-phase handshake.
A write applies to every command accepted at least 16 ``ring_clk`` cycles
after the ``ring_clk`` edge that samples its data word, until a later write
to the same register or a ``ring_rst_n`` reset replaces it. A command
accepted earlier takes, for each register, either its old or its new value.
After a ``ring_rst_n`` reset, the defaults apply to every command accepted
at least 16 ``ring_clk`` cycles after the edge that first samples
``ring_rst_n`` high.

``cmd_ready`` stays low after a ``clk`` reset until the configuration has
arrived from the ring domain. It rises within 16 ``ring_clk`` cycles of the
later of two edges: the ``clk`` edge that first samples ``rst_n`` high and
the ``ring_clk`` edge that first samples ``ring_rst_n`` high. A stopped
``ring_clk`` delays it, since the cycles are ``ring_clk`` cycles. The
configuration comes from the first transfer that the ``clk`` side captures
after the reset, which began at most three ``clk`` cycles before the reset
ended. It therefore holds every write that the rule above covers, for any
length of ``rst_n`` and in any phase of a transfer.

8 Reset behaviour
=================

Both resets are synchronous and active low. Table 6 lists what each reset
alone does and its minimum length.

============  ==============  ===================================================
Reset         Minimum         Effect
============  ==============  ===================================================
rst_n         16 clk cycles   empties the datapath, the command queue and the
                              result queue, frees both buffer sets, and marks
                              the configuration absent until the ring domain
                              sends it again; the pass-through is untouched
ring_rst_n    4 ring cycles   restores the register defaults and sends them to
                              the clk domain once any transfer under way has
                              completed; the clk domain keeps its values until
                              then; every word sampled from the edge that
                              first samples ``ring_rst_n`` low to the edge
                              that first samples it high, both included,
                              leaves as 0, and a frame can begin at the next
                              edge
============  ==============  ===================================================

Every valid and ready output of a handshake port (win, src, cmd, res) is low
from the cycle after the edge
that first samples ``rst_n`` low until the cycle after the edge that first
samples it high. A window or source word can be accepted at the first edge
after that release edge, and a command once the configuration has arrived
(section 7.3). When both resets are applied together from power-up, each is
held for its own minimum length. At power-up each reset's minimum counts
from its own clock's first rising edge, and ``rst_n`` stays low until
``ring_rst_n`` has been sampled low by two ``ring_clk`` edges.

9 Requests that meet
====================

Table 7 gives the outcome wherever two requests can meet on one resource.

==========================================  ==========================================
Case                                        Outcome
==========================================  ==========================================
window or source word while no set is free  ready stays low; the word waits
command while the queue holds two           ready stays low
command before its window and source        accepted into the queue; the CTU starts
                                            when its set is loaded
ring write while a transfer is under way    the transfer completes with its own data;
                                            a second transfer then carries the new
                                            values
ring write in the same cycle as a command   the command takes the values already in
                                            the clk domain
ring write whose data word is sampled at    the transfer carries the earlier values;
the edge that starts a transfer             a second transfer then carries the new
                                            values
result back-pressure                        the fit, warp and search stall in turn;
                                            no record is lost or reordered
rst_n during a pass-through beat            the beat leaves two cycles after it entered
ring_rst_n during a ring read               the words that the reset covers (Table 6)
                                            leave as 0; a later word of the frame
                                            passes unchanged
==========================================  ==========================================
