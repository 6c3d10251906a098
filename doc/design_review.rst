.. ===========================================================================
.. design_review.rst
.. Findings against the plan and what covers them
.. ===========================================================================

=================================================
Ortler-AME affine motion estimator: design review
=================================================

1 Findings
==========

The plan was read against the requirements by readers who had no part in it,
working concrete cases. Table 1 lists each fault that was shown, the fix, and
the test or run that covers it. Severity is serious where a target or the
function fails, and minor otherwise.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One CU at a time costs about 2r + 37 cycles, so the fit needs about
       8,100 cycles per CTU and 9,100 once each CU is handed to the warp
       alone, above the 8,800 limit.
     - serious
     - Up to four CUs of one shape class in flight with their own contexts,
       a queue of eight CUs to the warp, and no divide in the refit loop.
     - bench runs ``test=workload`` (5,776 cycles per CTU in run r05) and
       ``test=outliers`` (cycles per CTU printed); the fit alone takes at
       most 3,399 cycles per CTU in its unit bench and 3,407 by its cycle
       model (section 6)
   * - R2
     - One clk copy of the configuration swapped at a CTU boundary gives a
       CTU the old threshold and the new multiple, because fit and warp spans
       of consecutive CTUs overlap.
     - serious
     - A configuration copy per buffer set, taken from the command queue
       entry when the CTU starts.
     - bench run ``test=config``
   * - R3
     - With its valid and credit bits on rst_n, a block reset drops
       pass-through beats and credits, and the top's credit pool never
       recovers.
     - serious
     - The pass-through has no reset. Two idle cycles flush it.
     - every bench run checks every beat and credit; ``test=passthru_ring``
       toggles rst_n under full traffic
   * - R4
     - A predictor of +8,191 pel with vectors of +7 gives 131,168 sixteenths,
       which wraps in 18 bits.
     - serious
     - A CU whose vector, predictor added, leaves 18 bits fails.
     - model tests; bench run ``test=directed`` (predictors at both range ends)
   * - R5
     - Sign-off adds the locked SRAM power to the Liberty power, 51.8 mW of
       macros against 27 mW planned, so a grid sized by the plan fails IR.
     - serious
     - The grid is sized for the sum, about 7.1 and 4.6 mW a macro.
     - whole sign-off ir check, run r03: 0.50% with the SRAMs at their
       Liberty power plus 4.0 and 1.5 mW each (52.3 mW of macros)
   * - R6
     - The locked ceiling of 100,000 cells lets a netlist three times the plan
       pass the size check.
     - minor
     - Not adopted. The ceiling guards synthesis settings. The outline fixed
       at RTL freeze binds the area, and the placed-cell count is reported.
     - die-area goal after freeze; placed cells in every run record
   * - R7
     - The field SRAM has one port, so the loader takes 64 cycles a quadrant
       and the warp cannot also read best SADs.
     - minor
     - Loader at one entry a cycle; 8x8 SAD sums formed during the load and
       carried with each CU.
     - RTL assertion of one access per SRAM per cycle, in every run
   * - R8
     - Pass 2 marks up to eight subblocks a cycle against two write ports,
       and a subblock lies in nine CUs, so one stored bit keeps only the last
       CU's mark.
     - minor
     - Pass 2 writes both marks of each pair through ports A and B, and pass
       3 reads them. The first CU of a shape class is allocated only when no
       CU has a read left, so the CUs with reads in flight come from one
       class, which tiles the quadrant. (Until run r04 the marks were kept in
       the CU contexts and the file held 9 bits, which the requirements do
       not allow, see C1 to C8.)
     - RTL assertion that every pass-3 read finds the mark of its own CU, in
       every run; fit unit bench (4,204 assertion failures and a failing
       bench with the class rule removed); bench run ``test=directed``
       (overlapping CUs with outliers)
   * - R9
     - At 20 and 24 lanes two subblocks finish in one cycle, and the next row
       restarts a minimum before it is written.
     - minor
     - Not built. The block uses 12 lanes, where at most one subblock
       finishes a cycle, and 20 and 24 lanes stop elaboration, so the case
       cannot arise.
     - search unit bench at 12 and 16 lanes (one field write a cycle)
   * - R10
     - Ready outputs stay high one cycle into reset, so a transfer is counted
       and lost.
     - minor
     - Every ready and valid output gated by the boundary reset register.
     - bench run ``test=reset_clk``
   * - R11
     - A register group whose clock gate is off during reset keeps its
       power-up state.
     - minor
     - The registered reset is ORed into every gate enable.
     - four-state simulation after reset; gate-level runs from random starts
   * - R12
     - rst_n, ring_rst_n and the scan ports in func, and every port in shift,
       have no budget.
     - minor
     - Budgets derived in the specification and listed in the sign-off
       configuration after the locked limits.
     - sdc check in both modes
   * - S1
     - CTU 0 is in its warped check on set 0 while the command of CTU 2, for
       set 0, is accepted after a configuration change. Copying the
       configuration into the set at acceptance gives CTU 0's remaining CUs
       the new values.
     - serious
     - The configuration is stored in the command queue entry at acceptance
       and copied into the set's context only when the CTU starts its search.
     - bench run ``test=config``
   * - S2
     - A 32x32 CU with predictor x = +10 and a mean dx of -0.5/16 pel rounds
       to -1 before the predictor is added, giving 159 where 159.5 rounds
       away from zero to 160.
     - serious
     - The predictor is added to the exact quotient and the sum is rounded
       once.
     - model test; bench run ``test=directed``
   * - S3
     - A ring reset during a transfer changes the data bits near the
       capturing clk edge, so the clk domain captures a mix of old and new
       values.
     - serious
     - The holding register is not reset and loads only while the handshake
       is idle; the defaults follow in a second transfer.
     - bench runs ``test=reset_ring`` and ``test=reset_min``
   * - S4
     - Truncated 20-bit quotients give 0.4995/16 pel for an exact 0.5/16 tie
       (16x32 CU, a = 15/416, b = 1/416), which rounds to 0 instead of 1.
     - serious
     - No divider in the loop. The residual test is count-scaled, and the
       final vectors are rounded by an exact comparison of the remainder
       with N D.
     - model test; bench run ``test=directed``

2 Register-file review
======================

The paired register file of runs r01 to r04 (64 x 9 bits, four read ports of
two entries, one write port, inlier marks in the CU contexts) did not meet
the requirements, which give 64 x 10 bits with eight read and two write
ports. The changed sections of the specification (sections 3 and 5.5) were
read against the requirements by a reader who had no part in them, working
concrete cases, before the RTL was changed. Table 2 lists what was shown and
what covers it. The reader's cycle estimate for the fit under the class rule
was about 3,400 cycles per CTU, and the fit unit bench then measured at
most 3,391 (3,399 once the field of section 6 was added).

.. list-table:: Table 2. Register-file review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The 8x8 CU at subblocks (0..1, 0..1) marks (0, 0) an inlier, and the
       16x8 CU over (0..3, 0..1) finds it an outlier. If pass 2 wrote only
       inliers, the 16x8 CU would refit with the stale mark.
     - serious
     - Every pass-2 pair writes both marks, 1 or 0 (specification section
       5.5).
     - fit unit bench, whose vectors hold 1,786 and 614 subblocks kept by
       one CU and rejected by an overlapping one, in the two orders (its
       generator fails without both; with pass 2 writing inliers only, the
       bench reports mismatches); model test of such subblocks; RTL
       assertion that every pass-3 read finds its own CU's mark; bench runs
       ``test=outliers`` and ``test=directed``
   * - C2
     - Each read port belongs to a sum lane, so a pass-1 chunk and a pass-2
       pair in one cycle would need ten ports. The text did not say which
       reads a cycle serves.
     - minor
     - One CU a cycle, pass 2 on ports 0 and 1, and the order of choice
       stated.
     - one-cycle read assertion on all eight ports; fit unit bench
   * - C3
     - A quadrant's first CU could start before the load ends and read an
       entry in the cycle it is written, getting the last quadrant's vector.
     - minor
     - A quadrant's first CU is allocated after the loader's last write has
       landed.
     - fit unit bench (four quadrants of different fields a CTU)
   * - C4
     - With one more register stage on the mark write, an 8x8 CU's only
       pass-3 chunk could read its last pair in the cycle of the write.
     - minor
     - The first pass-3 read comes at least one cycle after the last mark
       write has landed.
     - RTL mark assertion (it checks the read cycle, not the choice)
   * - C5
     - A failing CU flagged before its last mark write lands could let the
       loader meet that write on port A.
     - minor
     - The loader starts only with no read left and no mark write pending.
     - RTL assertion that the loader and a mark write never meet on port A;
       RTL assertion that ports A and B never write one entry
   * - C6
     - The waits inside the refit loop were not stated.
     - minor
     - Fresh CUs are taken oldest first, the worst case is 14 cycles, and a
       failing CU's loop ends at its failing model.
     - refit-loop assertion; fit unit bench (``FIGURE refit_loop_cycles``
       11 over 4,204 loops)
   * - C7
     - The fit row of the unit table had no figure.
     - minor
     - Filled from the fit unit bench.
     - fit unit bench (``FIGURE cycles_per_ctu_max``)
   * - C8
     - Sizes and the outline derivation still described the paired file.
     - minor
     - The sizes are derived again from the new netlist. The outline stays,
       at 53.6% utilization with growth.
     - own utilization check; run r05

3 Review after run r04
======================

The block as delivered in run r04 was read again as an integrator would
read it before accepting it. Table 3 lists what was found and what covers
it. The figures are those of run r05.

.. list-table:: Table 3. Findings after run r04
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The register file was 64 x 9 with four paired read ports and one
       write port, and the inlier marks sat in the CU contexts, against the
       requirements' 64 x 10 with eight read and two write ports. The paired
       file avoided the read fan-out that the requirements name as the
       block's first risk.
     - serious
     - Eight independent 64:1 read ports and two write ports, the mark in
       bit 9, the class rule at allocation (section 2 of this review, and
       specification section 5.5). The file and its lanes are guided to the
       centre of the outline.
     - register-file read check (eight 64:1 ports, one stage; fails with a
       flop inside port 2); RTL assertions; fit unit bench; whole sign-off
       run r05
   * - D2
     - In shift the ring_clk to clk crossing kept the functional 909 ps
       bound and had no hold check, though both clocks come from one
       tester clock. Timed as one pair on the r04 layout, 21 endpoints
       missed hold, by up to 198 ps at SS, because the ring_clk tree arrived
       267 ps before the clk tree.
     - serious
     - Crossing exceptions in the functional constraints only. In shift the
       two clocks are one synchronous pair. The ring_clk root is delayed by
       buffers until its mean arrival meets that of clk, and the ECO
       repairs shift hold first.
     - sign-off slack in both modes at SS, TT and FF, run r05
   * - D3
     - The closure records named no path, so what limits timing could not
       be read from them.
     - minor
     - ``make path-groups`` lists the five worst setup and hold paths of
       each group at SS and FF from the sign-off's files, with what limits
       each, and fails unless its worst figures equal the sign-off's.
     - run record r05
   * - D4
     - ``cmd_ready`` was the worst register-to-output setup path at SS and
       FF, from the reset register through the buffered reset tree, and
       ``res_valid`` ran through the same tree.
     - minor
     - A copy of the boundary reset register gates only the ready and valid
       outputs.
     - ready and valid slacks and their worst paths in run record r05
   * - D5
     - Two mutants of run r04 survived, argued equivalent but not proved.
     - minor
     - Neither is equivalent at its unit's ports: each makes a source read
       that the original does not. The warp bench now counts source reads,
       and the search bench, run at 12 lanes, checks that every source word
       is read 16 times. The design is unchanged. The top-level bench still
       cannot see either, so the sign-off counts them as survivors.
     - ``make mutants-unit`` (both killed; a surviving mutation fails it)


4 Window layout review
======================

The worst-case run of release 1.0 took 9,236 cycles per CTU, because a
warped block whose samples span two window words took four reads. The
window layout of the specification (sections 3.1 to 3.3, 5.4 and 5.6) stores
each row as six words at a stride of 13 samples. Those sections were read
against the requirements by a reader who had no part in them, before the
RTL, working the cases of Table 4 with sample, byte, address and cycle
numbers and a cycle model of the rate. Table 4 lists what was shown and what
covers it.

.. list-table:: Table 4. Window layout review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - First pass, macro W0: the plan reads row 0's stored word 1 ahead,
       then word 0, then word 2. Read as written, the rule "kept from the
       row's previous read" combines word 2 with word 0, so aligned word 1
       holds samples 3 to 15 and 29 to 31, and every SAD and tie over
       columns 16 to 31 changes.
     - serious
     - A row's register loads only from its stored words 1 to 4 (word 1 by
       the read ahead); words 0 and 5 leave it unchanged. Table 3 of the
       specification gives every read of a pass by slot.
     - search unit bench at 12 and 16 lanes, every field against the model,
       with the cases ``boundary_ties`` and ``last_rows``
   * - E2
     - The interface document said ``win_ready`` is high while the set is
       free and the window incomplete, so a bench written from it flags 80
       low cycles a window, and a top that plans on 400 cycles gets 480.
     - medium
     - The interface document gives the low cycle after each row's fifth
       word and the 480-cycle load.
     - top unit bench, window writer test (80 low cycles a window, 480
       cycles back to back)
   * - E3
     - The change adds about 350 writer and 416 realigner registers, 2,000
       to 3,000 cells, inside the fixed outline, and the RTL freeze was not
       reopened.
     - medium
     - The specification gives the estimate and the reason for the new RTL
       (section 6.5). The layout absorbs the cells inside the outline.
     - synthesis and placement figures of the closure run
   * - E4
     - The bound of 7,082 cycles did not hold: the warp takes no CU of a
       CTU before the previous end record, so the fit and warp of
       consecutive CTUs can run in series, 8,022 cycles. The window takes
       481 cycles to the first loaded cycle, not 480. The fit's 3,391 is a
       measured figure.
     - medium
     - The rate section bounds the period by the largest of the search
       (5,656), the fit and warp in series (8,022) and the two sets
       (7,083), states the top's behaviour that it assumes, and names the
       fit's figure as measured (open item in section 8.1). Section 6
       replaces that figure with the cycle model's bound, 3,407, and the
       bounds with 8,038 and 7,091.
     - ``make bench-worst`` (``test=worst`` on the cases ``worst`` and
       ``stress``), which fails above 8,800 cycles per CTU
   * - E5
     - The text put a realigner behind each macro's wrapper, and the warp
       would then read combined words.
     - minor
     - Two realigners in the search unit, on the pair's even and odd read
       data. The warp reads the wrapper's output.
     - warp unit bench on the stored-word images
   * - E6
     - Row 79's words 4 and 5 are written two and three cycles after its
       last beat. If the load pointer moved before then, a pending word
       could go to the next set.
     - minor
     - Each word carries its set through the writer's stages, and the
       pointer moves in the first loaded cycle.
     - top unit bench, window writer test (next window into the other set
       after back-to-back loads)
   * - E7
     - After ``rst_n`` in mid-load the next window goes to set 0, not
       back to the set that was being loaded.
     - minor
     - The specification and the interface document say so.
     - top unit bench, window writer test (reset in the cycle that writes
       word 5 and in a low ``win_ready`` cycle)
   * - E8
     - The case ``stress`` was to cover every byte of all six words, but no
       block starts at byte 12 of word 5 (x = 77).
     - minor
     - The case covers every x from 0 to 76, which is every byte that a
       block can start in, and its check asserts all 77.
     - ``tests/gen_cases.py`` (stress check)
   * - E9
     - Found by the warp unit bench after the change, not by the reading:
       a CU holds its table entry until its record leaves, about 25 cycles
       after its reads, so with three entries a run of 8x8 CUs left one
       read cycle idle in every three CUs. A full CTU took 4,648 cycles
       against the specified 4,628, and the bench's ``layout`` case 1,260
       against 1,212.
     - minor
     - The warp's table holds four CUs, and the reads of any CU mix then
       run back to back.
     - warp unit bench, cycles of every CTU against two read cycles a
       block and 20 (all cases pass with four entries)
   * - E10
     - Found by the release run's mutant check: with the form stage's reset
       value inverted (mutant 94), the window writer writes word 0 once
       more after a load completes, into row 79 of the loaded set. The
       top-level bench does not see it, so the sign-off counts a survivor.
     - minor
     - None in the design. The top unit bench's window-writer test fails
       on it (a window write to a set not being loaded).
     - ``make mutants-unit`` (``window_form_valid_reset``, killed by the
       top unit bench)

The reading also worked the cases of Table 5 without finding a fault. Each
has a unit test that runs the case on the RTL.

.. list-table:: Table 5. Window layout cases worked without a fault
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Test
   * - A warped block at x = 76 to 79 (clipped to 76, word 5 bytes 11 to
       14), and at the window's first rows (y = 0) and last rows (y = 76,
       rows 76 to 79), in both macros
     - warp unit bench, case ``layout`` (x from -3 to 80, y = 0, 1, 75, 76)
   * - Clipping at each edge (x < 0, x > 76, y < 0, y > 76)
     - warp unit bench, case ``layout``; case ``stress`` of the testbench
       (``make bench-worst``)
   * - The last word of a row (word 5, samples 65 to 79, byte 15 zero) in
       the writer, the realigner and the warp
     - top unit bench, window writer test (all 240 words of each macro);
       search unit bench, case ``last_rows``; warp case ``layout``
   * - A next-window load into the other pair while the warp reads the
       current one
     - top unit bench, load into the other set while the warp reads (set
       ownership checked in every cycle)
   * - Window back-pressure while the stored writes outnumber the 400
       beats, with beats back to back and with gaps
     - top unit bench, window writer test (80 low cycles a window, 480
       cycles back to back, random gaps)
   * - A ``clk`` reset in mid-load, in the cycle that writes word 5 and in
       a low ``win_ready`` cycle
     - top unit bench, window writer test (rows 20, 37 and 79)
   * - The search's tie order (section 4.1 of the specification) across
       stored-word and aligned-word boundaries
     - search unit bench at 12 and 16 lanes, case ``boundary_ties`` (178
       tied subblocks whose candidates differ only at boundary columns)


5 Tie order review
==================

Release 1.2 gives a tie among equal SADs to the candidate nearest the
predictor (section 4.1 of the specification) and implements it in the
search minimum at 12 lanes (section 5.7). Those sections were read against
the change request by a reader who had no part in them, before the RTL
patch was settled, working the cases of Table 7 through the rule and the
node-by-node description with a scratch model of the split minimum (every
pair of tied candidates at every phase position). Table 6 lists what was
shown and what covers it. Row T8 was found while the unit tests were
written.

.. list-table:: Table 6. Tie order review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Section 5.7 named the added cells of a section 6.6 that did not
       exist, and the outline is fixed
     - minor
     - Section 6.6 gives the changed register inputs, the cells of the
       patch and the ECO's budget from the patched netlist
     - ECO sign-off goals (run r11)
   * - T2
     - Quad B's tree reading the phase of the previous slot: a tie at
       (0, 0) and (1, 0) reports (1, 0) in subblocks 1, 4, 7, 10 and 13
     - minor
     - Section 5.7 names the phase that each level of B reads
     - search unit bench at 12 lanes, cases ``split_phase0`` to
       ``split_phase3`` and ``quarter_ties``
   * - T3
     - No widths or codes for the cost: a 4-bit cost wraps (-8, -8) to 0,
       a 3-bit ``|dx|`` takes ``|-8|`` as 0, and decoding the stored two's
       complement vector as an index gives (3, 0) for a tie of (1, -1) and
       (3, 0)
     - minor
     - Section 5.7 gives 4 bits for ``|dx|``, 5 for the cost, and the codes
       of the candidate and of the stored vector
     - search unit bench, cases ``range_ends``, ``passes_cost`` and
       ``passes_equal``
   * - T4
     - Table 8 listed a B-C node in phase 0 whose output is never read, and
       gave no phases for the A-B node
     - minor
     - Table 8 lists only the nodes that are read, with their phases
     - no test needed; the phase-0 tail is covered by ``split_phase0``
   * - T5
     - Section 4.1 said only cases with repeated content change; with the
       new order ``config`` and ``workload`` give other records, and
       ``outliers``, ``short`` and ``hold`` other field words
     - minor
     - Section 4.1 lists them, and every case is generated from the model
       of the release under test
     - ``make eco-src`` (cases of the patched copy), ECO sign-off bench
   * - T6
     - Section 4.1 left out CUs whose warped check changes with the same
       inliers (one flat half: 146 records in release 1.1, 188 in 1.2), and
       flat CUs pass only where SAD_MUL is 16 or more or the SAD is zero
     - minor
     - Section 4.1 says both
     - case ``flat`` of the testbench (ECO sign-off extra bench)
   * - T7
     - Section 5.6 gave phase 4 for the start of the partial pass at 16
       lanes, where the RTL starts in phase 5
     - minor
     - Section 5.6 corrected
     - search unit bench at 16 lanes (4,117 cycles)
   * - T8
     - The first patch also compared ``|dx|`` on a tie of the B-C pair,
       which is read only in phase 2, where B always lies nearer; removing
       the term changed no output of any test
     - minor
     - The term is removed, so the B-C pair keeps release 1.1's logic and
       the ECO does not touch it
     - equivalence of the pair's registers in ``flow/8_patch.py`` (proved
       equal to release 1.1's)

Table 7 lists the cases that the review worked and the tests that now
cover each. Every test named here fails on release 1.1's RTL and passes on
release 1.2's.

.. list-table:: Table 7. Tie cases and their tests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Test
   * - A flat CTU, all 256 candidates tied
     - search unit bench, cases ``flat_zero``, ``flat_mid``, ``flat_max``;
       model test of flat pictures; case ``flat`` of the testbench
   * - A tie between two quads in each phase of the split
     - search unit bench, cases ``split_phase0`` to ``split_phase3`` and
       ``quarter_ties`` (every quad at every phase)
   * - A tie between the head and the tail of a subblock
     - search unit bench, case ``head_tail``
   * - A tie across passes, where a later dy has a smaller cost, and where
       it has an equal cost
     - search unit bench, cases ``passes_cost`` and ``passes_equal``
   * - Equal SAD and equal cost: (1, 0), (0, 1), (-1, 0), (0, -1)
     - search unit bench, case ``cost_one``; model test of Table 4
   * - Candidates at dx or dy = -8 and 7
     - search unit bench, case ``range_ends``
   * - The largest SAD (4080)
     - search unit bench, case ``flat_max``; model test of extreme SADs
   * - The fit and warp outcome on a flat CTU and on a CTU with one flat
       half
     - case ``flat`` of the testbench (five CTUs: flat with three
       predictors, left half and top half flat), with the generator's check
       that every flat subblock reports (0, 0) and every CU inside a flat
       area leaves at 16 x predictor with SAD 0


6 Fit cycle bound
=================

The rate bound of the specification (section 5.4) used the fit's 3,391
cycles per CTU, the largest that its unit bench measured, as a stand-in for
a bound. The fit's RTL was read phase by phase to find what its time
depends on, and a cycle model of its scheduler was written from it and
explored over every outcome of every CU (commit ``b44dfeb``). Table 8 lists
what was shown and what covers it. The RTL of both releases is the same in the fit, so the
finding holds for both.

.. list-table:: Table 8. Fit cycle bound findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - 3,391 is not the fit's largest: when the fifth 8x16 CU of a
       quadrant fails, its context frees 13 cycles early, two 16x16 CUs
       start in consecutive cycles, and the younger one's pass-2 reads take
       the register file ahead of the older one's pass-3 reads. A field of
       zero motion with subblock columns 0 and 1 of each quadrant moved,
       (-4, 3) in rows 4 and 5 and (2, -8) in rows 6 and 7, takes 3,399
       cycles.
     - minor
     - No RTL change: the rate bound keeps 762 cycles of margin. Section
       5.4 states the fit's bound as 3,407 from the cycle model, the rate
       bound as 8,038, and what the bound rests on (open item in section
       8.1)
     - fit unit bench, CTUs of that field (3,399), failing above 3,407;
       ``make fit-bound`` (3,407 over every outcome); ``make
       fit-bound-check`` (model against the RTL with forced outcomes)
   * - B2
     - The bound is not proved on the RTL: the cycle model is compared
       with the RTL on the CTUs run, and a first count from the RTL alone,
       which charged every other CU's reads and the port's lock and bubble
       to every CU, gave 4,299, so the rate bound by hand would be 8,930,
       above 8,800.
     - minor
     - A max-plus recurrence from the RTL's terms that charges a CU only
       the reads that the port's priority lets three older and three
       younger CUs of its class take, and bubbles only in classes of one
       chunk, gives 3,987 and a rate bound of 8,618 (specification,
       section 5.4). Its count of other CUs' reads rests on a reading of
       the priority and lock that assertions bound to the scheduler now
       check in simulation, with the pass lengths, the class rule and the
       two waits of its port delay. The recurrence's other latencies are
       read from the RTL and not asserted, and nothing is proved; listed
       as open (section 8.1; README)
     - ``make fit-bound`` (fails above 4,169); its inequalities were
       compared with the RTL's event times on 29 traced CTUs of the unit
       bench outside the repository, with no violation; the port
       assertions in every fit unit bench run (``make sim-unit-fit``,
       ``make fit-bound-check``), in release 1.3's sign-off bench runs
       and in the top-level bench of releases 1.1 and 1.2 (``make
       fit-assert-bench``), each seen to fail on its own deliberate mutant
       (``make fit-assert-check``)
   * - B3
     - The sign-off's bench check refuses a top-level bench that binds
       into the design (its item ``bench/inside``), so the port assertions
       of B2 cannot join the bench files of a design file or the
       sign-off's extra runs. No run on the netlist carries them either.
     - minor
     - Release 1.3's sources instantiate the checker in the scheduler by
       the patch of ``eco/release13``, so its sign-off bench runs carry
       it. Releases 1.1 and 1.2 keep their sources, and their top-level
       bench runs with the bind file under ``make fit-assert-bench``, from
       a copy of each design file that adds it, with the worst-case runs.
     - release 1.3's sign-off (bench, 12 runs and 3 extra) and ``make
       spare-ci``; one run of release 1.3's top-level bench on a copy of
       its sources with the ``port_one_cu`` mutant of ``make
       fit-assert-check`` failed in all 12 runs on that assertion; ``make
       fit-assert-bench`` (29 runs, releases 1.1 and 1.2), seen to fail
       once with an assertion made too tight

7 Spare cells of release 1.3
============================

The spare plan of the specification (section 6.7) was worked through on
release 1.2's layout: its room, the slack of the control units' registers,
and the reach of every cell to a cluster on the placed spares, which the
spare table's check measures. Table 9 lists what that showed and what
covers it.

.. list-table:: Table 9. Spare cell findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - A first grid over the whole core put its northern line on the
       SRAMs. Its points moved up to 26 um to free sites, and the pin
       channel between W0 and W1 got no cluster, so cells there lay 75 um
       from one, beyond the reach of 59 um.
     - major
     - The grid covers the band below the macro row, and each pin channel
       and the area under F0 and under F1 get a cluster at their middle
       (``flow/9_2_place.tcl``)
     - run r13; the spare table's reach check (``make views``), seen to
       fail at a limit of 40 um
   * - S2
     - The plan's 19 clusters need 24.4 um2, and 19.32 um2 remain below
       the floorplan check's 56%. Four control units get no cluster of
       their own.
     - minor
     - 15 clusters are placed. The two own clusters go to the units with
       the least slack (search control, fit scheduler). A spread cluster
       lies 12 um from the warp check's and the command queue's
       centroids, and 43 to 45 um from the result queue's and the
       configuration's, whose registers keep at least 361 ps at the tenth
       percentile. Listed as a shortfall of four clusters, 5.13 um2.
     - spare table check (at most 165 cells); floorplan check (56.0%);
       run r13
   * - S3
     - 1,611 cells of the pass-through strips and the F0 and F1 pin
       channels lie beyond 59 um of a cluster, up to 78.8 um.
     - minor
     - None. Those areas have no room for a cluster beside the pins and
       the fixed two-stage pass-through; a fix there needs a base-layer
       ECO. Listed in the specification and the README.
     - spare table check (its note line); run r13
   * - S4
     - The reach is derived at the first quartile of the control
       registers' slack (203 ps). The tenth with less than 89 ps would
       need a cluster within 16 um, a grid at a pitch of 16 um over the
       27,750 um2 outside the macros, about 108 clusters and seven times
       the room.
     - minor
     - None; such fixes need a base-layer ECO. Listed in the
       specification.
     - ``make spare-budget``
   * - S5
     - The sign-off's frozen clock tree counts each spare flop as an
       added flop, although its clock pin is tied low and it is no sink.
     - minor
     - The 15 spare flops stand under ``except`` of the frozen table,
       with the reason. The own floorplan and scan checks confirm that
       each has a tied clock and is on no chain.
     - release 1.3's sign-off (frozen); ``make spare-own-checks``, whose
       chain check fails with a pattern that matches no spare
   * - S6
     - A spare flop brought into use lengthens one chain to 834
       registers and loads a clock leaf, against a hold margin of 6.1 ps
       at FF.
     - minor
     - The metal-only fix has its own sign-off configuration, whose
       clock, hold and scan checks judge it (specification, section 6.7;
       integration notes, section 1.5)
     - not run; no fix has been made

8 Fallback of release 1.4
=========================

Sections 4.4 and 5.8 of the specification, as first written for release
1.4, were read against the change before the walker's RTL was changed, by a
reading that had no part in them. It worked the cases of Table 11 through
the text and through a model of the text written for the reading, which
gave the same flag and subblock vectors as section 4.4 for 8.55 million CUs
over the nine shapes. It checked the rule against the source of a public
VVC decoder (the H.266 text itself was not read). Table 10 lists what it
showed and what covers it.

.. list-table:: Table 10. Fallback review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - Section 5.8 pointed to a section 6.8 that did not exist, and the
       registers and cells that the change adds were not given.
     - major
     - Section 6.8 gives the patched synthesis, the ECO's budget and the
       register count (none added).
     - the ECO's goals of cells added, removed and moved in its sign-off;
       the patch stops on an added or removed register
   * - F2
     - The change's statement that the bound of bi-prediction depends on
       the other list is not what the decoder does: it depends on this
       list's vectors and on the prediction direction. Every CU in fallback
       under the bound of uni-prediction is in fallback under that of
       bi-prediction, so the rules differ one way. An 8x8 CU with
       cpv1 - cpv0 = (0, 96) gives 156 under the first and 256 > 225 under
       the second.
     - moderate
     - Section 4.4 states the one-way difference with that example.
     - warp unit case ``fallback``, vector of the bound of bi-prediction
       (flag 0, per-subblock positions)
   * - F3
     - The flag is valid from the third setup cycle, not the second. A
       flag taken from the neighbouring CU puts the 165 CU after the 168
       CU at (-7, 4) for all four blocks, in place of (-3, 2), (-5, 8),
       (-10, 0) and (-11, 7).
     - moderate
     - Section 5.8 gives the cycle, the CU that the flag belongs to, and
       why a fourth setup cycle is not taken. The flag selects late, after
       the shifted sums (section 5.8).
     - warp unit case ``fallback``, back-to-back CUs with products 168,
       165, 169 and 165; the layout's timing (run r15)
   * - F4
     - The centre formula named neither component of cpv0 nor where the
       walker takes h. Width and height exchanged put the 16x8 shape's
       blocks at (9, 3) in place of (10, -2).
     - minor
     - Section 5.8 gives both components as shifts of the step registers
       and takes h from the last row index.
     - warp unit case ``fallback``, one vector per shape
   * - F5
     - The old reason for leaving the fallback out was not plainly
       withdrawn, and the step to integer pel came after Table 6.
     - minor
     - Section 4.4 says that every decoder applies the bound whatever its
       fetch, and the step to integer pel follows the derivation.
     - warp unit case ``fallback``, centre clipped at 131,071 before the
       step to integer pel
   * - F6
     - Section 5.4 said that every CU of the worst case passes. Every CU
       passes its fit, and 275 of 1,176 fail the warped check.
     - minor
     - Section 5.4 corrected.
     - the case generator's worst-case check
   * - F7
     - Every 18-bit saturation CU of the warp unit bench's directed case is
       in fallback under the rule, and two of them no longer saturate, so
       saturation without fallback had no directed vector.
     - moderate
     - The fallback case adds CUs that saturate without fallback at both
       ends of the range.
     - warp unit case ``fallback``
   * - F8
     - The flag leaves the walker on no port or record, so a bench cannot
       count the bound's cells from the outputs.
     - minor
     - The signal is named ``fallback`` (section 5.8). The case generator
       checks that its vectors reach all 40 cells of the limit table on
       the model side. No cover point reads the RTL's net, because the
       same bench must run on release 1.3's RTL. Listed as a weakness.
     - warp unit case ``fallback`` (its generator's coverage check)
   * - F9
     - VVC codes explicit control points only for CUs of 16x16 and more,
       and every CU in fallback in the generated cases has a side of 8.
     - note
     - Section 4.4 says so. The block's CU list is not changed.
     - none
   * - F10
     - Table 6 named no source for its counts.
     - minor
     - Section 4.4 says that release 1.4's case generator prints them.
     - ``make r14-src`` (its generator log)

Table 11 lists the cases that the reading worked without a fault in the
rule, and the test that now holds each.

.. list-table:: Table 11. Fallback cases and their tests
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome through section 4.4
     - Test
   * - each CU shape, 8, 16 and 32 on each side, with dHorX 1,536 and
       dVerX -1,024
     - in fallback (16 x 11 = 176), every block at the centre's relative
       vector, for example (7, 0) for 8x8 and (10, -2) for 16x8
     - warp unit case ``fallback``
   * - products 165, 168 and 169 at widths 8, 16 and 32
     - 165 keeps per-subblock vectors, 168 and 169 take the centre; 166
       and 167 cannot occur
     - warp unit case ``fallback``; model tests
   * - dHorX near -2,048, where 2048 + dHorX changes sign
     - (-129, 256) and (-127, 256) give 9 x 17 = 153, (-256, 128) gives
       13 x 13 = 169
     - warp unit case ``fallback``; model tests
   * - large ``|dVerX|``, up to 2^20 - 16 in the step register
     - in fallback; the centre fits the walker's 26-bit registers
     - warp unit case ``fallback``
   * - centre clipped at each window edge and at both ends of the vector
     - the window position clips to 0 or 76; the vector clips to 131,071 or
       -131,072 before the step to integer pel
     - warp unit case ``fallback``
   * - result changed both ways
     - three CUs of the generated cases go from pass to fail; CTU 0x42 of
       the fallback case has two that go from fail to pass
     - top-level case ``fallback``; warp unit case ``fallback``
   * - the random case's CTU 0x11, CU at pel (16, 24)
     - centre (102552, -93576), warped SAD 1,558, fails (release 1.3: cost
       1,051, passes)
     - top-level case ``fallback``, which fails on release 1.3's RTL
   * - worst and stress cases
     - worst has no CU in fallback; 112 CUs of stress fall back, all still
       pass, and stress still reaches every stored byte and window edge
     - ``make r14-bench-worst``; the case generator's stress check

9 Configuration crossing of release 1.5
=======================================

Sections 2.3 and 2.4 of the specification and sections 7.3 and 8 of the
interface document, as first written for release 1.5, were read against the
change by a reading that had no part in them and saw neither the RTL nor
the testbench. It worked each case edge by edge, with the crossing paths
within their bound of one ``clk`` period and each synchronizer resolving
either way. Table 12 lists what it showed and what covers it. The text was
corrected before the layout's sign-off.

.. list-table:: Table 12. Crossing review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - ``ring_clk`` stops between frames, as allowed, and a ``clk`` reset
       follows. The request for values cannot be answered, so
       ``cmd_ready`` stays low while ``ring_clk`` is stopped, which no
       document said.
     - moderate
     - Interface section 7.3 counts the wait in ``ring_clk`` cycles and
       says that a stopped ``ring_clk`` delays ``cmd_ready``.
     - top-level test ``ring_stop``
   * - C2
     - No bound was given from the end of ``rst_n`` to ``cmd_ready``, and
       section 8 said that a transfer can be accepted at the first edge
       after the release, which a command never is.
     - moderate
     - Section 7.3 gives 16 ``ring_clk`` cycles from the later of the two
       releases (about 9 in the worst case worked). Section 8 names
       window and source words for the first edge and sends commands to
       section 7.3.
     - bound check after every ``rst_n`` release in every top-level test
   * - C3
     - A write whose data word is sampled at the edge that starts a
       transfer: the holding register takes the old value, and the
       documents did not say whether the write stays marked.
     - moderate
     - The RTL keeps it marked (the write takes priority over the
       launch's clear). Specification section 2.4 says so, and Table 7 of
       the interface has the row.
     - top-level test ``write_launch``, which a mutant dropping such a
       write fails
   * - C4
     - The text said that a transfer under way during the reset completes
       unused. A request that reaches the synchronizer in the last two
       reset cycles is captured right after the reset, with values
       launched at most three cycles before its end.
     - minor
     - Both documents say that transfers captured during the reset are
       unused and that the first capture after it is used.
     - top-level test ``reset_transfer``, ``rst_n`` from 3 cycles before
       to 7 after a write's data edge
   * - C5
     - The rule of section 7.3 gave no precedence over a later write or a
       ring reset, and said nothing of commands inside the 16 cycles.
     - minor
     - Section 7.3 adds the later write or ring reset, and that an earlier
       command takes each register's old or new value.
     - none new; the test ``config`` checks a write in the same cycle as a
       command
   * - C6
     - The derivation of the ``rst_n`` minimum still rested on a
       synchronizer held in reset. Worked anew, a ``clk`` reset alone needs
       one edge after the boundary register, and 16 and 4 cycles hold.
     - minor
     - Section 2.3 derives the minimum from the new structure and keeps 16
       and 4 cycles as margin.
     - top-level tests ``reset_min`` and ``reset_clk``
   * - C7
     - A four-state simulation started with ``ring_clk`` late and ``rst_n``
       released just after its second edge, or with ``clk`` starting after
       ``ring_rst_n`` has ended, can keep ``cmd_ready`` unknown for a while
       at gate level, because the acknowledge is not reset. Silicon is not
       affected.
     - minor
     - None in the design. Section 8 gives the power-up order, and the
       four-state check starts both clocks at time zero.
     - top-level test ``powerup_idle`` (RTL, four states); own four-state
       check on the netlist

Table 13 lists the cases that the reading worked without a fault in the
behaviour, and the tests that run them.

.. list-table:: Table 13. Crossing cases and their tests
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome through sections 2.3 and 2.4
     - Test
   * - a write's transfer, with one under way
     - captured at most about 9.2 ``ring_clk`` cycles after its data edge,
       within the 16 of section 7.3
     - top-level tests ``config`` and ``write_launch``
   * - the first capture after a ``clk`` reset
     - its request rose at most three ``clk`` cycles before the reset
       ended, counting the path's bound of one period
     - top-level tests ``reset_write`` and ``reset_transfer``
   * - holding register at a capture
     - stable from before the synchronized request rises, and not loaded
       again for at least six ``ring_clk`` cycles
     - the sending side's assertion in every run; the sign-off's crossing
       check
   * - ``rst_n`` of 2 to 16 cycles in a transfer
     - one capture for each launch, and the first after the reset raises
       ``cmd_ready`` with values no older than the rule allows
     - top-level test ``reset_clk`` (2, 3, 5 and 16 cycles, one during a
       transfer); the other phases were worked by hand only
   * - ``ring_rst_n`` alone, in each phase of a transfer
     - the transfer under way completes, and the defaults follow about one
       ``ring_clk`` cycle after the reset
     - top-level test ``reset_ring``
   * - both resets overlapping, in either order
     - the request for values is answered after the later release
     - top-level tests ``powerup_write`` and ``reset_min``
   * - power-up with ``clk`` starting late, in silicon
     - the request for values makes the ring side send again
     - top-level test ``powerup_idle``
   * - deadlock
     - none while both clocks run
     - every top-level test, through its watchdog
