.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

=====================
Ortler-AME: run table
=====================

Each run that decided something has a record beside this table. Overflow
counts routing cells over capacity without a free track, which global
routing leaves to detailed routing. Slacks are
sign-off's where the stage reached sign-off, and the flow's own otherwise
(placement parasitics at placement, the flow's extraction after routing).
Cells are placed standard cells without tap and fill cells. Utilization is
the part of the core that the placed cells and macros take, as each run's
record gives it (r07's at placement).
Table 1 lists the runs, and a dash in its utilization column means that the
run's record gives no such figure.

=====  ===========================  =========  =======  ==========  ========  ========  ===============  =====  ==============
Run    Stage reached                WNS (ps)   TNS      Hold (ps)   Overflow  DRC       Utilization (%)  Cells  Die (um)
=====  ===========================  =========  =======  ==========  ========  ========  ===============  =====  ==============
r01    GDS, whole sign-off          -15.6      -381     +6.7        0         0         54.5             97k    251.6 x 180.4
r02    GDS, partial sign-off        +11.6      0        +2.6        0         0         \-               68k    229.4 x 164.4
r03    GDS, whole sign-off, OPEN    +11.6      0        +2.6        0         0         54.2             68k    229.4 x 164.4
r04    GDS, whole sign-off, PASS    +11.6      0        +3.6        0         0         54.2             68k    229.4 x 164.4
r05    GDS, whole sign-off, PASS    +10.8      0        +7.6        0         0         54.6             70k    229.4 x 164.4
r06    release 1.0, PASS            +10.8      0        +7.6        0         0         54.6             70k    229.4 x 164.4
r07    placement, stopped at CTS    -103.6     -3,096   \-          \-        \-        54.0             \-     229.4 x 164.4
r08    GDS, sign-off, FAIL record   +25.2      0        +6.0        0         0         55.8             72k    229.4 x 164.4
r09    release 1.1, PASS            +25.2      0        +6.0        0         0         55.8             72k    229.4 x 164.4
r10    release 1.1 (56fd4a4), PASS  +25.2      0        +6.0        0         0         55.8             72k    229.4 x 164.4
r11    release 1.2 ECO, PASS        +25.2      0        +6.1        0         0         55.9             72k    229.4 x 164.4
r12    release 1.2 (8f6e65c), PASS  +25.2      0        +6.1        0         0         55.9             72k    229.4 x 164.4
r13    release 1.3 spares, PASS     +25.2      0        +6.1        0         0         56.0             72k    229.4 x 164.4
r14    release 1.3 (7accc1e), PASS  +25.2      0        +6.1        0         0         56.0             72k    229.4 x 164.4
r15    release 1.4 ECO, PASS        +25.2      0        +6.0        0         0         56.3             74k    229.4 x 164.4
r16    release 1.4 (a97ea7f), PASS  +25.2      0        +6.0        0         0         56.3             74k    229.4 x 164.4
r17    release 1.5 ECO, PASS        +25.2      0        +6.0        0         0         56.3             74k    229.4 x 164.4
r18    release 1.5 (24bfc40), PASS  +25.2      0        +6.0        0         0         56.3             74k    229.4 x 164.4
=====  ===========================  =========  =======  ==========  ========  ========  ===============  =====  ==============
