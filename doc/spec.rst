.. ===========================================================================
.. spec.rst
.. Specification of the affine motion estimator
.. ===========================================================================

=================================================
Ortler-AME affine motion estimator: specification
=================================================

1 Design
========

``ame`` is the affine motion estimator of the camera SoC's VVC encoder, a flat
ASAP7 block with eight SRAM macros, closed at 1.1 GHz. For each 64x64 CTU it
searches every 4x4 luma subblock over -8 to +7 pel around the CTU's
predictor, fits a 4-parameter affine model to each of the 196 CUs whose sides
are 8, 16 or 32, rejects outlying subblocks and refits once, derives the VVC
subblock vectors of the fit and compares their warped SAD with the search.
CUs that pass leave south with two control-point vectors and their cost. The
top's reference-pixel bus crosses the block through two register stages, and
configuration arrives on a register ring. Ports, records and registers are
specified in the interface document (``doc/interface.rst``).

4K60 needs one CTU every 8,986 cycles. The block sustains one CTU every
8,800 cycles or fewer.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Table 1 lists the clocks. In ``func``, ``clk`` runs at 909 ps and
``ring_clk`` at 4 ns or slower, in any phase.

=========  ========  ===============  ========  ==================================
Clock      Port      func             shift     Contents
=========  ========  ===============  ========  ==================================
clk        clk       909 ps           10 ns     datapath, SRAMs, pass-through,
                                                handshake ports, clk side of the
                                                configuration crossing
ring_clk   ring_clk  4 ns             10 ns     ring stage, configuration
                                                registers, sending side of the
                                                crossing
=========  ========  ===============  ========  ==================================

Setup uncertainty is 27 ps and hold uncertainty 10 ps in both modes, with 5%
OCV on cells and nets. Setup is closed at SS (0.63 V, 100 C), hold at SS and
FF. The SRAMs have a typical view only, so they carry a 10% derate, and every
figure that rests on them is an estimate.

In ``shift`` both clock pins are driven from one tester clock at 100 MHz, in
phase, so ``clk`` and ``ring_clk`` are one synchronous pair in that mode. The
tree stage delays the root of the ``ring_clk`` tree by whole buffers, about
31 ps each at SS, until its registers' mean arrival is nearest that of
``clk`` at the worse of SS and FF. Timing repair and routing then move the
``clk`` tree, so the final offset differs. In run r08 the match was 17.6 ps
at the tree stage, and after routing ``ring_clk`` arrived 34.0 ps after
``clk`` at SS and 6.2 ps after it at FF, with shift hold met at every
corner.

2.2 Modes
---------

In ``func``, ``scan_en`` is held at 0 by case analysis and the two clocks are
asynchronous. Each path of the configuration crossing is bounded to one
``clk`` period (909 ps) without clock latency, and hold is not checked on it,
because the synchronizers take the crossing. In ``shift``, ``scan_en`` is held
at 1 and every path between the two clocks is timed for setup and hold on
the common 10 ns edge, with no exception. The lockup latch of chain 0 is
transparent while ``ring_clk`` is low, so each bit reaches the ``clk`` flops
half a shift period before they capture it.

2.3 Resets
----------

``rst_n`` (on clk) and ``ring_rst_n`` (on ring_clk) are active low and
synchronous. Each is registered once at the boundary and then buffered as a
tree. The registered reset gates every valid and ready output, and it is ORed
into every clock-gate enable, so gated registers see the reset edge.

A ``clk`` reset alone empties the datapath and both queues and frees both
buffer sets. The ``clk`` copy of the configuration is marked absent, and
``cmd_ready`` stays low until the ring domain has sent it again. The ring
domain sees the request through a synchronizer and sends its current values
(section 2.4).

A ``ring_clk`` reset alone restores the register defaults. The holding
register of the crossing is not reset, and it is loaded only while the
handshake is idle, so a transfer under way completes with its own data and
the ``clk`` domain never captures a mix of old and new bits. The defaults
follow in a second transfer. The ``clk`` domain keeps its values until they
arrive.

The minimum lengths follow from the crossing:

- ``ring_rst_n``: one cycle for the boundary register, one to clear the
  request, and two more so that the ``clk`` side, which samples the request
  through two flops (at most 3 ns), has seen it low before the holding
  register may reload. Minimum 4 ``ring_clk`` cycles (16 ns).
- ``rst_n``: at power-up the ring request and the holding register start
  in an unknown state, and the request is cleared by the second ``ring_clk``
  edge of the ring reset. ``rst_n`` stays low until then, so that the
  ``clk`` side never leaves its reset while the request is unknown. Each
  minimum counts from its own clock's first rising edge, since a register
  is reset only by an edge. The ``clk`` side itself needs only the
  boundary register and one reset edge, because its synchronizer and
  acknowledge are not reset and follow the request in reset too. The
  minimum is set at 16 ``clk`` cycles (14.5 ns) for margin, for a ``clk``
  reset alone as well.

2.4 Configuration crossing
--------------------------

The ring side keeps RES_THR and SAD_MUL (20 bits). A transfer starts when the
registers were written or reset since the last transfer, or when the ``clk``
side asks for them, and the handshake is idle (request low and the
synchronized acknowledge low). The ring side then loads the holding register
and raises the request. The ``clk`` side's acknowledge follows its
synchronized request one cycle later, in reset too, and the ``clk`` side
captures the holding register in the cycle in which the synchronized request
is high and the acknowledge still low. The ring side drops the request when
it sees the acknowledge, and the ``clk`` side drops the acknowledge when it
sees the request low. A write reaches the ``clk`` domain within 16
``ring_clk`` cycles of the edge that samples its data word, including one
transfer already under way.

The request's synchronizer is not reset. A ``clk`` reset holds the request
for values, and the handshake keeps running through the reset, so every
transfer captured during it is unused, and the ring side starts another
while the request for values stands. The capture that ends the request for
values, and raises ``cmd_ready``, is the first one after the reset. Its
request rose at most three ``clk`` cycles before the end of the reset, or
later, so the values hold every write made before that transfer began,
whatever the length of the reset and the phase of a transfer when it
began. A capture made during the reset loads values that this capture
replaces. A write whose data word is sampled at the edge that starts a
transfer stays marked as written, so the next transfer carries it.

After a ``clk`` reset a transfer under way completes within about eight
``ring_clk`` cycles, and the next is captured about one cycle after it
starts, so ``cmd_ready`` rises within 16 ``ring_clk`` cycles of the later
release, as for a write. The
ring side acts only on ``ring_clk`` edges, so a stopped ``ring_clk`` holds
``cmd_ready`` low until it runs again.

2.5 Port budgets that the limits do not fix
-------------------------------------------

The locked limits give the budgets of the handshake, pass-through and ring
ports in the functional mode. The others are derived here and listed in the
sign-off configuration after the locked limits.

- ``rst_n`` enters on the north edge and is sampled by one boundary register,
  as the north handshake inputs are, so it takes the north budget of 410 ps.
- ``ring_rst_n`` enters on the west edge with the ring words and takes the
  ring budget of 1.6 ns on ``ring_clk``.
- ``scan_en``, ``scan_in`` and ``scan_out`` sit on the south edge. In func,
  ``scan_en`` is held at 0 and the chains carry no data, so they take the
  south budget of 365 ps. ``scan_in[0]`` is timed on ``ring_clk``, because
  chain 0 starts on the ring flops, and the others on ``clk``.
- In shift, both clocks run at 10 ns. The functional ports keep their
  functional budgets in absolute time, since the logic outside the block is
  the same. The scan ports are driven by the tester and take 40% of the
  shift period, 4 ns, in and out.

3 Memories
==========

Table 2 lists the memories. A CTU owns buffer set n mod 2 (its window pair,
source and field SRAM) from its load until its warped check ends.

===========  ===============  ==========================================  ==============
Instance     Macro            Contents                                    Address
===========  ===============  ==========================================  ==============
W0, W1       fakeram_256x128  set 0 window, even and odd rows             6 (row / 2) + word
W2, W3       fakeram_256x128  set 1 window, even and odd rows             as W0, W1
S0, S1       fakeram_256x128  set 0 and set 1 source, a subblock a word   16 by + bx
F0, F1       fakeram7_256x32  set 0 and set 1 motion field                16 by + bx
regfile      standard cells   one quadrant's field, 8 read and 2 write    8 row + column
===========  ===============  ==========================================  ==============

Every SRAM is single-ported, so each is read or written in a cycle, never
both. Every macro sits behind a wrapper. The wrapper registers the read data
next to the macro's pins before any logic, because read data arrives about
240 ps after the edge with the derate. A unit that drives the enable and
address from its registers in cycle t finds the data at the wrapper's output
in cycle t + 2. The wrapper's output register loads only in the cycle after a
read, so it holds its data until the next read.

A field word holds dx in bits 3:0 and dy in bits 7:4 (two's complement,
-8 to 7), the best SAD in bits 19:8, and zeros in bits 31:20. A register-file
entry holds dx in bits 3:0, dy in bits 7:4, the valid bit (the subblock is
inside the CTU's valid area) in bit 8 and the inlier mark in bit 9, 10 bits
(section 5.5).

3.1 Window layout
-----------------

Each 80-sample window row is stored as six words at a stride of 13 samples.
Word k (0 to 5) of a row holds samples 13k to 13k + 15 in bytes 0 to 15,
except that word 5 holds samples 65 to 79 in bytes 0 to 14 and zero in
byte 15. Row r goes to the even macro of its set when r is even and to the
odd macro when r is odd, at address 6 floor(r / 2) + k. Each macro thus holds
its 40 rows in addresses 0 to 239, and addresses 240 to 255 are never
written or read.

Four samples that start at x (0 to 76) lie in word floor(x / 13) of their
row, from byte x mod 13, because x - 13 floor(x / 13) is at most 12. The
layout stores 480 words for the 400 of the port.

3.2 Window writer
-----------------

The window arrives as 400 beats of 16 samples, five beats a row in raster
order (interface document). The writer registers each beat at the port. In
the cycle after it takes beat b of a row it forms stored word b, and in the
cycle after that it writes it. Word 0 is beat 0. Word b (1 to 4) is bytes
16 - 3b to 15 of beat b - 1 followed by bytes 0 to 15 - 3b of beat b, so the
writer keeps the row's previous beat. Word 5 is bytes 1 to 15 of beat 4,
with byte 15 zero, and is formed one cycle after word 4.

The four window macros share one write data bus, so the writer stores one
word a cycle. It holds ``win_ready`` low in the cycle after it takes the last
beat of each row, which is the cycle that forms word 4 while word 5 waits.
A window therefore takes at least 480 cycles, of which 80 have ``win_ready``
low from the writer, and a top that offers a beat in every cycle loads a
window in exactly 480 cycles. The window is complete in the cycle in which
the last word (row 79, word 5) is written, which is the set's first loaded
cycle, so no reader of the set meets a write. Each word carries its set
through the two stages, and the load pointer moves to the other set only in
that first loaded cycle, so a pending word never goes to the next set. A
``clk`` reset in mid-load discards the partial window, and the first window
after the reset is loaded into set 0 from its first beat.

3.3 Window reads
----------------

The search (section 5.6) needs, for each pass of a subblock row and dy,
four window rows from the pair, two from each macro, as five aligned words
of 16 samples (aligned word j holds samples 16j to 16j + 15). Two
realigners in the search unit, one on the even and one on the odd read data
of the pair, build them from the stored words. Aligned word 0 is stored
word 0. Aligned word j (1 to 4) is bytes 3j to 15 of stored word j followed
by bytes 3 to 3j + 2 of stored word j + 1. The read plan reads stored word
j + 1 where it read aligned word j before, and the realigner combines it
with bytes 3 to 15 of stored word j, which it holds in a register of the
row. That register loads only from the row's stored words 1 to 4: word 1
comes from a read ahead in a slot that the plan leaves idle, and words 2 to
4 from the reads that form aligned words 1 to 3. A read of word 0 or word 5
leaves it unchanged. A row thus takes six reads in place of five, and a pass
twelve on each macro. The warp reads the wrapper's output directly.

Table 3 gives the reads of one macro for the rows of pass p at LANES = 12,
by slot of the sequencer (section 5.6). The first row of the macro is the
lower of its two rows. The row buffer takes each word two slots after its
read.

=====================  ==========  ===========  ============  ===================
Slot                   Row         Stored word  Aligned word  Register loads
=====================  ==========  ===========  ============  ===================
12 of pass p - 1       second      1            none          word 1
13 of pass p - 1       first       1            none          word 1
14 of pass p - 1       second      2            1             word 2
15 of pass p - 1       first       0            0             no
16 of pass p - 1       second      0            0             no
18 of pass p - 1       first       2            1             word 2
21 of pass p - 1       first       3            2             word 3
0 of pass p            second      3            2             word 3
4 of pass p            first       4            3             word 4
6 of pass p            second      4            3             word 4
10 of pass p           first       5            4             no
11 of pass p           second      5            4             no
=====================  ==========  ===========  ============  ===================

Slots 1, 2, 3, 5, 7, 8, 9, 17, 19 and 20 have no window read. A register
loads at the edge at which the next read's data reaches the wrapper's
output, so the realigner's output holds between reads as the wrapper's
data does. Each row's register is written by the read ahead in slot 12 or
13 only after the row's last use in slot 10 or 11. At LANES = 16 the second
row's read ahead (phase 5) comes before the second row's last use of its
register (phase 7), so that configuration has a third register for it.

The warp reads a block at window position (x, y) (section 4.4) as rows y to
y + 3, two from each macro: rows y and y + 1 in its first read cycle and
rows y + 2 and y + 3 in its second, both from stored word floor(x / 13). A
warped block thus takes two read cycles for any vector.

4 Function
==========

All arithmetic in this section is exact integer arithmetic. The reference
model (``model/ame_model.py``) follows it bit for bit.

4.1 Integer search
------------------

For subblock (bx, by) of the CTU and candidate (dx, dy), with dx and dy in
-8 to 7, the SAD is the sum over i, j in 0 to 3 of
``|src(4bx + i, 4by + j) - win(4bx + dx + 8 + i, 4by + dy + 8 + j)|``. The best
vector is the first candidate in this order, which is total:

1. the least SAD,
2. among equal SADs, the least cost ``|dx| + |dy|``, the distance from the
   predictor in pel, which is the cheapest vector for the encoder to code,
3. among equal SADs and costs, the smaller dy,
4. and then the smaller dx.

Every subblock is searched, valid or not. Table 4 gives an example of each
class of tie.

============================================  ==========  ===========  =================
Tied candidates (dx, dy)                      Decided by  Winner       Release 1.1's
============================================  ==========  ===========  =================
all 256 (flat content)                        cost        (0, 0)       (-8, -8)
(3, -2) cost 5 and (1, 1) cost 2              cost        (1, 1)       (3, -2)
(1, 0), (0, 1), (-1, 0), (0, -1), cost 1      dy          (0, -1)      (0, -1)
(-1, 0) and (1, 0), cost 1                    dx          (-1, 0)      (-1, 0)
(-8, 7) and (7, -8), cost 15                  dy          (7, -8)      (7, -8)
============================================  ==========  ===========  =================

Release 1.1 gave every tie to the smaller dy and then the smaller dx, so on
flat content every subblock reported (-8, -8), every CU fitted a pure
translation 8 pel off the predictor with zero residual, and the CU passed
its warped check with control-point vectors of (-128, -128) in 1/16 pel
(with a zero predictor). Release 1.2 reports (0, 0) there, and such CUs
leave with the predictor as both control-point vectors, where SAD_MUL is
16 or more or the summed SAD is zero. The top sees the change in the motion
field, in the records' vectors and cost of CUs that hold tied subblocks, in
which CUs pass where a tie moves a subblock into or out of the inliers, and
in which CUs pass the warped check with the same inliers, because their
vectors now fetch other samples. Ports, record formats and the cycles per
CTU are unchanged. Ties also occur in ordinary content: of the generated
cases, ``directed``, ``config`` and ``workload`` give other records, and
``outliers``, ``short`` and ``hold`` other field words. Every case, and the
search unit bench's vectors, are generated from the model of the release
under test.

4.2 Fit
-------

CU coordinates count subblocks from the CU's top-left subblock: i is the
column and j the row. A pass over a set of subblocks forms these sums, each
over the set's subblocks with their best vectors (u, v):

=====  =========================  =====
Sum    Term                       Bits
=====  =========================  =====
N      1                          7
Sx     i                          9
Sy     j                          9
Sq     i*i + j*j                  13
Su     u                          11
Sv     v                          11
P      i*u + j*v                  15
Q      i*v - j*u                  15
=====  =========================  =====

The least-squares model u = a i - b j + c, v = b i + a j + d is held as
integers:

- D  = N Sq - Sx Sx - Sy Sy (positive once two distinct subblocks are in
  the set)
- Na = N P - (Sx Su + Sy Sv), so that a = Na / D
- Nb = N Q - (Sx Sv - Sy Su), so that b = Nb / D
- Kx = D Su - Na Sx + Nb Sy, so that c = Kx / (N D)
- Ky = D Sv - Nb Sx - Na Sy, so that d = Ky / (N D)

For subblock (i, j) the count-scaled errors are

- Ex = N D u - (N Na i - N Nb j + Kx)
- Ey = N D v - (N Nb i + N Na j + Ky)

and the subblock is an inlier when ``16 (|Ex| + |Ey|) <= RES_THR x N D``, which
is the L1 residual in pel held against RES_THR in 1/16 pel with no divide.

A CU is handled in four steps:

1. If any of its subblocks is outside the CTU's valid area, it fails.
2. Pass 1 takes every subblock of the CU. Its model marks the inliers.
3. If fewer than two subblocks are inliers, the CU fails.
4. Pass 3, the refit, takes the inliers, and its model gives the
   control-point vectors.

4.3 Control-point vectors
-------------------------

A subblock's centre lies at pel (4i + 2, 4j + 2) from the CU's top-left
corner, so the top-left control point is at i = j = -1/2 and the top-right
at i = w - 1/2, j = -1/2, where w is the CU width in subblocks. With the
refit's sums, the numerators over 2 N D are

- n0x = 2 Kx + N (Nb - Na)
- n0y = 2 Ky - N (Nb + Na)
- n1x = n0x + 2 N w Na
- n1y = n0y + 2 N w Nb

Each vector in 1/16 pel is R(8 n / (N D)) + 16 p, where p is the predictor
component in integer pel, and the sum is rounded once, to nearest with ties
away from zero. With q = floor(8 n / (N D)) and r = 8 n - q N D
(0 <= r < N D), s = q + 16 p, the result is s + 1 when 2 r > N D, or when
2 r = N D and s >= 0, and s otherwise. A CU whose vector lies outside
-131,072 to 131,071 fails, so a record never carries a wrapped vector.

4.4 Warped check
----------------

The subblock vectors of a passing fit follow VVC's derivation of motion
vector arrays from affine control-point motion vectors for the 4-parameter
model and one reference list (Versatile Video Coding, ITU-T H.266, clause
8.5.5.9), with the CU's width cbWidth = 4 w and height cbHeight = 4 h:

- mvScaleHor = cpv0_x << 7, mvScaleVer = cpv0_y << 7
- dHorX = (cpv1_x - cpv0_x) << (7 - log2(cbWidth)), dVerX likewise with y
- dHorY = -dVerX, dVerY = dHorX
- xPos = 2 + 4 i, yPos = 2 + 4 j for subblock (i, j), or xPos = cbWidth >> 1,
  yPos = cbHeight >> 1 for every subblock of a CU in fallback
- mvx = mvScaleHor + dHorX xPos + dHorY yPos, mvy = mvScaleVer + dVerX xPos
  + dVerY yPos
- each component is rounded by the clause's rounding process for motion
  vectors with a right shift of 7, ``(m + 64 - (m >= 0)) >> 7``, which
  rounds ties toward zero, and clipped to -131,072 to 131,071

Each component is then rounded to integer pel by the same process with a
right shift of 4, ``(m + 8 - (m >= 0)) >> 4``, and the predictor is
subtracted. The subblock at pel (X, Y) of the CTU reads the window at
x = clip(X + rx + 8, 0, 76) and y = clip(Y + ry + 8, 0, 76), where (rx, ry)
is that relative integer vector.

The clause bounds the reference area that the subblocks of one CU may
fetch. Every decoder applies this bound as part of the vector derivation,
whatever its own reference fetch, so the block must apply it to cost the
vectors that a decoder will use. With

- bxWXh = (``|4 (2048 + dHorX)|`` >> 11) + 9, bxHXh = (``|4 dVerX|`` >> 11) + 9
- bxWXv = (``|4 dHorY|`` >> 11) + 9, bxHXv = (``|4 (2048 + dVerY)|`` >> 11) + 9

a CU is in fallback unless both bxWXh x bxHXh <= 165 and bxWXv x bxHXv <=
165. In the 4-parameter model bxWXv = bxHXh and bxHXv = bxWXh, so the two
products are equal and one comparison decides. Every subblock of a CU in
fallback takes the vector at the CU's centre. The rounding, the clip and
the window read below are the same in both cases.

For a CU that a decoder predicts from both lists, the clause replaces this
bound by bxWX4 x bxHX4 <= 225, where bxWX4 and bxHX4 span the four corners
of the same list's subblock reference area. That bound depends on this
list's vectors and on the prediction direction only, not on the other
list's vectors. For the 4-parameter model a CU is in fallback under it when
(``|4 (2048 + dHorX)|`` + ``|4 dVerX|``) >> 11 is 7 or more, which includes every
CU in fallback under the bound above. Whether a CU is bi-predicted is
decided after the searches of both lists, outside the block, so the block
applies the bound of uni-prediction to every CU. The two rules therefore
differ in one direction only. An 8x8 CU with cpv1 - cpv0 = (0, 96) gives
13 x 12 = 156 under the bound of uni-prediction, so the block costs its
per-subblock vectors, but 16 x 16 = 256 > 225 under that of bi-prediction,
so a decoder that predicts it from both lists uses its centre vector. The
mode decision must cost such a CU itself.

VVC codes explicit control-point vectors only for CUs whose width and height
are both 16 or more. A CU with a side of 8 can take affine motion only by
affine merge, with inherited control points, so its record tells the mode
decision about the motion but cannot be coded as it stands. Every CU in
fallback in the generated cases has a side of 8.

Table 5 gives the bound near its edge for 8x8 CUs (cbWidth = 8, so dHorX
and dVerX are 16 times the control-point differences). Products of 166 and
167 cannot occur, because neither has two factors of 9 or more.

=====================  ===========  ===========  ===============  ==========
cpv1 - cpv0            dHorX        dVerX        product          fallback
=====================  ===========  ===========  ===============  ==========
(-48, 200)             -768         3,200        11 x 15 = 165    no
(-16, 176)             -256         2,816        12 x 14 = 168    yes
(0, 128)               0            2,048        13 x 13 = 169    yes
(96, -64)              1,536        -1,024       16 x 11 = 176    yes
=====================  ===========  ===========  ===============  ==========

The last row is the CU at pel (16, 24) of the random case's CTU with tag
0x11 (RES_THR 94, SAD_MUL 41, predictor (6409, -5845)), whose control-point
vectors are (102472, -93592) and (102568, -93656) and whose summed best SAD
is 517. Its centre, at xPos = yPos = 4, gives the vector (102552, -93576)
for all four subblocks. The warped SAD is then 1,558, and 16 x 1,558 >
41 x 517, so the CU fails. Releases 1.1 to 1.3 leave the fallback out, take
the per-subblock vectors, and send the CU as a record with cost 1,051.

Releases 1.1 to 1.3 differ from this rule only for CUs in fallback. Their
control-point vectors, the records' format and order and the cycles per CTU
are the same, but the warped SAD of such a CU changes, so its record may
carry another cost, disappear, or appear, and the end record's count
follows. Table 6 gives the counts on the generated cases, from the model
with and without the rule (release 1.4's case generator prints the
fallback count of each case).

==========  ====  ===========  ===========  ============  ==========  ===========
Case        CTUs  Fitted CUs   In fallback  Other cost    Record      Record
                                                          lost        gained
==========  ====  ===========  ===========  ============  ==========  ===========
directed    4     521          1            0             0           0
random      3     579          2            0             1           0
edge        3     99           1            0             1           0
outliers    2     127          1            0             0           0
config      6     1,009        3            1             1           0
workload    6     1,134        0            0             0           0
short       2     353          1            0             0           0
hold        4     368          0            0             0           0
worst       6     1,176        0            0             0           0
stress      6     1,176        112          112           0           0
flat        5     979          0            0             0           0
==========  ====  ===========  ===========  ============  ==========  ===========

The fallback arises on small CUs with a steep fit. The workload has none,
so its measured rate and results stay, but content with more noise than the
generated cases gives more.

The warped SAD is the sum over the CU's subblocks of the SAD between the
source subblock and the 4x4 window block at (x, y). The CU's summed best SAD
is the sum of its subblocks' best SADs from the search. The CU passes when
16 x warped SAD <= SAD_MUL x summed best SAD, and it then leaves as a result
record.
5 Units and pipeline
====================

5.1 Units
---------

Table 7 lists the units and their rates.

===========  ======================================================  ====================
Unit         Function                                                Cycles per CTU
===========  ======================================================  ====================
input        2-entry command queue with the configuration at         480 or more for the
             acceptance, window and source writers into the free     window, 256 or more
             set, set states and context per set                     for the source
search       realigners, row buffer, LANES SAD lanes, per-subblock   5,653 (LANES = 12)
             minimum, field write                                    4,117 (LANES = 16)
fit          register-file loader, register file, 8 sum lanes,       at most 3,407
             2 residual lanes, solver, control-point dividers,
             queue of 8 CUs
warp         VVC subblock vectors, window and source reads, SAD,     at most 4,628
             comparison, records
result       record queue of 4 to the south port
passthru     two stages each way
ring         ring stage, register map, sending side of the crossing
===========  ======================================================  ====================

5.2 Buffer sets
---------------

Each set moves through four states: free, loaded, search and post. The input
unit writes the free set that the load pointer names, and marks it loaded
when both streams are complete. A loaded set enters search when the command
queue holds its command and the search unit is idle; the command's
configuration is then copied into the set's context. After the search the set
enters post: the fit reads its field SRAM and the warp reads its window and
source SRAMs. The set is free again when the warp has sent the CTU's end
record.

In each state one unit owns each SRAM port of the set: the input unit in
free and loaded (the last write lands in the first loaded cycle), the search
unit in search, and in post the fit (field) and the warp
(window and source). The memory unit selects the port by the set's state.

5.3 Unit interfaces
-------------------

Every unit runs on ``clk`` with the internal active-high reset ``rst`` and
passes ``scan_en`` to its clock gates.

The search unit takes a one-cycle ``start`` and returns a one-cycle ``done``
after the CTU's last field word is written. Its memory ports are
``win_rd_en_even``, ``win_rd_addr_even``, ``win_rd_en_odd``,
``win_rd_addr_odd``, ``src_rd_en``, ``src_rd_addr``, with the read data
``win_rdata_even``, ``win_rdata_odd`` and ``src_rdata``, and the field
write port ``fld_wr_en``, ``fld_wr_addr``, ``fld_wr_data``.

The fit unit takes ``start`` with the context ``ctx_tag``, ``ctx_pred_x``,
``ctx_pred_y``, ``ctx_valid_w``, ``ctx_valid_h`` and ``ctx_thr``. It raises
``busy`` in the cycle after ``start`` and holds it until the CTU's end marker
has entered its queue. It reads the
field through ``fld_rd_en``, ``fld_rd_addr`` and ``fld_rdata``. Its queue
drives ``cu_valid``, takes ``cu_ready``, and carries ``cu_last`` (the
end marker, with no CU), ``cu_x``, ``cu_y``, ``cu_size_w``, ``cu_size_h``,
``cu_cpv0_x``, ``cu_cpv0_y``, ``cu_cpv1_x``, ``cu_cpv1_y`` and
``cu_best_sad``. Only CUs whose fit passed enter the queue, in record order.

The warp unit takes the CU queue, the context of the set in post
(``ctx_pred_x``, ``ctx_pred_y``, ``ctx_mul``, ``ctx_tag``), and reads the
window and source through ports named as the search unit's. It drives
``rec_valid`` and ``rec_data`` (the record as it leaves the block) and takes
``rec_ready``. It holds up to four CUs in its table. It pulses ``ctu_done``
in the cycle after the edge that takes
the end record, and takes no CU of the next CTU before then. The scheduler
switches the warp's context and SRAM ports at the edge that samples
``ctu_done``, and the warp reads the new context no earlier than three
cycles later.

5.4 Rate
--------

The rate is stated for a top that offers window, source and command words
whenever the block is ready for them and holds ``res_ready`` high. Three of
the unit rates of Table 7 are bounds that hold for any content. The search
takes 5,653 cycles a CTU at LANES = 12 (section 5.6), whatever the samples.
The warp takes two read cycles for each warped block (section 3.3), and a
CTU has at most 2,304 of them, one for each subblock of each of its 196 CUs
when every CU passes its fit, so it takes at most 4,608 read cycles and 20
of pipeline, W = 4,628. A CU holds its entry of the warp's table for about
25 cycles beyond its reads, until its record leaves, so the table holds four
CUs: with three, a run of 8x8 CUs (eight read cycles each) left one read
cycle idle in every three CUs. The window takes L = 481 cycles from its first beat
to the set's first loaded cycle, and the source, in its own macro, 257.

The fit's time depends on content only through the outcome of each CU: it
passes (or fails on range or overflow in the vector dividers, which takes
as long), it fails on its inliers after pass 3, or it fails on the valid
area after pass 1 and skips pass 3. Samples, thresholds and predictors
change no other timing of the pipeline of section 5.5. When every CU passes, the fit takes
3,391 cycles a CTU: the vector dividers take a CU every 13 cycles and wait
only at class and quadrant boundaries. A CU that fails frees its context
early, so two CUs of the next class can start in consecutive cycles, and
the younger one's pass-2 reads then take the register file ahead of the
older one's pass-3 reads while the dividers wait on the older one. That
costs 2 cycles in a quadrant when the freed CU failed after pass 3, and 4
when it failed after pass 1. A field of real content, zero motion with
two subblock columns of each quadrant moved so that the fifth 8x16 CU of
each quadrant fails on its inliers, takes 3,399 cycles in the fit unit
bench. A cycle model of the fit's scheduler, register-file port, pipelines
and dividers, explored over every outcome of every CU with states merged
cycle by cycle, gives at most F = 3,407 (``make fit-bound``). The model
gives the RTL's cycle count on each of the 432 CTUs of ``make
fit-bound-check``, whose forced outcomes include the pattern that takes
3,407 on the RTL too, but it is not proven equal to the RTL. Without the
model, a max-plus recurrence over each CU's allocation, last read and
retirement, whose terms are the RTL's fixed latencies, its four contexts in
order, the class barrier and the read port's priority, bounds the fit at
3,987 cycles (``scripts/fit_bound/fit_hand_bound.py``, run by ``make
fit-bound``). A CU waits on at most three older CUs of its class for all
their reads, on at most three younger ones for their pass-2 reads (and the
rest of one locked pass-1 stream), and, in the classes of one chunk, on
the read port's spacing bubbles. Assertions bound to the scheduler
(``tests/assert/ame_fit_port_assert.sv``) check that reading of the port
on every simulated cycle:

- the four rules of section 5.5, oldest CU first, with the port idle only
  for a spacing bubble and never two stream ends in consecutive cycles
- the lock, which only pass-2 reads interrupt, never an idle cycle or
  another stream
- one pass of one CU a cycle, and the class's count of chunks in passes 1
  and 3 (1 to 8) and of pairs in pass 2 (2 to 32)
- ahead of a CU, a younger CU reads only its first pass-2 pair while the
  CU is in pass 2, and pass-2 pairs or the rest of a locked pass-1 stream
  while it is in pass 3, in all at most one pass 2 for each of up to three
  younger CUs and one chunk less than a stream for the lock
- while a CU could read, the port idle for at most two cycles for each
  older CU with reads left at its allocation, and one more, in the classes
  of one chunk, and never in the others
- one shape class among the CUs with reads left
- at most 9 cycles waiting for the model and 5 for the marks

They run in every fit unit bench run, the forced outcomes of ``make
fit-bound-check`` included, where a bind places the checker in the
scheduler. The sign-off's bench check refuses a bench that binds into the
design, so release 1.3's sources instantiate the checker in the scheduler
by a patch of ``eco/release13``, and every top-level bench run of release
1.3's sign-off carries it. Releases 1.1 and 1.2 keep their sources, and
their top-level bench runs with the bind under ``make fit-assert-bench``.
``make fit-assert-check`` sees each assertion fail on a deliberate mutant
of the scheduler. No run on the flat netlist carries them, since the
scheduler is not a module there. The assertions cover only the cycles
simulated, and the other terms of the recurrence (the loads, the last read
to retirement, the vector unit and the tail) are read from the RTL and not
asserted.

A CTU holds its buffer set from the first beat of its load until the warp
sends its end record. In that time the set is loaded, waits for the search
unit, is searched, and is read by the fit and the warp. The warp takes no CU
of a CTU before the previous CTU's end record, and the fit runs at most a
queue of eight CUs ahead of it, so in the worst case the fit and the warp of
consecutive CTUs run one after the other. In every cycle of a CTU's post
phase the fit or the warp is at work on it, so the phase lasts at most
F + W = 8,035 cycles. The hand-over between the set states adds h = 12
cycles (set free to ``win_ready``, loaded to search start, search end to
post, end record to free).

The period P between CTUs is the largest of the periods that each part
allows on its own:

- the search unit and its start, S + 3 = 5,656
- the fit and the warp in series, F + W + 3 = 8,038
- the two buffer sets, each held for L + S + F + W + h cycles at most,
  (481 + 5,653 + 8,035 + 12) / 2 = 7,091 (rounded up)

so P is at most 8,038 cycles for any content, against the limit of 8,800
and the 8,986 that 4K60 needs. With the fit's bound from the RTL alone,
3,987, the fit and the warp in series allow 8,618, also within the limit.
The bound is loose, because the warp waits on the fit only at the start of
a CTU and the fit and warp overlap. In practice the search sets the period,
which is then close to S for any content.

The content that is worst under this layout is a CTU in which every CU
passes its fit, because that gives the warp the most blocks, and the
position of the warped blocks no longer counts. The generated case of
``test=worst`` is such content: every CU passes its fit (275 of its 1,176
then fail the warped check) and every warped block would have spanned two
words of the previous layout. The case ``stress`` runs in the same test,
and every CU passes its fit and the warped check, with the fallback of
release 1.4 too. Its warped blocks start at every x
from 0 to 76 and so in every byte that a block can start in (bytes 0 to 12
of words 0 to 4, bytes 0 to 11 of word 5), and some are clipped at each
edge of the window. While such CTUs run, the search sets the period, and
``win_ready`` is low from the end of a load until the set is free again,
about 5,180 cycles of each period, plus one cycle in six during the load.
``src_ready`` is low for about 5,400 cycles, and ``cmd_ready`` while both
command-queue entries hold a CTU that waits for the search.

The RTL simulation of the testbench at commit ``cba6584`` measures 5,655
cycles per CTU on both cases and 5,675 on the sustained workload. On both
cases ``win_ready`` is low for at most 5,176 cycles at a time,
``src_ready`` for 5,399 and ``cmd_ready`` for 5,654, and ``res_valid`` for
973 between records.

5.5 Fit pipeline
----------------

The register file holds one quadrant, 64 entries of 10 bits at address
8 row + column. Each of the eight sum lanes has its own read port, a 64:1
multiplexer from the lane's 6-bit address register to its lane register, so
any lane reads any entry and a read takes one cycle. Table 8 lists the two
write ports.

=====  ==========================================  ==================  ===========
Port   Writer                                      Bits written        When
=====  ==========================================  ==================  ===========
A      loader, one entry a cycle                   9:0, mark 0         load
A      residual lane 0, the pair's even subblock   9 (the mark)        pass 2
B      residual lane 1, the pair's odd subblock    9 (the mark)        pass 2
=====  ==========================================  ==================  ===========

Every pass-2 pair writes both of its marks, 1 for an inlier and 0 for an
outlier, so a mark never survives from another CU. Passes 1 and 2 ignore
bit 9. The loader starts a quadrant only when no CU has a read left to make
and no mark write is pending, so it never meets a mark write on port A, and
a quadrant's first CU is allocated only after the loader's last write has
landed. The two residual lanes take an even-odd pair, so ports A and B never
write one entry in the same cycle. A write lands at the clock edge that ends
its cycle, and a read in the same cycle returns the entry's previous value.

Up to four CUs are in flight, each with its own context: position, sums,
model terms and the summed best SAD. The contexts are allocated and retired
in record order. Every CU in flight with reads to make belongs to one shape
class. The first CU of the next class is allocated only when no context
has a read left to make, that is when every CU in flight has issued its
last pass-3 read or has failed. The CUs of one class tile the quadrant, so
no two of them share an entry, and each CU reads in pass 3 exactly the marks
that its own pass 2 wrote. A CU's first pass-3 read comes at least one cycle
after its last mark write has landed.

The read ports serve one CU a cycle. Passes 1 and 3 read up to eight
subblocks a cycle on all eight ports. Pass 3 reads every subblock of the CU,
and a lane whose entry has no mark adds nothing to the sums. Pass 2 takes
one pair a cycle on ports 0 and 1 into the two residual lanes, which keeps
the unit small while its rate stays well inside the warp's. The reads of a
cycle go to the first of these that has one to make:

1. a CU that has not yet started pass 2, oldest first, so that the refit
   loop stays short
2. a CU in pass 2, oldest first
3. the pass-1 or pass-3 stream that holds the sum lanes until its last chunk
4. the oldest CU with a pass-1 or pass-3 read to make

The solver takes the sums of a CU at most every other cycle, so the last
chunk of a stream waits a cycle when another stream ended in the cycle
before.

Table 9 gives the cycle budget of the refit loop, from a CU's last pass-1
address register to its model terms at the residual lanes' input register.
For a CU that fails after pass 1 the loop ends at its failing model. The
limit is 20, and an assertion checks every CU. The class rule acts at
allocation, before the loop starts, so no step waits on it. A CU whose model
is ready while older CUs are fresh for pass 2 waits one cycle for each, at
most three with four contexts, so the worst case is 14 cycles.

==========================================  ======
Step                                        Cycles
==========================================  ======
address register to lane register           1
lane terms and pair sums                    1
chunk total                                 1
CU accumulator                              1
products of the sums                        1
divisor and numerators (D, Na, Nb)          1
Kx and Ky products on shared multipliers    2
Kx, Ky and the count-scaled terms           1
context write                               1
first pass-2 read to the residual lanes     1
Total                                       11
==========================================  ======

The fit unit's bench measures the total on every CU and prints it as
``FIGURE refit_loop_cycles`` (11).

After the refit, four radix-4 dividers form the control-point vectors of a
CU in parallel, 13 cycles each, outside the loop.

5.6 Search passes
-----------------

The search takes the CTU in 256 passes, one for each subblock row by and
each dy. A pass reads window rows 4 by + dy + 8 to 4 by + dy + 11 from the
pair, two from each macro, and every lane takes one dx of one subblock of
the row in each cycle. Each of the four rows enters the row buffer, a shift
register that moves four samples a cycle, so that its position 0 is the left
column of the current subblock, and the realigners of section 3.3 give it
the aligned words that it takes.

At LANES = 12 the lanes form three quads of four, each taking four dx of one
subblock, and a pass takes 22 cycles: 64 quarters of four dx in 22 slots of
three, with the row buffer holding in every fourth slot. The plan reads a
macro in ten slots of a pass for the aligned words and in two more for the
read-ahead words (slots 12 and 13), and 10 of the 22 slots stay idle. The
sequencer starts in slot 12 of a partial pass that fills the row buffer
before the first pass, and after the last pass the lanes, the sums and the
minimum drain. The search takes 256 x 22 = 5,632 cycles of passes and
21 of fill and drain, 5,653 cycles a CTU. At LANES = 16 a pass takes 16
cycles, the partial pass starts in phase 5, and the search takes 4,117.

5.7 Search minimum
------------------

The minimum takes the SADs of one cycle's lanes through a tree over dx,
then keeps a running best for each of the 16 subblocks of a row across the
16 passes of dy. Each candidate carries its index dx + 8. Within one pass dy
is fixed, so the order of section 4.1 reduces to the least SAD, then the
least ``|dx|``, then the smaller dx. A node of the tree whose two inputs lie
on one side of dx = 0 needs no cost: on equal SAD it keeps the input nearer
dx = 0, the higher index for dx < 0 and the lower for dx >= 0. A node whose
inputs can lie on both sides compares ``|dx|`` of the two indices on equal
SAD, and keeps the negative dx when they are equal. ``|dx|`` runs from 0 to
8 and takes 4 bits, and the cost ``|dx| + |dy|`` runs from 0 to 16 and
takes 5 bits.

At LANES = 12 the quads take the quarters of section 5.6 (dx -8 to -5, -4
to -1, 0 to 3 and 4 to 7). Table 10 gives the tie rule of each node by the
phase of its data. Quad A always holds a negative quarter and quad C a
non-negative one. Quad B holds quarter 1 in phases 0 and 1 and quarter 2 in
phases 2 and 3, so its nodes take the direction from the phase of the slot
whose SADs they hold: the first level from the phase that arrives with the
lanes' SADs, and the quad level from that phase one cycle later.

Table 10 lists the nodes of the split minimum at LANES = 12 whose outputs
are used, and how each decides a tie. The A-B pair of phase 2 and the B-C
pair of phases 0, 1 and 3 are not read.

==============================  ==================  ============================================
Node                            Quarters compared   On equal SAD
==============================  ==================  ============================================
pairs and quad of A             0, or 1             the higher index
pairs and quad of B             1 (phases 0, 1)     the higher index
pairs and quad of B             2 (phases 2, 3)     the lower index
pairs and quad of C             2, or 3             the lower index
A with B, phases 0 and 1        0 with 1            the higher index (B)
A with B, phase 3               1 with 2            the smaller ``|dx|``, then the negative dx
B with C, phase 2               2 with 3            the lower index (B)
tail, phase 0: C with A and B   2 with 0 and 1      the smaller ``|dx|``, then the negative dx
head, phase 3: C with A and B   3 with 1 and 2      A and B, whose ``|dx|`` is at most 4
final: head with earlier tail   any                 the smaller ``|dx|``, then the negative dx
==============================  ==================  ============================================

At LANES = 16 every node of the first three levels lies on one side of
dx = 0, and only the last compares ``|dx|``.

The running best holds the SAD, dy and dx of each subblock, as before, with
dy and dx in the field word's two's complement. A later pass has a larger
dy, so its candidate replaces the best only if its SAD is smaller, or its
SAD is equal and its cost ``|dx| + |dy|`` is smaller. The cost term is
formed there, combinationally: for the candidate from the tree's index
(dx + 8) and the pass counter (dy + 8), and for the best from its stored
two's complement vector. No register is added, and the field word and the
cycles per CTU are unchanged. Section 6.6 gives the cells that the change
adds.

5.8 Warp vector walker
----------------------

The warp's vector walker takes each CU of the warp's table in three setup
cycles and then steps through its subblocks, one a cycle when the fetch
takes them. In the first setup cycle it loads the control-point vectors, in
the second it forms the step registers, which hold dHorX / 4 and dVerX / 4
for the whole CU, and in the third it starts the vector of the first
subblock. A column step adds dHorX / 2 to the running vector, and a row step
starts the next row from the row's first vector. The running vectors hold
mvx / 8 and mvy / 8, whose low three bits are zero in every case.

The fallback of section 4.4 is decided from the step registers alone. As
both hold dHorX / 4 and dVerX / 4, bxWXh = (``|512 + dHorX / 4|`` >> 7) + 9 and
bxHXh = (``|dVerX / 4|`` >> 7) + 9. The product is not formed. The CU is in
range when A = ``|512 + dHorX / 4|`` >> 7 and B = ``|dVerX / 4|`` >> 7 satisfy B <=
limit(A), with limit(0) to limit(9) equal to 9, 7, 6, 4, 3, 2, 2, 1, 0 and
0, and it is in fallback (signal ``fallback`` of the walker) when A or B
exceeds 9 or B exceeds limit(A). The step registers are loaded at the end of
the second setup cycle and hold until the CU's last subblock, so the flag
is valid from the third setup cycle on and belongs to the CU whose steps
are held. It is combinational and needs no register of its own.

In the third setup cycle the walker forms both the first subblock's vector
and the centre. The centre is

- x: (cpv0_x << 4) + (d_hor << log2 w) - (d_ver << log2 h)
- y: (cpv0_y << 4) + (d_ver << log2 w) + (d_hor << log2 h)

where d_hor and d_ver are the step registers and w and h the CU's width and
height in subblocks (2, 4 or 8). The walker takes w from the size code that
it holds and h from its last row index. The flag selects between the two
vectors last, because its logic (an addition, an absolute value and the
table) arrives later than the shifted operands. In the following cycles the
flag likewise selects the held vector in place of the column and row
steps, so every subblock keeps the centre vector and reads the window at
its own pel position. The walker's setup stays three cycles, so the cycles
per CU and per CTU, the record format and the warp's read schedule are
unchanged, and the rate bound of section 5.4 stands. A fourth setup cycle
would change that analysis. Section 6.8 gives the cells that the change
adds.

6 Floorplan
===========

6.1 Size and lane count
-----------------------

The first full synthesis, at 16 lanes, gave 80,486 cells and 11,955 um2 of
standard cells, of which the fit unit took 48,651 cells. The planned block
was about 50,000 placed cells. A search lane costs about 1,040 cells, so the
smallest accepted lane count, 12, comes nearest the plan, and LANES is 12.
The fit unit was then reduced to about 29,700 cells by taking pass 2 one
pair a cycle (section 5.5). The netlist of release 1.0's RTL, with the
register file's eight 64:1 read ports of section 5.5, had 57,212 cells and
8,751.8 um2, with 12,510 registers. The window layout of section 3.1 brings
the netlist to 59,581 cells and 9,168.9 um2, with 13,320 registers.

6.2 Outline
-----------

The outline is set by 53% utilization at 1.4:1. The macros take
6 x 16.72 x 84 + 2 x 8.36 x 42 = 9,129.1 um2. At the first freeze, after
every flop became a scan flop, the standard cells took 9,482.6 um2, and the
clock tree, timing repair and hold cells were allowed 10% on top. The core
was then (1.10 x 9,482.6 + 9,129.1) / 0.53 = 36,906 um2, which at 1.4:1 and
on the row and site grid is 601 rows by 4,209 sites, 227.29 x 162.27 um. The
die adds 1.08 um on each side, 229.45 x 164.43 um, 37,728 um2. The outline
is fixed. Release 1.0's RTL gave 9,663.8 um2 of standard cells after the
scan swap, which is 51.0% of the core, and 53.6% with the 10% allowance.
The RTL with the window layout of section 3.1 gives 10,139.9 um2, 52.2% of
the core and 55.0% with the allowance, and the routed block of run r08
fills 55.8% of the core.

6.3 Placement of the units
--------------------------

The six 256x128 SRAMs form a row along the north edge in pairs that face a
shared pin channel (W0 and W1, S0 and S1, W2 and W3). The channels are
24.8 um wide, against a minimum of 14 um, and leave room for the delay cells
that the macros' 50 ps hold requirement needs. The SRAMs are placed MY and
R0 only, so their M4 supply stripes stay parallel to the grid. F0 and F1
sit at the ends of the row. The search array is guided under the west half
of the row and the warp under the east half. The result queue sits at the
south edge.

The register file is guided to a square box at the centre of the band below
the row, and its eight sum lanes to a box of the same width directly south
of it, each sized for its cells at 55% density. The file's box holds its
640 storage registers, the eight 64:1 read multiplexers (about 4,700 cells)
and the lane registers. The two boxes together form a square of about
51 um at the centre, inside which the read fan-out stays. The rest of the fit unit (scheduler, contexts, solver, residual
lanes, dividers and queue) is not guided and fills the band around the two
boxes.

The pass-through's west stage sits in a strip at the west edge and its east
stage in a strip at the east edge. Its 274 wires cross over the SRAM row,
with a repeater in each pair channel, so that they avoid the register
file's read fan-out at the centre. The router is not held to one layer.
In run r05 the crossing wires ran mostly on M6 and M7, with 39% of their
length on M6.

6.4 Pins
--------

North carries win, src, cmd, clk and rst_n on M5 (310 pins). South carries
res and scan on M5 (144 pins). West carries pt_in and pt_credit_out on M6
beside the SRAM row, then ring_in, ring_clk and ring_rst_n on M4 (293 pins).
East carries pt_out and pt_credit_in on M6 at the same heights as the west
pins, then ring_out on M4 (291 pins). The order within each edge is given in
the integration notes.

6.5 RTL freeze
--------------

The RTL was frozen at commit ``9cd465c``, the last that changed ``rtl/``.
It follows the first freeze at ``8989ad4``, from which the outline was
derived. After a review of the block as delivered in run r04, commit
``9656a44`` changed the register file to the eight read and two write ports
that the requirements give, and ``9cd465c`` gave the ready and valid
outputs their own copy of the reset register, off the reset tree. The
locked sign-off limits hold the die area, 37,728 um2, as a goal. A later
change of the RTL needs a reason from a report, a review or a failing test,
named in its commit.

The worst-case run of release 1.0 (``test=worst``, 9,236 cycles per CTU)
gave such a reason, and the window layout of section 3.1 reopened the RTL.
The writer adds about 350 registers (the port beat, the previous beat's
twelve bytes, and the write stage as before), and the two realigners 416
(two 13-byte registers each), with their byte selection, about 2,000 to
3,000 cells in all. The warp's window reads become simpler, since a block
never spans two words. The outline stays fixed, so the layout must absorb
the cells inside it.

The RTL is now frozen at commit ``cba6584``, the last that changed
``rtl/``. Commit ``ca4ddc7`` brought the window layout, ``2a21851`` held
the writer's row base without a constant bit, after the clock-tree stage of
run r07 could not trace a scan chain past it, and ``cba6584`` gave the
warp's table a fourth CU, after the warp unit bench measured 20 idle read
cycles a CTU with three.

6.6 Release 1.2 ECO
-------------------

Release 1.2 brings the tie order of section 4.1 into release 1.1's routed
layout as a functional ECO, and keeps its ports, pins, outline, placement
and clock tree. The patched RTL is synthesized as release 1.1's was, and
its netlist has 62,173 cells (release 1.1: 59,581), because synthesis of
the flat design takes other choices in every unit. The ECO therefore takes
only what the change needs. For each of the 627 registers of the search
minimum, the inputs of the two netlists are proved equal or different, and
36 inputs differ: the index bits of the nodes that decide a tie
(level1_index and quad_index of quads A and B, pair_ab_index, tail_index,
final_index) and the eight dx and dy bits of the running best
(``best[15]`` and ``write_word``). Every SAD register keeps its function,
because a tie picks the same SAD either way, and so does the B-C pair,
which is read only in phase 2.

The logic in front of those 36 inputs has 615 cells in the patched netlist
and 301 in release 1.1's. The ECO adds the 615 as new cells and removes
the released cells that then drive nothing. The budget of the frozen
layout is therefore at most 680 cells added (the 615 and 10% for timing
repair), at most 350 removed (the 301 and the repair buffers that the
released layout holds on those nets), 1,030 in all, within the 1,434 (2%
of release 1.1's 71,740 placed cells) that the change is allowed, and no
released cell moved. Registers are not added, so the scan chains and the
clock tree stay as they are.

6.7 Release 1.3 spare cells
---------------------------

Release 1.3 adds spare cells to release 1.2's routed layout, so that a fix
of a few gates found after the base layers are committed can be made in
metal and vias alone. Ports, pins, outline, clock tree, and the master and
place of every released cell stay as they are. The spares stand in
clusters. Each cluster's tie cell drives every input of its spares, the
flop's clock, data and scan pins included, and the outputs are left open.
The spares, their tie cells and the tie nets are set dont_touch in the
database.

Each cluster holds the gates that a small fix of this design's logic
needs, in the flavour and drive strength that the design uses most. RVT
holds most of the design's cells (10,320 of its 13,320 flops are
SDFHx1_R), leaks less than LVT, and keeps the SLVT share where it is. The
x1 gates are used because the flow's repairs bar the thinner sizes, which
the design therefore does not contain. The kit has no two-input mux. Table
11 gives the mix of one cluster.

==========  =====  ========  ==================================================
Cell        Count  um2       Use in a fix
==========  =====  ========  ==================================================
SDFHx1_R    1      0.3645    a missing state bit or pipeline stage, of the
                             design's scan flop
XOR2x1_R    1      0.1750    a compare or parity bit of the wrong polarity; with
                             an inverter, an XNOR
AO22x1_R    1      0.1312    a two-input mux, with an inverter on its select
AOI21x1_R   1      0.1166    a term added to an AND-OR condition
OAI21x1_R   1      0.1166    a term added to an OR-AND condition
NAND2x1_R   1      0.0875    a missing qualifier of an enable or a valid
NOR2x1_R    1      0.0875    a missing term of a clear or a stall
BUFx2_R     1      0.0729    a repeater on the fix's wire, or hold delay
INVx1_R     2      0.0875    an inverted enable, the mux select, a constant 1
TIELOx1_R   1      0.0437    the cluster's tie, and a constant 0
Cluster     11     1.2830
==========  =====  ========  ==================================================

The clusters must lie close enough that the wire of a fix still meets
timing at 1.1 GHz. The six units with the most control logic (the search
control, the fit scheduler and its contexts, the warp's table and check,
the command queue, the result queue and the configuration) hold 3,214
registers. On release 1.2's layout a quarter of them have less than
203 ps of setup slack at SS, a tenth less than 89 ps and half less than
309 ps (``make spare-budget``). A fix adds one spare gate, 53 ps at SS for
a NAND2x1 with an 80 ps input slew and 5.8 fF of load, and a detour of d
from the logic to the cluster and d back. The platform's signal wire has
0.173 fF/um and 32.3 ohm/um, and an x1 gate drives about 6.4 kohm at SS,
so the fix costs about 53 + 2.22 d + 0.0056 d\ :sup:`2` ps. For a register
at the first quartile the detour may cost 150 ps, which gives a reach of
d = 59 um, Manhattan.

The spread follows the floorplan of section 6.3. The band below the macro
row, 227.3 by 77.2 um, gets a grid of four columns and two lines, 56.8 by
38.6 um, so that no point of it lies more than 28.4 + 19.3 = 47.7 um from a
grid point. Above the band the standard cells lie in the three pin
channels between facing SRAMs and in the area under F0 and under F1. Each
gets one cluster at its middle, and no cell of a channel, 85 um tall and
14 um wide beside its strips, lies more than 49.5 um from it. That makes
13 clusters. The plan gives each of the six control units one more
cluster at its register centroid, 19 clusters in all. A grid point that
falls on an excluded area moves to the nearest free site, within 30 um.

No cluster goes on a macro or its 1.08 um halo, in the strip of 4.32 um
along each SRAM's pin edge, where the pin access and the SRAMs' hold
buffers sit (about half of the channels' buffers lie within 4 um of a
macro's edge), or in the 7 um channels beside F0 and F1, which are pin
channels in full. The pass-through strips hold only its two register
stages and repeaters, whose latency is fixed, and the register file's box
holds the eight 64:1 read multiplexers at the block's most congested
point, so neither gets a cluster.

The room sets the count. The floorplan check allows 53% +- 3% of the core,
and release 1.2 fills 55.948% of the 36,881.7 um2 core, which leaves
19.32 um2, 15 clusters of 1.283 um2. The 13 clusters of the spread and two
control units' own clusters are placed, 165 cells and 19.25 um2. The two
are the search control and the fit scheduler, whose tenth-percentile slack
is lowest (49 and 111 ps). The warp's check and the command queue have a
spread cluster 12 um from their centroid. The result queue and the
configuration have one 43 to 45 um away, and their registers have at least
361 ps of slack at the tenth percentile. The shortfall is four clusters,
5.13 um2.

On the final layout (``make views``, table ``ame_spares.csv``) every
register and gate outside the excluded areas lies within 59 um of a
cluster, the farthest register at 48.5 um and the farthest gate at
50.7 um. Of the 15,361 cells inside the excluded areas, the register
file's lie within 47 um and those of the pin strips within 55 um. The
1,611 cells beyond 59 um are repeaters, registers and buffers of the
pass-through strips (up to 78.8 um) and input and hold buffers in the F0
and F1 channels (up to 73.8 um). A fix to them needs a base-layer ECO, as
does a fix on a path with less slack than its detour costs, such as the
tenth of the control registers with under 89 ps, which would need a
cluster within 16 um.

A spare flop comes into use by metal alone. Its clock pin leaves the tie
net for the nearest leaf net of the clock tree, which adds about 0.45 fF
of pin and the wire to that leaf. Its scan input and output are cut into
a chain next to the flop, and its scan enable joins ``scan_en``. The
leaf's sinks then arrive later by the added load's delay, and the sign-off
checks the hold margin at FF (6.1 ps in release 1.2) on them. The chain
that takes the flop grows to 834 registers, one more than the others, and
shift takes one more cycle. A flop left off the chains costs its own test
coverage instead.

A metal-only fix changes M1 to M7 and their vias. Its own sign-off
configuration starts from release 1.3's final database, keeps
``base_layers`` (every cell, fill included, in its place), the ports,
pins, pin order and outline, and lists under ``layers`` the metal and via
layers that the fix may change.

6.8 Release 1.4 ECO
-------------------

Release 1.4 brings the fallback of section 4.4 into release 1.3's routed
layout as a functional ECO, and keeps its ports, pins, outline, placement,
clock tree and spare clusters. The patched RTL is synthesized as the
earlier releases were. In its netlist the warp has 6,032 cells and
909.9 um2, against 5,377 cells and 833.6 um2 in release 1.2's synthesis,
which release 1.3's layout carries. For each of the 397 registers of the
walker the inputs of the two netlists are proved equal or different, and
the 104 inputs of the running vectors differ (``mv_x``, ``mv_y``, ``row_x``
and ``row_y``, 26 bits each). No register is added or removed, so the scan
chains and the clock tree stay as they are, and the flag of section 5.8
has no flop.

The logic in front of those 104 inputs has 1,800 cells and 200.3 um2 in the
patched netlist, because the cone of each running vector holds its whole
adders and muxes. The cells of release 1.3's layout that then drive nothing
are 919, with 110.5 um2. The ECO's budget is therefore at most 2,400 cells
added (the 1,800 and a third for the repairs, which buffer the patched
paths over the longer wires of a full layout), at most 950 removed (the 919
and 3%), and no released cell moved, resized or changed. Its planned area
is 150 um2 net of the removed cells (200.3 um2 added, 60 um2 for the
repairs, 110.5 um2 removed), or 0.41% of the core's 36,881.7 um2.

Release 1.3 fills the core to 56.00%, the top of the floorplan check's band
of 53 +- 3%, which belongs to the implementation of the frozen RTL. The
check on release 1.4's layout therefore holds it to 56% plus the planned
150 um2, 56.41%, and says so. Every other floorplan and scan rule of the
check stays as it is.

The warp's region is full, so the new cells join no region. They are
placed from the mean of their neighbours by the global placer, with every
released cell fixed, over the free sites beside the region, then legalized,
and repaired for slew, capacitance and setup on the placed wires before
routing. Only the new cells may be sized, and only their nets buffered.

6.9 Release 1.5 ECO
-------------------

Release 1.5 brings the crossing's ``clk`` side of section 2.4 into release
1.4's routed layout as a functional ECO, and keeps its ports, pins,
outline, placement, clock tree and spare clusters. The patched RTL is
synthesized as the earlier releases were. For each of the 24 registers of
``u_cfg`` the inputs of the two netlists are proved equal or different, and
three differ: the acknowledge and both stages of the request's
synchronizer, which lose their reset. Synthesis names a register after the
kind of flop that it infers, so these three are renamed to their released
names before the proof. No register is added or removed, so the scan chains
and the clock tree stay as they are.

The patched netlist gives each changed input one inverter from the
driving flop's inverted output, and the reset gates that the inputs leave
then drive nothing. In release 1.4's layout five cells are removed: three
gates of ``u_cfg`` and two hold buffers that stood on the old inputs. The
ECO's budget is at most 12 cells added (the three inverters and up to three
repair buffers on each changed input), at most 8 removed (the five and
three for margin), and no released cell moved, resized or changed.
The area changes by less than 1 um2, so the floorplan check holds the
layout to release 1.4's top of 56.41% (section 6.8).

The three inverters are placed from the mean of their neighbours with
every released cell fixed, then legalized, routed and repaired by the
steps of section 6.8. The synchronizer's first stage is timed from the
ring's request only in ``shift`` mode, where the two clocks are one.

7 Power, clock and test
=======================

The grid uses the M1 and M2 rails, M5 and M6 straps, and M7 straps that are
the block's supply pins. M8 and M9 stay empty for the top's power, and no
signal goes above M7. For IR drop each 256x128 counts at 4 mW and each
256x32 at 1.5 mW, all active, added to the power that the SRAMs' Liberty
gives. The limit is 3% a rail.

The clock tree hangs the SRAM clock pins on the register tree, and balances
the pass-through stages and every port register to the mean. Clock gates
stand behind a wrapper round the kit's ICG cell, with ``scan_en`` on its test
enable.

Every flop is a scan flop. There are 16 chains, stitched by location after
the first global placement. The ring_clk flops lead one chain, followed by a
lockup latch and clk flops, and the chains are balanced. No chain ends on a
synchronizer's first stage.

8 Targets
=========

Table 12 lists each target and where it is measured.

===========================  =======================  ================================
Target                       Limit                    Measured by
===========================  =======================  ================================
setup at SS, hold at SS, FF  0 ps or better, 5% OCV   sign-off, both modes
SLVT share of cells          at most 28%              own script, final netlist
static IR drop               3% a rail                sign-off
register-file read           one cycle                own script, RTL assertion
refit loop                   at most 20 cycles        RTL assertion, fit bench
pass-through latency         exactly two cycles       testbench
throughput                   8,800 cycles per CTU     testbench, sign-off goal
worst-case rate              8,800 cycles per CTU     testbench (``test=worst``, case
                                                      ``stress``), own check
utilization                  53%, and at most 56%     own script (band 53 +- 3%; on
                             plus a planned ECO area  the layouts of releases 1.4
                                                      and 1.5 56.41%, sections 6.8
                                                      and 6.9)
spare cells' reach           59 um (section 6.7)      own script, layouts of releases
                                                      1.3 to 1.5
===========================  =======================  ================================

8.1 Open items
--------------

LANES = 20 and 24 are accepted by the requirements but not built, and the
search unit stops elaboration for them.

The fit's bound of 3,407 cycles per CTU (section 5.4) comes from a cycle
model explored over every outcome of every CU. The model gives the RTL's
count on every CTU compared, but it is not proven equal to the RTL. The
bound from the RTL's terms alone, 3,987, keeps the rate bound at 8,618,
within the limit. Its count of the reads that other CUs take rests on a
reading of the read port's priority and lock that assertions now check,
but only on the cycles simulated: in the fit unit bench, in release 1.3's
top-level bench runs and in ``make fit-assert-bench``. Runs on the netlist
carry none of them, and the recurrence's latencies outside the port are
read from the RTL and not asserted. The cycle model is still not proven
equal to the RTL. The fit unit bench fails above 3,407 on
its cases, and real content reaches 3,399 there.

Release 1.4 applies the bound of uni-prediction to every CU (section 4.4).
A CU that the mode decision later codes with bi-prediction can be in
fallback under the bound of bi-prediction and not under the block's, and
its record then carries the cost of per-subblock vectors that such a
decoder does not use.

The fallback flag of section 5.8 is read by no cover point in the RTL,
because the same warp unit bench must also run on release 1.3's RTL. The
warp unit case's generator checks on the model side that its vectors reach
all 40 cells of the limit table.

Release 1.4's new cells lie outside the warp's region (section 6.8), and
its layout fills the core to 56.30%, above the band of 53 +- 3% and within
the planned ECO area. Release 1.5 keeps that fill.

The tests of writes made around a ``clk`` reset (section 2.4) stop
``ring_clk`` only while the handshake is idle, and no check of internal
signals holds that the write at the edge that starts a transfer is
reached, beyond the settings that were probed. A four-state simulation
with the clocks started in another order than section 8 of the interface
document gives can keep ``cmd_ready`` unknown for a while, because the
acknowledge is not reset.
