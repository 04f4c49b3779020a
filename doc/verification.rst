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

``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 in every run. A
case holds at most 131,072 ``clk`` edges and 16,384 ring edges, the size of
the testbench's arrays.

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
``freq_step``       Frequency steps up to the positive rail, then down across zero to   O5, B4
                    the negative rail (f at 8191 and -8192, the integrator at both
                    rails); the negative word read back on the ring
``corners``         Zero offset and fixed phase (outputs on the diagonals), all 256     O1, L6
                    codes, saturation corners
``phases``          One input sequence repeated at two NCO starting phases              O4
``resets``          Each reset alone in mid-traffic, after one and after two updates;   L2, case 4
                    a transfer at the first accepted edge after each reset; the
                    ``st_race`` and ``send_race`` cases; the sweep of ``rst_n`` alone
                    and ``ring_rst_n`` alone over both transfers (section 4.1)
``resets_both``     Both resets together at their minimum lengths, from a random        L1, case 1
                    start; the sweep of both resets together over both transfers
==================  ==================================================================  ============

Every run prints ``FIGURE latency_cycles``, the largest input-to-output
latency seen, and fails if any two valid words in one run differ in
latency. In the sign-off command's bench check the twelve runs take about 2.5 s
together, of which ``resets`` (68,563 ``clk`` edges) takes 1.0 s and
``resets_both`` (47,202 edges) 0.6 s.

4.1 Reset sweep
---------------

The sweep puts a reset of minimum length at every edge of a configuration
transfer and of a status
transfer, as the interface document defines them (section 5.3). Each point
is a ring access followed by one reset. A configuration point writes a new
configuration (a capture, 40 shifts and ``ring_update`` at edge U) and puts
the reset at its place after U. A status point reads the ring (a capture
and 39 shifts) and puts the reset at its place in the next status transfer.
The capture of the following point reads back the outcome, and the traffic
between the points shows the configuration in force in ``fec_data``. The
traffic carries on with ``eq_valid`` at 1 through every main reset, and a
ring reset that starts after its access drives random controls at its first
internally asserted edge.

Points follow one another in one case, so each starts from the state that
the traffic and the points before it left, with a random configuration of
window 2 to 20 and gains of 1 to 5 (kp) and 4 to 9 (ki). ``gen_cases.py``
advances the model only up to the next change of stimulus, and finds each
transfer from a copy of the crossings advanced ahead, so the bench checks
every output of every point against the model. A ring reset acts only at a
ring edge, so its points are ring edges. For the configuration transfer they
are repeated with U at four phases of ``clk`` (U modulo 4), and for the status
transfer on four transfers. Both resets together are placed with the main
reset at each ``clk`` edge and the ring reset on the ring line driven
nearest to it, within 5 ns. A reset's minimum length depends on the other
reset (interface, section 5.2). ``rst_n`` is held for 34 ``clk`` lines
(30.2 ns) alone and for 45 (40.0 ns) with ``ring_rst_n``, and
``ring_rst_n`` for three ring edges (30 ns). The following table gives the
points, counted by the acting edge.

==================  ================================  ========  ===============================
Reset               Transfer and edges                Points    Run
==================  ================================  ========  ===============================
``rst_n``           Configuration, ``clk`` E1 - 1      38        ``resets``
                    to two edges after the request
                    falls
``rst_n``           Status, ``clk`` S - 1 to one       36        ``resets``
                    edge after the request falls
``ring_rst_n``      Configuration, ring U to U + 4,    20        ``resets``
                    four phases
``ring_rst_n``      Status, ring A to A + 4, four      20        ``resets``
                    transfers
Both                Configuration, as ``rst_n``        38        ``resets_both``
Both                Status, as ``rst_n``               36        ``resets_both``
==================  ================================  ========  ===============================

Two directed cases in ``resets`` repeat the timing at which the status and
send registers lost their resets. In ``st_race`` the main reset acts at
``clk`` edge 4141, 751 ps before ring edge 368 loads the shadow from the
status register, and the next capture reads the status back. In
``send_race`` the main domain is held in reset across an update at ring
edge 410, the ring reset acts at ring edge 412 with the request high, and
the first ``clk`` edge of the main domain after its release comes 193 ps
after that ring edge, still sees the request and loads the send register.
The main domain then runs on the new configuration until the defaults
arrive. ``rst_n`` rises there 23 ns after ``ring_rst_n`` falls, against
the 35 ns that the interface asks of both resets, so the case lies outside
the interface and checks the register-level behaviour that sets that
rule.

4.2 Checks seen to fail
-----------------------

Each new check was seen to fail on a bad input, outside the sign-off
command. The old RTL is ``cpr_ring.v`` as it was before the status and
send registers lost their resets, built in a scratch copy in place of the
current file. A wrong prediction is a set of cases written by
``python3 model/gen_cases.py NAME --wrong RULE --out DIR`` from a model with
one rule broken, and run on the current RTL with ``+cases=DIR``. The points
that fail were counted from the error lines of a copy of the testbench that
prints every error. The following table gives the results.

======================  ============================================  ===============  ===========================================
Bad input               Rule broken                                   Errors           Points that fail
======================  ============================================  ===============  ===========================================
Old RTL                 Status register cleared by the main reset,    1,704 in         ``st_race`` (12 ``ring_so`` errors from
                        send register set by the ring reset           ``resets``       ring edge 384), ``send_race`` (1,066
                                                                                       ``fec_data`` errors from edge 4682), 34 of
                                                                                       38 ``rst_n`` configuration points (in the
                                                                                       status read) and 23 of 36 ``rst_n`` status
                                                                                       points
``status_cleared``      Status register cleared by the main reset     628              ``st_race``, the same 23 status points
``config_kept``         Main reset keeps the active configuration     31,761 and       26 of 38 and 36 of 36 ``rst_n`` points,
                                                                      16,644           33 of 38 configuration points and 1 of
                                                                                       36 status points of both
``request_dropped``     Main reset ends a request, with no resend     59,058 and       37 of 38 ``rst_n`` configuration points,
                                                                      579              and the directed resets of
                                                                                       ``resets_both`` (no sweep point)
``no_resend``           No send when the main domain is ready         52,317           26 of 38 ``rst_n`` configuration points
``ring_config_kept``    Ring reset keeps the configuration            25,136 and       Every ``ring_rst_n`` point and all 74
                                                                      39,033           points of both
``shadow_kept``         Ring reset keeps the shadow                   883              All 74 points of both
``symmetric_rail``      Frequency word clamped at -8191               225 in           ``fec_data`` from edge 6975, and the
                                                                      ``freq_step``    read of the rail
======================  ============================================  ===============  ===========================================

Where two figures are given they are for ``resets`` and ``resets_both``. The
old RTL passes ``resets_both`` and ``freq_step``, and so does every wrong
prediction not listed for them, because the broken rule does not show there.
The ``resets_both`` figures are from the case with ``rst_n`` held for
40.0 ns at each reset of both, and an error there is counted to the point
whose reset acts last before it. Held for 30.2 ns, the same case gave
17,684 errors for ``config_kept`` and 227 (20 points) for
``shadow_kept``, and ``request_dropped`` passed it.
The current RTL passes every case. ``gen_cases.py`` also checks that
``freq_step`` reaches both rails and crosses zero, and this stops the
``symmetric_rail`` cases unless the check is left out, as ``--wrong`` does.

5. Own checks
=============

``model/check_model.py`` checks the model itself: the sector decoder's
comparisons against the exact angle for all 256 codes, the removal of the
fourth-power half turn, and the sine table. It is seen to fail once on a
deliberately wrong input (``--bad``).

6. Target scripts
=================

The fixed latency is judged by ``signoff`` itself. It takes the
``FIGURE latency_cycles`` line of every bench run and holds the largest
value to 44 edges and the spread between runs to zero, as goals of the
sign-off limits. The targets below are not measured by ``signoff`` and are
held by the project's own scripts. Each script prints every figure with its
limit and a verdict, ends with the line ``NAME: N misses`` and exits
non-zero on a miss, or when it cannot reach a figure.

The following table lists the scripts and their ``make`` targets.

=========================  ==========================  ======================  ====================================
Target                     Script                      ``make`` target         Database
=========================  ==========================  ======================  ====================================
Vt mix and clock gating    ``check_netlist.tcl``       ``check-netlist``       ``FINAL_DB``
Frequency loop latency     ``loop_latency_tb.v``       ``check-loop-latency``  none (RTL)
Floorplan, pins, layers    ``check_floorplan.tcl``     ``check-floorplan``     ``FLOORPLAN_DB`` (placed, in CI)
and scan chains                                        ``check-layout``        ``FINAL_DB``
=========================  ==========================  ======================  ====================================

``FINAL_DB`` defaults to the flow's ``6_final.odb`` and ``FLOORPLAN_DB`` to
its ``3_3_place_gp.odb``, both of the variant in ``VARIANT``.
``make project-checks`` runs the three targets on the final database and
the RTL, and ``make signoff`` runs them after the sign-off command. CI runs
``check-loop-latency`` and ``check-floorplan``.

6.1 Vt mix and clock gating
---------------------------

The SLVT share must be at most 32% of the standard cells, and at least 90%
of the flops must be behind a clock gate.

Every instance of the final database that is not a macro counts as a
standard cell, with its flavour read from the name (``_L``, ``_R`` or
``_SL``). Taps, fill and decaps are left out. They carry no logic, and the
filler takes them from all three flavours to close gaps, so their number
follows the free area rather than the design. Tie cells and clock tree
buffers count. A cell whose flavour cannot be read is a miss.

The flops are the edge-triggered registers of the Liberty views, so the
latch inside each clock gate is not one. Each flop's clock pin is followed
back through buffers and inverters. The flop is gated when this reaches the
output of a clock gate whose enable is not tied high, and ungated when it
reaches a clock port. Any other cell on the way, or an undriven clock pin,
is a miss. The script lists the largest groups of ungated flops.

6.2 Frequency loop latency
--------------------------

The loop must close within 24 edges, counted from the NCO load that forms
the ramp of a block's first cycle (specification, section 3.3). The
testbench runs five copies of the RTL on one stimulus, random QPSK codes at
full load with the default configuration. Four copies have their NCO
register moved by a quarter turn of the fourth-power angle just after one
of the edges 120 to 123, and the fifth is the reference. A half turn would
leave the window angle unchanged, so it is not used.

For each copy the script prints the first edge at which the lane ramp, the
frequency register, the delayed frequency word and the NCO register differ
from the reference. The loop of a perturbed load ends at the first NCO load
that differs by more than the perturbation. The figure
``loop_latency_edges`` is the loop of the load whose first changed ramp is
that of a block's first cycle. Note that the budget table of the
specification starts at the load of the phase of cycle 2b - 1, one edge
before the load that the ramp of cycle 2b is formed from, so it counts one
edge more than this figure for the same stages.

A copy that differs from the reference before its perturbation, a
perturbation that never reaches the NCO, or a block counter out of step
with the edge count is a miss.

6.3 Floorplan, pins, layers and scan chains
-------------------------------------------

``check_floorplan.tcl`` reads a database and the flow settings that
``make`` prints for it. The following table gives its checks. On a routed
database the utilization is only reported, because repair and the clock
tree add cells after placement, and the wires and vias of every signal net
are checked as well.

=========================  =============================================================================
Check                      Rule
=========================  =============================================================================
Outline                    Core 1.6 +- 0.02 times as wide as tall; die margin 0.5 to 5 um on each side
Utilization                Within -3 and +4 points of ``CORE_TARGET_UTILIZATION`` (placed database)
Macros                     Six, each in N or FN orientation
Keep-outs                  Halo of at least 1.0 um, free of rows and under a hard blockage; after
                           legalization no cell centre inside
Equalizer and FEC buses    ``eq_data`` on the west, ``fec_data`` on the east; every bit inside its
                           lane's slice (one 32nd of the core height, lane 0 at the south) and north of
                           the bit before it
Valid pins                 ``eq_valid`` west and ``fec_valid`` east, within a lane height of the middle
North pins                 Clocks, resets, ring, ``test_mode``, ``scan_en``, ``scan_in`` and
                           ``scan_out`` on the north edge; ``clk`` within 2 um of the centre
Layers                     Routing settings M2 to M7; signal pins on M7 or lower; VDD and VSS straps on
                           M8 and M9, their pins on M9 only
Signal wires               Every wire and via of a signal net on M7 or lower (routed database)
Scan chains                Each of the 17 chains traced from ``scan_in[i]`` through SI and QN, and
                           through any buffers and inverters, to ``scan_out[i]``; chains 0 to 15 within
                           10% of each other in length and clocked from ``clk``, chain 16 from
                           ``ring_clk``; no synchroniser flop in a chain and every other flop in one
=========================  =============================================================================

6.4 Faults
----------

Each script is seen to fail on a damaged copy of the project. The faults
are listed in the sign-off configuration and planted by the ``faults``
check of ``signoff``, which also runs each command on a clean copy. The
following table lists them.

=====================  ==========================================================  ======================
Fault                  Damage                                                      Figure that misses
=====================  ==========================================================  ======================
``loop_stage_added``   Two more block delays on the frequency word (RTL patch)     ``loop_latency_edges``
``slvt_swapped``       Every LVT and RVT logic cell of the final database made     ``slvt_share_pct``
                       SLVT
``gates_bypassed``     The loads of every clock gate moved to its clock input      ``gated_flops_pct``
``signal_on_m8``       The ``eq_valid`` net rerouted on M8                         ``signal_wire_top_layer``
``chain_cut``          One scan flop's SI tied back to its own QN                  ``scan_chains``
=====================  ==========================================================  ======================

7. Gate-level checks
======================

The project's own gate-level checks cover what the sign-off command does
not measure. Each is a make target that writes a netlist from the database
named by ``GATE_DB`` (the variant's final database by default), prints its
figures and exits non-zero on a miss, and ``make signoff`` runs all three.
The following table lists them.

==================  ==========  =====================================================================
Target              Simulator   Check
==================  ==========  =====================================================================
``scan-sim``        Icarus      A flush and a pattern pass unchanged through every scan chain
``reset-sim``       Icarus      No control output is unknown after the resets, released together or apart
``power-ratios``    Verilator   Standard-cell power at idle and at half load against full load
==================  ==========  =====================================================================

7.1 Cell models
---------------

The kit's Verilog models cover the RVT cells only. ``scripts/cell_models.py``
writes a model file for each netlist into the build, giving every LVT and
SLVT cell the model of its RVT twin under its own name. The kit models its
flops and clock gate with primitive tables, whose outputs change in the
same time step as their clock. Behind the buffers of a clock tree a flop
then takes the new value of a flop that is clocked a few delta cycles
earlier, which Verilator was seen to do. The scan and power runs therefore
replace SDFH, DFFHQN and ICG with the project's own models, which use
nonblocking assignments. The reset run keeps the kit's models, because
their handling of unknown values is what it checks, and a race between
known values cannot make an output unknown.

7.2 Scan shift
--------------

``scripts/scan_chains.tcl`` traces each chain from ``scan_out[n]`` back to
``scan_in[n]`` through SI pins, buffers and inverters. SDFH has only an
inverted output, so every flop inverts, and the script gives each chain's
length and polarity. It fails where a chain passes through any other cell,
loops, holds no flop or starts at another port, and it lists the scan flops
that lie on no chain (the synchroniser stages).

``tb/cpr_scan_tb.sv`` then holds ``test_mode`` and ``scan_en`` at 1 and runs
both clocks at 10 ns in phase. Each chain is driven with 0 and then 1, each
for as many cycles as the longest chain has flops, then with two such
lengths of a pseudo-random sequence (a 16-bit LFSR with its own seed for
each chain, so that two chains that trade places differ), then with 0 until
the pattern is out. From the cycle in which a chain is first full, every
``scan_out`` bit is compared with the bit shifted in, inverted where the
chain inverts. Any mismatch, X or Z fails the run. The simulation has no
delays, so it checks the connection and the shift function of every chain,
while the shift timing is left to the sign-off timing of the ``shift``
mode.

7.3 Outputs after reset
-----------------------

``tb/cpr_reset_tb.sv`` starts from an unknown state, which is a case of
both resets. It pulls ``rst_n`` and ``ring_rst_n`` low together at time
zero with both clocks running, and keeps ``eq_valid``, the ring controls,
``test_mode`` and ``scan_en`` at 0. ``make reset-sim`` runs it three
times, one for each release order given by ``+order``:

- ``both`` releases each reset at its minimum length with the other
  asserted, ``ring_rst_n`` at 30 ns and ``rst_n`` at 40 ns;
- ``main_first`` releases ``rst_n`` at 40 ns and ``ring_rst_n`` 100 ns
  later;
- ``ring_first`` releases ``ring_rst_n`` at 30 ns and ``rst_n`` 100 ns
  later.

The check starts at the first release, so each domain's outputs are
sampled while the other is still in reset, and ends 450 ``clk`` cycles
after the last release: 461 ``clk`` cycles and 41 ``ring_clk`` cycles in
``both``, and 562 and 50 in the two staggered runs. An output is sampled
half a period after every edge of its clock. The following table gives
the outputs checked.

==================  ==========  ===============================================
Output              Clock       A miss is
==================  ==========  ===============================================
``fec_valid``       clk         X or Z, or 1
``fec_data``        clk         X or Z in any bit, or not 0
``ring_so``         ring_clk    X or Z
``scan_out[15:0]``  clk         X or Z
``scan_out[16]``    ring_clk    X or Z
==================  ==========  ===============================================

7.4 Idle and half-load power
----------------------------

``tb/cpr_activity.sv`` instantiates the bench unchanged and dumps the
switching of the netlist from time zero. Three runs of the bench on the
netlist give the activity, and each must end with ``BENCH PASS``.
``scripts/vcd_window.py`` cuts each dump to a window of steady operation,
given in the following table.

=================  ============  ===============  =================================================
Load               Run           Window (ns)      Content
=================  ============  ===============  =================================================
Full               workload      180 to 2660      Valid in every cycle
Half               half_first    180 to 2300      Valid in the first cycle of every block
Idle               idle          800 to 1900      ``eq_valid`` low, loop held by the hold bit,
                                                  pipeline drained
=================  ============  ===============  =================================================

``scripts/power_ratios.tcl`` reads the typical Liberty of every threshold
voltage and of the register files, the final database, its SPEF and the
``func`` constraints, and reports power for each window. Standard-cell
power is the total less the macros, and the check fails where idle power
exceeds 15% of full load or half-load power exceeds 65%, or where a dump
gives the activity of less than 95% of the netlist's pins. The activity has
no delays, so glitches are not counted. Clock network pins take their
activity from the clock definitions. Verilator's dump leaves out most edges
of ``ring_clk`` and of the buffers that it merges with it, and the tool
warns of a ring clock period of about 5 us, but the figures do not depend
on those pins. On the database after clock tree synthesis, a workload dump
from Icarus gave the same full-load figure as Verilator's to within 1 uW.

The register files have only a typical Liberty view, whose power figures
are not characterised from the macros. Their power is therefore reported
apart as an estimate from the planning values of the sign-off limits,
2.0 mW for each 64x64 and 1.0 mW for each 32x46, 10 mW in all at full load,
and is not part of either ratio. The script also prints what the Liberty
view gives, for reference only.

7.5 Faults
----------

Each check is seen to fail once, on a damaged copy, through the faults of
the sign-off configuration. The following table lists them.

===================  ================  =====================================================  ===============
Fault                Target            Damage                                                 Printed
===================  ================  =====================================================  ===============
scan_enable_cut      ``scan-sim``      SE of the last flop of chain 3 tied low                ``SCAN FAIL``
valid_reset_cut      ``reset-sim``     The flop behind ``fec_valid`` takes its own output     ``RESET FAIL``
power_idle_window    ``power-ratios``  Idle window moved onto the traffic of the idle run     ``POWER MISS``
===================  ================  =====================================================  ===============

Each fault was also run by hand, and the clean copy passed in every case.
On the first routed database the scan fault gave 683 mismatches on chain 3
and the reset fault left ``fec_valid`` unknown in all 450 samples. On the
ECO database of run full3 the three release orders caught the reset fault
in all 450, 562 and 562 samples, and an unknown ``+order`` fails the run.
On the ECO database of run full4 the sign-off command's ``faults`` check
planted all eight and each turned its check from pass to fail.
The
power fault, run on the database after clock tree synthesis, gave idle
power at 85% of full load. Two scan inputs exchanged between chains 1 and
2 are caught before the simulation, by the chain trace.

8. Known weaknesses
===================

The following table lists the weaknesses that no run covers. The first
three were found by reading the model's results.

=======================================================  ==============================================================
Weakness                                                 Effect
=======================================================  ==============================================================
The 8-bit ramp is truncated, not rounded                 With a frequency offset the estimate is biased by about 1/512
                                                         turn (0.7 degrees) on average
Points exactly on a diagonal get the half-sector bias    About 0.3 to 0.6 degrees at zero offset
CORDIC precision for small window sums                   Up to about 30 LSB of the 14-bit angle below a sum of 1,000
The bench has no delays                                  A race between a register and the other domain's load cannot
                                                         show. ``st_race`` and ``send_race`` check the outcome that the
                                                         specification gives with both registers held, not the margin
A ring reset alone acts at ring edges only               Its points cover four phases of ``clk`` (configuration) and
                                                         the phases of four status transfers, not every phase
The bench changes ring lines only mid-period             ``ring_rst_n`` falls 5 ns before a ring edge in every run, so
                                                         the ring reset acts 25 ns after its fall, never the 30 ns that
                                                         the minimum length of ``rst_n`` with both resets allows for.
                                                         The sweep of both resets cannot show that length too short
Only the assertion of each reset is swept                Resets longer than the minimum, and releases at each edge of a
                                                         transfer, are not swept
The cleared shadow cannot be read after a ring reset     The ring loads it again within the quiet edges, so the shadow
                                                         clear is seen only with both resets (``shadow_kept`` passes
                                                         ``resets``)
``~ack`` held at 1 in ``request_load`` (``cpr_ring``)    The mutant survives. The send register changes only at a ring
                                                         edge after the request has been low for a ring period, so at
                                                         the specified clocks the extra loads take the same value.
                                                         While the ring reset still set the send register, ``resets``
                                                         caught it
=======================================================  ==============================================================
