===========================
Outwash-CPR: interface
===========================

1. Ports
========

The block has one equalizer input bus, one FEC output bus, the register
ring, clocks, resets and scan. The following table lists the ports. Lane n
carries symbol 32t + n of cycle t, so lane 0 is the earliest.

==================  =====  =====  ==========  ======  ==================================================
Port                Dir    Width  Clock       Edge    Description
==================  =====  =====  ==========  ======  ==================================================
``clk``             in     1      .           north   Main clock, 1.125 GHz; pin at the north centre
``rst_n``           in     1      async       north   Main-domain reset, active low
``ring_clk``        in     1      .           north   Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in     1      async       north   Ring-domain reset, active low
``eq_valid``        in     1      clk         west    Word on ``eq_data`` is valid; west, middle
``eq_data``         in     256    clk         west    Lane n in bits 8n+7..8n, I code in 8n+3..8n,
                                                      Q code in 8n+7..8n+4; lane 0 south
``fec_valid``       out    1      clk         east    Word on ``fec_data`` is valid; east, middle
``fec_data``        out    384    clk         east    Lane n in bits 12n+11..12n, I in 12n+5..12n,
                                                      Q in 12n+11..12n+6; lane 0 south
``ring_si``         in     1      ring_clk    north   Ring serial input
``ring_shift``      in     1      ring_clk    north   Shift the ring by one bit
``ring_capture``    in     1      ring_clk    north   Load the shift register from the registers
``ring_update``     in     1      ring_clk    north   Load the configuration from the shift register
``ring_so``         out    1      ring_clk    north   Ring serial output
``test_mode``       in     1      static      north   1 in scan modes; bypasses the reset synchronisers
``scan_en``         in     1      static      north   Scan shift enable
``scan_in``         in     17     .           north   Chain inputs; chains 0-15 on clk, 16 on ring_clk
``scan_out``        out    17     .           north   Chain outputs
==================  =====  =====  ==========  ======  ==================================================

Codes on ``eq_data`` are 4-bit two's complement. Outputs on ``fec_data``
are 6-bit two's complement, scaled as the specification gives in section
8.3. In functional mode ``test_mode`` and ``scan_en`` must be 0.

2. Port timing
==============

The following table gives the timing budgets at the ports, counted from the
mean clock arrival at the port registers.

=================  ===============  ===============
Ports              Input delay      Output delay
=================  ===============  ===============
``eq_*``           400 ps           .
``fec_*``          .                355 ps
All other ports    5 ns             5 ns
=================  ===============  ===============

Every data input is captured by a flop at the port, and every output is
driven from a flop.

3. Data interface
=================

3.1 Equalizer side
------------------

A word is accepted at each ``clk`` edge at which ``eq_valid`` is 1. There
is no back-pressure, and words may arrive in any pattern, full load being
one word every cycle. ``eq_data`` is ignored when ``eq_valid`` is 0.

3.2 FEC side
------------

The word accepted at edge t appears at the output flops at edge t + 44,
with ``fec_valid`` 1, for every valid pattern, configuration and mode. The
latency is the same in all eight instances, so the FEC can align the
tributaries on it. While ``fec_valid`` is 0, ``fec_data`` holds its last
value. Both are 0 after reset.

3.3 Block grid
--------------

Cycles are paired into blocks from the release of the main reset (edge 0
of the specification is the first edge after it). The grid changes which
symbols share an estimate, but not the latency. Two instances whose resets
are released in different cycles can have their grids one cycle apart,
and each then matches its own reference run.

4. Register ring
================

4.1 Protocol
------------

The ring is a 40-bit shift register on ``ring_clk``, daisy-chained through
the eight instances from ``ring_si`` to ``ring_so``. ``ring_so`` is bit 0 of
the shift register. At each ``ring_clk`` edge:

=====================================  ===============================================================
Controls sampled at the edge           Action
=====================================  ===============================================================
``ring_capture`` = 1                   Shift register loads the configuration and the status shadow
``ring_capture`` = 0, ``ring_shift``   Shift register moves one bit toward bit 0; ``ring_si`` enters at
= 1                                    bit 39
``ring_update`` = 1                    Configuration loads from bits 13 to 0 of the shift register as
                                       they stood before the edge, the window length clamped; a send to
                                       the main domain is started or marked pending
=====================================  ===============================================================

``ring_update`` acts independently of the other two. When it meets
``ring_capture`` at one edge, both act on the values from before the edge,
so the shift register reads back the old configuration and the new one is
sent. ``ring_capture`` takes precedence over ``ring_shift``.

4.2 Register map
----------------

The following table lists the fields of the shift register.

========  ==========  ======  =======  ==================================================================
Bits      Field       Access  Default  Description
========  ==========  ======  =======  ==================================================================
4:0       window      RW      21       Window length W in blocks; clamped to 1 to 21 at update, and read
                                       back clamped (0 reads 1, 22 to 31 read 21)
8:5       kp          RW      3        Proportional gain shift
12:9      ki          RW      7        Integral gain shift
13        hold        RW      0        Hold the frequency loop (integrator and frequency word)
27:14     frequency   RO      0        Frequency word f, signed, 2^-20 turn per symbol
39:28     estimate    RO      0        Latest unwrapped estimate e, 2^-12 turn
========  ==========  ======  =======  ==================================================================

Bits written to read-only fields are ignored at update. The read-only
fields come from the status shadow, which follows the main domain within a
few ring cycles (specification, section 9.2), so a read taken while the
loop is moving is a recent value, not that of a given block.

4.3 Update timing
-----------------

A new configuration reaches the main domain by a four-phase handshake and
applies at a block boundary. With the crossing idle, the window length
first applies to the window-end block b whose boundary edge 2b + 6 follows
the main-domain load, and the gains and hold bit to the PI update at edge
2b + 17 that follows it (specification, sections 5.5, 7.1 and 9.1). The
pending copy loads at the third ``clk`` edge after the ring edge that
samples ``ring_update`` (the fourth if the request changes close to a
``clk`` edge), and the active configuration takes it at the next even
edge, one or two edges later. Updates that
arrive while a send is in progress are not lost: the last update is sent
when the handshake returns to idle, so the main domain always ends on the
last value written.

A change of window length holds the PI update for W blocks. The estimate
RAM may hold an estimate from the old window for some blocks after the
change, and a block whose centre no window reached uses the previous
block's estimate.

5. Resets
=========

5.1 Behaviour
-------------

Each reset is asserted and released through a two-flop synchroniser in its
own domain, so the internal reset follows the pin by two edges of that
domain's clock (three if the pin changes close to an edge).

==========================  =============================================================================
Event                       Outcome
==========================  =============================================================================
``rst_n`` low               Main domain cleared: ``fec_valid`` and ``fec_data`` 0, NCO, loop, estimate,
                            window sums and counters 0, active configuration at the defaults. Words on
                            ``eq_data`` are not accepted. The ring keeps running and answers reads.
``rst_n`` released          Main domain runs on the defaults until the ring resends its configuration,
                            which it does unprompted on seeing the main domain ready. Block grid starts.
``ring_rst_n`` low          Ring cleared: configuration at the defaults, shift register and shadow 0.
                            Ring controls are ignored. The main domain keeps running on its active
                            configuration, and traffic is not disturbed.
``ring_rst_n`` released     The ring sends its defaults once, and the main domain takes them at a block
                            boundary.
Both low                    Both domains cleared; after release the main domain runs on the defaults.
==========================  =============================================================================

5.2 Minimum length and first transfers
--------------------------------------

The following table gives the minimum length of each reset, which the
specification derives (section 10.2). A power-up from an unknown state is
a case of both resets.

==========================  ==============================================  ===============
Case                        ``rst_n``                                       ``ring_rst_n``
==========================  ==============================================  ===============
``rst_n`` alone             30 ns                                           .
``ring_rst_n`` alone        .                                               30 ns
Both                        40 ns, rising at least 35 ns after the fall of  30 ns
                            ``ring_rst_n``
==========================  ==============================================  ===============

Both clocks must run while either reset is low. Outside the resets
``ring_clk`` may stop, and the handshakes wait for it.

After ``rst_n`` rises, ``eq_valid`` must be 0 at the first three ``clk``
edges. The word at the fourth edge is accepted in every instance, whatever
the phase of the rise, because the synchroniser can take one extra edge.
After ``ring_rst_n`` rises, ``ring_shift``, ``ring_capture`` and
``ring_update`` must be 0 at the first three ``ring_clk`` edges, and are
acted on from the fourth.

A scan test leaves the state of both domains undefined. After
``test_mode`` and ``scan_en`` return to 0, both resets must be held low
for their minimum lengths before traffic resumes or the ring is used.

5.3 Resets during a transfer
----------------------------

The configuration and the status cross by the handshakes of the
specification (section 9). A configuration transfer starts at the ring edge
U that samples ``ring_update``, at which the request rises. The main domain
loads the new values two ``clk`` edges after the first ``clk`` edge E1
that follows U, and uses them from the next block boundary. The ring samples
the acknowledge at U + 1 and drops the request at U + 3, and the
acknowledge falls two ``clk`` edges after the main domain sees that. A
status transfer starts at the ``clk`` edge S at which the status request
rises with the new status. The ring samples the request at the first ring
edge A after S, loads its shadow at A + 2 and acknowledges, and the request
falls at the third ``clk`` edge after ring edge A + 2 (33 or 34 ``clk``
edges after S while transfers follow one another).

A reset acts at the third edge of its own clock after the pin falls (the
fourth if the pin changes close to an edge), the first edge at which the
flops see the synchronised reset. The
following tables give the outcome of a reset of minimum length acting at
any edge of a transfer. "New" is the configuration of the transfer, "old"
the one in force before it, and a read is a ``ring_capture`` followed by
shifts.

The following table gives the outcome of ``rst_n`` alone acting at ``clk``
edge k.

===================================  ======================================  =================================
Phase                                Configuration in force afterwards       ``ring_so`` reads
===================================  ======================================  =================================
Configuration, k before the ring     Defaults from k, then new. The request  The new configuration
samples the acknowledge at U + 1     stays high through the reset and is
                                     loaded at the release
Configuration, k from then until     Defaults from k, then new, from the     The new configuration
the acknowledge falls                send that the ring starts on seeing
                                     the main domain ready
Status, k before ring edge A         Defaults from k, then the ring's        The status of the transfer before
                                     configuration
Status, k at A or later, until the   Defaults from k, then the ring's        The status of this transfer, held
request falls                        configuration                           through the reset
===================================  ======================================  =================================

After the release the first status transfer carries an estimate and a
frequency word of 0.

The following table gives the outcome of ``ring_rst_n`` alone acting at
ring edge R.

===================================  ======================================  =================================
Phase                                Configuration in force afterwards       ``ring_so`` reads
===================================  ======================================  =================================
Configuration, R = U                 Old, then the defaults. The update is   The defaults and the status of a
                                     ignored                                 later transfer
Configuration, R from U + 1 to       New, then the defaults                  The defaults and the status of a
U + 4                                                                        later transfer
Status, R from A to A + 2            The defaults, sent once after the       The status of this transfer,
                                     release                                 loaded again after the release
Status, R after A + 2                The defaults, sent once after the       The status of the next transfer
                                     release
===================================  ======================================  =================================

The shadow is cleared by the ring reset, but after a ring reset alone the
ring loads it again before the first read that the quiet edges of section
5.2 allow, so a read never returns the cleared value.

The following table gives the outcome of both resets asserted within 5 ns
of each other, at the minimum lengths of section 5.2, acting at any
``clk`` edge of either transfer.

===================================  ======================================  =================================
Phase                                Configuration in force afterwards       ``ring_so`` reads
===================================  ======================================  =================================
Configuration, every edge            Defaults                                The defaults and a status of 0
Status, every edge                   Defaults                                The defaults and a status of 0
===================================  ======================================  =================================

No port accepts a transfer while the logic behind it is in reset. A word
on ``eq_data`` with ``eq_valid`` at 1 during a main reset never reaches
``fec_data``. A ring control sampled at an edge at which the internal ring
reset is asserted is ignored, ``ring_update`` included (the row R = U). The
main domain does not load a request while it is in reset, so the request
waits for the release.

6. Shared resources
===================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=======================================  ====================================================================
Case                                     Outcome
=======================================  ====================================================================
Symbol RAM read and write                Never the same address: write at (t mod 64), read about 40 entries
                                         behind
Sum RAM read and write                   Read of block b - W at edge 2b + 7, write of block b at 2b + 8; W is
                                         1 to 21, so never the same address
Estimate RAM, two writes                 NCO state on odd edges, estimate on even edges; never one cycle
Estimate RAM read and write              Read of block k at 2k + 38 after its last write at 2k + 36 at the
                                         latest
``ring_update`` with ``ring_capture``    Both act on the values from before the edge (section 4.1)
``ring_update`` during a send            Marked pending; the last value is sent when the handshake is idle
Window change in traffic                 Applies at a block boundary; PI held for W blocks
Window value outside 1 to 21             Clamped at update; 0 gives 1, 22 to 31 give 21
``ring_rst_n`` during a send             Handshake returns to idle; the defaults are then sent once
``rst_n`` during a send                  Main side clears; the ring completes the handshake and resends
=======================================  ====================================================================
