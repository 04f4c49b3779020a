================================
Outwash-CPR: integration notes
================================

1. The macro
============

``outwash_cpr`` is one flat hard macro for the ASAP7 kit. The chip
carries eight instances, one per polarization tributary, each between an
equalizer output on its west edge and an FEC input on its east edge. The
hand-off views are built by ``make views`` into ``build/views``: GDS, LEF,
Liberty, the final netlist, SPEF and the SDC of each mode.

The Liberty views are written one corner to a session, since with several
corners loaded the fast view takes the slow corner's delays. They are
written without the constraints' driving cells, so that the chip's own
clock driver is not counted twice: with the driver on ``clk`` every
clock-to-output arc was 37.3 ps longer at SS and 15.7 ps longer at FF
(``fec_valid``, run full3), which would read hold on the macro's outputs that
much better than flat timing.

1.1 Constraint views
--------------------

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
block are kept. Note that the Liberty views carry no derate and assume
an ideal edge at ``clk``, so on run full4 they read the equalizer
inputs' hold 30.3 ps better at SS and 13.9 ps better at FF than flat timing,
and hold no setup check for ``scan_in[15:0]``.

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
since each lane slice is placed at the height of its own pins.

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
Scale                      One LSB is 255/256 of half a level unit (specification, section 8.3)
=========================  ======================================================================

Because the latency is fixed, the FEC can align the eight tributaries on
``fec_valid``. It does not depend on the window length, the gains or the
valid pattern.

4. Register ring and resets
===========================

The ring enters at ``ring_si`` and leaves at ``ring_so`` on the north
edge, 40 bits an instance, so the chain of eight instances is 320 bits
long. The register map, the protocol and the reset rules are in the
interface document (sections 4 and 5). Each reset must be held low for at
least 30 ns with both clocks running.

5. Clocks
=========

``clk`` enters at the north centre and ``ring_clk`` on the north edge. The
two clocks are asynchronous. In scan shift both run at 10 ns, with
``test_mode`` and ``scan_en`` at 1.

The port budgets count from the mean clock arrival at the port registers,
about 293 ps after ``clk`` at SS in the final database (the sign-off
command's reference register, ``in_data[145]``, at 292.6 ps). Setup inside
the macro has 0.2 ps to spare at SS and hold 8.2 ps at FF, both read by
the sign-off command on the extracted layout (run full4 after its ECO). The
setup margin is thin, so the block's clock must reach it with the
uncertainty of the specification and no more.

The sign-off hold reports of run full4 list the ten thinnest paths at
each corner. None of them crosses the macro's edge: all run between the
block's own registers, in the estimator, the window, the NCO, the loop and
the ring.
The following table gives the thinnest of them at FF and the thinnest
paths from the equalizer ports and to the FEC ports, from the same run's
per-endpoint slacks.

=========================================================================  =======  =======  =======
Path                                                                       SS       TT       FF
=========================================================================  =======  =======  =======
Scan data ``g_estimate_lane[30].u_vector.angle[0]`` into ``in_data[227]``  23.8 ps  13.5 ps  8.2 ps
Port ``eq_data[92]`` into ``in_data[92]``                                  36.4 ps  22.1 ps  12.0 ps
``g_rotate_lane[27].u_rotate.result[11]`` to port ``fec_data[335]``        70.0 ps  46.0 ps  31.8 ps
``g_rotate_lane[4].u_rotate.result[4]`` to port ``fec_data[52]``           71.5 ps  46.5 ps  31.7 ps
=========================================================================  =======  =======  =======

The port paths keep at least 12.0 ps of hold at every corner; a chip-level
check should still read the hold of the ``eq_data`` inputs in flat timing
with the chip's clock tree at every corner.
