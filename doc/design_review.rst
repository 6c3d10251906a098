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
     - bench runs ``test=workload`` (5,776 cycles per CTU in run r04) and
       ``test=outliers`` (cycles per CTU printed); the fit alone takes at
       most 3,205 cycles per CTU in its unit bench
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
     - Each CU context keeps its own 64 inlier marks, so no stored bit is
       shared between CUs in flight, whatever their class. The register file
       holds only dx, dy and the valid bit.
     - bench run ``test=directed`` (overlapping CUs with outliers); fit unit
       bench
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
