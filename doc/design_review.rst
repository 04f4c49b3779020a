=============================
Outwash-CPR: design review
=============================

1. Scope
========

The plan was reviewed against the requirements before design work. Each
reader worked concrete cases through the plan and reported only faults
that a case shows. The plan was then fixed, and the specification carries
each fix. A second reading of the plan added the cases of section 5. The
later changes to the derotator and estimator pipelines, which copy the
estimate RAM word, the frequency word and the low NCO phase bits into each
lane group, were read in the same way and gave the cases of section 6.

2. Ordinary operation
=====================

The following table lists the findings on ordinary operation.

====  ===========================================================  ========  ===================================================  =====================================
No.   Failing case                                                 Severity  Fix                                                  Covered by
====  ===========================================================  ========  ===================================================  =====================================
O1    QPSK point (7, 7) is sector 8; four times that is half a      serious   Window sum negated before the CORDIC                  Run ``corners`` (outputs on the
      turn for every point, so all outputs turn by 45 degrees                 (specification, section 5.3)                         diagonals); model self-check
O2    NCO-state and estimate writes both on even edges give two     serious   NCO state on odd edges, estimate on even edges       Model assertion on every write;
      writes a cycle on the estimate RAM at full load                         (section 6.2)                                        run ``workload``
O3    Valid only in a block's second cycle leaves the NCO state     serious   NCO state written every block with the first-cycle   Runs ``half_first``,
      unwritten, or its base 32 f off                                         valid bit; base phi + 32 v0 f (section 8.1)          ``half_second``
O4    Estimator subtracts a 6-bit ramp while the derotator adds     serious   Ramp subtracted at 8 bits; 64 vector angles          Run ``phases``
      the full ramp, so one input gives outputs 5.3 degrees apart             (section 5.1)
O5    NCO phase, frequency, estimate and tag need 53 bits of a 46   minor     16-bit phase, 14-bit frequency, 12-bit estimate,     Run ``freq_step``
      bit word                                                                first-cycle valid and tag, 44 bits (section 6.1)
O6    NCO hold select from the raw ``eq_valid`` pin                 minor     NCO runs on the registered valid (section 7.2)       Placed timing; runs ``idle``,
                                                                                                                                   ``half_first``
====  ===========================================================  ========  ===================================================  =====================================

3. Limits, errors and mode changes
==================================

The following table lists the findings on limits and mode changes.

====  ===========================================================  ========  ===================================================  =====================================
No.   Failing case                                                 Severity  Fix                                                  Covered by
====  ===========================================================  ========  ===================================================  =====================================
L1    After 44 idle cycles every gate is closed, so a reset leaves  serious   Synchronised reset ORed into every gate enable;      Runs ``idle`` (reset while idle),
      cumulative sum, unwrap reference and integrator stale                   reset at least three edges of each clock             ``resets_both``; gate-level runs
L2    Toggle parity decides whether the main domain reloads the     serious   Main domain runs on defaults after its reset until   Run ``resets`` (each reset after
      ring's values after a reset of one domain                               the ring resends; a ring reset sends the defaults    one and after two updates)
                                                                              once (section 9)
L3    Window 0 reads its own address before the write, 22 meets     serious   Clamped to 1 to 21 at update and read back clamped   Run ``window`` (0, 1, 20, 21, 22,
      the derotator read, 24 or more leaves every tag clear                   (interface, section 4.2)                             31)
L4    Estimate RAM entries never written at half load               serious   As O3; the NCO-state write clears the tag            Runs ``half_first``,
                                                                                                                                   ``half_second``
L5    Chains stitched by location end on ring synchronisers, so     serious   Synchroniser flops kept out of the chains and        Scan shift simulation; crossings
      the crossings check fails                                               listed (section 10.4)                                check after layout
L6    Quarter-wave table lacks the entry for a quarter turn         minor     Table offset by half a step (section 8.2)            Model self-check; run ``corners``
L7    Window 21 to 1 compares estimates 11 blocks apart; 1 to 21    minor     PI held for W blocks after a change (section 5.5)    Run ``window`` with a frequency
      enters blocks into the PI twice                                                                                              offset
L8    Spare stages in the frequency loop overstated                 minor     Loop budget table (section 3.3)                      Loop-latency figure of the model
L9    Configuration lands on a block that depends on the clock      minor     Register-level crossing and the delay stated in      Runs ``gains``, ``window``
      phase                                                                   main-clock edges (section 9)
====  ===========================================================  ========  ===================================================  =====================================

4. Budgets
==========

The following table lists the findings on budgets.

====  ===========================================================  ========  ===================================================  =====================================
No.   Failing case                                                 Severity  Fix                                                  Covered by
====  ===========================================================  ========  ===================================================  =====================================
B1    As O2, and a stage added in the estimator flips the parity    serious   Schedule table keeps estimate writes on even edges   As O2
      of the estimate write                                                   (section 6.2)
B2    Loop margin is about three cycles, and one CORDIC iteration   serious   Loop budget table; two iterations a stage with the   Loop budget (22 of 24 edges);
      a stage would make the loop 27 cycles                                   pre-rotation merged into the first                   placed timing of the CORDIC
B3    Idle spell of over 32 blocks leaves stale cumulative sums,    serious   Sum RAM written every block, its control and block   Run ``restart``
      so the first blocks after a restart use a wrong estimate                counter never gated (section 6.2)
B4    Estimate RAM word overfull                                    serious   As O5                                                As O5
B5    Fifty mutants of a 40 s bench exceed the CI time              minor     Twelve runs of about 10 s together                   CI run time in the run table
B6    Outline sized before ``PHASE_BITS`` drifts to 47%             minor     ``PHASE_BITS`` chosen first, outline sized from that Floorplan check of utilization
      utilization                                                             synthesis (section 12)
====  ===========================================================  ========  ===================================================  =====================================

5. Second reading
=================

The following table lists the cases of the second reading of the plan.

====  ===========================================================  ========  ===================================================  =====================================
No.   Failing case                                                 Severity  Fix                                                  Covered by
====  ===========================================================  ========  ===================================================  =====================================
R1    An asynchronously asserted reset reaches flops across the     serious   Reset passed as data through two flops for           Runs ``resets``, ``resets_both``;
      block at different times, so the FEC can get a partly                   assertion as well as release; all resets and gate    crossings check
      cleared word marked valid, and a gate enable can change as              enables from the second flop (section 10.2)
      its latch closes
R2    The derotator's input level and output scale are open, and    serious   Derotator rotates levels 2c + 1 with a gain of       Run ``corners``; model
      rotating raw codes leaves an offset that turns with the                 255/128 and saturates to 6 bits (section 8.3)
      carrier
R3    An update during a configuration send can be lost, or the     serious   Pending flag; the last update is sent when the       Run ``gains``
      main domain can sample changing bits                                    handshake is idle (section 9.1)
R4    Words sent just after the reset release are dropped, by a     serious   ``eq_valid`` low for the first three edges after     Runs ``resets``, ``resets_both``
      count that can differ between instances                                 ``rst_n`` rises; the fourth is accepted (interface,
                                                                              section 5.2)
====  ===========================================================  ========  ===================================================  =====================================

6. Lane-group copies
====================

The following table lists the cases of the reading of the derotator and
estimator pipeline changes. A random differential simulation of the
changed RTL against the RTL before the changes, with main and ring resets
in traffic, valid gaps, window and gain changes, loop holds and the
frequency word at both rails, found no difference at the ports.

====  ============================================================  ========  ==================================================  ======================================
No.   Failing case                                                  Severity  Fix                                                 Covered by
====  ============================================================  ========  ==================================================  ======================================
R5    A ``shift`` spell left without a main reset, with f nonzero   minor     Interface, section 5, asks for both resets low for  Not covered; the scan shift
      and ``eq_valid`` low. The lane-group phase copies advance on            their minimum lengths after ``test_mode`` and       simulation would need that reset and
      every clock that the gates pass, while the NCO register                 ``scan_en`` return to 0 and before traffic. A real  a short run of traffic after the shift
      holds on its mux. At f = -6579, ten such edges leave the                shift leaves the symbol RAM address counters and
      copies 8128 LSBs (2.8 degrees) from the NCO, and every later            the cycle-bit copy out of step as well, so the RTL
      output turns by that angle until the next reset                         stays as it is
R6    Sections 10.3 and 10.5 give each lane-group stage a gate      minor     The specification names both gates and their        Specification text; no run
      enabled from the group's own valid copies. The block-phase              enables, and notes that the shared gate's subtree
      word copies of all four groups share one gate enabled by                spans the four lane groups of the east band
      the central ``valid_pipe[38]``, and the frequency copies of
      the ramps are gated straight from the ``eq_valid`` pin
R7    Section 11 places the ramps in the centre band and has the    minor     Section 11 says that the frequency word leaves the  Specification text; no run
      ramp leave the centre from a central register. The ramps                centre from the frequency register, and the phase
      and the phase and frequency copies now sit in the lane                  and frequency copies and the ramps sit with their
      groups, and only the frequency register drives them                     lane groups
====  ============================================================  ========  ==================================================  ======================================
