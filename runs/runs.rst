======================
Outwash-CPR: run table
======================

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
est       8             placement   .      -65        -3.9      .         .         .            186.2 x 116.4
full1     8             placement   86525  -75        -7.0      .         .         .            183.6 x 114.8
full1     8             clock tree  87598  -74        -1.4      met       .         .            183.6 x 114.8
full1     8             global rt.  90663  -101       -3.0      met       0         .            183.6 x 114.8
full1     8             final       90663  -65        -1.1      +6 ps     0         0            183.6 x 114.8
full2     8             placement   82793  -57        -3.5      .         .         .            182.3 x 113.9
full2     8             clock tree  .      -38        -0.3      met       .         .            182.3 x 113.9
full2     8             global rt.  85682  -74        -2.1      met       0         .            182.3 x 113.9
full2     8             final       85682  -52        -0.6      met       0         0            182.3 x 113.9
full3     8             placement   85242  -55        -0.9      .         .         .            182.3 x 113.9
full3     8             clock tree  .      -20        -0.02     met       .         .            182.3 x 113.9
full3     8             global rt.  88255  -25        -0.1      met       0         .            182.3 x 113.9
full3     8             final       88255  -17        -0.02     +2 ps     0         0            182.3 x 113.9
full3     8             ECO         88528  +9         0         +2 ps     0         0            182.3 x 113.9
rst1      8             placement   86707  -74        -3.3      .         .         .            182.3 x 113.9
sgn2      8             placement   85648  -73        -0.73     .         .         .            182.3 x 113.9
sgn2      8             clock tree  .      -38        -0.21     met       .         .            182.3 x 113.9
sgn3      8             placement   84919  -48        -0.35     .         .         .            182.3 x 113.9
sgn3      8             clock tree  .      -110       -0.93     met       .         .            182.3 x 113.9
full4a    8             placement   .      -65        -0.52     .         .         .            182.3 x 113.9
full4     8             placement   85782  +9         0         .         .         .            182.3 x 113.9
full4     8             clock tree  .      +0.02      0         met       .         .            182.3 x 113.9
full4     8             global rt.  89195  -28        -0.17     met       0         .            182.3 x 113.9
full4     8             final       89195  -23        -0.04     +1 ps     0         0            182.3 x 113.9
full4     8             ECO 3       .      .          .         .         0         1346         182.3 x 113.9
full4     8             ECO 4       .      -1         -0.001    -4 ps     0         0            182.3 x 113.9
full4     8             ECO 5       .      .          .         .         0         2137         182.3 x 113.9
========  ============  ==========  =====  =========  ========  ========  ========  ===========  ==========

Cells at synthesis are Yosys's count after ABC with the flow's speed
script, buffers included. Cells at placement are the standard cells of the
detailed placement, taps and placement buffers included. Timing after the
clock tree is propagated, and the final row of run full1 and the ECO rows
of runs full3 and full4 (rounds after the third) are sign-off's reading
with extracted parasitics; hold there is the worst over all corners and
modes. An ECO row's DRC is the violations left by the ECO's own route.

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

2.6 Estimator paths (est)
-------------------------

The first CORDIC stages held two dependent micro-rotations each, and the
window register fed the pre-rotation through a wide zero test. Each stage
now forms both outcomes of its second rotation and lets the sign of the
first select at the end, written as an AND-OR so that synthesis keeps the
two adders apart. The window register holds the negated sum, so the
pre-rotation needs sign bits only. Each lane group keeps its own copy of
NCO bits 17 to 0 and of the frequency word, and forms n f from at most
three shifted terms. A multicycle CORDIC of three stages was tried first
and dropped, because the scan swap strips the exception's end points and
ABC would relax every other path to the four-iteration depth it cannot
know is multicycle.

The following table gives slack in ps on the placed database before setup
repair, against a placement of the earlier RTL with the same flow.

=============================  ========  =======
Path                           Before    est
=============================  ========  =======
Window to CORDIC stage 0       -49.2     -55.3
CORDIC stage 0 to 1            -73.1     -34.8
Lane-group ramp                -74.8     -65.4
Design WNS                     -74.8     -65.4
Design TNS (ns)                -7.01     -3.91
=============================  ========  =======

Flat synthesis had merged the replicated valid flops into one flop that
served the whole die. A keep attribute on each copy's always block now
holds them apart (four flops for each of valid 0 to 3 and 39 to 43 in the
netlist). The bench passes bit-exact in all twelve runs, and mutants
rose to 27 of 30.

2.7 First full pass (full1)
---------------------------

Run full1 took the RTL of commit 5205483 through the whole flow at eight
threads and the whole sign-off run (``signoff run`` at commit 81c9217,
variant base). Synthesis took 4 minutes, placement 18, the clock tree and
its repair 40, global routing and repair 30, detailed routing 45 (23,534
violations in the first pass, 0 after the sixth) and the final stage 10.
Global routing had no overflow, with 45% of M2 and under 25% of every
other layer in use.

Before the tree the flow read the scan enable as a constant, so its
4,909-load net was never buffered (an arrival of 40 ns at placement).
The flow now leaves ``scan_en`` and ``test_mode`` free with a setup false
path, and sign-off still holds them by case analysis in each mode. The
register file clock pins were taken off the clock net before the tree and
hung on the ungated nets that feed clock gates, which gave them 214 ps of
insertion delay against up to 437 ps at the flops after the tree. Hold
was met at sign-off, with 6 ps to spare at the worst endpoint. The route stage left 195,851
filler supply pins unconnected, and a scripted step now joins them.

Sign-off failed four checks and passed 24, DRC, LVS, equivalence, the
netlist against the RTL, gate-level simulation, crossings and hold among
them::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_out[0], ...
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.064843 ns (at least 0), u_cordic.g_stage[1].g_vector.x[8]/QN
          to u_cordic.g_stage[2].g_vector.y[18]/D; 52 of 10336 endpoints miss, by 1.145 ns in all
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 73.427 ps (at most 60), valid_pipe[44]/CLK; 3 of 4909 pins over
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.9656 % (at most 3), 41.8 mV at u_delay_line.u_sym_ram0.u_regfile
          fail drop/VSS: 6.9071 % (at most 3), 48.3 mV at u_window.u_sum_ram.u_regfile
  SIGNOFF FAIL outwash_cpr (not signed off): 24 passed; failed: ir, slack, clocks, electrical

The setup misses are the CORDIC stages and lane ramps that section 2.6
shortens. The scan outputs were driven straight from the last flop of
each chain, and stitching now places a port buffer at each. The slow
clock pins sat on one leaf of 82 um of the ungated register tree, so
clusters are now held to 20 sinks and 20 um. The drop is spread over the
grid, with an average of 20 mV on VDD and 24 mV on VSS at 96 mW, and the
M8 and M9 straps, at 0.4 ohm a square, carry all of it from the bumps.
They are now 4 um wide every 10.8 um for each rail, and each bump feeds
its strap over the area of its pad. Full-load power was 96.0 mW with the
register files at their planned 2.0 and 1.0 mW. The routed picture is
``runs/outwash_cpr_routed.png``. Run full2 takes these fixes and the RTL of
sections 2.5 and 2.6 through the flow again.

2.8 Frozen RTL through the flow (full2)
---------------------------------------

Run full2 took the frozen RTL (commit a681bfc) with the flow and grid
fixes of section 2.7 from an empty build folder through the whole flow at
eight threads, then ``signoff run`` with every check at commit c229570 and
``make project-checks`` beside it. Synthesis gave 84,202 cells, and the
outline sized from it is a core of 182.304 by 113.940 um. Placement took
11 minutes, the tree and its repair 12, global routing and repair 19,
detailed routing 45 in up to 24.8 GB (21,086 violations in the first pass,
0 at the end) and the final stage 4, 97 minutes of flow in all.

The following table compares the two full runs, with sign-off's figures
where it gives them.

=====================================  ================  ================
Figure                                 full1             full2
=====================================  ================  ================
Placed WNS, TNS before repair          -74.8, -7.01 ns   -57.3, -3.49 ns
WNS, TNS after the tree and repair     -74.3, -1.44 ns   -37.6, -0.28 ns
Setup at SS, extracted                 -64.8 ps, 52      -51.7 ps, 44
Hold, worst of SS and FF               +6.0 ps           +5.3 ps
Static drop VDD, VSS                   6.0%, 6.9%        2.16%, 2.38%
Clock slew at TT                       73.4 ps on 3      met
Port skew at SS                        met               45.0 ps on 5
Standard cells after routing           90,663            85,682
SLVT share, gated flops                18.3%, 95.9%      13.9%, 95.6%
Idle, half load of full power          6.2%, 56.0%       6.5%, 56.7%
=====================================  ================  ================

Sign-off passed DRC, LVS, equivalence, the netlist against the RTL,
gate-level simulation, crossings, hold, electrical rules, static drop and
power, and failed two items that are on the pending list::

  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.051748 ns (at least 0), u_cordic.g_stage[0].g_vector.x[5]/QN
          to u_cordic.g_stage[1].g_vector.x[19]/D; 44 of 11414 endpoints miss, by 0.5901 ns in all
  OPEN  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.045042 ns (at most 0.04445), in_data[145]/CLK at 0.2431,
          mean 0.2881; 5 of 646 port registers over

Two further items failed only because their pending rows (port buffers and
drop) no longer had anything to cover, and those rows are gone. The eight
faults of the project's own checks were each caught, and the run ended::

  PASS  faults       8 of 8 items passed, 1780 s
  SIGNOFF FAIL outwash_cpr (not signed off): 25 passed; failed: ir, electrical;
  open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record

With the two rows removed, a second run of those four checks (``--only
electrical,ir,slack,clocks``) passed electrical and ir and left slack and
clocks open on their rows. Hold had 5.3 ps to spare at the worst endpoint, and full-load power was
94.7 mW with the register files at their planned figures.
``runs/signoff.csv`` holds the run's figures. The
project's own checks passed on the final database: 17 chains of 98 to 334
flops flushed and patterned with 0 mismatches, no unknown control output
after reset, SLVT 13.9%, gated flops 95.6%, the layout targets with 0
misses and the loop at 21 edges. Standard-cell power was 48.1 mW at full
load in the project's window, 56.7% of it at half load and 6.5% at idle,
with 10 mW of register file power as an estimate.

The worst paths are still the first CORDIC stage. Synthesis maps the flat
design in one ABC run whose area recovery lets each path grow toward the
longest, so the shorter stages of sections 2.5 and 2.6 gained less than
their depth. The port skew comes from five input flops of lane group 2
that the tree clocks 45 ps ahead of the mean. Neither was taken further in
this run: an ECO on the routed database (a clock delay cell for the five
flops, and sizing on the CORDIC paths) is the next step.

2.9 Fused CORDIC stages (full3)
-------------------------------

Flat synthesis maps the whole design in one ABC run, and the flow's ABC
script ends with upsize and dnsize. A synthesis with ABC's own timing
report showed why the paths of the netlist end near one delay: after
buffering the longest path was 1,253 ps in ABC's model, upsize brought it
to 711 ps, and dnsize then sized every other path down toward those
711 ps. That longest path was a CORDIC stage. Yosys writes its -D delay
target only into its built-in ABC scripts, never into a script file, so the
flow's clock never reaches ABC. A copy of the script with -D 680 on upsize
and dnsize (variant t680) gave a netlist of exactly the same area, because
the target lay below what upsize reached and dnsize keeps the longest path.
The CORDIC stages therefore set the delay of the whole netlist.

Stages 0 to 4 of the CORDIC now form each outcome of their second iteration
from the stage inputs in one carry-propagate add (specification, section
5.3). Before the change went in, the old and the new module were simulated
side by side on 400,000 random windows, extremes included, and every stage
register matched; three deliberate faults in the new form were each caught
within the first cycles. The bench passes in all runs with a latency of 44,
mutants rose to 28 of 30, and the loop latency is still 21 edges.

The following table compares the two runs. Synthesis slack is read on the
synthesized netlist without wires or derates, and placement on
``3_place.odb``.

=========================================  ==============  ==============
Figure                                     full2           full3
=========================================  ==============  ==============
CORDIC stages, synthesis slack             +72 ps          +137 ps
Derotator products, synthesis slack        +80 ps          +132 ps
Sum RAM to window register, synthesis      +5.5 ps         +39 ps
Cells at synthesis                         79,015          82,885
Utilization at the floorplan               52.9%           55.1%
Placed WNS, TNS                            -57.3, -3.49    -54.8, -0.94
Endpoints below -44 ps, placed             20              2
After the tree and repair                  -37.6, -0.28    -19.7, -0.02
After global routing and repair            -73.7, -2.13    -25.2, -0.10
Flow's final report                        -51.7, -0.59    -17.0, -0.02
Standard cells after routing               85,682          88,255
=========================================  ==============  ==============

Every group of paths gained with the CORDIC, since dnsize now sizes against
a shorter longest path. The placed WNS stays above its goal of -44 ps on one
endpoint (``u_cordic.g_stage[0].g_vector.x[1]``, -54.8 ps), whose path is the
sign of the first stage's y driving the select of 56 bits through a weak
inverter of 130 ps slew. The next endpoint is the sum RAM read into the
window register at -45.0 ps, a path that gets its time back once the tree
clocks the RAM early. A second variant computed that sign from x0 + y0 and
x0 - y0 without the operand selects. It placed at -85.5 ps with a TNS of
-2.71 ns, since ABC then sized the whole netlist differently, and it was
dropped. Single syntheses of nearly equal RTL move paths by tens of ps, so
the placed goal is not chased further by small RTL edits.

The flow kept the frozen outline (``CORE_OUTLINE``). Synthesis took 5
minutes, placement 12, the tree and its repair 8, global routing and repair
13, and detailed routing 71 in up to 25 GB, of which 27 minutes were spent
held while another route used the memory. Detailed routing ended with 0
violations after four passes.

2.10 ECO and sign-off (full3)
-----------------------------

Sign-off on the routed database of run full3 (``--only
slack,clocks,electrical``) left two items::

  fail setup/func/SS: -0.01702 ns (at least 0), u_cordic.g_stage[0].g_vector.g_copy.x_copy$_DFF_P_/QN
  to u_cordic.g_stage[1].g_vector.x[20]$_SDFF_PP0_/D; 1 of 11414 endpoints miss
  fail port_skew/func/SS/clk: 0.059736 ns (at most 0.04445), in_data[66]$_SDFF_PP0_/CLK at 0.2361,
  mean 0.2959; 2 of 646 port registers over

``make eco`` (``flow/scripts/eco.tcl``) closes both on the routed database.
It reads the database with the flow's SPEF at both corners, buffers the
clock pins of the port registers that are more than 25 ps early, repairs
setup to a margin of 40 ps by sizing, gives three CORDIC capture flops with
spare time a later clock, repairs hold with the flow's 10 ps margin (261
buffers), legalises only the 1,043 new and resized cells, reroutes the
2,751 nets whose pins changed, fills and joins the supplies, and runs the
flow's finish and GDS steps. A first round on run full2 with a margin of
15 ps read +8.4 ps in the ECO and -21.0 ps at sign-off, because a changed
net loses its SPEF and is timed without wire, hence the margin of 40 ps.
A first round on run full3 put one buffer high in the input tree and moved
``in_data[70]`` to +48.7 ps, past the limit on the late side. It was
stopped before routing, and the ECO now buffers only the early pins of each
leaf net. The round took 42 minutes at eight threads and 27.8 GB, most of
it in a detailed route that swept the whole die five times.

The following table gives sign-off's figures before and after the ECO.

=====================================  ================  ================
Figure                                 Routed            After ECO
=====================================  ================  ================
Setup at SS                            -17.0 ps, 1       +9.1 ps
Hold, worst of SS, TT and FF           +2.2 ps           +2.4 ps
Port skew at SS                        59.7 ps, 2        33.6 ps
Clock slew at TT                       .                 46.8 ps
Static drop, worse rail                .                 2.38%
Power at full load                     .                 95.3 mW
Standard cells                         88,255            88,528
=====================================  ================  ================

The whole sign-off run on the ECO database (run ``full3`` of the command,
at commit 5dcc367) passed 27 checks and failed slack and clocks only on
their pending rows, which no longer covered anything::

  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row outwash_cpr:slack: remove the row
  FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row outwash_cpr:clocks: remove the row
  PASS  faults       8 of 8 items passed, 1800 s

With the two rows removed, a second whole run (``full3b``) gave the
verdict below, and ``runs/signoff.csv`` holds its figures.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  faults       8 of 8 items passed, 1894 s
  SIGNOFF PASS outwash_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed on the same database: 17 chains of 98 to
334 flops flushed and patterned with 0 mismatches, no unknown control
output in 450 samples after reset, SLVT 15.3%, gated flops 95.6%, the
layout targets with 0 misses and the loop at 21 edges. Standard-cell power
was 48.7 mW at full load in the project's window, 57.4% of it at half load
and 6.9% at idle. The hand-off views (GDS, LEF, Liberty and SPEF at both
corners, netlist and SDC) were written by ``make views``.

Hold is met with only 2.4 ps to spare, the same before and after the ECO,
and flat timing of a top with its blocks has read hold 4 to 6 ps below a
block's own reading (``signoff help closing``, section "asap7, at 20,000
cells and more"), so the macro's port paths need a look at chip level. The ECO's own timing reads setup about 29 ps high, so a round
is judged only by sign-off. The ECO's retry on a pin without an access
point (DRT-1231) has never been exercised.

2.11 Reset folded into the late selects (rst1)
----------------------------------------------

The two worst placed endpoints of run full3 both ended in the AND gate
that maps a synchronous reset in front of the flop: 46 ps of the first
CORDIC stage's path (``u_cordic.g_stage[0].g_vector.x[1]``, -54.8 ps) and
27 ps of the sum RAM read into ``u_window.window_x[18]`` (-44.9 ps). Run
rst1 kept every reset but folded it into the logic: in the CORDIC stages
into both selects of the second iteration, so that with both selects low
the registers load zero, and in the window register into the operands of
the subtract, so that both are zero in reset. The bench passed all 16 runs
with a latency of 44 (``signoff run --only lock,design,bench``).

Synthesis gave 83,074 cells and placement 86,707 at 55.0% utilization in
the same outline. Placed setup at SS (``3_place.odb``, placement
parasitics) was -74.0 ps with a TNS of -3.32 ns, against -54.8 ps and
-0.94 ns for run full3, and 19 of the 40 worst endpoints were below
-44.45 ps. The reset gates were gone from the paths, but the worst path
was now the first stage's four-word add itself (from
``u_window.window_x_sign`` through the operand select and the add into
``u_cordic.g_stage[0].g_vector.y[18]``, 911.8 ps of arrival), which ABC
had mapped about 60 ps slower than in run full3. The change was dropped.
This is the third RTL edit of the first CORDIC stage that moved its placed
slack by tens of ps in either direction through ABC's sizing alone
(record 2.9), so the goal of -44 ps needs a first stage with fewer levels
of logic, not a local edit. The flow was not run past placement.

Moving the second iteration's select of the first stage behind its
register, so that the stage keeps both outcomes and the next stage
selects, was considered next and not tried. On ``3_place.odb`` of run
full3 the worst placed slack of the later CORDIC stages' data registers is
+5.8 ps (stage 1), +9.8 ps (stage 2), +5.9 ps (stage 3) and +4.2 ps
(stage 4), so a select of some 40 ps moved into stage 1 would make it the
worst path. ABC's downsizing against the longest path leaves no stage
with spare time (record 2.9).

2.12 Timing views without a driving cell (full3)
-------------------------------------------------

``write_timing_model`` counts an input's driving cell into every arc of
the model. The view script set ``set_drive 0`` on the inputs after reading
the constraints, which did not remove the driving cell: on the final
database of run full3 the clock reached ``u_window.window_x[18]`` at
314.9 ps at SS both before and after that command, and at 277.2 ps with
the constraints read without ``set_driving_cell``. The views are now
written from a copy of the constraints without it, and the clock-to-output
arc of ``fec_valid`` fell by 37.3 ps at SS and 15.7 ps at FF. Each corner
is still written in a session of its own. The script stops if the
constraints hold no ``set_driving_cell``, and did so once on a copy
without it.


2.13 Reset release orders (full3)
---------------------------------

The four-state reset check (``make reset-sim``) released both resets
together only. It now runs three times: together, main reset first and
ring reset first, the second reset 100 ns after the first, with the check
running from the first release. On the ECO database of run full3 all three
passed with 0 misses in 450, 562 and 562 ``clk`` samples (40, 50 and 50
``ring_clk`` samples). On a copy damaged by the fault ``valid_reset_cut``
each order failed in every sample, and an unknown order fails the run.

2.14 Two copies of the first CORDIC stage's sign (sgn2)
-------------------------------------------------------

In run full3 the sign of y1 in the first CORDIC stage drove all 56
selects of the second iteration (42 data bits and 14 angle bits) through
a buffer tree, whose weak inverter (INVx1, 6 loads, 131 ps of slew) made
the worst placed path. Run sgn2 forms a second copy of that sign from the
window register's copies of its two sign bits (``window_x_sign`` and
``window_y_sign``), so that synthesis cannot merge the two copies. The
first copy selects y and the stage's copy flops, the second selects x
and z. The bench passed all 16 runs with a latency of 44.

Synthesis gave 82,860 cells and placement 85,648 at 55.0% utilization in
the same outline. Placed setup at SS (``3_place.odb``) was -72.9 ps with
a TNS of -0.73 ns (run full3: -54.8 ps, -0.94 ns). The first CORDIC
stage's worst endpoint rose from -54.8 ps to -20.2 ps, and every
endpoint of the CORDIC was at -32.3 ps or better. The worst two endpoints
were now ``u_window.window_y_sign`` and ``u_window.window_y[18]``, both on
one D net at -72.9 ps, the sum RAM read through the 19-bit subtract and
the reset gate; the next endpoint was at -33.3 ps. That path starts at the
register file's output, 239.8 ps after the clock. The flow gives ABC only
a driving cell and a load (``abc.constr``), no arrival times, so every
path starts from zero at a flop's or a macro's output; ABC thus misses the register
file's extra 100 to 130 ps over a flop's clock-to-output, and downsized the
subtract as if that time were there (620 ps for 19 bits in this run).

Run sgn3 added the fold of the window register's reset from run rst1
(record 2.11) to run sgn2; the CORDIC keeps its reset gates. The bench
passed all 16 runs with a latency of 44. Synthesis gave 83,065 cells and
placement 84,919. Placed setup at SS was -47.9 ps with a TNS of -0.35 ns,
the best of all runs, and one endpoint was below -44.45 ps:
``u_window.window_y[18]`` at -47.9 ps, then ``u_window.window_y_sign`` at
-36.3 ps. The worst path is the sum RAM read through 19 gates of the
subtract; ABC put the reset back as an AND2 after the last XNOR (35 ps),
so the fold did not hold on that bit, and the gain over run sgn2 on the
window register is ABC's mapping as much as the fold. The CORDIC's worst
endpoint was -24.6 ps.

Run sgn3 went on through the clock tree and its repair. The flow's
report after repair read -108.6 ps and a TNS of -0.93 ns on 16 endpoints,
and a reading of ``4_cts.odb`` with propagated clocks gave -110.0 ps. The
worst path was not in ``clk``: it runs from the port ``rst_n`` through the
reset synchroniser's test-mode bypass into the subtract and on to
``u_window.window_x_sign``, under the constraints' maximum delay of one
period from the reset ports. The fold put the reset in front of the
subtract, so in test mode the port now drives 19 levels of logic, where
before it drove one gate at each flop. The worst ``clk`` path after the
tree was -0.7 ps (stage 2 into stage 3 of the CORDIC), against -19.7 ps
in run full3. The run was stopped during global routing, and the fold of
the window register's reset is not a candidate as it stands; the second
sign copy of run sgn2 is. Hold repair after the tree added 1,650 buffers
and met its margin of 10 ps.

The RTL change of run sgn3 is kept as ``runs/sgn3.patch`` and is not part
of the signed-off design: adopting it needs the whole flow, the ECO and
sign-off again, about three and a half hours at the stage times of run
full3 (records 2.9 and 2.10). It comes 3.5 ps short of the placed goal,
on the sum RAM read, whose access time ABC does not see. Reading the RAM
one edge earlier, or registering its output, would take that path out of
ABC's blind spot; what either costs in the RAM's schedule or in latency
is not yet worked out.

Run sgn2 was repeated from an empty build folder and placed identically
(-72.9 ps, TNS -0.73 ns), then taken through the clock tree and its
repair. The flow's report after repair read -37.1 ps on 8 endpoints, and
``4_cts.odb`` with propagated clocks gave -37.9 ps and a TNS of -0.21 ns
(run full3: -19.7 ps on 1 endpoint). The worst path runs from
``u_window.block_x[1]`` through the sum and the subtract into
``u_window.window_x_sign``. Its launch clock on ``u_window.odd_clk``
arrives at 433.5 ps, behind three delay buffers that the tree builder
added, while the capture clock on ``u_window.even_clk`` arrives about
170 ps earlier in its cycle. The CORDIC is no longer the worst after the
tree. The sign copy helps the placed figure, but after the tree the
window register's two gated clocks decide, so the candidate needs the
window clocks balanced as well before it can replace run full3's RTL.
The run was stopped after the tree.


2.15 Cumulative sums a stage earlier, prefix subtract (full4a, full4)
---------------------------------------------------------------------

Run sgn2 (record 2.14) showed the sum RAM read as the worst placed path
once the first CORDIC stage had its second sign copy. The read leaves the
register file 239.8 ps after the clock and then went through the block
sum, the cumulative add and the window subtract. Run full4a keeps the sign
copy of run sgn2 and registers the cumulative sums at edge 2b + 7, as the
previous cumulative sum plus both cycle sums of the block in one add, in
place of the block sum (specification, sections 5.2 and 13, as changed by
``runs/full4.patch``). The window
register at edge 2b + 8 then subtracts only the register's value from the
read. The bench passed all 16 runs with a latency of 44, the loop latency
stayed at 21 edges, and mutants passed with the same two survivors as run
full3.

Synthesis gave 83,460 cells. Placed setup at SS (``3_place.odb``) was
-65.2 ps with a TNS of -0.52 ns. The CORDIC's worst endpoint was now
-4.7 ps, but the window register's worst path, from the read through the
subtract alone into ``u_window.window_y_sign``, still took 646 ps through
17 levels of logic: ABC, which sees every flop's and macro's output at
time zero, maps the subtract as a ripple of carries, since in its model
the path has time to spare. The placement's cell count of run full4a was
not kept.

Run full4 puts the subtract in a module of its own, ``cpr_subtract``, a
Kogge-Stone adder of the read and the inverted cumulative sum with a
carry-in of 1, whose prefix levels are kept wires, so that ABC maps each
level alone and the carry depth stays at five levels. The window count's
test is now an equality of the two counts, which is the same as a zero
difference modulo 2^8. The bench, the loop latency and the mutants gave
the same results as for run full4a.

Synthesis gave 84,375 cells, 915 more than run full4a, most of them in
the kept levels of the two subtracts. Placement gave 85,782 standard cells
at 55.6% utilization in the frozen outline. Placed setup at SS was
+8.7 ps with a TNS of 0 (``3_place.odb``; the flow's report
``3_detailed_place.rpt`` gives the same figures), against -54.8 ps and
-0.94 ns for run full3, so the placed goal of -44 ps is met with 52.7 ps
to spare. The worst placed endpoints are now the fourth CORDIC stage's
angle bits (``u_cordic.g_stage[4].z[10]``, +8.7 ps), and the window
register is no longer among the worst 40.

The tree and its repair left +0.02 ps and a TNS of 0 on ``4_cts.odb``
with propagated clocks (run full3: -19.7 ps); hold repair added 1,860
buffers. Global routing had no overflow and read -28.1 ps with a TNS of
-0.17 ns after its repair, and detailed routing ended with 0 violations
after 54 minutes at 26 GB. The flow's final report read -23.5 ps, a TNS
of -0.04 ns and hold +1.4 ps, with 89,195 standard cells. Synthesis took
5 minutes, placement 13, the tree and its repair 6, global routing and
repair 14, detailed routing 54 and the final report 4.

The ECO on run full4's routed database stopped in the third pass of its
detailed route with DRT-1231, a pin without an access point
(``g_rotate_lane[13].u_phase.offset[5]``, pin SE), on a net that the ECO
had not touched. Its retry, never exercised before, read the pin from the
error that the router throws, which carries only the message code, and so
stopped the round. The retry now tees the router's messages into a string
and reads the pins from them. On the next round the retry found the
pin's net, then waited without end for 24 GB of free memory, since the
stopped route still held its own 26 GB of the machine's 47; the round was
stopped, and the memory that the ECO itself holds now counts as free. On
the third round the retry routed that net again, and the route stopped a
second time on another untouched pin (``g_rotate_lane[9].u_phase.phase[4]``,
pin SI). The ECO then destroyed the wires of all 86,995 signal nets and
routed them again from their guides. That route fell from 23,781
violations to 1,346 in five passes and stayed at 1,346 until its 64th
pass: 937 metal spacing (most of them between clock tree nets,
``clknet_*``, and the VDD and VSS rails on M1 and M2), 161 rechecks, 118
end-of-line keep-outs, 109 shorts and 21 others (``7_eco_drc.rpt``),
where the flow's own detailed route of the same database had ended with
0. The clock nets carry the tree's non-default rule of double spacing,
which may be why they no longer fit beside the rails when routed again
from guides alone; that was not checked further. The round still ended
with exit status 0 and wrote a GDS, so the ECO now stops when its detailed
route leaves any violation. That check reads the route's report: it
counted 1,346 on this round's report and 0 on the flow's
``5_route_drc.rpt``, and a missing report stops it.

After the third round, the ECO routes the nets of the two pins that had
stopped it again from the start (``ECO_REROUTE_PINS``), a stop on another
pin routes that pin's net again up to three times, and an all-net route
keeps the clock nets' wires (``flow/scripts/eco.tcl`` in
``runs/full4.patch``). Record 2.16 gives the rounds that followed.
2.16 ECO rounds on a clean route and sign-off (full4)
-----------------------------------------------------

Run full4 was built again from an empty build folder on a new machine
(eight threads, pinned), and gave the same figures as before: +8.71 ps
placed, and -23.49 ps with a TNS of -0.04 ns in the flow's final report.
Synthesis to the final report took 110 minutes.

The fourth ECO round started from that routed database. It found the port
registers from -44.5 ps to +12.7 ps around the mean clock arrival at SS,
256 of them more than 25 ps early, and buffered the early registers of 17
leaf nets of the input tree, which left them from -21.1 ps to +10.7 ps. It
read setup +39.8 ps and hold +10.3 ps at SS after its repairs, with 1,233
new or resized cells and 3,017 nets routed again. The detailed route ended
with 0 violations after five passes (4,716, 697, 612, 5 and 0 violations)
in 35 minutes, with no DRT-1231 stop, and the round took 56 minutes.

The whole sign-off run on that database was stopped once its slack and
clocks checks had failed, so that the ECO could run again; 17 checks had
passed by then, LVS, equivalence and the bench among them, and DRC,
routing, power, IR drop, gate-level simulation, coverage, mutants and the
project's faults had not finished.
The three failures were these::

  fail setup/func/SS: -0.001075 ns (at least 0), u_cordic.g_stage[2].g_vector.g_copy.x_copy$_DFF_P_/QN
  to u_cordic.g_stage[3].g_vector.g_copy.x_copy$_DFF_P_/D; 1 of 11354 endpoints miss
  fail hold/func/SS: -0.004447 ns (at least 0), u_tree.g_group[3].pair_x[27]$_SDFF_PP0_/QN
  to in_data[213]$_SDFF_PP0_/SI; 1 of 11361 endpoints miss (TT -0.002191 ns; shift mode the same)
  fail slew/func/TT: 77.322 ps (at most 60), in_data[244]$_SDFF_PP0_/CLK; 167 of 5418 pins over

Each early leaf net had kept only one or two of its pins, so each BUFx2
that the ECO added stood in series with the leaf and drove 4 to 20 port
registers over up to 14 um, which the ECO timed without wire. The clock
slew misses are on those registers, and the hold miss ends on the scan
input of one of them. The setup miss launches from a CORDIC copy register
whose gate hangs on the leaf that also clocks three register files
(163 fF and 199 ps of slew at SS), so its clock arrives at 389 ps against
248 ps at the capture; the ECO read that endpoint 41 ps better than
sign-off, against about 29 ps in run full3. The fifth round therefore
uses a BUFx4 for the port skew, with about half the drive resistance, and
repairs setup to 55 ps and hold to 20 ps (its ``flow/scripts/eco.tcl`` is
the one in ``runs/full4.patch``).

The fifth round reached +34.1 ps of setup in its own reading, not the
55 ps asked for, at ``u_cordic.g_stage[1].g_vector.x[20]``: the first
sizing pass resized 1,564 cells (1,356 of them to a faster threshold), and
the hold repair at 20 ps found 3,280 endpoints under the margin and
inserted 3,872 buffers, against 377 and 709 in the fourth round. It
changed 5,413 cells and routed 11,399 nets again.

A sixth round was tried beside it in a build folder of its own and stopped
before routing. It kept the margins of the fourth round and gave only the
317 CORDIC stage registers' clock pins a setup uncertainty of 47 ps, and
the 256 skewed port registers' clock pins a hold uncertainty of 23 ps, for
its own session. A clock pin's uncertainty appears to replace the clock's
for both checks: the CORDIC registers' hold, repaired while they carried
only a setup value, read +3.5 ps at FF once the values were taken off; and the CORDIC paths
reached only +40.4 ps, as in the fourth round, since sizing had nothing
more to give them. Its script was not kept.

The fifth round's route stopped twice on pins without an access point
that no earlier round had met (``g_rotate_lane[2].u_rotate.quadrature[7]``
and ``g_rotate_lane[22].u_rotate.code_q_cos[0]``, both pin D), and each
retry routed that net again from the start. Each restart began from the
stopped route's wires and with more violations than the one before
(9,231, 10,435 and 11,365 after the first pass), and the third route
stayed at 2,137 violations from its sixth pass to its last, the 65th: 989 metal
spacing, 524 shorts (most of them on M2), 326 end-of-line keep-outs, 234
rechecks and 64 others (``7_eco_drc.rpt``). The ECO then stopped, as it
should, before writing a GDS. The round took 2 hours at eight threads, 43
minutes of it in its last route.

Run full4 is therefore not signed off. Its RTL, specification, Makefile
and ECO script changes are kept as ``runs/full4.patch``, a diff against
the signed-off design that ``git apply`` takes. The rounds show three
things for the next one. A retry after DRT-1231 restarts on a damaged
route, so the pins without access should be found before the route
starts, and their cells moved. Sizing takes the CORDIC paths to about
+40 ps in the ECO's own reading and no further, which sign-off read as
-1.1 ps; so either the changed nets get estimated wires in the ECO, or the
flow has to leave the ECO less to do. And the skew buffers need a drive
that keeps the port registers' clock slew under 60 ps at TT.
