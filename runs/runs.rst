=====================
Outwash-CPR: run table
=====================

1. Runs
=======

Every run used NUM_CORES 8 or less, pinned, on the machine of the project.
The table lists the runs in order. Timing is setup slack of ``clk`` at the
slow corner (SS, 0.63 V, 100 C) with the project's SDC (5% derates, 27 ps
uncertainty), on placement parasitics; a dash means not reached.

========  ============  ==========  =====  =========  ========  ========  ========  ===========  ==========
Run       PHASE_BITS    Stage       Cells  WNS (ps)   TNS (ns)  Hold      Overflow  DRC          Core (um)
========  ============  ==========  =====  =========  ========  ========  ========  ===========  ==========
trial10   10            synthesis   92779  .          .         .         .         .            .
trial9    9             synthesis   84470  .          .         .         .         .            .
trial8    8             synthesis   82834  .          .         .         .         .            .
base      10            placement   98266  -104       .         .         .         .            192.7 x 120.4
trial8    8             placement   93505  -132       .         .         .         .            187.1 x 116.9
p8        8             placement   84938  -72        -8.4      .         .         .            187.1 x 116.9
p8        8             clock tree  85974  -106       -21.0     met       .         .            187.1 x 116.9
ci        8             global pl.  .      .          .         .         .         .            187.1 x 116.9
der       8             placement   84003  -116       -15.9     .         .         .            181.4 x 113.4
========  ============  ==========  =====  =========  ========  ========  ========  ===========  ==========

Cells at synthesis are Yosys's count after ABC with the flow's speed
script, buffers included. Cells at placement are the standard cells of the
detailed placement, taps and placement buffers included.

2. Records
==========

2.1 Derotation phase width (trial8, trial9, trial10)
----------------------------------------------------

The first synthesis at the planned ``PHASE_BITS`` of 10 gave 92,779 cells
(11,896 um2 with the macros), against the plan's estimate of about 51,000.
The derotator dominates: each lane's rotation takes about 850 mapped cells
and its sine and cosine about 570, where the plan allowed 1,000 for the
whole lane. The phase width was then synthesized at 9 and 8 bits.

=============  =======  ===========
PHASE_BITS     Cells    Area (um2)
=============  =======  ===========
10             92,779   11,896
9              84,470   11,089
8              82,834   10,900
=============  =======  ===========

Eight bits comes nearest 50,000 placed cells, so ``PHASE_BITS`` is 8. The
quarter-wave table then has 64 entries, and the derotation angle has a
step of 1.4 degrees, half of which is the largest error, since the angle is
taken at the middle of its step. At the largest output of 31 LSB that is
0.4 LSB. The block stays above the planned size by about 65%, under the
specification's ceiling of 100,000 cells. The outline was sized from this
synthesis: a core of 187.1 by 116.9 um at 53.1% with the macros counted,
and a die of 191.4 by 121.2 um.

2.2 First placement (base, trial8)
----------------------------------

Timing-driven placement at 889 ps, before any setup repair, showed two
groups of failing paths (timing read with the project's SDC on the placed
database):

::

  g_rotate_lane[31].u_phase.phase[7]/D      required 832.39  arrival 964.54  slack -132.15
  u_ramp.central_ramp[154]/D                required 824.58  arrival 939.54  slack -114.97

Both are broadcasts followed by arithmetic in one cycle. The central ramp
added the NCO advance and the lane product ``n f`` to the NCO phase and
then drove four lane groups. The derotator's lane phase added the lane
product to a base that had just crossed the east band. In the RTL the
ramp is now formed in each lane group from the registered NCO phase and a
registered copy of the frequency, which is exactly the phase of the cycle,
and each derotator lane registers its product ``n f`` beside the lane-group
copy of the base, so each stage holds a single add. Latency, loop timing
and the bench results are unchanged.

2.3 Placement after the rework (p8)
-----------------------------------

With the ramp and lane-phase rework and ``PHASE_BITS`` 8, the placed design
(before any setup repair) came to a worst slack of -71.7 ps and a total of
-8.36 ns, against the goal of -44 ps (5% of the period). The failing paths
are now the first two CORDIC stages and the north lane group's ramp:

::

  u_cordic.g_stage[1].g_vector.x[20]/D   required 833.40  arrival 905.14  slack -71.7
  u_ramp.g_group[3].group_ramp[10]/D      required 838.33  arrival 903.21  slack -64.9

The CORDIC stage was already 38 ps short in a unit synthesis without wires,
so it needs a faster adder form in its first two stages, not flow settings.
The north ramp group is wire-limited: the NCO sits at mid height and group
3 is 90 um away.

After the clock tree the flow's repair stopped on ring shift register
endpoints that it reports at -4,450 ps, and repaired nothing else. The same
database read in a separate OpenROAD session with the same SDC and
``clock_tree_built`` set times those endpoints at +4,502 ps, so the flow's
session sees the ring inputs differently; the cause is not found yet. With
the repair stalled, the tree's latency leaves -105.8 ps (TNS -21.0 ns) on
the estimate RAM read into the derotator base and the sum RAM read into the
window sum. Both are macro read paths, which the plan meant to clock early,
and the tree does not yet do so.

2.4 CI run (ci)
---------------

``make test`` from a fresh clone with four cores took 26 min 42 s: model
self-check and case comparison, signoff on design, bench, coverage (100% of
lines, 99.5% of branches) and mutants (26 of 30, 20 of 20) in about 10
minutes, then synthesis, floorplan and global placement without timing, the
early check (constrained, exceptions, sdc and taps all pass) and the
floorplan check with no miss (utilization 53.8%, 17 whole chains of 303 to
304 flops, pins and macros as planned). Lock was not applicable there
because the clone had no locked files beside it.

2.5 Derotator paths (der)
-------------------------

The RTL of p8, synthesized and placed again with the same flow, failed on
four derotator paths before setup repair. The symbol register sat beside
the register files and drove the products of eight lanes across the lane
group. The central frequency register drove the lane offsets n f of all 32
lanes. The table registers fed the products directly, and the estimate RAM
output went through a three-input add into the block phase.

Synthesis maps the flat design in one ABC run, and its area recovery lets
every path grow up to the longest path of the design. Most arithmetic
stages of the estimator and the derotator therefore end within about 60 ps
of each other in the synthesized netlist, whatever their own depth. A
register file output is taken as arriving at the clock edge, so a path
that starts at a macro grows as far as the others and its 218 ps
clock-to-output comes on top. In a small test an 8-bit multiplier mapped
to 492 ps alone and to 856 ps beside a 32-bit multiplier in the same
design, and an ABC clock target of 700 ps instead of 889 ps gave the same
netlist. Shortening logic on such a path
shows only where it also removes wire, or where a macro output then goes
straight to a flop.

The RTL now keeps every derotator add and product local to a lane group.
The symbol RAM output is registered in each lane as four codes with the
signs of the cosine and sine applied, and the old symbol registers and
their gates are gone. The estimate RAM output passes only the tag select
before it is copied into each lane group (phase, frequency, estimate and
the second-cycle advance), and each group forms its block phase one edge
later. The lane offsets take the frequency from their own group's copy
and use the canonical signed-digit form of the lane number, and the
products are written as one sum of shifted rows. Latency, the RAM
schedule and the bench results are unchanged.

The following table compares the two runs, with timing read on the placed
database before setup repair.

=========================================  ==============  ==============
Figure                                     Before          der
=========================================  ==============  ==============
Symbol register to products, synthesis     +23.4 ps        +31.8 ps
Table register to products, synthesis      +35.3 ps        +12.9 ps
Frequency to lane offset, synthesis        +55.9 ps        +61.1 ps
Estimate RAM to first flop, synthesis      -50.5 ps        +419.5 ps
Lane-group copies to block phase, synth.   .               +85.3 ps
Symbol register to products, placed        -23.1 ps        -2.9 ps
Table register to products, placed         -53.8 ps        -58.6 ps
Frequency to lane offset, placed           -53.5 ps        -26.7 ps
Estimate RAM to first flop, placed         -10.9 ps        +354.6 ps
Lane-group copies to block phase, placed   .               +13.8 ps
Failing derotator endpoints, placed        129             91
Derotator TNS, placed                      -2.17 ns        -1.26 ns
Design WNS, placed                         -74.8 ps        -116.2 ps
Cells, synthesis                           81,542          78,363
Cells, placed                              86,525          84,003
=========================================  ==============  ==============

::

  u_ramp.g_group[3].group_ramp[41]/D          required 833.55  arrival 949.71  slack -116.16
  g_rotate_lane[31].u_rotate.in_phase[12]/D   required 833.69  arrival 892.25  slack -58.57
  g_rotate_lane[31].u_phase.offset[16]/D      required 838.95  arrival 865.66  slack -26.71
  g_broadcast[2].block_base[19]/D             required 833.22  arrival 819.47  slack 13.75

The table register to the products did not improve, because synthesis
lets that stage grow to the common delay and it has no wire to remove. The
estimator paths came out worse in this run (the north ramp group at
-116.2 ps and the CORDIC stages at -100.0 ps, against -74.8 and -73.1 ps
before) although their RTL is unchanged. Two syntheses of almost the same
RTL differed by up to 50 ps on paths that neither touched, so single runs
compare to about that accuracy. The clock tree and routing were not run.
