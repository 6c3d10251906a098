.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

=====================
Ortler-AME: run table
=====================

Each run that decided something has a record beside this table. Slacks are
sign-off's where the stage reached sign-off, and the flow's own otherwise
(placement parasitics at placement, the flow's extraction after routing).
Table 1 lists the runs.

=====  ===========================  =========  =======  ==========  ========  ========  =====  ==============
Run    Stage reached                WNS (ps)   TNS      Hold (ps)   Overflow  DRC       Cells  Die (um)
=====  ===========================  =========  =======  ==========  ========  ========  =====  ==============
r01    GDS, whole sign-off          -15.6      -381     +6.7        0         0         101k   251.6 x 180.4
=====  ===========================  =========  =======  ==========  ========  ========  =====  ==============
