==========================================
Outwash-CPR carrier recovery: specification
==========================================

1. Overview
===========

Outwash-CPR recovers carrier frequency and phase for one polarization
tributary of a DP-QPSK receiver running at 36 GBd. Each cycle of the
1.125 GHz main clock it accepts 32 symbols of 4-bit I/Q from the equalizer,
estimates the carrier phase blindly by the fourth-power method, tracks the
frequency offset with a proportional-integral loop and a 20-bit NCO, and
returns the 32 symbols derotated as 6-bit I/Q to the FEC. Throughput is 32
symbols per cycle, sustained. The chip carries eight instances, one per
tributary.

The block is one flat ASAP7 hard macro, ``outwash_cpr``, built from the
units below. Module names below the top carry the prefix ``cpr_``.

The following table lists the units and their modules.

=================  =================================================  ==========================================
Unit               Modules                                            Function
=================  =================================================  ==========================================
Sector decoder     ``cpr_sector`` (one a lane)                        6-bit angle sector by comparison
Phase estimator    ``cpr_vector``, ``cpr_tree``, ``cpr_window``,      Fourth-power estimate over a sliding
                   ``cpr_subtract`` (in ``cpr_window``),              window of blocks
                   ``cpr_cordic``, ``cpr_unwrap``
Frequency loop     ``cpr_loop``, ``cpr_nco``, ``cpr_ramp``            PI filter, NCO and per-lane phase ramps
Derotator          ``cpr_phase``, ``cpr_sincos``, ``cpr_rotate``      Sine and cosine, complex rotation,
                   (one set a lane)                                   rounding and saturation
Register ring      ``cpr_ring``                                       Configuration and status on ``ring_clk``
Delay line         ``cpr_delay_line``                                 Symbol storage while the estimate forms
Wrappers           ``cpr_ram_64x64``, ``cpr_ram_32x46``,              Kit memories, clock gate, synchronisers
                   ``cpr_clock_gate``, ``cpr_sync``,
                   ``cpr_reset_sync``
=================  =================================================  ==========================================

The derotation phase width is the top-level parameter ``PHASE_BITS``
(written P below), 8 to 12. Section 12 records the chosen value.

The ports, the register ring and the reset behaviour seen at the ports are
specified in the interface document (*Outwash-CPR interface*). This
document fixes the arithmetic and the cycle timing that the reference model
in ``model/`` reproduces bit for bit.

2. Number formats
=================

All phases are unsigned binary fractions of a turn and wrap modulo one
turn. A phase of width n bits has its LSB at 2^-n turn. Signed values are
two's complement. The shift ``>>>`` is arithmetic (rounds toward minus
infinity), and ``mod`` returns a value in 0 to m-1.

The following table lists every stored or transferred quantity.

=====================  ======  ======================  ==========================================
Quantity               Bits    Format                  Notes
=====================  ======  ======================  ==========================================
Input code I, Q        4       signed, -8 to 7         Level L = 2c + 1, odd, -15 to 15
Sector s               6       phase, 2^-6 turn        Angle of the level point
Lane ramp r            8       phase, 2^-8 turn        NCO phase of the symbol, truncated
Corrected angle q      6       phase, 2^-6 turn        Fourth power of the corrected angle
Vector cx, cy          8       signed                  127 times cosine and sine
Cycle sum X, Y         13      signed                  Sum of 32 lanes
Block sum BX, BY       14      signed                  Sum of the two cycles of a block (not registered)
Cumulative C           19      unsigned mod 2^19       Stored in the sum RAM
Valid count N          8       unsigned mod 2^8        Cumulative count of valid cycles
Window sum WX, WY      19      signed                  Difference of two cumulative sums
CORDIC x, y            21      signed                  Vectoring datapath
CORDIC angle z         14      phase, 2^-14 turn       Angle of four times the carrier phase
Estimate e             12      phase, 2^-12 turn       Unwrapped residual carrier phase
Phase difference d     12      signed                  Block-to-block change of the estimate
Integrator I           24      signed, saturating      Units of 2^-10 frequency LSB
Frequency word f       14      signed, saturating      2^-20 turn per symbol (section 7.3)
NCO phase phi          20      phase, 2^-20 turn       Phase of lane 0 of a cycle
Derotation phase psi   P       phase, 2^-P turn        Angle (psi + 1/2) 2^-P turn
Output I, Q            6       signed, -32 to 31       Saturated
=====================  ======  ======================  ==========================================

3. Timing reference
===================

3.1 Cycles and blocks
---------------------

Cycles are numbered from the internal release of the main reset. The rising
edge of ``clk`` at which the input flops capture cycle t is called edge t,
and edge 0 is the first edge after the main domain leaves reset (interface
document, section 5). The valid bit of cycle t is v(t).

Block b holds cycles 2b and 2b+1, whatever the valid pattern. Edge 2b is
the boundary of block b. The block grid is fixed by the reset alone.

3.2 Pipeline
------------

The following table gives the edge at which each result is registered. An
edge written t + n belongs to the cycle captured at edge t, and an edge
written 2b + n belongs to block b.

=========  ==========================================================================
Edge       Result
=========  ==========================================================================
t          Input flops ``eq_valid``, ``eq_data``
t + 1      Sector of each lane; symbol RAM write at address (t mod 64) when v(t) = 1
t + 2      Corrected fourth-power angle q of each lane
t + 3      Lane vectors, masked by v(t), and the first tree level
t + 5      Cycle sum X(t), Y(t) and valid v(t)
2b + 7     Cumulative sums C(b) and count CN(b), from C(b - 1) and both cycles of block b
2b + 8     Sum RAM write of C(b); negated window sum and window count
2b + 9     CORDIC pre-rotation and iterations 0 and 1
2b + 10    CORDIC iterations 2 and 3 (and so on, two iterations an edge)
2b + 14    CORDIC iterations 10 and 11
2b + 15    Bias removal and truncation to 10 bits
2b + 16    Unwrapped estimate; estimate RAM write for the centre block
2b + 17    Phase difference d
2b + 18    PI result (integrator and next frequency word)
2b + 19    Frequency register f
2k + 3     Estimate RAM write of the NCO state of block k
2k + 38    Estimate RAM read of block k for the derotator
t + 44     Output flops ``fec_valid``, ``fec_data``
=========  ==========================================================================

The latency from input flop to output flop is exactly 44 edges for every
cycle, in every mode and for every valid pattern, window length and gain.

3.3 Frequency loop budget
-------------------------

The frequency loop is counted from the NCO register load whose value enters
the ramp of a block's first cycle to the first NCO register load that the
resulting frequency word changes. The following table gives the budget.

===========================================  =======  ===========
Step                                         Edges    Cumulative
===========================================  =======  ===========
NCO copies (phase of cycle 2b-1)             0        0
NCO and frequency copies, cycle 2b           1        1
Lane-group ramps                             1        2
Corrected angle q                            1        3
Vector, tree, cycle sum                      3        6
Wait for the block's second cycle            1        7
Cumulative sums                              1        8
Window sum                                   1        9
CORDIC, six stages                           6        15
Bias removal                                 1        16
Unwrap                                       1        17
Phase difference                             1        18
PI                                           1        19
Frequency register (odd edge)                1        20
Frequency word copies for the NCO add        1        21
NCO register and its copies                  1        22
===========================================  =======  ===========

The loop is 22 edges against the bound of 24, so at most two stages can be
added between the NCO register and the frequency register. A stage added
between the ramp and the PI moves the estimate RAM write to an odd edge and
must therefore be added in pairs, or the write moved as section 6.2 says.

4. Sector decoder
=================

The decoder takes each code c of a lane as the level L = 2c + 1, so no code
lies on an axis. The sector s is floor(64 theta), where theta is the angle
of the point (L_I, L_Q) in turns, 0 <= theta < 1. A point on a diagonal
belongs to the sector above it (the level (7, 7) is sector 8).

The decoder uses signs, a swap and constant comparisons only.

1. Rotate the point by a multiple of a quarter turn into the first
   quadrant, giving (x, y) with x, y > 0 and a base sector:

   ==================  ===========  =====
   Signs               (x, y)       Base
   ==================  ===========  =====
   L_I > 0, L_Q > 0    (L_I, L_Q)   0
   L_I < 0, L_Q > 0    (L_Q, -L_I)  16
   L_I < 0, L_Q < 0    (-L_I, -L_Q) 32
   L_I > 0, L_Q < 0    (-L_Q, L_I)  48
   ==================  ===========  =====

2. With m = min(x, y) and M = max(x, y), count k, the number of j in 1 to 7
   with 32 m >= T_j M, where T = (3, 6, 10, 13, 17, 21, 27).
3. If y < x the sector is base + k, otherwise base + 15 - k.

The constants T_j / 32 lie between tan(j pi / 32) and the next ratio m / M
of odd levels, so the comparison equals the exact angle for all 256 codes.
The reference model checks this exhaustively.

5. Phase estimator
==================

5.1 Ramp subtraction and fourth power
-------------------------------------

Each lane n of cycle t has the ramp r_n(t), the NCO phase of that symbol at
8 bits (section 7.2). The corrected fourth-power angle is

    q = (4 s - r) mod 64

which is four times the corrected angle, modulo one turn, in units of 1/64
turn. The lane vector is cx = round(127 cos(2 pi q / 64)) and
cy = round(127 sin(2 pi q / 64)), rounded half away from zero, and is zero
when v(t) = 0.

5.2 Sums and window
-------------------

The tree adds the 32 lane vectors into the cycle sum X(t), Y(t). The block
sum of block b is BX(b) = X(2b) + X(2b+1), likewise BY, and its count is
n(b) = v(2b) + v(2b+1).

The cumulative sums are CX(b) = (CX(b-1) + BX(b)) mod 2^19, likewise CY,
and CN(b) = (CN(b-1) + n(b)) mod 2^8, with every cumulative value of a block
before 0 taken as zero. They are registered at edge 2b + 7, as C(b - 1)
plus both cycle sums of block b in one add, so the block sum is never
registered. They are written to the sum RAM at address (b mod 32) at edge
2b + 8, in every block, idle or not.

With W the window length in force for block b (section 5.5), the window
sum is WX(b) = CX(b) - CX(b - W), read as a 19-bit signed value, likewise
WY, and the window count is WN(b) = (CN(b) - CN(b - W)) mod 2^8. The value
of block b - W is read from the sum RAM at edge 2b + 7, and reads as zero
while b < W. The window ending at block b is centred on block
k = b - A, where A = floor((W - 1) / 2). An even length therefore takes one
more block before the centre than after it.

The window register holds the negated sums -WX and -WY, the input of the
CORDIC. A window sum is at most 21 x 64 x 127 = 170,688 in magnitude, so
its negation always fits the 19 bits.

5.3 Angle
---------

The window sum is negated, which removes the half turn that the fourth
power puts on every QPSK point. The vectoring CORDIC then finds the angle
of (x0, y0) = (-WX, -WY):

1. Pre-rotation: if x0 < 0 then (x, y) = (-x0, -y0) and z = 8192, else
   (x, y) = (x0, y0) and z = 0.
2. Iterations i = 0 to 11: if y >= 0 then x' = x + (y >>> i),
   y' = y - (x >>> i), z' = z + A_i, else x' = x - (y >>> i),
   y' = y + (x >>> i), z' = z - A_i. Here
   A = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1), which is
   round(2^14 atan(2^-i) / 2 pi). x and y are 21-bit signed and z wraps
   modulo 2^14.

The CORDIC has six stages of two iterations, the first also holding the
pre-rotation. Since (x0, y0) is registered, the operands of the
pre-rotation and of iteration 0 follow from sign bits alone, and iteration 0
gives x = |x0| + |y0| and y = r y0 - s x0, where r is -1 after a rotation
and 1 otherwise and s is the sign of y0 (1 for zero). The one exception is
y0 = 0 after a rotation, where y = x0. In every stage the direction of the
second iteration is the sign of the first one's y, the last bit of the
stage to settle, so both outcomes of the second iteration are formed and
that sign selects one.

In stages 0 to 4 each outcome is formed from the stage's inputs in one
carry-propagate add. The shifted result of the first iteration is split
with the identity floor((p + q + c) / 2^k) = floor(p / 2^k) + floor(q / 2^k)
+ e, where e is the carry out of the k bits that the shift drops. Each
outcome is then a sum of four words and at most four units, reduced by rows
of full adders. The identity holds for every value that does not overflow
21 bits. The window sums are at most 170,688 in magnitude, so x and y stay
below 2^19 at every stage input (the CORDIC gain is 1.65), and the first
iteration's results below 2^19 + 2^17. The fused stages therefore give the
iterations above bit for bit.

The two sign bits of the window register each have a copy for the x
operands of the first stage, and the sign of each stage's y has copies for
the x and z selects of the next, so that these selects hang on flops of
their own.

5.4 Bias removal and unwrap
---------------------------

The sector is a floor, so on average it lies half a sector (1/128 turn)
below the symbol's angle, and four times that is 1/32 turn of the CORDIC
angle. The bias step adds it back and rounds to 10 bits:

    a = ((z + 512 + 8) mod 2^14) >>> 4

a is four times the carrier phase in units of 2^-10 turn. The unwrap
chooses the quarter turn m (0 to 3) that puts the estimate nearest the
previous estimate p:

    m = ((p - a + 512) mod 4096) >>> 10
    e = (a + 1024 m) mod 4096

so the change e - p, read as signed, lies in -511 to 512. When the window
count WN(b) is zero the window is empty and e = p. The register p takes e
in every block and is zero after reset.

5.5 Window length
-----------------

The window length W is 1 to 21 (the ring clamps other values, interface
document section 4). The length in force for block b is the value of the
active configuration (section 9) after edge 2b + 6. When it differs from
the length of block b - 1, the PI update is held for the blocks b to
b + W - 1 (section 7.1), and a further change in that time restarts the
hold.

6. Memories
===========

6.1 Word layouts
----------------

The six memories are the kit's register files behind the wrappers
``cpr_ram_64x64`` and ``cpr_ram_32x46``. Each has one write port and one
read port, both on ``clk``. The following table gives the words.

============  ================  ================================================================
Instance      Macro             Word
============  ================  ================================================================
u_sym_ram0-3  fakeregfile_64x64 RAM g holds lanes 8g to 8g+7; lane 8g+i in bits 8i+7 to 8i,
                                I in the low nibble (as on ``eq_data``)
u_sum_ram     fakeregfile_32x46 [18:0] CX, [37:19] CY, [45:38] CN
u_est_ram     fakeregfile_32x46 [15:0] phi(2k) >> 4, [29:16] f of block k, [41:30] estimate e,
                                [42] v(2k), [43] tag, [45:44] unused, held at zero
============  ================  ================================================================

6.2 Access schedule
-------------------

The symbol RAMs are written at edge t + 1 at address (t mod 64) when
v(t) = 1, and read in time for the output at edge t + 44. A read and a
write never meet on one address, because the distance between them is
about 40 entries.

The sum RAM is written at edge 2b + 8 at address (b mod 32) and read at
edge 2b + 7 at address ((b - W) mod 32). Its write control and block
counter are never clock gated, so no entry is stale when traffic restarts
after an idle spell.

The estimate RAM has one write port and two writes for every block. The
following table gives the schedule for block k, whose window ends at block
j = k + A.

==============  ================================================  ===============================
Edge            Access                                            Bits written
==============  ================================================  ===============================
2k + 3 (odd)    write at (k mod 32), every block                  [15:0], [29:16], [42], tag 0
2j + 16 (even)  write at (k mod 32), every block                  [41:30], tag 1
2k + 38         read at (k mod 32)                                none
==============  ================================================  ===============================

NCO-state writes fall on odd edges and estimate writes on even edges, so
the port never sees two writes in one cycle. Since A is at most 10, the
estimate write of block k comes at edge 2k + 36 at the latest, before the
read at 2k + 38. If an estimator stage is added, the estimate write must be
moved by a whole number of blocks to stay on an even edge.

At the read the derotator takes the stored estimate when the tag is set,
and otherwise the estimate that it used for the previous block (zero after
reset). A clear tag follows a window change that skipped the block's
centre.

7. Frequency loop
=================

7.1 PI filter
-------------

The phase difference of window-end block b is d(b) = e(b) - p, read as a
12-bit signed value (p is the previous estimate, so d lies in -511 to 512,
and d = 0 for an empty window). With D = d 2^12, the PI update is

    I' = sat24(I + (D >>> ki))
    f' = sat14((I' + (D >>> kp)) >>> 10)

where kp and ki are the 4-bit gain shifts of the active configuration after
edge 2b + 17, sat24 clamps to -2^23 to 2^23 - 1 and sat14 to -8192 to
8191. The update is skipped, and I and the PI result keep their values,
when the hold bit of the active configuration after edge 2b + 17 is set or
during a window-change hold (section 5.5). D >>> 0 is the full gain, which
corrects in one block the frequency offset that a drift d per block of 64
symbols implies.

7.2 NCO and ramps
-----------------

The frequency register f loads the PI result at edge 2b + 19 when the PI
updated for window-end block b. Its value after edge 2b' - 1 is the
frequency of block b', written f(t) for both of its cycles, so a PI result
first applies ten blocks after its window-end block. f is zero after reset.

The NCO phase of cycle t is phi(t), with phi(0) = 0 and

    phi(t + 1) = (phi(t) + 32 v(t) f(t)) mod 2^20

The NCO register is a single 20-bit add with a hold mux, its hold select
taken from the registered ``eq_valid``. The ramp of lane n in cycle t is

    r_n(t) = ((phi(t) + n f(t)) mod 2^20) >>> 12

Each lane group forms the ramps of its own lanes at edge t + 1 from copies
that it loads at edge t: bits 17 to 0 of phi(t), and f(t) twice, one copy
for each four lanes. The phase copy advances by 32 times the frequency copy
of the cycle before, exactly as the NCO register does, so the only nets
from the centre to the lane groups come straight from the frequency
register. Each lane adds n f as at most three shifted copies of f, one for
each canonical signed digit of n (31 f is 32 f - f).

7.3 Range
---------

One LSB of f is 2^-20 turn per symbol, 34.3 kHz at 36 GBd, so f covers
about -281 MHz to +281 MHz. The unwrap tracks a residual drift of at most
1/8 turn a block, which is about 70 MHz at full load, so acquisition from a
larger offset is not specified.

8. Derotator
============

8.1 Phase
---------

For cycle t = 2k + c (c is 0 or 1) of block k the derotator reads the
estimate RAM word of block k and forms, for lane n,

    Phi = (16 phi16 + 32 c v0 f + n f) mod 2^20
    psi = ((Phi + 256 e) mod 2^20) >>> (20 - P)

where phi16, f and v0 are the stored NCO phase, frequency and first-cycle
valid, and e is the estimate chosen in section 6.2. The derotation angle is
(psi + 1/2) 2^-P turn.

8.2 Sine and cosine
-------------------

A quarter-wave table of Q = 2^(P-2) entries holds
T[i] = round(255 sin(2 pi (i + 1/2) / 2^P)), rounded half up, for i = 0 to
Q - 1, so no entry falls on a quarter turn and the largest is 255. With
the quadrant u = psi >>> (P - 2) and index i = psi mod Q, the following
table gives cosine C and sine S.

========  =============  =============
u         C              S
========  =============  =============
0         T[Q-1-i]       T[i]
1         -T[i]          T[Q-1-i]
2         -T[Q-1-i]      -T[i]
3         T[i]           -T[Q-1-i]
========  =============  =============

8.3 Rotation, rounding and saturation
-------------------------------------

The derotator rotates the levels, not the codes, so opposite points stay
opposite and no offset turns with the carrier. With L_I = 2 c_I + 1 and
L_Q = 2 c_Q + 1,

    SI = L_I C + L_Q S
    SQ = L_Q C - L_I S

and each output is sat6(round(SX / 128)), where round takes the nearest
integer with ties away from zero and sat6 clamps to -32 to 31. The gain is
255/128 per level unit, so one LSB of ``fec_data`` is 128/255 of a level
unit (0.502), which is 256/255 of half a level unit. A
noise-free QPSK point at (7, 7) comes out near (14, 14), and points of
magnitude above about 16 level units saturate when rotated onto an axis.

8.4 Pipeline
------------

The derotator works on the estimate RAM word of block k, read at edge
2k + 38 (section 6.2), and on the symbol of cycle t, read from the symbol
RAM at edge t + 41 at address (t mod 64). The following table gives the
edges at which its results are registered.

=========  =====================================================================
Edge       Result
=========  =====================================================================
t + 39     Copies of phi16, f, c v0 and the chosen estimate e in each lane group
t + 40     Block phase 16 phi16 + 256 e + 32 c v0 f in each lane group, and the
           lane offset n f
t + 41     Lane phase psi and the symbol RAM read
t + 42     Magnitudes of C and S, and the four codes of the lane's symbol with
           the signs of C and S applied
t + 43     Sums SI and SQ
t + 44     Output flops
=========  =====================================================================

Both RAM outputs go to flops in the lane groups with no adder in front of
them, so every add and product of the derotator works on flops of its own
lane group. The lane offset n f is the sum of at most three shifted copies
of f, taken from the canonical signed-digit form of n. A negated level
-(2c + 1) is the level 2(~c) + 1 of the inverted code, so the signs of C
and S are applied to the codes and the products use magnitudes.

9. Configuration crossing
=========================

The register ring on ``ring_clk`` holds the configuration (window length,
gain shifts and hold bit). The main domain uses an active copy, which
changes only at block boundaries.

9.1 Ring to main
----------------

The ring side owns a request flop, a 14-bit send register and a pending
flag. A send starts at a ring edge at which the request and the
synchronised acknowledge are both low and a send is due: the send register
loads the configuration as it stands after that edge (including an update
at that edge), the request rises and the pending flag clears. A send is due
when the pending flag is set, on ``ring_update``, or on the first ring edge
at which the synchronised main-domain ready flag is seen rising (the main
domain has left reset). A send that is due while the request or the
acknowledge is high sets the pending flag instead, so the last update
always reaches the main domain. The pending flag is set by the ring reset,
so the defaults are sent once after it. The request falls at the first ring
edge at which the synchronised acknowledge is high. The send register has
no reset, because the main side can still load it for two ``clk`` edges
after the ring reset clears the request. The main domain therefore keeps
the configuration last sent until the defaults arrive after a ring reset.
When both resets are asserted, the main domain must stay in reset until
the cleared request has passed its synchroniser, or it leaves reset on the
send register's stale contents. This sets the minimum length of ``rst_n``
in that case (section 10.2).

The main side passes the request through a two-flop synchroniser. At the
main edge at which the synchronised request is high and the acknowledge
flop is low, it loads the send register into its pending copy and sets the
acknowledge flop and a pending flag. The acknowledge flop follows the
synchronised request otherwise, falling at the edge after the synchronised
request falls. At each block boundary edge (an even edge) at which the
pending flag was already set before the edge, the active configuration
takes the pending copy and the flag clears.

A signal that changes at a ring edge is first seen by the main domain's
first synchroniser flop at the first ``clk`` edge strictly after it, and
the reverse holds for main-domain signals seen by the ring domain. From a
ring edge at which ``ring_update`` is sampled, with the crossing idle and
E1 the first main edge after that ring edge, the pending copy loads at
edge E1 + 2 and the new values reach the active configuration at the first
even edge after it. The reference model computes this from the edge times of
each test.

9.2 Main to ring
----------------

Status crosses back by a second four-phase handshake. The main side loads
its status register with the frequency register f and the latest estimate
e, and raises its request, whenever the request and the synchronised ring
acknowledge are both low. The ring side loads its shadow at the ring edge
at which its synchronised request is high and its acknowledge flop is low,
and ``ring_capture`` copies the shadow into the ring's shift register. The
status register has no reset and holds its value while the main domain is
in reset, because the ring can still load its shadow for two ring edges
after the main reset clears the request. The minimum length of ``rst_n``
(section 10.2) spans at least three ring periods, so that load ends before
the main domain leaves reset and loads the status register again.

9.3 Register-level description
------------------------------

The crossings are specified at register level, because the reference model
reproduces them edge for edge. The following table gives the ring-domain
registers. All but ``send`` are cleared by the ring reset to the value shown. A signal
name with ``_s1`` and ``_s2`` is the two-flop synchroniser of the named
main-domain flop, and ``ready_s3`` is ``ready_s2`` one edge later and is
cleared by the reset. The synchroniser flops themselves have no reset and
keep sampling through a reset of their own domain, which costs nothing
because they settle within two edges.

=================  =======  =====================================================================
Register           Reset    Next value at each ``ring_clk`` edge
=================  =======  =====================================================================
cfg                default  cfg_next = ring_update ? clamp(sr[13:0]) : cfg
sr                 0        ring_capture ? {shadow, cfg} : ring_shift ? {ring_si, sr[39:1]} : sr
req                0        1 if idle and due; 0 if req and ack_s2; else req
send               none     cfg_next if idle and due; else send
pend               1        0 if idle and due; 1 if due; else pend
shadow             0        st_data if st_req_s2 and not st_ack; else shadow
st_ack             0        st_req_s2
=================  =======  =====================================================================

Here idle = not req and not ack_s2, and due = pend or ``ring_update`` or
(ready_s2 and not ready_s3). The following table gives the main-domain
registers. All but ``st_data`` are cleared by the main reset, and
``st_data`` holds its value while the main reset is asserted.

=================  =======  =====================================================================
Register           Reset    Next value at each ``clk`` edge
=================  =======  =====================================================================
ready              0        1
ack                0        req_s2
pend_copy          default  send if req_s2 and not ack; else pend_copy
pend_flag          0        1 if req_s2 and not ack; 0 at an even edge; else pend_flag
active             default  pend_copy at an even edge when pend_flag is 1; else active
st_req             0        1 if not st_req and not st_ack_s2; 0 if st_req and st_ack_s2
st_data            none     {e, f} when st_req rises; else st_data
=================  =======  =====================================================================

Here an even edge is one that captures an even cycle, e is the unwrap
register p and f the frequency register, both as they stand before the
edge. The window-change hold is a counter h, zero after reset: at
window-end block b it becomes W(b) when W(b) differs from W(b - 1) (the
default 21 before block 0), and otherwise max(h - 1, 0). The PI update of
block b is held while h is above zero after that step.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

=============  ==========  ==========  ============================================
Clock          Period      Mode        Notes
=============  ==========  ==========  ============================================
``clk``        889 ps      func        Main datapath, slow corner SS 0.63 V 100 C
``clk``        10 ns       shift       Scan shift
``ring_clk``   10 ns       func, shift Asynchronous to ``clk``
=============  ==========  ==========  ============================================

10.2 Resets
-----------

Each reset is synchronised in its own domain by ``cpr_reset_sync``, which
passes the pin through two plain flops as data, for assertion as well as
release. Every other flop is reset synchronously from the second flop, so
all flops reset on one edge and every flop is a scan flop. The synchronised
reset is also ORed into every clock gate enable, so that it reaches flops
whose gates are closed. In test mode the synchronisers are bypassed and the
pin acts directly.

The internal main reset is asserted from the second ``clk`` edge after
``rst_n`` falls and released at the second edge after it rises, and the
third edge after the rise is edge 0. The flops therefore clear at the third
edge after the fall. When the pin changes close to an edge, each of these
may come one edge later. The ring reset behaves alike on ``ring_clk``. The
behaviour of each domain while the other is in reset is given in the
interface document (section 5).

A reset of one domain alone must last until the other domain has seen it
through its synchroniser and both handshakes have returned to idle. The
longest of these steps is the ring's, three ring periods, so each reset
alone must be held low for at least 30 ns.

When both resets are asserted, the main domain must also stay in reset
until the ring's cleared request has reached it (section 9.1). The ring
reset clears the request at the third ring edge after ``ring_rst_n``
falls, up to 30 ns after the fall. The low request reaches the second flop
of the main synchroniser within three ``clk`` periods of that edge (two,
and one more where it changes close to an edge), and edge 0, the main
domain's first edge out of reset, comes more than two periods after
``rst_n`` rises. ``rst_n`` must therefore rise at least one ``clk``
period after the ring reset acts, which is 30.9 ns after ``ring_rst_n``
falls, and the limit is set at 35 ns to leave margin. Because
``ring_rst_n`` may fall up to 5 ns after ``rst_n``, ``rst_n`` must be held
low for at least 40 ns whenever both resets are asserted, while
``ring_rst_n`` keeps its 30 ns. The interface document lists the minimum
lengths (section 5.2).

10.3 Clock gating
-----------------

Clock gates are the kit's integrated clock gate with test enable, behind
``cpr_clock_gate``. Each pipeline stage of each lane group has a gate
enabled by the valid bit of that stage, and the block-rate stages of the
estimator have gates enabled once a block. Each lane group takes its
enables from its own copies of the valid pipeline, which synthesis keeps
apart, with two exceptions: the lane groups' copies of the estimate word
share one gate on the central ``valid_pipe[38]``, and each group's
frequency copy is gated by ``eq_valid`` itself. The sum RAM write control, the cycle and block counters, the
synchronisers and the ring are not gated. With ``eq_valid`` low and the
loop held, only the counters, the cumulative sum registers and the
crossings run.

10.4 Modes
----------

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, both clocks run at
10 ns, the clock gates pass the clock through their test enable and the
reset synchronisers are bypassed. Chains 0 to 15 hold the main-domain flops
by location and chain 16 the ring-domain flops. Synchroniser flops are not
in any chain.

10.5 Clock tree
---------------

Each clock has its own tree, built by the flow from its pin at the north
edge with BUFx12 buffers and clock wires estimated on M5. Leaf clusters
hold at most 20 sinks within 20 um. There is one level of clock gating:
each pipeline stage of each lane group, and each block-rate stage of the
estimator, has its own gate, and the tree builder places a subtree behind
each gate. The plan's second level (a gate per band and lane group near
the trunk) is not built.

The twelve register file clock pins are taken off the clock net before the
tree is built, so that the tree builder makes no macro tree for them, and
are then joined to the nearest ungated net of the tree that feeds clock
gates. The register files are therefore clocked a gate delay and a leaf
subtree ahead of the flops, which covers the 50 ps of hold at their inputs
and gives the time back to their read paths. Port budgets count from the
mean clock arrival at the registers once the tree is built.

11. Floorplan
=============

The block is laid out in columns from west to east, following the data.
Each lane is a horizontal slice at the height of its pins, lane 0 at the
south, and lane groups of eight share a clock gate branch, enable copies
and a symbol RAM. The following table gives the bands.

===========================  =====  =================================================================
Band                         Width  Contents
===========================  =====  =================================================================
West                         20%    Input flops, sector decoders, ramp subtraction, vectors, first tree
                                    levels
Centre                       30%    Symbol RAMs in two staggered columns beside their lane groups;
                                    tree, window, CORDIC, unwrap, PI and NCO at mid height, with
                                    the sum and estimate RAMs; ring and crossings at the north
East                         50%    Derotator slices and output flops
===========================  =====  =================================================================

Each lane group keeps its own copies of the NCO phase bits and the
frequency word and forms its ramps where its sector decoders are, so only
the frequency register drives nets westward from the centre. The estimate RAM word leaves it eastward from the
macro straight into a register in each lane group (section 8.4). Macros
keep N or FN orientation, since their pins are on M4 along one edge.
Signals use M1 to M7, and M8 and M9 carry power only. The supply pins are
the M9 straps. The outline is 1.6 times as wide as it is tall, sized at
53% utilization of the core with the macros counted.

11.1 Power grid
---------------

The grid runs from the rails of the rows on M1 and M2 to straps on M9. The
following table gives the straps of each layer as ``flow/scripts/pdn.tcl``
draws them. Every strap of one rail has a strap of the other rail beside
it, at the gap given. The pitch is that of one rail. The offset runs from
the core's west edge for vertical straps, and from its south edge for
horizontal ones, to the centre of the first strap, which is VSS on M1 to
M7 and VDD on M8 and M9.

=======  ==========  ========  ========  =======  ========  ==================================
Layer    Direction   Width     Gap       Pitch    Offset    Use
=======  ==========  ========  ========  =======  ========  ==================================
M1, M2   horizontal  0.018 um  0.252 um  0.54 um  0 um      Rails along the rows
M5       vertical    0.12 um   0.072 um  5.4 um   0.3 um    Each rail, signals between
M6       horizontal  0.288 um  0.096 um  5.4 um   0.513 um  Each rail, signals between
M7       vertical    0.544 um  0.352 um  10.8 um  2.0 um    Each rail, signals between
M8       horizontal  1.6 um    1.1 um    5.4 um   6.2 um    Each rail, power only
M9       vertical    1.6 um    1.1 um    5.4 um   6.2 um    Each rail, power only, supply pins
=======  ==========  ========  ========  =======  ========  ==================================

M3 and M4 carry no straps. The rails reach M5 through stacked vias
wherever a rail crosses an M5 strap of its own net, and the landings of
these vias (0.09 by 0.034 um) are the grid's only shapes on M3 and M4. Each
rail has 20 M8 straps and 33 M9 straps, and all 33 M9 straps are the
block's supply pins. The register files bring their supplies as M4 bars,
which short M5 straps every 2.16 um join to the M6 straps of the core grid.

The M8 and M9 straps follow from three rules. A strap of 1 um or wider
needs 1.0 um to the next shape on its layer (M8.S.8 and M9.S.8), no strap
may be wider than 2.0 um (M8.W.5 and M9.W.5), and each rail keeps a strap
every 5.4 um, so that a 16 um bump covers three straps of its rail. A
period of 5.4 um holds two straps and two gaps, so a strap can be at most
1.7 um wide. The straps are 1.6 um wide, which leaves both gaps at 1.1 um,
0.1 um over the rule, and every gap meets it by construction. The straps
keep the centres of release 1.0, whose 2.0 um straps stood 0.7 um apart,
so the bumps and the IR analysis's feed points did not move.

The chip feeds the block through 16 um flip-chip bumps, eight for each
rail, on a staggered grid about 50 um apart in four rows 28 um apart. Each
bump covers three M9 straps of its rail. The following table gives the
currents and the drop along a strap, taken with the resistance that the
sign-off IR analysis gives M8 and M9 (0.401 ohm a square) at the supply of
0.7 V.

==========================================  ==============  ==============
Figure                                      2.0 um straps   1.6 um straps
==========================================  ==============  ==============
Strap resistance                            0.20 ohm/um     0.25 ohm/um
Block current at 58.4 mW (chip budget)      83 mA           83 mA
Block current at 95.0 mW (sign-off power)   136 mA          136 mA
Current of one bump at 136 mA               17 mA           17 mA
Current of one fed strap at 136 mA          5.7 mA          5.7 mA
Current drawn along one strap               35 uA/um        35 uA/um
Drop along a strap fed 56 um apart          2.8 mV (0.40%)  3.5 mV (0.50%)
==========================================  ==============  ==============

The current drawn along a strap is the block's current density (136 mA
over 20,772 um2 of core) over the 5.4 um band that each strap of a rail
serves. A strap under two bumps of one column, 56 um apart, carries that
current from each bump to the middle, 28 um away, so the drop along it is
i r L^2 / 2 with L = 28 um. The M8 straps also carry current between the
columns, so the figure bounds the drop in M9 alone. The narrower straps
add about 0.1% of the supply. The worst drop stays at the sum RAM, where
the register file's M4 bars and the short M5 straps carry its current.
The IR script of run full5's sign-off, run again on that layout with its
M8 and M9 straps and pins narrowed to 1.6 um about their centres, read
2.28% on VDD and 2.51% on VSS, where it had read 2.15% and 2.38%. Run
full6, the first layout drawn with these straps, dropped 2.32% on VDD and
2.61% on VSS at sign-off, both at the sum RAM, against the limit of 3%.
Its sign-off DRC listed no M8.S.8 or M9.S.8 marker. The integration notes
give the drop at each bump (section 8).

No metal layer is left for chip signals over the block. M1 to M7 hold its
cells' pins, its signals and the grid, and its abstract view obstructs M1
to M9 across the whole width of the die, from 1.687 um above its south edge
to its north edge. On M8 and M9 the two straps of each 5.4 um period cover
59% of it, which over the core comes to 55% of M8 and 58% of M9. The 1.1 um
gaps meet the rule, but a chip wire beside a wide strap needs 1.0 um on
each side, so none fits in a gap. Chip nets therefore pass around the
block, and above it the chip has only its bumps.

12. Size
========

12.1 Phase width
----------------

The first synthesis at the planned width of 10 bits came to 92,779 cells,
well above the planned 51,000, because each derotator lane takes about
1,400 cells for its rotation and its sine and cosine. The following table
gives the synthesized cells at each width tried.

============  =======  ===========
PHASE_BITS    Cells    Area (um2)
============  =======  ===========
10            92,779   11,896
9             84,470   11,089
8             82,834   10,900
============  =======  ===========

``PHASE_BITS`` is 8, the width nearest 50,000 placed cells. The
derotation angle then has a step of 1/256 turn and, being taken at the
middle of its step, an error of at most 0.7 degrees, which is 0.4 LSB at
the largest output. The outline is sized from this synthesis (section 11).

12.2 Cells by unit
------------------

The final database of run full5 after its ECO holds 85,566 standard cells
with 10,628.1 um2 of cell area, which is the standard-cell figure of its
sign-off. It also holds 100,427 taps, fill and decap cells (3,260 of them
taps) and the six register files, which are not counted as standard cells.
The flow's final report gives 88,832 instances besides fill, which are
these standard cells with the taps and the register files.

``make unit-sizes`` (``scripts/unit_sizes.tcl``) counts every standard
cell of that database into one unit by its instance name. Synthesis leaves
most combinational cells unnamed, so each of these is counted with the unit
of the cells that it drives, through any hold or repair buffer. The vector
table of a lane has no register of its own and feeds the tree's first-level
registers, so it is counted in the tree, and the vectors row holds only the
ramp subtraction and the angle registers. The script fails when a cell
matches no unit or when its rows differ from the tool's cell report.

The following table is the script's output on that database. Each group of
units ends in a row for the part of the plan that it makes up, which
carries the planned cells (at ``PHASE_BITS`` 10) and the ratio. The plan
gives figures for these five parts only, so single units have none. The
first two parts of the plan (5,000 cells up to the vectors and 9,000 for
the tree, window, CORDIC and unwrap) are compared as one, because the
vector tables are counted in the tree.

================================  ============  =======  ==========  =====
Unit                              Planned       Cells    Area (um2)  Ratio
================================  ============  =======  ==========  =====
Input registers                                 513      116.1
Sector decoders                                 3,062    344.7
Vectors                                         896      152.9
Tree                                            8,758    1,034.3
Window                                          1,165    157.1
CORDIC                                          10,069   1,212.2
Unwrap                                          99       20.3
Input and phase estimator         14,000        24,562   3,037.6     1.75
Loop and NCO                                    833      119.2
Ramps                                           3,930    547.4
Loop, NCO and ramps               3,000         4,763    666.6       1.59
Derotator phase                                 5,364    856.8
Sine and cosine                                 10,877   1,195.6
Rotation                                        29,922   3,901.5
Derotator, 32 lanes               32,000        46,163   5,953.9     1.44
Clock gates                                     115      21.1
Delay line and RAM wrappers                     627      42.3
Ring and crossings                              646      102.6
Ring, RAM control, clock gates    2,000         1,388    165.9       0.69
Clock tree                                      924      182.3
Hold buffers                                    2,220    161.8
Repair and port buffers                         4,969    400.0
Clock tree and repair buffers     not planned   8,113    744.2
Valid pipeline and glue           not planned   577      60.0
Standard cells                    51,000        85,566   10,628.1    1.68
================================  ============  =======  ==========  =====

Two parts exceed their plan by more than half. In the estimator, the tree
holds the adds of all five levels over 32 lanes in x and y and also the
vector table of every lane, a quarter-wave cosine read at two angles with
two negations. The CORDIC carries x and y at 21 bits through five vector
stages and forms both outcomes of every second iteration, each with its
own rows of full adders and carry-propagate add, so that the late sign of
y only selects (section 5.3). In the loop, the ramps add n f for each of
the 32 lanes at 18 bits as up to three shifted copies of the frequency,
on the copies of the frequency and NCO phase that each lane group keeps
(section 7.2).

The derotator stays under 1.5 times its plan but holds 54% of the cells.
Most of them are in the rotation, where each lane sums two products of an
8-bit magnitude and a 4-bit code as ten rows of 14 bits for each output,
then rounds and saturates, at about 935 cells a lane. The flow adds 8,113
cells that the plan did not count, among them 2,220 hold buffers (1,194 of
which feed only scan inputs) and 4,969 repair and port buffers.

12.3 Planned size
-----------------

The planned size is corrected to about 86,000 standard cells at
``PHASE_BITS`` 8, plus the six register files. The plan allowed about
1,000 cells for each derotator lane, which takes about 1,440, and 14,000
for the input and estimator, where the 889 ps cycle needs both outcomes of
every CORDIC stage and the tree also holds the vector tables. The flow
adds about 8,100 buffers and clock tree cells, which the plan did not
count.

13. RTL freeze
==============

The RTL was frozen at commit a681bfc. After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. The frozen outline is the one sized from the synthesis of that
RTL: a core of 182.304 by 113.940 um and a die of 186.624 by 118.260 um
(run full2). The flow keeps it through later changes (``CORE_OUTLINE``).

The following table lists the changes made after the freeze.

==========  ====================================  ==============================
Unit        Change                                Reason
==========  ====================================  ==============================
cpr_cordic  Stages 0 to 4 form each outcome of    Placed setup of -55.9 ps on
            the second iteration in one           CORDIC stages 1 and 4 before
            carry-propagate add (section 5.3)     repair, run full2
cpr_cordic  A second copy of the first stage's    Placed setup of -54.8 ps on
            sign, formed from the window          the first stage's selects,
            register's sign copies, selects the   window_y[18] to x[1], before
            second iteration's x and z            repair, run full3
cpr_window  The cumulative sums are registered    Placed setup of -44.9 ps from
            at edge 2b + 7 from both cycles of    the sum RAM read to
            the block, in place of the block      window_x[18] before repair,
            sum, so that the window subtract      run full3 (-72.9 ps in run
            has only the RAM read as a late       sgn2)
            operand (section 5.2)
cpr_window  The window subtract is a prefix       Placed setup of -65.2 ps on
            adder with its levels kept            the same path after the
            (``cpr_subtract``), and the window    change above, run full4a:
            count's test is an equality           synthesis had mapped the
                                                  subtract as a ripple of 17
                                                  levels behind the 240 ps read
cpr_ring    The status register and the send      A reset at its minimum length
            register have no reset (section 9),   changed each register within
            so that neither changes while the     300 ps of the other domain's
            other domain can still load it        load in directed cases of the
                                                  reset sweep, so the load
                                                  could read a mix of old and
                                                  new bits
==========  ====================================  ==============================
