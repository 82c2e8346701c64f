Soapstone-PNC specification
===========================

Soapstone-PNC removes oscillator phase noise from one 400 MHz carrier of a
millimeter-wave uplink. It sits between the equalizer and the demapper, takes
up to four DFT-s-OFDM allocations in each 120 kHz symbol, and returns each
allocation as de-spread time-domain samples with the phase noise removed. It is
built in ASAP7 at 1.0625 GHz (``clk`` period 0.941 ns).

Four identical lanes (``pnc_lane``, hardened once and placed four times as
``u_lane0`` to ``u_lane3``) do the signal processing, one allocation each. The
top (``pnc_top``) distributes the ingress stream, generates the pilot sequence,
holds the register port and returns the lane outputs in allocation order.
The allocations of a symbol go to the lanes in arrival order: the first to
lane 0, the second to lane 1, and so on, whatever ``SLOT`` the first one
carries. ``SLOT`` selects the pilot seed and is returned on the egress. The ports,
formats and registers are given in the interface description. This document
gives the function, bit for bit, and the structure that implements it.

The reference model (``model/pnc_model.py``) implements this document. Where
the two disagree, the document is to be corrected or the model fixed, and the
RTL follows the model.

Number formats
--------------

=================== ================================================================
Quantity            Format
=================== ================================================================
sample              16-bit two's complement I and Q
block exponent E    integer; a block of samples ``s`` represents ``s * 2**E``
twiddle, ``w0``     16-bit two's complement I and Q, 15 fraction bits
ICI side tap        8-bit two's complement I and Q, 7 fraction bits
angle               16-bit binary angle, 2**16 is one turn; 24 bits inside the lane
=================== ================================================================

``sat16(v)`` clamps to -32768 to 32767. ``>>>`` is an arithmetic shift right
(floor). Products and sums are exact integers unless a rounding is written out.
The complex product with rounding, used everywhere a twiddle or ``w0`` is
applied, is::

    cmul(z, w) = ((z.re*w.re - z.im*w.im + 2**14) >>> 15,
                  (z.re*w.im + z.im*w.re + 2**14) >>> 15)

Lane processing
---------------

A lane runs one allocation of M = 3 * 2**n samples (n = 5 to 8, so M = 96 to
768, and N = M / 3 = 2**n) through these passes, in order.

=== ================================================ ============== =========== ====================
#   Pass                                             Units          Read guard  Cycles at M = 768
=== ================================================ ============== =========== ====================
1   load samples in natural order, sum the gain      lane_load      none        768
2   inverse DFT                                      transform      per stage   1,864
3   correlate pilot groups, take each angle          pilot,         none        85 at G = 8, S = 4
                                                     phase
4   interpolate the angle, derotate                  interpolator,  1           about 410
                                                     derotator
5   forward DFT                                      transform      per stage   1,864
6   common phase and three-tap ICI                   ici_canceller  3           about 400
7   inverse DFT (de-spreading)                       transform      per stage   1,864
8   unload in sample order                           lane_unload    0           768, beside the
                                                                                next load
=== ================================================ ============== =========== ====================

From the start of one load to the start of the next the lane needs 7,282
cycles at M = 768 with G = 8 and S = 4, 182 under the bound of 7,464 cycles
(see Throughput), because the next load runs while the previous allocation
unloads. The cycles are counted from one ``FIRST`` beat that the lane takes
to the next, with the next allocation waiting at its input, and lie between
7,240 and 7,282 over G and S (run probe-01).

Block floating point
~~~~~~~~~~~~~~~~~~~~

Every pass that writes samples detects the leading signs of what it writes,
and every pass that reads them with a guard applies one common shift to the
whole block it reads, as the block-formatting algorithm of "An Efficient
Implementation of the Sign LMS Algorithm Using Block Floating Point Format"
(Section 2) does. The count of a block is complete only when its last sample
is written, so the shift is applied on the read side of the next pass.

* ``lsc(v)`` of a 16-bit value is the number of bits below the sign bit that
  equal it: 15 for 0 and -1, 0 for 16384 and above and for -16385 and below.
* The block count ``L`` is the least ``lsc`` over the I and Q parts of every
  sample written by a pass.
* A pass that reads with guard ``g`` uses the shift ``sh = L - g`` on every
  sample it reads: ``v << sh`` for ``sh >= 0``, otherwise
  ``(v + 2**(-sh-1)) >>> -sh``. The block exponent becomes ``E - sh``.

The guards are 3 for the radix-3 stage (its sums grow by up to 4.25), 2 for a
radix-2 stage (2.42), 1 for derotation (a rotation grows a part by up to 1.42)
and 3 for the ICI pass (up to 5.42 with full side taps). The unload shifts by
``L`` with no guard, so every allocation leaves with its largest part using
all 16 bits. The guards bound every result below 23,200 in magnitude (radix-3
21,617, radix-2 19,777, derotation 23,170, ICI 22,177), so ``sat16`` in the
formulas below never acts and the RTL need not build it. Inside the lane the
exponent needs 10 bits, from -405 for an all-zero 768 at ``EXP`` = -16 to +76.

The load sets ``E`` to the header's ``EXP``. The egress ``EXP`` is the final
``E`` clamped to -256 to 255 (an all-zero allocation reaches the lower bound).

Load
~~~~

Beat ``t`` (t = 0 to M-1) of the allocation is sample ``X[t]``. The lane
stores it, adds its ``GAIN`` to a sum, takes its ``lsc`` into the block count
and keeps the pilot bit ``b_t`` of the pilot positions. The mean gain is::

    GAIN_out = min(65535, ((sum >> n) * 21846) >> 16)

Transform
~~~~~~~~~

The transform computes ``Y[k] = sum over t of X[t] * W**(k*t)`` with
``W = exp(s * 2j*pi / M)``, where ``s = +1`` for the inverse DFT and ``s = -1``
for the forward DFT, with no 1/M factor (the block exponent carries the
scale). It is one radix-3 stage on the natural-order input, then ``n`` radix-2
stages on the three sub-sequences.

Twiddle table. After reset the lane fills a 256-word table by the CORDIC
(below). Word ``i`` holds ``T1[i] = rot(A(i))`` in its low half and
``T2[i] = rot(A(2*i))`` in its high half, where::

    A(k)   = floor((k * 65536 + 1) / 3)        24-bit angle of k / 768 of a turn
    rot(a) = CORDIC rotation of (19898 << 4, 0) by a, each part
             (x + 8) >>> 4, clamped to -32767 to 32767

For a size with ``d = 8 - n`` the twiddle ``W**k`` of the forward direction is
the complex conjugate of the inverse one. ``j`` below is the quarter turn
``(re, im) -> (-im, re)`` for the inverse and ``(im, -re)`` for the forward
direction, so that ``W**(M/4) = j`` in both.

Radix-3 stage, guard 3. For m = 0 to N-1, with ``a, b, c`` the shifted
``X[m], X[m+N], X[m+2N]``::

    s1 = b + c          s2 = b - c
    y0 = sat16(a + s1)
    u  = a - (s1 >>> 1)                         per part
    v  = (s2 * 28378 + 2**14) >>> 15             per part (sqrt(3)/2)
    z1 = u + j v        z2 = u - j v
    y1 = sat16(cmul(z1, W1))  with W1 = T1[m << d], conjugated when forward
    y2 = sat16(cmul(z2, W2))  with W2 = T2[m << d], conjugated when forward

The outputs form three sub-sequences ``V[r][m]`` (r = 0, 1, 2 for y0, y1, y2).

Radix-2 stages, guard 2, for s = n-1 down to 0, with span ``h = 2**s``. For
each r and each m with bit s clear, with ``a, b`` the shifted ``V[r][m]`` and
``V[r][m+h]``::

    p = cmul(b, Wr)
    V[r][m]   = sat16(a + p)
    V[r][m+h] = sat16(a - p)

The twiddle ``Wr`` is ``T1[0]`` (conjugated when forward) in the first stage
(s = n-1). In the other stages, let ``l = n-1-s``, let ``m'`` be m with bit
s+1 cleared, and ``e = bitrev_l(m' >> (s+1)) << s``, where ``bitrev_l``
reverses the low l bits. Then ``Wr = T1[3*e << d]`` (conjugated when forward)
if bit s+1 of m is clear, and ``j`` times that if it is set. Because
``3*e << d`` is below 192, every radix-2 twiddle comes from the first three
quarters of ``T1`` and a quarter turn.

After the last stage, output ``Y[3 * bitrev_n(m) + r]`` is ``V[r][m]``.

Pilots and angles
~~~~~~~~~~~~~~~~~

The pilot pattern has G groups (2, 4 or 8) of S samples (2 or 4). With
``D = M / G``, sample j of group g lies at ``t = g*D + D/2 - S/2 + j``. The
pilots are pi/2-BPSK, ``p_t = exp(j*pi/4) * j**(t mod 2) * (1 - 2*b_t)``, with
``b_t`` from the top's pilot generator (interface description, register
``PILOT_SEEDk``). The generator is a 15-bit register that takes ``PILOT_SEEDk``
of the allocation's ``SLOT`` at its ``FIRST`` beat. For beat t, ``b_t`` is bit
14 XOR bit 13 of the register, which then shifts left by one with ``b_t``
entering at bit 0 (the polynomial ``x**15 + x**14 + 1``). With ``x`` the
output of pass 2, with no shift::

    q_t       = x[t] times -j if t is odd (I, Q -> Q, -I), negated if b_t = 1
    corr[g]   = sum over the group of q_t             19-bit I and Q

``corr`` is written into the group register file. In a separate pass, the
phase estimator reads it back and takes each angle with the CORDIC in
vectoring mode, ``theta[g] = ((vec(corr[g] << 2) + 128) >> 8) - 0x2000``,
modulo 2**16, where 0x2000 removes the pilots' pi/4. The common phase is::

    theta_mean = theta[0] + (sum over g of sext16(theta[g] - theta[0])) >>> log2(G)

modulo 2**16, and ``w0 = rot(-theta_mean << 8)``, with the same rounding as
the twiddles, is the common phase correction.

Weighted pilot correlation (ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO changes one step of pass 3. The frozen design takes the angle of each
correlation ``corr[g]`` itself, as given above. The ECO first replaces it by
the 1-2-1 weighted sum of the group and its two neighbors in the same
allocation, per part (I and Q), exactly and without rounding::

    w[g]    = corr[g-1] + 2*corr[g] + corr[g+1]
    corr[-1] = corr[0]
    corr[G]  = corr[G-1]

The edge groups are therefore ``w[0] = 3*corr[0] + corr[1]`` and
``w[G-1] = corr[G-2] + 3*corr[G-1]``. With G = 2 the two sums are
``3*corr[0] + corr[1]`` and ``corr[0] + 3*corr[1]``.

An edge group stands in for its missing neighbor, so every sum has a total
weight of four and all sums have the same scale and width. The angle of an
edge group also stays weighted toward its own pilots instead of being pulled
toward the interior, which is what you expect of a phase tracker at the band
edges. Beyond the outer group centers the interpolation already holds
``theta[0]`` and ``theta[G-1]`` constant.

The angle is taken as before, with the sum in place of the correlation::

    theta[g] = ((vec(w[g] << 2) + 128) >> 8) - 0x2000

modulo 2**16. The CORDIC is the same, and ``theta_mean``, ``w0``, the
interpolation and the derotation are unchanged. The angle of a vector does
not depend on its length, so the common factor of four carries no information
and the weighting acts only through the neighbors' contributions. Note that
the CORDIC truncates its shifted terms. When both neighbors equal the group,
so that the sum is four times the correlation, the angle can still differ from
the frozen design's in its least significant bits.

=============================== ========== ================ ================
Value                           Width      Largest, 16-bit  Largest behind
                                           samples          the read guard
=============================== ========== ================ ================
``corr[g]``, per part           19 bits    131,072          79,108
``w[g]``, per part              21 bits    524,288          316,432
CORDIC input ``sext(w) << 2``   26 bits    2,097,152        1,265,728
CORDIC ``x`` and ``y``, any     26 bits    4,883,996        2,947,717
iteration
=============================== ========== ================ ================

The first column takes pilots at full scale in the 16-bit sample format with
S = 4. The radix-2 read guard keeps every pass-2 sample within 19,777 in
magnitude, so no input goes past the second column, and the sum then fits 20
bits. The second column was worked out in the ECO's review (design review, ECO
review, E1) and is not checked by a test. The port keeps 21 bits because it carries any value of the 19-bit
register. Over the whole 19-bit range the sums run from -1,048,576 to
1,048,572, which 21 bits hold exactly. The CORDIC figures are the largest
``x`` or ``y`` that the model's own CORDIC reaches, and the first is checked
in ``test_full_scale_pilots_stay_in_cordic_range`` of
``python3 -m pytest model/test_model.py``. The test takes every sign of I and
Q, with all groups equal and with signs alternating by group, at G = 2, 4 and
8. Every figure stays below 2**25 (33,554,432), and so does 9,767,992, the
largest value at the extremes of the 19-bit format. With alternating signs
the interior sums are zero, and their angle is the CORDIC's angle of (0, 0),
as for a zero correlation in the frozen design.

The pass takes the same number of cycles. The phase estimator still reads one
group a cycle, and the read port of the group register file gives the sum of
the group at the read index and its two neighbors in the same cycle, with the
neighbor indices clamped at 0 and G-1. The phase estimator's input widens from
19 to 21 bits and places the sum, sign-extended and shifted left by 2, into the
CORDIC's 26-bit ``x`` and ``y``. No register is added.

The reference model applies the ECO when you set its ``weighted_pilots``
option, and the ECO's test cases are in ``tests/cases/eco``.

Interpolation and derotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Group g's center is ``c[g] = g*D + D/2`` and ``D = 3 * 2**jd``. The angle of
sample t, in 24-bit units, is::

    phi[t] = theta[0] << 8                        for t < c[0]
    phi[t] = theta[G-1] << 8                      for t >= c[G-1]
    phi[t] = (theta[g] << 8) + (t - c[g]) * dlt[g]  for c[g] <= t < c[g+1]
    dlt[g] = (sext16(theta[g+1] - theta[g]) * 21845) >>> (jd + 8)

modulo 2**24. Because ``dlt`` is an integer, accumulating it sample by sample
gives exactly this value. Each sample is read with guard 1 and rotated by
``(theta_mean << 8) - phi[t]`` in the CORDIC (rotation mode, data placed as
``v << 4``), and each part of the result is
``sat16((x * 19898 + 2**18) >>> 19)``, which removes the CORDIC gain. The two
rotators take samples t and t + M/2 in the same cycle.

Common phase and ICI
~~~~~~~~~~~~~~~~~~~~

With ``Y`` the output of pass 5, read with guard 3, ``Y[-1] = Y[M] = 0``, and
the side taps ``C_M1`` and ``C_P1`` of the ``ICI_COEF`` that held when the port
accepted the allocation's ``FIRST`` beat::

    Z[k] = sat16((w0 * Y[k] + ((C_M1 * Y[k-1] + C_P1 * Y[k+1]) << 8) + 2**14) >>> 15)

per part, with exact complex products. The center tap runs on the butterfly
multipliers and the side taps on four reduced-width multipliers. Outputs k and
k + M/2 are produced in the same cycle.

Small allocation taps (metal ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal ECO design changes one value of pass 6. For an allocation of 96
subcarriers (``SIZE`` 0) the side taps are zero whatever ``ICI_COEF`` holds, so
``C_M1 = C_P1 = 0`` and ``Z[k] = sat16((w0 * Y[k] + 2**14) >>> 15)``. Every
larger allocation takes ``C_M1`` and ``C_P1`` from ``ICI_COEF`` as above. The
lane copies the taps with every header as before, and clears its copy of
the taps in the next cycle when the allocation has 96 subcarriers. The taps are
read only in pass 6, so the pass takes the same number of cycles, and
``ICI_COEF`` still reads back what software wrote. The change is made on top of the weighted pilot correlation, so
the metal ECO design has both.

Three designs are built from one RTL tree:

================ ============================= ==============================
Design           Patches on the RTL            Side taps of a 96 allocation
================ ============================= ==============================
frozen           none                          ``ICI_COEF``
ECO              weighted pilot correlation    ``ICI_COEF``
metal ECO        weighted pilot correlation,   zero
                 then small allocation taps
================ ============================= ==============================

The reference model applies the change when you set its ``small_allocation_taps``
option together with ``weighted_pilots``, and the metal ECO design's test cases
are in ``tests/cases/metal``.

Unload
~~~~~~

The unload reads the output of pass 7 in sample order, shifts it left by its
block count ``L`` and sends it with ``EXP = E - L``, ``GAIN_out`` and the
allocation's ``SIZE``.

CORDIC
~~~~~~

Both modes use 16 iterations on 26-bit ``x`` and ``y`` and a 24-bit angle
``z``, with the arctangent table (24-bit units)::

    A_i = 2097152 1238021 654136 332050 166669 83416 41718 20860
          10430 5215 2608 1304 652 326 163 81

Iteration i::

    x' = x - d * (y >>> i)
    y' = y + d * (x >>> i)
    z' = z - d * A_i

In rotation mode by an angle ``a``, the vector is first turned by the quarter
turns in ``a[23:22]`` (``(x, y) -> (-y, x)`` for each), z starts at
``a[21:0]``, and ``d = +1`` when z is not negative, else -1. In vectoring
mode, a vector with x below zero is first negated and z starts at 0x800000,
else at 0, and ``d = +1`` when y is negative, else -1. The result angle is z
modulo 2**24.

Bank layouts
------------

Each lane has eight 256x32 banks. Butterfly 0 owns banks 0 to 3 and
butterfly 1 owns banks 4 to 7. The banks form two sets of four, set 0 (banks
0, 1, 4, 5) and set 1 (banks 2, 3, 6, 7). Every pass that writes reads one set
and writes the other, and the roles swap after it. A local bank index 0 to 3
within a set names, in order, the two banks of butterfly 0 and the two of
butterfly 1. A word holds I in bits 15:0 and Q in bits 31:16.

================ =========================================== ================================ ==========================
Layout           Element                                     Local bank                       Word
================ =========================================== ================================ ==========================
natural          ``X[k]``, ``k = r*N + m``                   ``(r + m) mod 4``                ``r*N/4 + (m >> 2)``
stage s          ``V[r][m]`` before radix-2 stage s          ``2*(m[t_s] ^ q_r) + (par(m)     ``r*N/4 + m`` without bits
                                                             ^ p_r)``                         s and ``t_s``
output           ``V[r][m]`` after the last stage            ``m mod 4``                      ``r*N/4 + (m >> 2)``
================ =========================================== ================================ ==========================

Here ``t_s = s + 1`` for s below n-1 and ``t_(n-1) = n - 2``, ``par`` is the
parity of all bits, and ``(q_r, p_r)`` is (0, 0), (0, 1) and (1, 0) for r = 0,
1 and 2. The load, the derotation and the ICI pass write the natural layout,
the radix-3 stage reads it and writes stage n-1, stage s writes stage s-1, the
last stage writes the output layout, and the pilot correlator, the derotation,
the ICI pass and the unload read the output layout.

Each radix-2 stage reads one quad ``{m, m+h, m + 2**t_s, m + h + 2**t_s}`` of
one sub-sequence a cycle, which lies in four different banks, and the two
pairs fall to the two butterflies. The pair whose twiddle is ``j`` times the
other's is the one with bit ``t_s = s+1`` set, so one twiddle word a cycle
serves both. Its results lie in four different banks of the next layout. The
radix-3 stage reads and writes one triple a cycle, in three different banks.
The readers of the output layout take samples t and t + M/2 a cycle, which
differ in bit 0 of m, and the writers of the natural layout write k and
k + M/2, which differ in ``(r + m) mod 4``. The model checks every one of
these rules for every pass of every size, cycle by cycle.

A radix-2 stage takes ``3N/4`` cycles and the radix-3 stage N. Each stage
ends with a drain of 8 cycles, in which the last results are written and the
block count settles, so a transform takes ``N + n * 3N/4 + 8 * (n + 1)``
cycles: 1,864 at M = 768 and 200 at M = 96.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

The read-to-write loop counts from the edge at which a bank takes the read
address (edge 0) to the edge at which a bank takes the result. It is 7 edges,
one under the limit of 8.

===== ======================================================== ==================================
Edge  Radix-2 stage                                            Radix-3 stage
===== ======================================================== ==================================
1     bank read (240 ps at sign-off) through the four-bank     the same
      read crossbar into the operand register
2     block shift                                              block shift, then b + c and b - c
3     complex multiply, first half                             a + s1, u and the sqrt(3)/2
                                                               product
4     complex multiply, second half                            complex multiply, first half
5     add and subtract                                         complex multiply, second half
6     rounding, saturation, leading signs, write crossbar      the same
      into the bank input register
7     bank write                                               the same
===== ======================================================== ==================================

The SRAM output is launched by the macro's own clock and is not registered
again. Every bank input is registered next to its macro.

Lane units
----------

================== ============================================================================
Unit               Function
================== ============================================================================
lane_load          takes the ingress beats, writes the natural layout, sums the gain, counts
                   leading signs, keeps the header and the pilot bits
bank_array         eight ``sram_256x32`` with their input registers, read and write crossbars
fft_sequencer      stage control, addresses, twiddle addresses, block shifts of a transform
butterfly (two)    one full 16x16 complex multiplier each, also used by the radix-3 stage and
                   for the ICI center tap
radix3_core        three-point sums and the sqrt(3)/2 product
twiddle_store      ``sram_256x64`` and its fill after reset through CORDIC 0
pilot_correlator   reads the pilot samples, writes the group register file
phase_estimator    reads the group register file in its own pass, angles by CORDIC 0,
                   common phase and ``w0``
cordic (two)       shift-and-add, rotation and vectoring, one iteration a cycle, pipelined
phase_interpolator the angle of each sample, accumulated
derotator          feeds the two rotators and removes the CORDIC gain
ici_canceller      four reduced-width multipliers (16-bit data, 8-bit taps), sums with the
                   center tap
lane_unload        reads the output layout in sample order, normalizes, sends the egress beats
lane_control       pass sequence, bank set, block counts and exponent
================== ============================================================================

Size
----

The first synthesis at the slow corner gave 48,398 cells a lane (8,397
flip-flops) and 13,863 at the top, about 207,000 in all with four lanes. The
planned size is corrected to these figures. It is well above the first
estimate of 112,000, because the two 26-bit CORDICs (about 6,300 cells each)
and the ICI canceller with its four 16x8 multipliers (7,400) hold half of a
lane. Their widths follow the arithmetic above.

``NUM_BUTTERFLIES`` of ``pnc_lane`` sets the size. It stays at 2, the smallest
value and the one nearest the estimate, where the design holds the 42 macros
of the requirements. The bank layouts above are written for two butterflies,
and the RTL stops elaboration with an error at 4. Supporting 4 needs a fourth
bank bit in the stage layouts and a proof of them.

Throughput
----------

Take a symbol of four 768s followed, at the nominal rate of 9,480 cycles a
symbol, by one of three 96s and a 768. Lane 3 starts its last load 2,304
cycles into the first symbol, and its next allocation arrives 288 cycles into
the second, 7,464 cycles later. The lane's load-to-load time is therefore held
under 7,464 cycles. The model's bank schedule estimates it for every size,
7,251 cycles at 768, which is 31 under the lane's own count (Lane processing),
and the testbench runs this sequence with ``in_ready`` required high.

The bound holds only because lanes are taken in arrival order. Lane ``k``
takes the ``k``-th allocation of a symbol, which starts at least ``96 k``
cycles into its symbol, and its previous one started at most ``768 k``
cycles into the previous symbol, so the two starts are at least
``9,480 - 672 k`` cycles apart, 7,464 at ``k`` = 3. Had ``SLOT`` chosen the
lane, a symbol with a single allocation in slot 3 after four 768s would reach
lane 3 only 9,480 - 2,304 = 7,176 cycles after its last load, and
``in_ready`` would fall for about 114 cycles. The testbench runs that
sequence too, with ``in_ready`` required high.

Power
-----

The workload power is the sign-off power check's figure: the final netlist with
its extracted wires at the typical corner, on the activity of the sustained
workload run, with the fixed SRAM figures of the drop analysis (5, 8 and 14 mW
for each 256x32, 256x64 and 256x128) added. ``make lane-power-breakdown`` and
``make pnc-power-breakdown`` split it into its parts, and fail unless the
parts add up to the check's figure within 0.1 mW. The lane's parts, in mW:

=================================== =============== ===============
Part                                Release 1.0     Release 1.1
=================================== =============== ===============
SRAM clock pins                     25.70           14.00
SRAM other pins and leakage         1.31            1.31
fixed SRAM figures                  48.00           48.00
clock network and gates             2.63            2.49
registers                           6.51            6.50
combinational logic                 3.75            3.65
total                               87.90           75.95
=================================== =============== ===============

The top's parts, in mW, with each lane counted at its own run's figure:

=================================== =============== ===============
Part                                Release 1.0     Release 1.1
=================================== =============== ===============
four lanes                          351.61          303.79
fixed reorder SRAM figures          84.00           84.00
reorder SRAM Liberty power          17.95           1.21
clock network and gates             2.03            1.89
registers                           3.35            3.35
combinational logic                 0.46            0.43
total                               459.39          394.67
=================================== =============== ===============

Both levels are more than 8% below release 1.0, the lane by 13.6% and the top
by 14.1%, with the SRAM gates alone (runs power-01 and power-02).
Standard-cell leakage is 0.060 mW a lane and 0.017 mW in the top, so
threshold-voltage recovery cannot pay. Clock gates for the registers that load
through a multiplexer could save about 2 mW a lane and 1.4 mW in the top by
the breakdown. They are not built in release 1.1, because the SRAM gates meet
the power targets alone and some 30 inferred gates a lane would change every
gated branch of both clock trees, whose skew margin is 22 ps.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each SRAM draws its Liberty clock-pin energy (1.345 pJ on each edge of its
clock, 2.86 mW at 1.0625 GHz) whether or not it is enabled, and in the
workload a bank is enabled in 55% of the cycles, the twiddle SRAM in 52% and a
reorder SRAM in 2.4%. Each SRAM wrapper (``sram_256x32``, ``sram_256x64``,
``sram_256x128``) therefore clocks its macro through a ``clock_gate`` of its
own, enabled by the macro's ``enable`` input, so that the macro sees a rising
edge only in a cycle in which it reads or writes.

* The macro's ``ce_in`` stays connected to ``enable``. With the clock gated the
  macro takes no edge, so its read data holds the word of the last access.
  Every reader takes the read data exactly one edge after its access, so none
  depends on the held word.
* ``enable`` comes from a register beside the macro in the lane
  (``enable_q`` of each bank and of the twiddle store) and from the reorder
  arbitration in the top. The gate's latch takes it while the clock is low,
  and its setup and hold are timed as clock gating checks at every corner and
  in flat timing.
* The gate's test enable is ``scan_en``, as for every clock gate. In
  ``shift`` mode the gates are open, so the macros are clocked as before. In
  capture the gate follows ``enable``, which is a scan flip-flop's output. No
  macro holds state that a scan test needs.
* Unlike the unit gates, an SRAM gate takes no reset. Every SRAM enable is a
  register that the reset clears, so an open gate would only clock an idle
  macro during the reset.
* The SRAM's clock buffer stays beside its clock pin, because a gate cannot
  drive the pin (an ICGx1 at the pin's 25 fF takes about 180 ps at the slow
  corner, against 30 to 37 ps for the buffer). The gate is placed at the
  buffer's input and adds about 37 ps at the slow corner and 17.5 ps at the
  fast one. To keep the SRAMs' lead, the lane feeds each gate one tree level
  higher than it fed the buffer, and the top feeds the gates of an SRAM row
  from ahead of the row chain's last buffer, which is taken out.
* Both clock tree scripts find each SRAM through the gate on its clock pin and
  stop when a macro has none. The clock report must keep insertion at most
  595 ps and skew at most 100 ps to every flip-flop and SRAM across both
  levels.

The gates add nine cells to each lane and six to the top.

Spare cells
-----------

Both levels carry a pool of spare cells over their whole standard-cell area,
so that a small change after tape-out can be made by rewiring metal alone. The
pool is about 1% of each level's cell instances: 540 spares in 27 clusters in
the lane, and 225 in 25 clusters at the top (runs lane-06 and pnc-10).

Types
~~~~~

A change to this design is most often a mask, a select or a small sum on a
register's input, now and then a new control bit, and rarely a new gated
clock. The weighted pilot ECO, a change of the sum kind, added mostly
AND-OR and OR-AND gates, inverters, full adders and two-input gates (eco-03).
The types are chosen from these, one drive strength each, so that any one of
them can be mapped onto without resizing.

============ ====== ===== ==========================================================
Type         Lane   Top   Use
============ ====== ===== ==========================================================
INVx1        2      1     inversions, and an AND or OR with a NAND or NOR
BUFx4        1      1     a long or heavily loaded ECO net
NAND2x1      2      1     decode, any function with inverters
NOR2x1       2      1     decode
AND2x2       3      1     masking a register's input with a condition
OR2x2        1      1     joining conditions
AO21x1       1            enable and set terms
OA21x2       1            enable and clear terms
AO22x1       1      1     two-way select
OA211x2      1            clear terms of a wider condition
XOR2x2       1            sums and comparisons
XNOR2x2      1            comparisons
FAx1         1            a bit of an added sum
SDFHx1       1      1     a new register bit
ICGx1        1      1     a new clock gate
TIELOx1      1      1     the tie cell of the cluster
============ ====== ===== ==========================================================

A lane cluster holds 20 spares and its tie cell, a top cluster 9 and its tie
cell. The lane's datapath changes need the sum and select types, the top's
control changes the decode types.

Placement
~~~~~~~~~

Every register of a level lies within 30 um (Manhattan) of a cluster that holds
every spare type of that level. The distance to a cluster is taken to the far
corner of the box around its cells' centers, which bounds the distance to each
of its spares. ``flow/common/spare_pool.tcl`` finds the rows and the keep-outs
of the macros, their halos, the tap cells and the hard blockages by query, and
places each cluster's cells at the free sites nearest its center, a site apart,
widest first.

In the lane, the clusters stand on a checkerboard at a 25 um pitch over the
rows, the pin channels between the SRAMs included, which covers every point of
a row within 25 um of a center. The 5 um left of the reach covers the cluster's
own size and its shift to free sites, and a cluster is added wherever a
sampled point (every 2 um along every fourth row) is still beyond 30 um. The
lane's pool is placed at the floorplan, before any standard cell, so it counts
in the starting utilization: 54.03% with the pool against 53.69% without. That
is within half a point of 54%, so the lane keeps its outline and pins, and the
die is unchanged.

At the top the registers are known only after the first global placement,
because the top's rows are the strips and channels around the lanes. The
clusters then go one at a time where they cover the most registers still out
of reach, until every register is within 27 um of one. The 3 um left of the
reach covers the registers' moves in legalization, repair and the clock tree. The top's utilization is a result
of its geometry, so the pool does not change its outline.

The final layouts of both levels are held to the reach by the targets check
(``make targets-check``), which names the register farthest from a whole
cluster and fails beyond 30 um.

Ties and treatment
~~~~~~~~~~~~~~~~~~

Every input of a spare, clock and scan pins included, is tied low through the
tie cell of its cluster, and every output is left open. Spare names begin with
``spare_`` (``spare_c07_AND2x2_1``, with the tie ``spare_tie_c07``). The spares
are fixed (``FIRM``) and marked dont_touch before the first global placement,
so no later stage resizes, moves or removes them.

A spare flip-flop has its clock tied low, so it is no clock sink. It is not
stitched into a scan chain, and it has no arrival in the clock tree. The scan
check lists the spare flip-flops apart from the chains and fails when one of
their inputs is not tied. The clock report counts them apart from the clocked
registers and fails when one has a clock. Flat timing leaves a spare
flip-flop's or clock gate's tied clock pin out of its check for unclocked
registers, and names the count. A metal ECO that takes a spare flip-flop
connects its clock to the nearest leaf of the tree and stitches it into the
chain it stands in.

Metal ECO stage
~~~~~~~~~~~~~~~

A metal ECO lands on a level's final database and uses spare cells only. Its
patched RTL is synthesized as the frozen lane is, and the registers whose next
state changes are found by proof against the ECO design's synthesized netlist,
as for the weighted pilot ECO. Each new gate of those registers' logic is mapped
onto a spare type, and takes the free spare of that type nearest to the place
that its connections give it. The stage then disconnects the spare's inputs
from its tie net, connects it, and routes only the nets that it touched:
incremental global route, the wires of each touched net destroyed, detailed
route. No cell is added, removed, moved or resized, fill included, and the
clock tree, pins, pin order and outline stay. The stage reports each spare that
it used and what is left of the pool, by type.

For the small allocation change, the registers are the 32 bits of the lane's
copy of ``ICI_COEF`` (``u_lane_load.ici_taps``). Each bit holds its value through
the hold term of its next-state gate, the AND of its own output and the hold
enable. The stage finds that term in each register's fan-in cone, and gates
the hold enable with the clear's complement on an AND2x2, one for each net that
carries the hold enable to these registers. The complement, the OR of
``beat_header``'s inverted output and a NAND2 of both inverted bits of
``size_code``, takes one OR2x2 and one NAND2x1. Each spare must stand within
40 um of the cells that it drives, or the stage stops and names it.

Timing at the lane's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ``csr_ici`` and ``in_data`` arrive at 55% of the period (517.6 ps) under the
lane's port budget, and the worst path into ``ici_taps`` runs from ``in_valid``
through the header enable with 69.5 ps of slack in the lane's final layout
(about 269 ps from the pin). A first form of the change, which gated each
``csr_ici`` bit with a condition formed from ``in_data[52:51]``, put two to four
more gates on these paths, and the nearest free spares of 12 clusters then gave
-343 ps at global route. The clear therefore comes from registers, a cycle
after the header, so its own paths have a whole period. One AND2x2 joins the
hold enable's path from ``in_valid``, and the whole run of the metal ECO lane
times that path under the same port budgets.

What the frozen check compares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's frozen check on ``lane_metal`` starts from the ECO
lane's final layout and keeps its base layers (every cell, fill included, in
the same place and size), pins, pin order, outline and clock tree. On
``pnc_metal`` it starts from the ECO top's final layout and also keeps the
netlist, because the top's own layout does not change. That check is the proof
that the change is metal-only.

Column derivative
-----------------

A second outline of the top, ``pnc_column``, serves a slot about twice as tall
as it is wide, with the clock generator at its southwest corner and the
register bus along its south edge. It has the same top RTL, synthesized
netlist, ports, clocks, modes and constraints as the 2x2 top of the metal ECO
design (``pnc_metal``), and its four lanes are the released metal ECO lane,
taken as its views give it (abstract, GDS, Liberty and netlist) and not laid
out again. Only the top's layout is new.

The lanes stand in one column, lane k in row k from the south, the even rows
upright and the odd rows mirrored top to bottom, so that lanes 0 and 1 face
channel A and lanes 2 and 3 face channel B with their pins. The six reorder
SRAMs stand two across and three high in the east column, around the middle of
the lane column, facing each other across one pin channel. Ingress pins are on
the west edge, egress pins on the east edge, the register port on the south
edge and ``clk`` at the southwest corner, as in the 2x2 top. The scan ports of
lanes 2 and 3 are on the north edge, so that no scan wire crosses more than one
lane. The die is 247.104 by 518.400 um (128,099 um2, the height 2.098 times the
width), inside the outline area of the locked limits. *Column top floorplan*
gives the sizes and their derivation, the clock tree, the power grid and the
nets that cross the die.

Every target of the specification applies to the column top as to the 2x2
top, and its power goal is the same, at most 422.6 mW for the workload. Its
function is that of ``pnc_metal`` bit for bit, so the bench runs on it with the
metal ECO's cases.

Speed grade at 1.125 GHz
------------------------

A faster part of the same design runs the uplink fabric of a SoC at
1.125 GHz. It is the production function, the metal ECO design with the
weighted pilot correlation and the small allocation taps, built anew from its
RTL at the faster clock. Its levels are ``lane_1125`` and ``pnc_1125``. The
RTL, ports, registers, modes and cycle behavior are those of ``pnc_metal``, so
everything above holds for it in cycles, and the bench runs on it with the
metal ECO's cases.

Its limits are those of the specification scaled to the faster clock. Where a
figure is a share of the period or a power at a given clock, it keeps its
share or scales with the clock.

================================ ================ ================ =========================================
Limit                            1.0625 GHz part  1.125 GHz part   Source
================================ ================ ================ =========================================
``clk`` period in ``func``       0.941 ns         0.888 ns         1/1.125 GHz, rounded down
Ingress input delay              376 ps           355 ps           the same 40% of the period
Egress output delay              470 ps           444 ps           the same 50% of the period
Register port, scan shift        4 ns, 10 ns      4 ns, 10 ns      unchanged
Uncertainty, setup and hold      28 and 8 ps      28 and 8 ps      unchanged
Insertion delay, skew            595 and 100 ps   595 and 100 ps   unchanged, as the neighboring carriers
SRAM power for the drop          5, 8 and 14 mW   5.3, 8.5 and     scaled with the clock, rounded up
                                                  14.9 mW
Static drop, lane and top        0.8% and 1.2%    0.8% and 1.2%    unchanged
Cells, lane and top              50,000, 24,000   50,000, 24,000   unchanged
Workload power, lane and top     80.8, 422.6 mW   85.5, 447.4 mW   release 1.1's goals scaled with the clock
Cycles a symbol (bench)          9,480            9,480            stricter than 10,037 at 1.125 GHz
================================ ================ ================ =========================================

The lane's outline is derived anew at 54% starting utilization from its own
netlist and spare pool, as the frozen lane's was, and the top's die follows
from the lanes (*Top floorplan*, "Speed grade").

Failing endpoints at 0.888 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the speed grade was laid out, the released metal ECO lane and the 2x2
top were timed at 0.888 ns with the sign-off timer (run timing-04): the lane
alone with its port budgets, and the top flat with four copies of the lane,
both on their extracted wires. The sign-off command read the lane at
-17.2 ps, with 22 failing endpoints of 17,215. The top's own paths meet at
+24.3 ps, and its timing check fails only on the lanes' minimum period, which
the lane's view carries from the same -17.2 ps. ``make endpoint-slacks`` lists
every endpoint below a bound and sorts it into the first class that it
matches. Flat, the top shows each lane path four times (72 endpoints).

=============================== ======== ========= ===================================================
Class                           Failing  Worst ps  Worst path
=============================== ======== ========= ===================================================
Load unit, gain sum             1        -17.2     ``size_code`` to ``gain_partial``, the size
                                                   selects the shift of the running gain sum
Ports (lane budget of 55%)      4        -11.5     ``in_valid`` to the enables of ``ici_taps``,
                                                   the metal ECO's tap registers
CORDIC stages                   9        -10.4     a vectoring decision to the next stage's
                                                   26-bit add or subtract
Interpolator and derotator      2        -5.7      the angle difference scaled by a constant
ICI canceller                   3        -3.0      ``ici_taps`` to the side tap products
Butterfly and radix-3           3        -2.4      a radix-3 difference into the ``sqrt(3)/2``
                                                   product
SRAM-launched                   0        above     the bank read through the crossbar has a whole
                                         +120      edge of the pipeline
Weighted pilot cones (ECO)      0        +16.5     the correlation read into ``cordic_x``
Top register file and           0        +24.3     the 32-bit symbol counter and the scheduler's
scheduler                                          count
Top egress merge                0        +49.1     ``out_ready`` into the reader's skid buffer;
                                                   the six-way merge at +85.4
Top ingress fan-out             0        +55.0     ``in_valid`` into the 128 skid enables
=============================== ======== ========= ===================================================

Every failing path lies inside the lane and misses by less than 2% of the
period, and each is a path that synthesis sized for 0.941 ns. The lane is
therefore synthesized at 0.888 ns, which gives 49,791 cells against 49,052,
within the planned size of 50,000 (the sign-off command's size bar is 1.5
times that), and raises the SLVT share of the synthesized netlist from 13.2%
to 16.2% (the limit is 32%). Repair, hold and clock buffers and the spare
pool come on top of the synthesized count in every release, and the final
count is reported, not held to a limit. Placement, the clock tree and the
route repair then work to the same period with the lane's margins. The
workload's power scales with the clock, 76.2 mW a lane at 1.0625 GHz giving
about 80.7 mW, and the added cells and SLVT share add about 1 mW, within the
goal of 85.5 mW. The top keeps its RTL and its synthesis settings, and is
synthesized at 0.888 ns. Its input ``in_valid`` moves to the middle of the
ingress pins (*Top floorplan*, "Speed grade").

The lane's path from ``in_valid`` to the enables of the 32 ``ici_taps``
registers takes about 383 ps of the 371.6 ps that the lane's 55% budget
leaves it at 0.888 ns, where a port that is registered at the pin needs about
120 ps. It was the released metal ECO lane's worst path at 0.941 ns too
(+11.9 ps). If the layout at 0.888 ns leaves it short, ``in_valid`` alone
takes a smaller share of the top, which has 160 ps to spare on it.

The register port stays at 100 MHz, so a ``reg_clk`` cycle is 11.26 ``clk``
cycles at 0.888 ns against 10.63 at 0.941 ns, and an ``ICI_COEF`` write lands
on other ``clk`` cycles of an allocation. The bench and the timed write bench
run at the speed grade's own period.

Laid out at 0.888 ns (runs speed-01 and speed-02), every class meets. The
table gives the worst slack of each class in the same readings, the lane
alone with its port budgets and the top flat with four copies of the lane.

=============================== ============= ============= ==================
Class                           Released, ps  Speed grade,  Where
                                              ps
=============================== ============= ============= ==================
Load unit, gain sum             -17.2         +37.7         lane
Ports of the lane               -11.5         +32.1         lane
CORDIC stages                   -10.4         +32.6         lane
Interpolator and derotator      -5.7          +40.3         lane
ICI canceller                   -3.0          +45.6         lane
Butterfly and radix-3           -2.4          +30.4         lane
Weighted pilot cones (ECO)      +16.5         +52.5         lane
Top register file               +24.3         +89.3         flat
Top egress, ``out_ready``       +49.1         +42.7         flat
Top ingress, ``in_valid``       +55.0         +49.5         flat
=============================== ============= ============= ==================

The lane's synthesis at 0.888 ns and its stages' repair to the same period
closed the lane. Moving ``in_valid`` to the middle of the ingress pins did not
raise its slack, because its path is set by the gates and hold buffers in
front of each skid register, not by its wire (run timing-05). The egress input
``out_ready`` is the top's worst port path.

The routes of the released tops read a global-route estimate of the lane
about 12 ps worse than its extraction (run eco-05). The speed grade's lane
stages repair with the lane's own margins on global routes and take their
final figures from extraction alone.

Area revision
-------------

The area revision is the production design, the metal ECO design with the
weighted pilot correlation and the small allocation taps, synthesized and laid
out again so that the lane takes less area. Its levels are ``lane_area`` and
``pnc_area``. The RTL, ports, registers as the bench sees them, modes,
constraints, memories and cycle behavior are those of ``pnc_metal``, so
everything above holds for it, and the bench runs on it with the metal ECO's
cases. Its limits are the production design's (0.941 ns, 376 and 470 ps, a
drop of 0.8% and 1.2%, SRAM power of 5, 8 and 14 mW), with two goals of its
own: a die of at most 20,000 um2 a lane (5% below the production lane's
21,066.7 um2) and 124,000 um2 at the top, and a workload power of at most
76.2 and 395.8 mW, which release 1.3's production design reads at 76.23 and
395.79 mW.

Where the area is
~~~~~~~~~~~~~~~~~

The lane's outline follows from its cell area at the floorplan, where every
flip-flop counts as the scan flip-flop that replaces it, so the revision is
judged on that figure. The table gives each unit of the production lane's
synthesized netlist, that of signoff-07 (before), and of the area lane's, that
of run area-01 (after), counted by ``scripts/unit_area.py``. Areas are in um2.

==================== ============= ============ ================== ================= ============ ===========
Unit                 Cells, before Cells, after Flip-flops, before Flip-flops, after Area, before Area, after
==================== ============= ============ ================== ================= ============ ===========
u_bank_array                 1,624        1,317                338               210        260.2       199.0
u_butterfly0                 4,130        3,787                587               581        636.5       608.7
u_butterfly1                 4,143        3,891                587               581        639.7       615.6
u_cordic0                    6,869        6,349              1,550             1,531      1,171.7     1,101.9
u_cordic1                    6,172        5,025              1,315             1,237      1,046.9       891.0
u_derotator                  4,708        3,675                790               610        709.6       565.3
u_fft_sequencer                694          619                157               157        111.1       106.0
u_ici_canceller              7,402        6,856                790               764      1,075.6     1,026.7
u_lane_control                 353          314                 66                66         53.8        50.9
u_lane_load                  1,959        1,451                434               314        300.7       227.1
u_lane_unload                1,230        1,108                304               277        201.8       184.0
u_phase_estimator            1,776        1,655                304               286        275.8       262.3
u_phase_interpolator         1,934        1,807                305               299        294.9       279.0
u_pilot_correlator           1,659        1,584                458               434        279.3       264.4
u_radix3_core                1,493        1,407                243               241        227.6       219.7
u_twiddle_store                603          585                167               166         98.9        95.9
(top)                        2,303        2,057                  2                 2        193.4       177.4
total                       49,052       43,487              8,397             7,756      7,577.4     6,874.9
==================== ============= ============ ================== ================= ============ ===========

The second table gives the worst setup slack at SS of each register stage of
the large units in the production lane's final layout, as the sign-off
command timed it in signoff-07 (``scripts/stage_slacks.py``). The share is
the part of the 941 ps period that the stage's worst path uses. *Register stage
slack* gives every register of these units.

=================== ====================================== ========= ===============================================
Unit                Arithmetic registers                   Period    Registers with room to spare (period used)
                                                           used
=================== ====================================== ========= ===============================================
``u_cordic0``       the 16 steps (x, y, angle)             91-96%    tag, valid and vectoring delay lines (46-51%),
                                                                     output registers (20-28%)
``u_cordic1``       the 16 steps (x, y, angle)             90-96%    valid delay line (51%), output registers
                                                                     (21-22%)
``u_derotator``     gain products, CORDIC angles, write    90-95%    addresses, operands and control (36-75%)
                    data
``u_ici_canceller`` side-tap sums and write data           93-95%    windows and held sample (84-88%), addresses
                                                                     and control (19-77%)
``u_butterfly0/1``  product, sum and difference            91-94%    operand copies beside the multiplier (23-30%)
``u_radix3_core``   sums, ``z1``, ``z2``, ``y0``           92-95%    sign spread (47%)
``u_lane_load``     ICI tap register, from ``in_valid``    98.7%     gain third and write address (45-58%)
=================== ====================================== ========= ===============================================

The arithmetic stages use 90 to 95% of the period. Synthesis sizes each
stage's adders down until its path just meets the clock, so the slack left in
the layout says how small the cells were made, not how much faster the logic
could run. The registers with several hundred ps to spare are delay lines
that carry a word alongside a pipeline (the CORDIC's tag, the butterflies'
operand copies, the sequencer's index) and cannot be shortened without
changing the latency they match.

Recovery
~~~~~~~~

Each candidate was measured by synthesizing the lane with it alone and
comparing the cell area at the floorplan (run area-00). The revision takes
the three that keep the cycle behavior.

Each row is a whole synthesis of the production RTL, and each adds one
setting to the row above it.

=========================================== =========== ============ ========= =====================================
Synthesis                                   Cell area   Flip-flops   Latency   Proof
=========================================== =========== ============ ========= =====================================
Production settings                         7,577.4 um2 8,397        as now
High effort, registers as written           7,383.1 um2 8,397        none      equivalence of the netlist to the RTL
High effort, equal registers joined and     6,902.3 um2 7,756        none      equivalence of the netlist to the RTL
constant registers removed
Highest effort, registers as above (the     6,874.9 um2 7,756        none      equivalence of the netlist to the RTL
revision)
Two CORDIC steps a stage, production        7,633.8 um2 7,100        -8 a      bench and bank schedule
settings (not taken)                                                 CORDIC
                                                                     pass
Four CORDIC steps a stage (not taken)       misses the  6,440        -12 a     bench and bank schedule
                                            clock by                 CORDIC
                                            214 ps                   pass
CORDIC x and y of 24 bits (not taken)       about -90   -136         none      none that the checker can give
                                            um2
=========================================== =========== ============ ========= =====================================

The production lane keeps every register as the RTL writes it, so that the
sign-off command's RTL comparison can pair them one to one. 641 of its 8,397
register bits need not stand: 489 are equal to another register from reset
on, 124 are constant from reset on, and 28 are read only by those. The
copies are kept beside each macro of a bank pair (input data), in the load
unit's write data and in each unit's read address, and the derotator's two
gain products share their low partial sums. The constants are bits that the
arithmetic never sets: the low bits of the derotator's CORDIC inputs and of
the first steps that they feed, CORDIC 1's vectoring bits (it only rotates),
the low bits of the phase estimator's angle and the high partial products of
the derotator's gain. The revision lets synthesis join the copies and remove
the constants, and runs it at its highest effort, which sizes the logic for
the same clock with less area. Together they take 702.5 um2 (9.3%) off the
synthesized cell area: 194.3 um2 from the effort, 480.8 um2 from the
registers and 27.4 um2 more from the highest effort. A joined write data register drives two
banks in neighbouring pin channels (banks 0 and 2, 1 and 3, 4 and 6, 5 and
7), so one of its two buses crosses two macros, about 17.8 um of macro. The
sign-off command's RTL comparison follows joined registers, and the
equivalence checker proves the placed and the final netlists equal to the
production RTL.

Merging CORDIC steps does not pay at this clock. Two steps in one stage form
one carry chain of twice the length, because the second step's direction is
the sign of the first step's result, and the faster adders that this needs
cost more than the 1,297 flip-flops they save. Four steps miss the clock.
Narrowing the CORDIC's x and y to 24 bits would keep every result, because
no vector in the lane exceeds 2^21.2 after the CORDIC gain of 1.647, but
that bound is a property of the magnitude and not of any register, so the
equivalence checker cannot prove the change and it would rest on the bench
alone.

Recovering power on paths with positive slack (``RECOVER_POWER_PERCENT`` of
the lane's clock tree stage) changes no cell area at the floorplan. On all
spare slack it took 0.8% of the area lane's power at a uniform activity and
11% of its combinational leakage, for 2.5 ps of setup (run area-09). The
lane meets its power goal without it, so no level takes it.

No latency changes, so the lane's load-to-load time at 768 stays at 7,282
cycles, 182 under the bound of 7,464, and the bank schedule is unchanged.

Outline
~~~~~~~

=============================== ==================== ====================
Figure                          Production lane      Area lane
=============================== ==================== ====================
Synthesized cell area, every    7,577.4 um2          6,874.9 um2
flip-flop as SDFHx1
Cells and spare pool at the     7,523.5 um2          6,941.1 um2
floorplan
Macros                          3,511.2 um2          3,511.2 um2
Core                            176.796 x 115.560    172.098 x 112.590
Die                             178.956 x 117.720    174.258 x 114.750
Die area                        21,066.7 um2         19,996.1 um2
Starting utilization            54.03%               53.94%
Spare clusters                  27                   26
=============================== ==================== ====================

The floorplan counts the synthesized cells with each flip-flop as its own
scan twin (an SDFHx2 where synthesis chose a stronger flop) and adds the
spare pool's estimate of 65.1 um2. The production lane keeps the outline of
the frozen lane, whose netlist the floorplan counted at 7,523.5 um2, because
both ECOs kept every cell in place. The area lane's core was derived at 54%
in its first layout (area-01) and is kept from then on, because the die goal
leaves only 3.9 um2 and a core derived anew would widen by a site once the
cell area grew by 2.9 um2.

The core keeps the production lane's aspect of 1.53, so the top stays near
1.6:1, and the pins keep their edge, layer and order (*Lane floorplan*, "Area
revision"). The 2x2 top on four area lanes is 443.772 by 278.640 um
(123,653 um2, 1.593:1), with channels of 9.34 and 10.80 um (*Top floorplan*,
"Area revision").

Port hold in the area top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ingress and egress inputs have a minimum input delay of 0 ps from
the mean clock arrival, and the registers that capture them are clocked a
few picoseconds after the mean, so their short paths need delay at the fast
corner. In the production tops the hold repair puts that delay at the skid
registers' D pins, behind the data selects that ``in_valid`` and
``out_ready`` drive, where it also lengthens those two setup-critical paths.
The area top and the speed grade's top give each ``in_data`` input and
``out_ready`` the delay on its own net instead: after the setup repair of the tree and route stages, every
load behind the port buffer whose hold slack at FF lies under the repair's
15 ps margin and a 5 ps guard, and whose setup slack at SS stays above
60 ps, is moved behind a chain of BUFx2 cells beside it
(``PNC_PORT_DELAY_PORTS``). A chain carries only its port's signal, so it
delays no path from another start point. ``in_valid`` has no chain, because
its short branch into the data selects and its critical branch through the
take condition's buffer tree leave its port buffer on the same net
(run area-04). The port's capacitance, its budgets and the 0 ps minimum input
delay are unchanged. Each top's flat timing reports the worst path from
``in_valid`` and ``out_ready`` with the buffers on it (runs area-06 and
area-07).

