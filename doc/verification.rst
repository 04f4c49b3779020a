==============================
Outwash-CPR: verification plan
==============================

1. Method
=========

The reference model ``model/cpr_model.py`` is a cycle-accurate Python
model of the block, written from the specification. It simulates both
clock domains on the edge times of the testbench and produces, for each
test, the stimulus and the expected value of every output at every edge.
``model/gen_cases.py`` writes them to ``tests/cases/``; those files are
generated and committed with their generator.

The self-checking testbench ``tb/cpr_tb.sv`` is written from the
specification and the interface document. It reads one case, drives the
ports, compares every output at every edge where the case marks it as
checked, measures latency and throughput, and ends with ``BENCH PASS`` or
``BENCH FAIL``. Each run has a watchdog.

2. Bench timing
===============

Times are in picoseconds from the start of simulation. The following table
gives the clock and stimulus timing that the model assumes.

======================  =======================================================
Item                    Value
======================  =======================================================
``clk`` rising edge k   1000 + 889 k; high for 444, low for 445
``ring_clk`` edge m     3100 + 10000 m; high for 5000, low for 5000
Clock-side stimulus k   Driven at 1000 + 889 k - 445, sampled at clock edge k
Clock-side check k      Compared at 1000 + 889 k + 444, after clock edge k
Ring stimulus m         Driven at 3100 + 10000 m - 5000, sampled at ring edge m
Ring check m            Compared at 3100 + 10000 m + 5000, after ring edge m
======================  =======================================================

The clock period comes from ``+period_ns`` and must round to 889 ps, or the
run fails, since the expected values of the crossings depend on it. No
ring edge falls on a clock edge within a test's length. The model still
defines one: a change at a ring edge is seen by a clock edge strictly
later.

3. Case files
=============

Each test NAME has four hex files and a length file in ``tests/cases/``,
read with ``$readmemh``, one line an edge.

====================  =======  ====================================================================
File                  Digits   Line content (most significant digit first)
====================  =======  ====================================================================
``NAME.len``          8        Two lines: number of clock edges, number of ring edges
``NAME.clk.hex``      65       Control digit (bit 0 ``rst_n``, bit 1 ``eq_valid``), then ``eq_data``
``NAME.out.hex``      97       Control digit (bit 0 ``fec_valid``, bit 1 check ``fec_valid``, bit 2
                               check ``fec_data``), then expected ``fec_data``
``NAME.ring.hex``     2        Bit 0 ``ring_rst_n``, bit 1 ``ring_si``, bit 2 ``ring_shift``, bit 3
                               ``ring_capture``, bit 4 ``ring_update``
``NAME.so.hex``       1        Bit 0 expected ``ring_so``, bit 1 check it
====================  =======  ====================================================================

``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 in every run.

4. Runs
=======

The following table lists the runs, the plusarguments that select them and
the findings of the design review that each covers.

==================  ==================================================================  ============
Run                 Content                                                             Covers
==================  ==================================================================  ============
``workload``        Sustained full load with a frequency offset and phase noise;        O2, B1, O6
                    prints ``FIGURE symbols_per_cycle``; activity for power
``half_first``      Valid in the first cycle of each block only, frequency offset       O3, L4
``half_second``     Valid in the second cycle of each block only, frequency offset      O3, L4
``idle``            Idle with the loop held, then a reset while idle, then traffic      L1
``restart``         Traffic, an idle spell of 40 blocks, then traffic again             B3
``window``          Window lengths 0, 1, 20, 21, 22 and 31 written in traffic,          L3, L7, L9
                    with a frequency offset; read back
``gains``           Gain and hold changes in traffic; an update during a send; update   L9, case 3
                    and capture at one edge
``freq_step``       Frequency steps near the range limit                                O5, B4
``corners``         Zero offset and fixed phase (outputs on the diagonals), all 256     O1, L6
                    codes, saturation corners
``phases``          One input sequence repeated at two NCO starting phases              O4
``resets``          Each reset alone in mid-traffic, after one and after two updates;   L2, case 4
                    a transfer at the first accepted edge after each reset
``resets_both``     Both resets together at the minimum length, from a random start     L1, case 1
==================  ==================================================================  ============

Every run prints ``FIGURE latency_cycles``, the largest input-to-output
latency seen, and fails if any two valid words in one run differ in
latency.

5. Own checks
=============

``model/check_model.py`` checks the model itself: the sector decoder's
comparisons against the exact angle for all 256 codes, the removal of the
fourth-power half turn, and the sine table. It is seen to fail once on a
deliberately wrong input (``--bad``).

6. Known weaknesses
===================

The following weaknesses were found by reading the model's results and are
not covered by any run.

=======================================================  ==============================================================
Weakness                                                 Effect
=======================================================  ==============================================================
The 8-bit ramp is truncated, not rounded                 With a frequency offset the estimate is biased by about 1/512
                                                         turn (0.7 degrees) on average
Points exactly on a diagonal get the half-sector bias    About 0.3 to 0.6 degrees at zero offset
CORDIC precision for small window sums                   Up to about 30 LSB of the 14-bit angle below a sum of 1,000
``freq_step`` covers only positive frequency words        The negative rail of the frequency word is not exercised
Resets during a crossing transfer                        About eight points of a transfer are tested, not every cycle
=======================================================  ==============================================================
