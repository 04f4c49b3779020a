================================
Outwash-CPR: integration notes
================================

1. The macro
============

``outwash_cpr`` is one flat hard macro for the ASAP7 kit, 186.624 um wide
and 118.26 um tall. The chip carries eight instances, one per polarization
tributary, each between an equalizer output on its west edge and an FEC
input on its east edge. The hand-off views are built by ``make views`` into
``build/views``: GDS, LEF, Liberty, the final netlist, SPEF and the SDC of
each mode. The views of release 1.0.2 come from run full7, rebuilt from a
clean checkout by ``make signoff``, which gave SIGNOFF PASS. Run full7 has
the flow inputs of run full6 and repeated every figure of its sign-off
record (``runs/runs.rst``, section 2.29). Sections 1.1, 7 and 8 give run
full6's figures. The other sections give those of run
full5, the layout of release 1.0, which differs from run full6 only in its
M8 and M9 straps and in the small changes to the route that follow from
them (``runs/runs.rst``, section 2.26); they were not read again on run
full6.

The final layout is drawn by unit in ``runs/outwash_cpr_units.png``
(``make units-picture``). The west band holds the input flops, sector
decoders, vectors, the first tree levels and the lane groups' ramps, the
centre band the symbol RAMs in two columns, the rest of the tree, the
window, the CORDIC, the loop and the ring at the north end, and the east
half the derotator slices and output flops.

The Liberty views are written one corner to a session, since with several
corners loaded the fast view takes the slow corner's delays. They are
written without the constraints' driving cells, so that the chip's own
clock driver is not counted twice: with the driver on ``clk`` every
clock-to-output arc was 37.3 ps longer at SS and 15.7 ps longer at FF
(``fec_valid``, run full3), which would read hold on the macro's outputs that
much better than flat timing.

1.1 Constraint and timing views
-------------------------------

``outwash_cpr_func.sdc`` and ``outwash_cpr_shift.sdc`` hold the block's
constraints as sign-off reads them in each mode, in ps and fF, and can be
read with the view netlist and SPEF alone. The port budgets count from the
clock arrival at one register of the block (``-reference_pin``). The
following table lists what the chip replaces.

=================  =================================================  ====================================
Constraint         In the views                                       At chip level
=================  =================================================  ====================================
Input drivers      ``BUFx2_ASAP7_75t_L`` on every input, ``clk`` too  The chip's drivers and clock tree
Output loads       5 fF on every output                               The FEC inputs and their wiring
Port delays        Equalizer 400 ps and FEC 355 ps in func, 5 ns in   None, since the paths are timed from
                   shift, ring and scan ports 5 ns, minimum 0 each    the neighbours' registers
=================  =================================================  ====================================

Clocks, uncertainty, derates, case analysis and the exceptions inside the
block are kept.

The Liberty views are written from the SDC view of their own mode, a late
and an early file for each mode and corner. OpenSTA takes one timing arc
per pin pair for both setup and hold, so the chip reads the late file
with ``read_liberty -max`` and the early file with ``read_liberty -min``
into the scene of that mode and corner. The following table gives the
files.

======  ======  ====================================  =====================================
Mode    Corner  ``read_liberty -max``                 ``read_liberty -min``
======  ======  ====================================  =====================================
func    SS      ``outwash_cpr_func_slow_late.lib``    ``outwash_cpr_func_slow_early.lib``
func    FF      ``outwash_cpr_func_fast_late.lib``    ``outwash_cpr_func_fast_early.lib``
shift   SS      ``outwash_cpr_shift_slow_late.lib``   ``outwash_cpr_shift_slow_early.lib``
shift   FF      ``outwash_cpr_shift_fast_late.lib``   ``outwash_cpr_shift_fast_early.lib``
======  ======  ====================================  =====================================

Both files of a pair carry the same setup and hold values. They differ in
the clock-to-output delays, which are the latest and the earliest arrival
that the block's timer reads at each output. The spread between the two
is 33 to 80 ps at SS and 17 to 39 ps at FF, so a chip that reads the late
file alone reads the outputs' hold that much better than the layout.

Every arc already holds the block's derates, 5% on cells and nets and 10%
on the register files. The macro cell must therefore take no derate of
its own (``set_timing_derate -early 1.0 -cell_delay`` and ``-late 1.0`` on
the library cell ``outwash_cpr``), while the chip's derates apply to its
own drivers and wiring as usual. The checks are single values, so each
view holds for a range of transitions at its pins, from 0 up to the
limits in the following table. These are the transitions that the
constraints' stand-in driver gives at the pins, rounded up. A pin driven
slower must be timed flat.

======  ===========  =======  ============
Corner  Data inputs  ``clk``  ``ring_clk``
======  ===========  =======  ============
SS      25 ps        60 ps    30 ps
FF      15 ps        35 ps    15 ps
======  ===========  =======  ============

The shift views also carry setup and hold arcs from ``scan_en`` and
``test_mode``, timed with both pins free, so that a chip can time its scan
enable into the block. The block's own shift SDC holds both at 1, and a
chip that does the same reads no path from them. The func views hold no
arc from either pin.

The arcs are written by OpenSTA's ``write_timing_model`` and then moved
by ``scripts/view_margins.py``, for the following reasons.

- The model drops every derate while it is written (a model written with
  and without them is the same file). Each setup arc is raised by the
  share that the late derate adds to the data delay of its worst path and
  the early derate takes off the capture clock's delay, and each hold arc
  by the reverse, per arc and corner in the writing session.
- The model times its pins with ideal edges. It is written twice, once
  with slow data and a sharp clock, which gives the largest setup values
  and the earliest clock-to-output, and once with sharp data and a slow
  clock, which gives the largest hold values and the latest
  clock-to-output, at the limits of the table above.
- The model keeps only the late clock-to-output delay. The tables of each
  file are moved so that at the constraints' 5 fF load they read the
  derated late or early arrival that the timer gives at that output.
- A ``set_max_delay -ignore_clock_latency`` bound, which the resets take,
  counts no clock delay, but the model subtracts the capture clock's
  delay. Every check arc is raised where needed to the derated check value
  that the timer reads on its worst path, which for the resets is the
  whole data delay plus the register's setup.

``make views`` then times every port group through the views, in a top
whose only cell is the macro, and flat with the view netlist, SPEF and the
same SDC view. A group must read at most 1 ps better than flat timing and
at most 30 ps worse. It may read more than 30 ps worse only where a table
row of this section gives its name as the check prints it (``resets``, for
example), the check, the mode or ``both``, and the cause. No group needs
such a row on run full6. A figure on one side only fails, and so does a
missing figure, except where the SDC leaves the check untimed. The
following table gives view minus flat slack in ps on run full6. A dot
marks a check that the SDC of that mode does not time.

=================  =====  =======  =======  ========  ========
Group              Check  func SS  func FF  shift SS  shift FF
=================  =====  =======  =======  ========  ========
Equalizer          setup  -15.8    -6.0     -15.8     -6.0
Equalizer          hold   -5.8     -4.2     -5.8      -4.2
FEC                setup  -2.2     -2.6     -2.2      -2.6
FEC                hold   -9.8     -2.8     -9.8      -2.8
Ring inputs        setup  -8.9     -3.8     -8.9      -3.8
Ring inputs        hold   -7.2     -2.9     -7.2      -2.9
``ring_so``        setup  -1.1     -0.3     -1.1      -0.3
``ring_so``        hold   -6.0     -2.6     -6.0      -2.6
Scan in 0-15       setup  .        .        -16.9     -6.7
Scan in 0-15       hold   -6.3     -4.2     -6.3      -4.2
Scan out 0-15      setup  .        .        -2.7      -2.4
Scan out 0-15      hold   -10.0    -2.9     -10.0     -2.9
``scan_in[16]``    setup  -11.5    -5.4     -11.5     -5.4
``scan_in[16]``    hold   -4.6     -2.4     -4.6      -2.4
``scan_out[16]``   setup  -1.6     -0.6     -1.6      -0.6
``scan_out[16]``   hold   -5.7     -2.3     -5.7      -2.3
Resets             setup  -3.1     -1.6     -4.4      -2.3
Resets             hold   .        .        .         .
Scan controls      setup  .        .        -15.5     -6.1
Scan controls      hold   .        .        -5.7      -4.6
=================  =====  =======  =======  ========  ========

The views read worse than the layout mainly at the inputs, because their
setup values are taken with a sharp clock and their hold values with a
slow one, while flat timing sees the transitions of the stand-in driver
(about 58 ps at ``clk`` at SS). On ``eq_valid`` at SS in run full5, for
example, the setup value is 86.2 ps in the view and 72.1 ps on the flat
path.

2. Equalizer side
=================

The equalizer bus enters on the west edge in the equalizer's lane order,
lane 0 at the south and lane 31 at the north, with ``eq_valid`` at the
middle of the edge. The following table gives the rules for the
equalizer.

=========================  ======================================================================
Item                       Rule
=========================  ======================================================================
Word                       32 symbols, lane n in ``eq_data[8n+7:8n]``, I code in the low nibble
Valid                      ``eq_valid`` qualifies the word at each ``clk`` edge; no back-pressure
Budget                     Input delay at most 400 ps of the 889 ps cycle, from the mean clock
                           arrival at the block's port registers
After ``rst_n`` rises      ``eq_valid`` low at the first three ``clk`` edges; accepted from the
                           fourth
=========================  ======================================================================

The lane order is an assumption about the equalizer and must be confirmed
at chip level. A different order needs only a change of the pin script,
since each lane slice is placed at the height of its own pins. The pin
positions are listed in section 6.

3. FEC side
===========

The FEC bus leaves on the east edge in the FEC's lane order, lane 0 at the
south. The following table gives the rules for the FEC.

=========================  ======================================================================
Item                       Rule
=========================  ======================================================================
Word                       32 symbols, lane n in ``fec_data[12n+11:12n]``, I in the low six bits
Latency                    Exactly 44 ``clk`` edges from the input flop to the output flop, in
                           every mode and instance
Valid                      ``fec_valid`` marks each word; ``fec_data`` holds while it is low
Budget                     Output delay at most 355 ps of the cycle
Scale                      As given in the specification, section 8.3
=========================  ======================================================================

Because the latency is fixed, the FEC can align the eight tributaries on
``fec_valid``. It does not depend on the window length, the gains or the
valid pattern. Every word of the twelve bench runs took exactly 44 edges,
on the RTL and on the final netlist (sign-off of run full5, bench and
gate-level simulation from four start states).

The following table gives what the FEC sees in each state of the block.
Each row is checked at every ``clk`` edge by the bench runs named, which
compare ``fec_valid`` and ``fec_data`` against the reference model
whether or not a word is valid.

==========================  ==============================================  ==============================================  ======================
State                       ``fec_valid``                                   ``fec_data``                                    Bench runs
==========================  ==============================================  ==============================================  ======================
Traffic                     1 at edge t + 44 for the word accepted at t     The derotated word                              ``workload``,
                                                                                                                            ``half_first``,
                                                                                                                            ``half_second``
Idle                        0 from 44 edges after ``eq_valid`` goes low     Holds the last word                             ``idle``, ``restart``
``rst_n`` low               0 from the third ``clk`` edge after the fall    0; words still in the pipeline are lost         ``resets``,
                            (the fourth if the pin changes near an edge)                                                    ``resets_both``
After ``rst_n`` rises       0 until the first accepted word arrives         0 until then                                    ``resets``,
                                                                                                                            ``resets_both``
``ring_rst_n`` alone        Unchanged                                       Unchanged in timing; derotated with the         ``resets``
                                                                            default configuration once the main domain
                                                                            takes it at a block boundary
==========================  ==============================================  ==============================================  ======================

After ``rst_n`` rises, the first word accepted is the one at the fourth
``clk`` edge (section 2), so it leaves with ``fec_valid`` at 1 at the 48th
edge after the rise. The ``resets`` run places a word at that edge after
each of its main resets and passed with 61,852 words out (latency 44 to 44
cycles, 0 errors), and ``resets_both``, which holds both resets at their
minimum lengths (``rst_n`` 40 ns, ``ring_rst_n`` 30 ns), passed with
39,465 words out (run full7, sign-off bench). The
NCO, the loop and the estimate restart from 0, so the phase of the first
words after a main reset settles as the window fills.

4. Register ring and resets
===========================

The ring enters at ``ring_si`` and leaves at ``ring_so`` on the north
edge, 40 bits an instance, so the chain of eight instances is 320 bits
long. The register map, the protocol and the reset rules are in the
interface document (sections 4 and 5). ``ring_rst_n`` must be held low for
at least 30 ns. ``rst_n`` must be held low for at least 30 ns alone, and
for at least 40 ns whenever both resets are asserted, rising at least
35 ns after ``ring_rst_n`` falls (interface, section 5.2). A power-up from
an unknown state is a case of both resets. Both clocks must run while
either reset is low, and after a scan test both resets must be applied
at these lengths before traffic resumes or the ring is used.

5. Clocks
=========

``clk`` enters at the north centre and ``ring_clk`` on the north edge. The
two clocks are asynchronous. In scan shift both run at 10 ns, with
``test_mode`` and ``scan_en`` at 1.

The following table gives the insertion delay from the ``clk`` pin to the
port registers, read on the final database of run full5 with its SPEF in
one session a corner (``make port-clocks``, ``func`` mode). The equalizer
registers are the 256 input flops and the five copies of ``eq_valid``, and
the FEC registers the 384 output flops and ``fec_valid``. A register's arrival is
taken midway between its early and late arrival, and the earliest and
latest columns are the extremes with the 5% derates. The reference is the
mean over every register on ``clk``, from which the constraints count the
port budgets.

======  =========  =========  ===========  ========  =========  ========  =========
Corner  Registers  Count      Earliest     Min       Mean       Max       Latest
======  =========  =========  ===========  ========  =========  ========  =========
SS      Equalizer  261        265.9 ps     286.8 ps  295.6 ps   324.5 ps  345.3 ps
SS      FEC        385        270.8 ps     292.7 ps  297.7 ps   314.9 ps  334.7 ps
SS      Reference  .          .            .         291.8 ps   .         .
TT      Equalizer  261        194.3 ps     209.1 ps  218.1 ps   241.9 ps  257.3 ps
TT      FEC        385        198.8 ps     214.4 ps  218.7 ps   232.7 ps  247.2 ps
TT      Reference  .          .            .         214.1 ps   .         .
FF      Equalizer  261        153.8 ps     165.2 ps  174.1 ps   195.5 ps  207.9 ps
FF      FEC        385        157.8 ps     169.8 ps  173.7 ps   186.0 ps  197.4 ps
FF      Reference  .          .            .         170.0 ps   .         .
======  =========  =========  ===========  ========  =========  ========  =========

The equalizer's launching flops and the FEC's capturing flops should be
clocked at the reference arrival after the chip's ``clk`` at the macro's
pin. Every port register lies within 32.7 ps of the reference at SS, the
sign-off port skew against a limit of 44.45 ps.

Setup inside the macro has 21.1 ps to spare at SS and hold 9.8 ps at FF,
both read by the sign-off command on the extracted layout of run full5.
The register files have only a typical view (0.7 V, 25 C), which the
constraints derate by 1.10 late and 0.90 early at SS and FF, so the
timing of paths into and out of the register files is an estimate. The constraints
set 27 ps of setup and 8 ps of hold uncertainty on ``clk`` (300 ps and
8 ps on ``ring_clk``), as the locked sign-off limits require. Neither the
constraints nor the specification divide them further. The tree inside
the macro is propagated and derated by 5% early and late at sign-off, so
the uncertainty covers only what the views do not hold, which is the
variation of the clock that the chip delivers to the ``clk`` pin. The
chip's clock must keep its period jitter at the pin, from one rising edge
to the next, within 27 ps. The worst path keeps 21.1 ps of setup beyond
that, which is margin and no larger jitter allowance. Jitter does not act on a same-edge hold check, so the 8 ps of
hold uncertainty is plain margin.

The sign-off hold reports of run full5 list the ten thinnest paths at
each corner. None of them crosses the macro's edge: all run between the
block's own registers, in the derotator, the ramps and their broadcast
copies, the estimator, the NCO, the loop, the delay line and the ring.
The following table gives the thinnest of them at FF and the thinnest
paths from the equalizer ports and to the FEC ports, from the same run's
per-endpoint slacks.

==================================================================================  =======  =======  =======
Path                                                                                SS       TT       FF
==================================================================================  =======  =======  =======
Scan data ``g_broadcast[0].copy_phase[15]`` into ``u_delay_line.write_address[2]``  33.0 ps  17.5 ps  9.8 ps
Port ``eq_data[115]`` into ``in_data[115]``                                         50.9 ps  28.4 ps  14.9 ps
``g_rotate_lane[26].u_rotate.result[11]`` to port ``fec_data[323]``                 90.9 ps  61.2 ps  43.4 ps
``g_rotate_lane[19].u_rotate.result[3]`` to port ``fec_data[231]``                  91.5 ps  61.1 ps  42.8 ps
==================================================================================  =======  =======  =======

The port paths keep at least 14.9 ps of hold at every corner; a chip-level
check should still read the hold of the ``eq_data`` inputs in flat timing
with the chip's clock tree at every corner.

6. Pin positions
================

Signal pins are on M4 on the west and east edges and on M5 on the north
edge. The tables below are written by ``scripts/pin_table.py`` from the
LEF of the final layout (``make integration-tables`` after ``make views``).
First and last give the pin centres of the lowest and the highest bit of
each range, and the pitch is the spacing between neighbouring bits.

.. begin pin tables

.. Generated by scripts/pin_table.py from the LEF of the final layout (186.624 x 118.26 um);
   run it again after any change of pins rather than editing these tables.

The equalizer pins are placed as follows, offsets counted from the south
edge to the pin centre.

====  ====================  ====  ==========  =========  ==============  =====
Lane  Bits                  Edge  First (um)  Last (um)  Pitch (um)      Layer
====  ====================  ====  ==========  =========  ==============  =====
0     ``eq_data[7:0]``      west  2.364       5.484      0.432 to 0.480  M4
1     ``eq_data[15:8]``     west  5.964       9.036      0.432 to 0.480  M4
2     ``eq_data[23:16]``    west  9.516       12.636     0.432 to 0.480  M4
3     ``eq_data[31:24]``    west  13.068      16.188     0.432 to 0.480  M4
4     ``eq_data[39:32]``    west  16.620      19.740     0.432 to 0.480  M4
5     ``eq_data[47:40]``    west  20.172      23.292     0.432 to 0.480  M4
6     ``eq_data[55:48]``    west  23.724      26.844     0.432 to 0.480  M4
7     ``eq_data[63:56]``    west  27.324      30.444     0.432 to 0.480  M4
8     ``eq_data[71:64]``    west  30.876      33.996     0.432 to 0.480  M4
9     ``eq_data[79:72]``    west  34.428      37.548     0.432 to 0.480  M4
10    ``eq_data[87:80]``    west  37.980      41.100     0.432 to 0.480  M4
11    ``eq_data[95:88]``    west  41.532      44.652     0.432 to 0.480  M4
12    ``eq_data[103:96]``   west  45.132      48.204     0.432 to 0.480  M4
13    ``eq_data[111:104]``  west  48.684      51.804     0.432 to 0.480  M4
14    ``eq_data[119:112]``  west  52.236      55.356     0.432 to 0.480  M4
15    ``eq_data[127:120]``  west  55.788      58.908     0.432 to 0.480  M4
16    ``eq_data[135:128]``  west  59.340      62.460     0.432 to 0.480  M4
17    ``eq_data[143:136]``  west  62.892      66.012     0.432 to 0.480  M4
18    ``eq_data[151:144]``  west  66.492      69.612     0.432 to 0.480  M4
19    ``eq_data[159:152]``  west  70.044      73.164     0.432 to 0.480  M4
20    ``eq_data[167:160]``  west  73.596      76.716     0.432 to 0.480  M4
21    ``eq_data[175:168]``  west  77.148      80.268     0.432 to 0.480  M4
22    ``eq_data[183:176]``  west  80.700      83.820     0.432 to 0.480  M4
23    ``eq_data[191:184]``  west  84.300      87.372     0.432 to 0.480  M4
24    ``eq_data[199:192]``  west  87.852      90.972     0.432 to 0.480  M4
25    ``eq_data[207:200]``  west  91.404      94.524     0.432 to 0.480  M4
26    ``eq_data[215:208]``  west  94.956      98.076     0.432 to 0.480  M4
27    ``eq_data[223:216]``  west  98.508      101.628    0.432 to 0.480  M4
28    ``eq_data[231:224]``  west  102.060     105.180    0.432 to 0.480  M4
29    ``eq_data[239:232]``  west  105.660     108.780    0.432 to 0.480  M4
30    ``eq_data[247:240]``  west  109.212     112.332    0.432 to 0.480  M4
31    ``eq_data[255:248]``  west  112.764     115.884    0.432 to 0.480  M4
.     ``eq_valid``          west  59.148      59.148     .               M4
====  ====================  ====  ==========  =========  ==============  =====

The FEC pins are placed as follows, offsets counted from the south edge.

====  =====================  ====  ==========  =========  ==============  =====
Lane  Bits                   Edge  First (um)  Last (um)  Pitch (um)      Layer
====  =====================  ====  ==========  =========  ==============  =====
0     ``fec_data[11:0]``     east  2.316       5.580      0.288 to 0.336  M4
1     ``fec_data[23:12]``    east  5.868       9.132      0.288 to 0.336  M4
2     ``fec_data[35:24]``    east  9.420       12.684     0.288 to 0.336  M4
3     ``fec_data[47:36]``    east  12.972      16.236     0.288 to 0.336  M4
4     ``fec_data[59:48]``    east  16.572      19.836     0.288 to 0.336  M4
5     ``fec_data[71:60]``    east  20.124      23.388     0.288 to 0.336  M4
6     ``fec_data[83:72]``    east  23.676      26.940     0.288 to 0.336  M4
7     ``fec_data[95:84]``    east  27.228      30.492     0.288 to 0.336  M4
8     ``fec_data[107:96]``   east  30.780      34.044     0.288 to 0.336  M4
9     ``fec_data[119:108]``  east  34.332      37.596     0.288 to 0.336  M4
10    ``fec_data[131:120]``  east  37.932      41.196     0.288 to 0.336  M4
11    ``fec_data[143:132]``  east  41.484      44.748     0.288 to 0.336  M4
12    ``fec_data[155:144]``  east  45.036      48.300     0.288 to 0.336  M4
13    ``fec_data[167:156]``  east  48.588      51.852     0.288 to 0.336  M4
14    ``fec_data[179:168]``  east  52.140      55.404     0.288 to 0.336  M4
15    ``fec_data[191:180]``  east  55.740      59.004     0.288 to 0.336  M4
16    ``fec_data[203:192]``  east  59.292      62.556     0.288 to 0.336  M4
17    ``fec_data[215:204]``  east  62.844      66.108     0.288 to 0.336  M4
18    ``fec_data[227:216]``  east  66.396      69.660     0.288 to 0.336  M4
19    ``fec_data[239:228]``  east  69.948      73.212     0.288 to 0.336  M4
20    ``fec_data[251:240]``  east  73.500      76.764     0.288 to 0.336  M4
21    ``fec_data[263:252]``  east  77.100      80.364     0.288 to 0.336  M4
22    ``fec_data[275:264]``  east  80.652      83.916     0.288 to 0.336  M4
23    ``fec_data[287:276]``  east  84.204      87.468     0.288 to 0.336  M4
24    ``fec_data[299:288]``  east  87.756      91.020     0.288 to 0.336  M4
25    ``fec_data[311:300]``  east  91.308      94.572     0.288 to 0.336  M4
26    ``fec_data[323:312]``  east  94.908      98.172     0.288 to 0.336  M4
27    ``fec_data[335:324]``  east  98.460      101.724    0.288 to 0.336  M4
28    ``fec_data[347:336]``  east  102.012     105.276    0.288 to 0.336  M4
29    ``fec_data[359:348]``  east  105.564     108.828    0.288 to 0.336  M4
30    ``fec_data[371:360]``  east  109.116     112.380    0.288 to 0.336  M4
31    ``fec_data[383:372]``  east  112.668     115.932    0.288 to 0.336  M4
.     ``fec_valid``          east  59.148      59.148     .               M4
====  =====================  ====  ==========  =========  ==============  =====

The north edge pins are placed as follows, offsets counted from the west
edge.

==================  =====  ==========  =========  ================  =====
Bits                Edge   First (um)  Last (um)  Pitch (um)        Layer
==================  =====  ==========  =========  ================  =====
``scan_in[15:0]``   north  4.812       179.772    11.520 to 11.808  M5
``scan_out[15:0]``  north  6.828       181.788    11.664            M5
``scan_out[16]``    north  82.524      82.524     .                 M5
``scan_in[16]``     north  83.724      83.724     .                 M5
``ring_so``         north  84.924      84.924     .                 M5
``ring_update``     north  86.124      86.124     .                 M5
``ring_capture``    north  87.324      87.324     .                 M5
``ring_shift``      north  89.004      89.004     .                 M5
``ring_si``         north  89.724      89.724     .                 M5
``ring_rst_n``      north  90.924      90.924     .                 M5
``ring_clk``        north  92.124      92.124     .                 M5
``clk``             north  93.324      93.324     .                 M5
``rst_n``           north  94.524      94.524     .                 M5
``test_mode``       north  95.724      95.724     .                 M5
``scan_en``         north  96.924      96.924     .                 M5
==================  =====  ==========  =========  ================  =====

.. end pin tables

7. Power
========

The following table gives the power of one instance at TT and at FF, from
gate-level runs of the bench on the final netlist with its SPEF at the
889 ps period (``make power-ratios``, run full6). Full load is the
``workload`` run, half load ``half_first`` (a word in the first cycle of
each block) and idle the ``idle`` run with the loop held. Each figure is
the mean over a window of steady operation that leaves out reset and
pipeline fill (verification plan, section 7.4), and both corners read the
same windows. The register files are an estimate from the planning
figures of 2.0 mW for each 64x64 and 1.0 mW for each 32x46 macro, since
their only Liberty view is typical and not characterised. The estimate is
10.0 mW at TT and, scaled with the square of the supply (0.77 V against
0.7 V), 12.1 mW at FF. Their clocks are never gated, so the estimate is
taken at every load.

=========  ================================  ==========  ==========  ==========  ==========
Load       Run and window                    Cells, TT   Total, TT   Cells, FF   Total, FF
=========  ================================  ==========  ==========  ==========  ==========
Full       ``workload``, 180 to 2,660 ns     48.36 mW    58.4 mW     64.09 mW    76.2 mW
Half       ``half_first``, 180 to 2,300 ns   27.79 mW    37.8 mW     36.77 mW    48.9 mW
Idle       ``idle``, 800 to 1,900 ns         3.42 mW     13.4 mW     4.33 mW     16.4 mW
=========  ================================  ==========  ==========  ==========  ==========

The standard cells' leakage at full load is 0.15 mW at TT and 0.09 mW at
FF, whose libraries are characterised at 0 C. Their dynamic power is 33%
higher at FF than at TT, where the square of the supply alone gives 21%.

The sign-off power check of run full5 reads 95.0 mW. The following table
compares it group by group with the project's figure. The middle column is
the project's session (kit Liberty, flow SPEF, the constraints' clocks)
fed with the activity that the sign-off check computed, read once for this
comparison.

==================================  ==================  ====================  =======================
Group                               Sign-off check      Project session,      ``make power-ratios``
                                                        sign-off activity
==================================  ==================  ====================  =======================
Sequential                          11.73 mW            11.73 mW              11.92 mW
Combinational                       28.22 mW            28.21 mW              28.94 mW
Clock network                       7.45 mW             7.45 mW               7.51 mW
Standard cells                      47.40 mW            47.39 mW              48.36 mW
Register files, kit Liberty         37.61 mW            37.13 mW              not counted
Register files, planning figures    10.00 mW            not counted           10.00 mW
Total                               95.01 mW            84.52 mW              58.36 mW
Activity window                     0 to 2,667.6 ns     0 to 2,667.6 ns       180 to 2,660 ns
Parasitics                          sign-off's own      flow SPEF             flow SPEF
==================================  ==================  ====================  =======================

Two causes account for the difference. The sign-off check counts the
register files twice: it adds the planning figures (10 mW) to what the
macros' Liberty states, and the kit's placeholder Liberty gives each of the
two clock pins 1.345 pJ an edge, about 6.05 mW a macro while the clock
runs and 37.6 mW for the six, whatever the traffic. That figure describes
no register file. The standard cells differ by 2.0% because the sign-off
check averages its whole workload run (0 to 2,667.6 ns), reset, pipeline
fill and the filling window included, while ``make power-ratios`` averages
180 to 2,660 ns of steady traffic. Given the sign-off activity, the
project's session reads 47.39 mW against the check's 47.40 mW, so the
parasitics, the clock definitions and the grouping of cells change the
figure by less than 0.1%. Both run at TT. The kit Liberty row differs by
0.48 mW between the first two columns, which is the switching of the
macros' read-data nets. The sign-off check counts it because it reads the
macros' clocked arcs as combinational, and the project's figure leaves it
out, so it belongs to the register files' estimate.

The chip's supply and thermal budget should take 76.2 mW an instance at
full load at FF, the standard cells over steady traffic and the register
files at their scaled planning figures, 610 mW for eight instances
(58.4 mW and 467 mW at TT). The register files' part is an estimate until
the chip has characterised views of them. The kit has no hot fast corner,
where leakage would be highest, so none was run.

8. Supply
=========

The supply pins are the M9 straps of each rail, which run north to south
over the core. Each is 1.6 um wide with 1.1 um to the straps beside it,
which meets the kit's 1.0 um beside a wide strap (specification, section
11.1). The following table gives them from the LEF of run full6
(``scripts/pin_table.py``), with x measured from the west edge to the
strap centre.

.. begin strap table

.. Generated by scripts/pin_table.py from the LEF of the final layout.

====  ======  ============  ===========  ==========  ==========  ================  =====
Rail  Straps  First x (um)  Last x (um)  Pitch (um)  Width (um)  Extent in y (um)  Layer
====  ======  ============  ===========  ==========  ==========  ================  =====
VDD   33      8.360         181.160      5.400       1.600       2.151 to 116.109  M9
VSS   33      11.060        183.860      5.400       1.600       2.151 to 116.109  M9
====  ======  ============  ===========  ==========  ==========  ================  =====

.. end strap table

The sign-off IR analysis feeds each rail at 96 points of its M9 straps
(sign-off configuration, ``power.sources``, written from the layout's M9
pins by ``make ir-sources``). They stand for 16 um flip-chip bumps on a
staggered grid in four rows 28 um apart, eight a rail and each rail's
bumps about 50 um apart, every bump feeding three straps of its rail at
four points 4 um apart. The bumps are ideal sources in the
analysis, so the drop is read at the cells. The following table gives each
bump's centre and the worst static drop among the cells nearest to it,
fill cells included, from the sign-off IR report of run full6
(``scripts/ir_bumps.py``).

.. begin bump table

.. Generated by scripts/ir_bumps.py from outwash_cpr.toml and the sign-off IR report;
   run it again after a new sign-off rather than editing this table.

====  ===========  ===========  =====  =====  ==========  =========  ============
Rail  Bump x (um)  Bump y (um)  Feeds  Cells  Worst (mV)  Worst (%)  At (um)
====  ===========  ===========  =====  =====  ==========  =========  ============
VDD   29.96        18.00        12     18706  12.2        1.75       42.8, 16.4
VDD   116.36       18.00        12     23300  5.8         0.84       82.2, 5.1
VDD   73.16        46.00        12     20086  16.2        2.32       60.9, 59.3
VDD   159.56       46.00        12     30557  5.7         0.82       184.2, 17.0
VDD   29.96        74.00        12     28444  12.6        1.80       42.8, 73.3
VDD   116.36       74.00        12     26463  5.2         0.75       114.3, 102.3
VDD   73.16        102.00       12     18064  11.3        1.61       89.1, 101.8
VDD   159.56       102.00       12     20377  4.8         0.69       184.2, 81.8
VSS   70.46        18.00        12     19401  15.9        2.27       42.8, 16.4
VSS   156.86       18.00        12     23090  5.9         0.84       184.3, 36.2
VSS   27.26        46.00        12     28539  8.3         1.19       32.2, 20.0
VSS   113.66       46.00        12     24648  13.5        1.93       89.1, 44.8
VSS   70.46        74.00        12     21026  18.3        2.61       60.9, 58.5
VSS   156.86       74.00        12     31689  6.5         0.93       183.8, 64.8
VSS   27.26        102.00       12     18618  6.8         0.97       37.1, 74.5
VSS   113.66       102.00       12     18986  12.7        1.81       89.1, 101.8
====  ===========  ===========  =====  =====  ==========  =========  ============

.. end bump table

The worst drop is 16.2 mV (2.32%) on VDD and 18.3 mV (2.61%) on VSS, both
at the sum RAM ``u_window.u_sum_ram`` in the centre band, against a limit
of 3% a rail. Release 1.0's 2.0 um straps dropped 15.0 mV (2.15%) and
16.6 mV (2.38%) there (run full5). The analysis ran at the sign-off power of 95.0 mW, which
counts the register files twice (section 7), so the drop at the budget
figure is lower. Bumps placed elsewhere need the analysis run again, and
the chip's own drop up to the bumps adds to these figures.
