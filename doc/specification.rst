Colonsay-HAD specification
==========================

Colonsay-HAD scores every pixel of a pushbroom hyperspectral image by its
energy outside a background subspace of rank 1 to 8, and flags a pixel when
that score exceeds a programmable multiple of the largest residual among the
previous line's sample pixels and, from release 2.0.1, a programmable floor.
The background subspace is estimated on the fly. During each line the
detector runs one block power step on the previous line's samples,
orthonormalizes the result by Gram-Schmidt and makes it active two lines
after the samples were taken.

It is one flat macro, ``colonsay_had``, on IHP SG13G2, with eight lanes of
sixteen bands each, one 256 x 64 single-port SRAM per lane, a central
reduction tree, a score unit and an update engine. The core clock
``clk_core`` has two grades: 160 MHz (6.25 ns), at which the layout is
closed, and the requirements' 140 MHz (7.142 ns), at which the same layout is
signed off as well. The register port has its own clock ``clk_cfg`` at
50 MHz. The ports and registers are specified in the interface document.
This document gives the algorithm exactly, with every number format and
rounding, the frame schedule, the memory map, the update schedule and what
each reset does. The reference model in ``model/`` follows it bit for bit,
and the RTL is checked against the model. Release 2.0.1 added the floor as
an ECO on release 2.0; from release 3.0 it is part of the RTL, model and
testbench. Release 3.1 keeps release 3.0's RTL and adds spare cells to the
layout (floorplan), and release 3.1.1 is a metal-only ECO on release 3.1
whose register port refuses a threshold multiple of 0. Release 3.2 has the
function of release 3.1, except that the STATUS event stretcher is cleared
by the register reset instead of the core reset (clocking), so a core reset
no longer loses an event already on its way to STATUS. Release 3.2 does not
contain the refusal of release 3.1.1.

The reference documents (the FPGA detector of this kind) describe a
line-by-line subspace detector whose fixed-point sizing and threshold rule
carry over: pixels are centred by a line mean, projected on an orthonormal
background basis, and their residual energy is compared against a multiple
of a residual taken from the background (the FPGA study uses 1.5 times the
largest remaining brightness).

Data flow
---------

A pixel has 128 bands of 12-bit unsigned samples and arrives as 64 beats of
the pixel stream. Beat ``i`` carries band ``2i`` in bits 11:0 and band
``2i+1`` in bits 27:16. Lane ``l`` owns bands ``16l`` to ``16l+15``, that is
beats ``8l`` to ``8l+7``. Every lane assembles its slice of the pixel in a
register, runs the pixel's frame and centres the slice band by band in the
frame's first pass, with the active band means that it reads from its SRAM.

A frame takes 160 ``clk_core`` cycles and has ten passes of 16 cycles. In
every cycle each lane makes one signed 16 x 16 bit product, and the
reduction tree adds the eight lanes' products. The tree accumulates the 16
cycles of a pass into one exact sum.

========================  ===========  =====================  ===========================
pass                      frame cycle  lane operands          tree result
========================  ===========  =====================  ===========================
energy                    0 to 15      c[b] x c[b]            E, the pixel's energy
projection k = 0 to 7     16 + 16k     c[b] x u_k[b]          p_k
                          to 31 + 16k
update                    144 to 159   set by the update      a cross-lane sum for the
                                       engine                 update engine, or nothing
========================  ===========  =====================  ===========================

In frame cycle ``16q + b`` (pass ``q``), every lane uses its band ``b``
(global band ``16l + b``). The frame's schedule never depends on rank, line
position or update state.

Number formats
--------------

=============================  ==========================================================
quantity                       format
=============================  ==========================================================
sample x                       12-bit unsigned
band mean                      12-bit unsigned
centred value c                13-bit signed, x minus the mean
basis entry u                  16-bit signed, Q1.15 (one is 32768, saturated to 32767)
lane product                   32-bit signed (16-bit signed times 16-bit signed)
tree sum of one cycle          35-bit signed
pass sum                       39-bit signed, exact (36 bits for the detection)
power-step sum V               32-bit signed, exact
Gram-Schmidt working entry     20-bit signed
E                              31-bit unsigned
q_k                            25-bit signed, 8 fractional bits
score                          31-bit unsigned
threshold multiple             8-bit unsigned, Q4.4 (1.5 after reset), 1 to 255 in
                               release 3.1.1
floor                          31-bit unsigned (0 after reset), release 2.0.1
=============================  ==========================================================

Rounding
~~~~~~~~

Every narrowing rounds half to even. ``rne(v, n)`` is the integer nearest to
``v / 2^n`` for a signed integer ``v`` and ``n >= 0``, with ties to the even
integer. For ``n = 0`` it returns ``v``. ``shift(v, t)`` is ``v * 2^t`` for
``t >= 0`` and ``rne(v, -t)`` for ``t < 0``. ``sat(v, w)`` clamps ``v`` to the
range of a ``w``-bit signed integer. ``bitlen(v)`` is the number of bits
of the unsigned integer ``v`` (0 for 0).

Detection
---------

Centring
~~~~~~~~

``c[b] = x[b] - mean[b]`` with the active means. The lane centres band ``b``
in frame cycle ``b - 1``, the cycle before its energy product, and holds the
centred values for the rest of the frame.

Projection and score
~~~~~~~~~~~~~~~~~~~~

The tree gives ``E = sum over b of c[b]^2`` and, for ``k = 0 .. 7``,
``p_k = sum over b of c[b] u_k[b]`` over all 128 bands, exactly. ``p_k`` has
15 fractional bits.

The stored basis vectors are not exactly of unit length, so each ``p_k`` is
scaled by the reciprocal of its stored vector's measured length. For each
active vector the score unit holds a norm scale ``(y_k, h_k)`` (see the update
engine) and forms

``q_k = sat(shift(p_k * y_k, h_k - 27), 25)``

which has 8 fractional bits. The saturation never acts for a stored vector
of unit or zero length, since ``|q_k|`` is then at most the pixel's centred
length, about ``1.2 * 10^7`` with 8 fractional bits. For every rank ``r`` from 1 to 8 the score unit
forms the partial residual

``Q_r = sum over k < r of q_k^2``

``score_r = max(0, rne(E * 2^16 - Q_r, 16))``

All eight are formed for every pixel. The pixel's score is ``score_R`` for
the frame's rank ``R``.

Threshold
~~~~~~~~~

The sample pixels of a line are pixels ``32j + 31`` for ``j = 0 .. m-1``,
with ``m = floor(N / 32)`` and ``N`` the line length (256 to 1,024 pixels,
so ``m`` is 8 to 32). For every rank ``r`` the score unit keeps the largest
``score_r`` among the line's sample pixels. When a line ends complete, these
maxima become the reference set of the next line, and the running maxima
restart from zero.

In release 2.0.1 a pixel is flagged when its line's reference is valid,

``16 * score > M * reference_R``

and

``score > F``

where ``M`` is the threshold multiple of the frame, ``reference_R`` the
reference for the frame's rank and ``F`` the floor of the frame (``FLOOR``).
Both compares are exact. In release 2.0 a pixel is flagged on the first two
conditions alone. The first compare already needs a score of at least 1, for
any ``M`` including 0, so with ``F`` at 0 every flag is that of release 2.0.
A score is at most ``E``, which is at most ``128 * 4095^2 = 2,146,435,200``,
below ``2^31 - 1``, so ``F = 2^31 - 1`` flags nothing. The floor changes no
score. Like ``M``, it is taken at each image start and travels with each
frame. With ``M`` at 0 and ``F`` at 0, every pixel with a score above 0 is
flagged once the reference is valid. In release 3.1.1 the register port
refuses a write of ``M`` whose bits 7:0 are 0 (interface document), so
there ``M`` lies between 1 and 255 unless a scan test left it at 0 without a
register reset afterwards.

A line's reference is valid when the line it came from was scored entirely
with the third or a later estimate since the core reset, that is, its first
pixel was scored after at least three swaps. The first estimates start from the reset basis,
whose vectors are far from the data, and their Gram-Schmidt leaves entries
of the Gram matrix up to about ``2 * 10^-3`` from identity (the third and
later ones stay under about ``10^-3``, with a median near ``10^-4``). That is enough to drive the scores of
bright background pixels to zero at rank 8, which would leave the next line
a reference that is too small. After a core reset no pixel is flagged
before line 5 of the stream (lines counted from 0 after the reset). Rank changes take effect at an
image start, and the reference for the new rank is always at hand, since all
eight maxima are kept.

Background update
-----------------

During line ``L+1`` the update engine runs one block power step on line
``L``'s samples. A step is started at the first pixel of every line whose
previous line ended complete, and it works on that previous line. The step
advances by one update pass in each frame, so its progress counts frames,
not time. Let ``s`` be the pixel index within line ``L+1`` (the frame's step
index), ``m`` the number of samples of line ``L`` and ``U`` the active basis.

Step schedule
~~~~~~~~~~~~~

===================================  ====================================================
step index s                         pass
===================================  ====================================================
0, 1                                 no update pass; each lane divides its band sums by m
2 + 17j (j < m)                      sample energy of sample j
3 + 17j + 2k (k < 8)                 sample dot product, sample j with vector k
4 + 17j + 2k                         sample accumulation, sample j into sum k
G + k^2 + 3k + 2 max(0, k - 1),      narrowing of sum k into vector k of the new basis
with G = 2 + 17m
then for i = 0 .. k-1                Gram-Schmidt dot of vector k with vector i,
                                     then subtraction of vector i from vector k
then, for k >= 1                     a second dot and subtraction against vector 0
then                                 norm of vector k, scale of vector k,
                                     stored-vector norm of vector k
===================================  ====================================================

Vector 0 takes 4 passes and vector ``k >= 1`` takes ``2k + 6``, so
Gram-Schmidt with the norms takes 102 passes at any rank, and the last pass
falls on step index ``G + 101 = 17m + 103``. The update engine has the last
stored-vector norm's scale during the following frame (step index
``17m + 104``), and the step
counts as complete once that frame has started, whatever the input timing,
so that the result never depends on gaps in the pixel stream. A step is
therefore complete at the end of line ``L+1`` exactly when
``N(L+1) >= 17m + 105``, where ``N(L+1)`` is the length of line ``L+1``. For
lines of equal length this holds from 256 pixels up
(``17 * 8 + 105 = 241``), so the update uses at most 94% of a line's
frames.

At the first pixel of every line, including the first line of an image:

1. If the running step is complete, its basis, means and norm scales become
   active for this pixel and the rest of the line, and the basis is marked
   estimated. This is the swap.
2. A step that is not complete is abandoned. The active set stays.
3. If the previous line ended complete, a new step starts on it.

A line ends complete when its last pixel (pixel ``N - 1``) has been accepted.
A new image that starts inside a line (a ``s_pix_tuser`` beat before the
line's last pixel) discards the partial line. Its samples, band sums and
running maxima are dropped, the running step is abandoned, and the
active basis, means and the reference of the last complete line stay until
the new image replaces them. When an image ends with a complete line, the
step on that line runs during the next image's first line and is made active
at its second line if it completes in time. A step whose next line is too short (for
example 1,024-pixel lines followed by an image of 256-pixel lines) is
abandoned, and the active basis stays until the new image's own first
estimate.

Band means
~~~~~~~~~~

The band sum ``S[b]`` is the sum of band ``b`` over the line's sample pixels
(at most ``32 * 4095``, 17 bits). At step indices 0 and 1 each lane divides
its sixteen sums:

``mean_next[b] = rne_div(S[b], m)``

where ``rne_div`` is the quotient rounded half to even: with
``q = floor(S / m)`` and ``r = S - q m``, the result is ``q + 1`` if
``2r > m``, ``q + (q mod 2)`` if ``2r = m``, and ``q`` otherwise. The sums
restart with the line's first sample pixel. The step's centred samples are
``cs_j[b] = x_j[b] - mean_next[b]`` (13-bit signed).

A lane does not keep ``S[b]`` itself. In the frame of each sample pixel it adds
the pixel's centred values into the centred sums
``S_c[b] = sum over the line's samples of (x_j[b] - mean[b])`` (18-bit signed),
where ``mean`` is the line's active mean, which cannot change within a line.
At the divide it restores ``S[b] = S_c[b] + m * mean[b]`` exactly with the same
means, so the next means are those of the formula above, bit for bit.

Shift of the power step
~~~~~~~~~~~~~~~~~~~~~~~

The step computes ``(C + aI) U`` with ``C`` the scatter matrix of the centred
samples, so that every vector keeps its rank when a line is featureless or
has fewer samples than the rank. The shift follows the samples' energy about
their own mean. The sample energy pass of sample ``j`` gives the tree sum of
``cs_j[b]^2`` (the centred sample on both lane ports), and the update engine
adds these up over the line's samples into ``T`` (37 bits). Then

``e = min(12, max(0, bitlen(T) - 25))``

formed after the last sample energy pass, and the last accumulation adds ``2^e u_k[b]`` to every sum. In real terms
``a = 2^(e+17)``, about 1/256 to 1/128 of the samples' energy, never below
``2^17`` and at most ``2^29``. The energy of the pixels as the detection
scored them would not serve, since the means active then may be far from
the line's own, as they are after a reset.

Sample dot product and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample dot product of sample ``j`` with vector ``k`` gives the tree sum
``d = sum over b of cs_j[b] u_k[b]`` (lane operands ``cs_j[b]``, sign-extended,
and the active ``u_k[b]``). The update engine narrows
it by a fixed shift so that 32 products fit 31 bits:

``w = rne(d, 17)``  (at most 11,583 in magnitude)

The accumulation of sample ``j`` into sum ``k`` is lane-local:

``V_k[b] = (j = 0 ? 0 : V_k[b]) + cs_j[b] * w + (j = m-1 ? u_k[b] * 2^e : 0)``

The sums are exact in 32-bit signed fields (at most ``32 * 4095 * 11583 +
2^27``). In the last accumulation of sum ``k`` every lane also reports the
bit length of the largest magnitude among its sixteen new ``V_k[b]``, and the
update engine keeps the largest over the lanes as ``Mv_k``.

Narrowing
~~~~~~~~~

The narrowing of sum ``k`` writes vector ``k`` of the new basis, with one
exponent for all lanes:

``sh_k = max(0, Mv_k - 15)``

``v_k[b] = sat(rne(V_k[b], sh_k), 16)``

Gram-Schmidt
~~~~~~~~~~~~

Vector ``k`` is then orthogonalised against the finished vectors
``u'_0 .. u'_{k-1}`` of the new basis in modified Gram-Schmidt order, once
more against ``u'_0``, and normalised. Each lane holds its sixteen entries
of ``v_k`` in a working register of 20-bit signed entries, so that a
subtraction never saturates. The narrowing and every subtraction report the
bit length of the largest new magnitude in each lane, and the update engine
takes the largest over the lanes as ``Mg``. Before a Gram-Schmidt dot and
before the norm, every lane renormalises the working vector in place to 16
bits:

``v_k[b] = sat(shift(v_k[b], t), 16)`` with ``t = 15 - Mg``

which is exact for ``t >= 0`` and rounds for ``t < 0``. The direction of
``v_k`` is all that matters until the scale pass. Both multiplier ports are
16 bits wide, so every product of the update is exact.

=====================  ===================================================  =========================================
pass                   lane operation                                       update engine
=====================  ===================================================  =========================================
Gram-Schmidt dot       product ``v_k[b] * u'_i[b]``                         ``sg = max(0, bitlen(abs(d)) - 15)``,
                                                                            ``g = sat(rne(d, sg), 16)``
subtraction            ``v_k[b] = sat(v_k[b] - rne(g * u'_i[b], 30 - sg),   takes ``Mg``
                       20)``
norm                   product ``v_k[b] * v_k[b]``                          ``(y, h) = rsqrt(n)``,
                                                                            ``y16 = min(rne(y, 8), 32767)``
scale                  ``v_k[b] = sat(shift(y16 * v_k[b], h - 11), 16)``,   none
                       which is ``u'_k``
stored-vector norm     product ``u'_k[b] * u'_k[b]``                        ``(y, h) = rsqrt(n)``, norm scale
                                                                            ``(y_k, h_k) = (y, h + 1)``
=====================  ===================================================  =========================================

Here ``d`` and ``n`` are the tree sums of the pass, in units of ``2^-30``.
The coefficient ``g`` is a 16-bit mantissa with the exponent ``sg``, so
``rne(g * u'_i[b], 30 - sg)`` is the projection ``(v . u'_i) u'_i`` in the
working register's units. A vector whose squared length is ``n 2^-30`` has
the scale ``y 2^(h-19)``, that is ``y16 2^(h-11)``. The norm is below
``2^37``, so the pass sums of the update need 39 bits. The second sweep
against ``u'_0`` removes what the first left along the strongest direction,
where the coefficient is largest. It brings the stored vectors within about
``10^-3`` of orthogonal from the third estimate on (median about ``10^-4``),
and scores within about ``3 * 10^-5 E`` of the exact residual against the
stored basis, against ``2 * 10^-3 E`` with a 13-bit port.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(x)`` takes an unsigned integer ``x`` of up to 38 bits and returns a
mantissa ``y`` (24-bit unsigned, at most ``2^23``) and an exponent ``h``
(5-bit signed, -7 to 11) with ``1 / sqrt(x)`` close to ``y * 2^(h - 34)``. It uses a fixed
number of integer Newton iterations, so that the RTL and the model agree to
the bit.

1. If ``x = 0``, the result is ``y = 0, h = 0``. A zero vector then keeps
   zero entries, and a zero stored vector scales its projection to zero.
2. Find the integer ``h`` with ``2^22 <= x * 4^h < 2^24``.
3. ``z = x * 4^h`` for ``h >= 0``, else ``z = min(rne(x, -2h), 2^24 - 1)``.
4. ``y = Y0[floor(z / 2^20)]`` from the table below, which holds
   ``round(2^23 / sqrt((i + 0.5) / 4))``.
5. Three times:

   ``a = rne(y * y, 23)``

   ``f = rne(z * a, 22)``

   ``y = min(2^23, max(0, rne(y * (3 * 2^23 - f), 24)))``

====  =========  ====  =========  ====  =========
i     Y0[i]      i     Y0[i]      i     Y0[i]
====  =========  ====  =========  ====  =========
4     7908855    8     5754538    12    4745313
5     7153829    9     5443248    13    4566180
6     6580566    10    5177561    14    4405913
7     6126173    11    4947331    15    4261417
====  =========  ====  =========  ====  =========

Each iteration roughly squares the relative error, which starts below 6%.
After three the result is within ``3 * 10^-7`` of ``1 / sqrt(x)``, two units
of ``y``'s last place.

Reset state
-----------

After a core reset every lane's active basis holds, in vector ``k``, the
value 32767 at the first band of lane ``k`` (global band ``16k``) and zero
elsewhere, whatever the rank. The means are zero, the norm scales are those
of this basis (``rsqrt(32767^2)`` with one added to its exponent, that is
``y = 4194432`` and ``h = -2``, the value the stored-vector norm pass
measures), the reference is invalid and no step runs. Before the core
accepts its first beat, each lane writes this basis into basis buffer 0 and
zero means into mean buffer 0, 36 words in 36 cycles. Its mean register
resets to zero, which serves as the first frame's mean word 0.

Lane memory
-----------

Each lane's SRAM holds 256 words of 64 bits.

===========  ===================================================================
words        contents
===========  ===================================================================
0 to 95      32 sample slots of 3 words, sixteen packed 12-bit samples
96 to 127    basis buffer 0, 8 vectors x 16 entries, four Q1.15 entries a word
128 to 159   basis buffer 1
160 to 223   power-step sums V, 8 sums x 16 bands, two 32-bit fields a word
224 to 227   mean buffer 0, 16 means, four a word
228 to 231   mean buffer 1
232 to 239   centred band sums ``S_c``, 16 bands, two a word
240 to 255   unused
===========  ===================================================================

A sample slot holds the lane's 192-bit slice with band ``b`` in bits
``12b + 11 : 12b``. Word ``w`` of the slot holds bits ``64w + 63 : 64w``. In a
basis buffer, vector ``k`` occupies words ``4k`` to ``4k + 3`` and band ``b``
sits in bits ``16(b mod 4) + 15 : 16(b mod 4)`` of word ``4k + b/4``. Sum
``k`` occupies words ``160 + 8k`` to ``167 + 8k`` with band ``b`` in bits
``32(b mod 2) + 31 : 32(b mod 2)`` of word ``160 + 8k + b/2``.

Mean buffer ``b`` goes with basis buffer ``b``. One pair is active (read by
the detection and the sample passes), the other receives the new basis and
the next means, and the swap exchanges both. Mean and centred-sum words keep
their data in the low 12 bits of each 16-bit field, and the upper four bits
of every field are zero. Word ``w`` of a mean buffer holds the mean of band
``4w + f`` in bits ``16f + 11 : 16f``. Centred-sum word ``w`` holds
``S_c[2w]`` and ``S_c[2w+1]`` as 24-bit two's complement values, ``S_c[2w]``
in bits 11:0 (its low half) and 27:16 (its high half), ``S_c[2w+1]`` in bits
43:32 and 59:48.

The map takes 240 of 256 words with eight lanes. A six-lane build would need
22 bands a lane. Even with every value packed across word boundaries at its
own width (12-bit samples and means, 16-bit basis entries, 32-bit sums and
18-bit centred sums), it would take
``32 * 22 * 12 / 64 + 2 * 8 * 22 * 16 / 64 + 8 * 22 * 32 / 64 + 2 * 22 * 12 / 64 + 22 * 18 / 64``
= 132 + 88 + 88 + 9 + 7 = 324 words, each term rounded up, so it does not
fit, and the lane count is not changed without a new plan.

Registers beside the SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~

Five per-band registers of each lane stay in flip-flops, because the port or
the read register has no room for them in the cycles where they are needed.
Cycles are frame cycles with frames back to back.

================  ====  ==========================================================
register          bits  reason
================  ====  ==========================================================
assembly          192   Lane 7's slice is complete only in the frame's load cycle
                        (cycle -1), in which band 0 is centred, so the slice
                        cannot pass through the SRAM first.
centred pixel     208   The detection takes one centred band a cycle for 144
                        cycles, and the read register carries a basis word in
                        every cycle from 16 to 143. Reading the slice and the
                        means again for each of the nine passes would take 63
                        more reads a frame into a third destination register.
centred sample    208   It is formed once, in the sample energy pass, and used by
                        the 16 passes that follow. An accumulation frame has five
                        free port cycles from 141 to 163 (142, 143, 145, 147 and
                        162), too few for the sample's 3 words and the next
                        means' 4.
working register  320   It holds u_k from the sample dot pass to the
                        accumulation's unit term, the Gram-Schmidt vector between
                        passes and the divider's quotients. The unit term needs
                        u_k in cycles 145 to 160, while the read register carries
                        a sum word in every cycle from 146 to 161, and an extra
                        pass to read it would change the frames a step needs.
mean register     48    The read register holds mean word 1 in cycles 3 to 6 and a
                        basis word from 16 to 143, so mean words 0, 2 and 3 land
                        in a register of their own, which also takes the next
                        means, the centred sums and the divider's operands.
================  ====  ==========================================================

Slot table
~~~~~~~~~~

The port does one access a cycle. The lane registers a request in lane cycle
``t``. This is the frame cycle as the lanes see it, which the slot decoder
counts for them (see the control word below). It counts on past 159 into the
next frame's cycles 0, 1 and so on when frames are back to back. A read leaves its word in one of
two registers at the SRAM's pins from cycle ``t + 2`` until the next read to
that register lands. The read register (64 bits) takes basis, sum and sample
words and mean word 1. The mean register (48 bits) takes the low 12 bits of
each field of the other mean words, the centred sums and the divider's
operands. Each register loads only on its own reads, and a write leaves both
as they are. Every access has a fixed place in the frame except the intake's
sample writes, which take any cycle that the table leaves free.

===================================  =================================  =====================  ===========================
read                                 lane cycle                         frame                  register, cycles used
===================================  =================================  =====================  ===========================
mean word 1, frame's buffer          0, or 1 (see below)                every                  read, 3 to 6
mean word 2                          5                                  every                  mean, 7 to 10
mean word 3                          9                                  every                  mean, 11 to 14
u_k word w, active buffer            14 + 16k + 4w                      every                  read, t + 2 to t + 5
mean word 0 for the next frame       141, or 157 in a sample energy     every                  mean, -1 to 2 of the
                                     frame                                                     next frame
sample word w of slot j              6 + w                              sample energy          read, t + 2
next-mean word w, other buffer       141 + 4w                           sample energy          mean, t + 2 to t + 5
centred-sum word w                   28, 44, 48, 64, 68, 84, 88, 104    sample pixel           mean, t + 2
centred-sum word of band b           17 + 16i                           step index 0           mean, t + 2
                                                                        (b = i) and 1
                                                                        (b = 8 + i)
mean word of band b, from the        19 + 16i                           step index 0 and 1     mean, t + 2
buffer that centred the sums
u_k (active) or u'_i (new) word w    142 + 4w                           sample dot,            read, t + 2 to t + 5
                                                                        Gram-Schmidt dot,
                                                                        subtraction
V_k word w                           144 + 2w                           accumulation,          read, t + 2 and t + 3
                                                                        narrowing
===================================  =================================  =====================  ===========================

===================================  =================================  ==========================
write                                lane cycle                         frame
===================================  =================================  ==========================
centred-sum word w                   its read + 3                       sample pixel
next-mean word w, other buffer       148 + w                            step index 1
V_k word w                           149 + 2w                           sample accumulation
u'_k word w, new buffer              10 + w of the next frame           scale
sample word w of slot j              any free cycle                     sample pixel
reset basis and zero means           the 36 cycles after a core reset   before the first frame
===================================  =================================  ==========================

The fixed accesses never meet. Projection reads fall on cycles 2 mod 4,
centred-sum reads on 0 mod 4 and their writes on 3 mod 4, and the divider's
reads on 1 and 3 mod 4 from cycle 17, in the frames at step indices 0 and 1,
which are never sample pixels. No other slot of any frame uses cycles 10 to
13, which take the scale writes, since the frame after a scale pass may be
the first of a new step, whose divider reads from cycle 17. Mean word 1 is read at cycle 0
unless an accumulation write of the previous frame holds that cycle, which
happens only when a frame starts 161 or 163 cycles after an accumulation
frame. It is then read at cycle 1 and lands at 3, the cycle that centres band
4.

A read must not land while its register's word is still in use. The last
projection word is used until 143, so no update read comes before 142. A
sample energy frame uses its next means until 158, so it prefetches the next
frame's mean word 0 at 157. With frames back to back, that word lands in the
next frame's load cycle, which uses it at once.

The prefetch comes before the next pixel's swap is decided, so the slot
decoder predicts the swap. The next pixel swaps exactly when this frame is its
line's last pixel and the running step is complete, and the prefetch then
reads the other buffer. The decoder reads both in lane cycle 138 (154 in a
sample energy frame), two cycles ahead, and both are settled by then. The line's last pixel
is marked when its frame is loaded, and the step is complete once the frame
at step index ``17m + 104`` has started and the stored-vector norm of
vector 7 has come back, which in RTL simulation is cycle 57 of that frame
when frames are back to back. The RTL asserts
(``prefetch_from_active_buffer``) that every prefetched word came from the
buffer that its frame uses.

A sample pixel's frame reads centred-sum word ``w`` when bands ``2w`` and
``2w+1`` have reached places 1 and 2 (even ``w``) or 3 and 4 (odd ``w``) of
the rotating centred register, adds the two bands and writes the word back in
the cycle after it lands. At the line's first sample (slot 0) the old sums
are ignored.

The data are always ready in time:

* Sample ``j`` of line ``L`` is loaded into the centred sample register at
  step index ``2 + 17j``, before pixel ``32j + 31`` of line ``L+1``
  overwrites its slot (at frame ``32j + 30`` at the earliest).
* The divider reads line ``L``'s centred sums at step indices 0 and 1 of
  line ``L+1``, before pixel 31 of line ``L+1`` restarts them, together
  with the mean buffer that was active at line ``L``'s first sample. At
  step index 1 the next means go to the other buffer at 148 to 151, after
  the divider's last read at 131 and before the first sample energy pass
  reads them at step index 2.
* A sample slice waits in the lane's assembly register. Its first word can
  be written in the fifth cycle after the beat that completes the slice is
  accepted, and its last must be written by the fourth cycle after the
  lane's next beat is accepted, which comes at least 57 cycles after that
  beat. In every stream of the model test ``sram_port``, any 57 consecutive
  cycles hold at least 25 that the table leaves free, so a sample write never
  misses, and the RTL asserts (``sample_written_in_time``) that it never
  does.

The detection uses 36 cycles a frame, a sample pixel's centred sums 16, the
divider 16 (20 at step index 1), the update at most 16 and the intake 3 for a
sample pixel, so no frame uses more than 71 of its 160 cycles. The model
test ``sram_port`` places every access of this table cycle by cycle, checks
each read's register and data, and prints the update's frames per line, and
the RTL asserts that no two requesters meet on a port (``one_requester``).

Control word
~~~~~~~~~~~~

Every lane runs the slot table in the same cycle, so its fixed slots are
decoded once, in the spine, by ``had_slot_decoder`` beside frame control.
The decoder holds the lanes' frame cycle counter ``frame_cycle``, their
update cycle counter ``update_cycle`` and the update pass, its vector, other
vector and first-sample and last-sample flags, which it takes from the
broadcast at frame cycle 135. From these it forms, for every lane cycle, a
61-bit control word: the port request of the fixed slots and the enables and
selects of the lane's registers that the table fixes. The word is
registered in the decoder and again in every lane, so one decoder register
drives the eight lane registers. It is timed like the broadcast, with no
timing exception.

Each lane keeps its data paths, its divider, the queue of its sample slice
and the slice's own address, and its reset sequence. The sample write takes
the port in a cycle in which the word requests no access, as before. The
reset sequence writes the reset basis and zero means while the word is
idle, since no frame starts before every lane has finished it.

The decoder runs two cycles ahead of the lanes. Frame control gives it the
frame load two cycles before a lane's load cycle (cycle -1). The decoder
decodes the word of lane cycle ``c`` in cycle ``c - 2`` and holds it in its
own register in cycle ``c - 1``, and the lane's register holds it in cycle
``c``, the cycle in which the lane uses it. Every field is decoded in this
way, so the table below gives only the lane cycles of use. The request
fields in lane cycle ``t - 1`` make the access of lane cycle ``t`` in the
slot table. Frame cycles are written ``f``, with -1 for the load cycle, and
update cycles ``u``, which run from 136 to 191, into the next frame's cycles
0 to 31 when frames are back to back. A field is 0 outside its cycles, and
the whole word is 0 while a lane has neither a frame nor an update pass in
progress, which lets the lane's clock gate close.

====================  ====  ====================================================  ========================================
field                 bits  meaning                                               lane cycles of use
====================  ====  ====================================================  ========================================
``busy``              1     a frame or an update pass is in progress               ``f`` = -1 up to 254, ``u`` = 136 to 191
``request``           1     a fixed access in the next cycle                       ``t - 1`` for the access of lane cycle
                                                                                   ``t``
``write``             1     the access is a write                                  as ``request``
``to_read``           1     the read lands in the read register                    as ``request``
``to_hold``           1     the read lands in the mean register                    as ``request``
``address``           8     the word of the access                                 as ``request``
``from_result``       1     the write data are the two newest results (a V word)   ``u`` = 148 to 162, even
``from_work``         1     the write data are a word of the working register      ``f`` = 9 to 12 after a scale pass,
                                                                                   147 to 150 at step index 1
``work_word``         2     that word of the working register                      with ``from_work``
``from_sums``         1     the write data are the new centred sums                ``f`` = 30, 46, 50, 66, 70, 86, 90, 106
                                                                                   of a sample pixel
``sums_odd``          1     the sums take bands at places 3 and 4, not 1 and 2     with ``from_sums``, odd words
``sums_restart``      1     the old sums are ignored (the line's first sample)     with ``from_sums``
``load``              1     the centred register loads the slice                   ``f`` = -1
``centre``            1     the band at the head is centred                        ``f`` = -1 to 14
``detect``            1     the centred register rotates and feeds operand A       ``f`` = -1 to 142
``centre_from_read``  1     the band's mean comes from the read register           ``f`` = 3 to 6
``centre_field``      2     the band's field in its mean word                      ``f`` = -1 to 14
``sample_load``       1     the centred sample register loads a word               ``f`` = 8 to 10 of a sample energy frame
``sample_word``       2     that word of the sample                                with ``sample_load``
``sample_rotate``     1     the centred sample register rotates                    ``u`` = 143 to 158 of sample energy, dot
                                                                                   and accumulation passes
``sample_field``      2     the mean field that centres the band at its head       with ``sample_rotate``
``divide_load``       1     the divider loads a centred sum                        ``f`` = 19 + 16i, i = 0 to 7, at step
                                                                                   index 0 and 1
``divide_add``        1     the divider adds m times the band's mean               ``f`` = 21 + 16i, as ``divide_load``
``divide_iterate``    1     the divider forms one quotient bit                     ``f`` = 22 + 16i to 33 + 16i, as
                                                                                   ``divide_load``
``divide_round``      1     the rounded quotient enters the working register       ``f`` = 34 + 16i, as ``divide_load``
``divide_band``       2     the band's field in the mean register                  ``f`` = 16 to 146, as ``divide_load``
``pass_energy``       1     the update pass is a sample energy pass                ``u`` = 136 to 191
``pass_dot``          1     the update pass is a sample dot pass                   ``u`` = 136 to 191
``pass_narrow``       1     the update pass is a narrowing pass                    ``u`` = 136 to 191
``pass_renormalise``  1     the update pass is a Gram-Schmidt dot or norm pass     ``u`` = 136 to 191
``pass_subtract``     1     the update pass is a Gram-Schmidt subtraction          ``u`` = 136 to 191
``first``             1     the pass is of the line's first sample                 ``u`` = 136 to 191
``last``              1     the pass is of the line's last sample                  ``u`` = 136 to 191
``a_from_sample``     1     operand A takes the centred sample                     ``u`` = 143 to 158 of sample energy, dot
                                                                                   and accumulation passes
``a_from_prestage``   1     operand A takes the working entry at the head          ``u`` = 143 to 158 of Gram-Schmidt dot,
                                                                                   norm and stored-vector norm passes
``a_from_scalar``     1     operand A takes the broadcast scalar                   ``u`` = 143 to 158 of subtraction and
                                                                                   scale passes
``b_from_scalar``     1     operand B takes the broadcast scalar                   ``u`` = 143 to 158 of accumulation
``b_from_prestage``   1     operand B takes the working entry at the head          ``u`` = 143 to 158 of norm, scale and
                                                                                   stored-vector norm passes
``b_from_a``          1     the multiplier squares operand A                       ``f`` = 0 to 15, and 144 to 159 of a
                                                                                   sample energy pass
``b_from_read``       1     the multiplier takes an entry of the read register     ``f`` = 16 to 143, and 144 to 159 of
                                                                                   sample dot, Gram-Schmidt dot and
                                                                                   subtraction passes
``read_lane``         2     that entry, ``f`` mod 4                                with ``b_from_read``
``work_rotate``       1     the working register rotates                           ``u`` = 144 to 159 (dot), 145 to 160
                                                                                   (accumulation), 141 to 157, 143 to 158
                                                                                   or 143 to 162 (prestage), with
                                                                                   ``round_result`` and ``divide_round``
``sum_high``          1     the sum word's band is in its upper field              odd ``u`` from 146 to 161 of
                                                                                   accumulation and narrowing passes
``sum_window``        1     the result takes the accumulated sum                   ``u`` = 146 to 161 of accumulation
``round_result``      1     a rounded value enters the working register            ``u`` = 147 to 162 of narrowing,
                                                                                   subtraction and scale passes, 142 to 157
                                                                                   of Gram-Schmidt dot and norm passes
``length_clear``      1     the largest new magnitude restarts                     ``u`` = 143
``report_load``       1     the report register takes the largest magnitude        ``u`` = 165
``report_valid``      1     the report goes to the update engine                   ``u`` = 165 of accumulation, narrowing
                                                                                   and subtraction passes
====================  ====  ====================================================  ========================================

The operand selects of each operand, and the three write data sources, are
never active together, and the lane merges them without priority. The
decoder asserts this (``one_operand_source``) beside ``one_requester``, and
the lane asserts that its reset sequence never meets a request of the word
(``init_alone``).

The registers below have left the lanes. Each lane now holds the 61-bit
word in their place, 2 bits more than the 59 it held before.

================  ====  ========================================================  ======================================
group             bits  lane registers                                            now
================  ====  ========================================================  ======================================
counters          16    ``frame_cycle``, ``update_cycle``                         the decoder's counters
update pass       12    ``update_pass``, ``update_vector``, ``update_other``,     the decoder's copy
                        ``update_first``, ``update_last``
broadcast         17    ``frame_pass``, ``frame_vector``, ``frame_other``,        the update engine's first copy, which
                        ``frame_sample_slot``, ``frame_first``, ``frame_last``    the decoder reads directly
frame load        3     ``frame_load_q``, ``frame_swap_q``,                       the decoder's load and frame control's
                        ``frame_line_last_q``                                     attributes
frame state       6     ``active_buffer``, ``sum_buffer``, ``sums_running``,      the decoder, from frame control's
                        ``sums_restarting``, ``slice_sample``, ``mean_deferred``  ``frame_sample`` and
                                                                                  ``frame_first_sample``
operand selects   5     ``select_energy``, ``select_read``, ``read_lane``,        the fields ``b_from_a``,
                        ``round_valid_q``                                         ``b_from_read``, ``read_lane`` and
                                                                                  ``round_result``
================  ====  ========================================================  ======================================

The decoder reads three inputs two cycles earlier than a lane read them.
Frame control's frame attributes change only when a pixel is accepted,
at least 160 cycles apart. The broadcast pass, vector and sample change at
lane cycle 2 of a frame, and the first field that reads them, the sample read
of lane cycle 5, is decoded in lane cycle 3. The decoder asserts that they do not change in the cycles it
reads them (``broadcast_settled``), except where the update engine copies an
idle or finished pass late, which no field tells apart from the pass before.
``step_complete`` is read for the prefetch (see above).

After a scan test the word registers, the decoder's counters and its pass
registers hold whatever the last capture or shift left, and a word can
request any access. Assert ``rst_core_n`` before functional use. It returns
every word register to 0 and every counter to idle, and the reset sequence
then rewrites the reset basis and means, as after any core reset. The
register file keeps the shift's bits too, so ``rst_cfg_n`` must be asserted
before ``rst_core_n`` is released, or the core takes them, a ``THRESHOLD``
of 0 among them.

Timing
------

Frame spacing
~~~~~~~~~~~~~

The intake holds ``s_pix_tready`` low on a pixel's last beat until 160 cycles
have passed since the previous pixel's last beat was accepted. A frame starts
a fixed number of cycles after its pixel's last beat is accepted, so frames
start exactly 160 cycles apart at full rate, and the latency from the last
beat to the score is the same for every pixel. While ``m_score_tready`` is
high, nothing else stalls the pipeline. A score FIFO of four entries takes
output backpressure, and the intake accepts a pixel's last beat only while
the FIFO has room for every pixel in flight, from the third cycle after the
score take that makes room.

Latency
~~~~~~~

The latency counts from the cycle in which the pixel's last beat is accepted
to the cycle in which its score is first valid at ``m_score_tvalid`` with
the score stream ready.

==========================================  ======
step                                        cycles
==========================================  ======
intake register and distribution to lanes   3
centring                                    1
energy and projection to the last product   144
multiplier, two stages                      2
lane output and tree input (pair sums)      2
tree and accumulator                        2
norm scale, square and sum of the last q    10
clamp, threshold and floor compares         2
output register                             1
total, against the bound of 176             167
==========================================  ======

The 167 cycles take 1,043.75 ns at 160 MHz and 1,192.7 ns at 140 MHz, and a
pixel every 160 cycles gives one million pixels a second at 160 MHz and
875,000 at 140 MHz.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through two-stage synchronizers. ``rst_core_n`` is released on ``clk_core``.
``rst_cfg_n`` is released on ``clk_cfg`` for the register file and, through
``u_status_reset_sync``, on ``clk_core`` for the STATUS event stretcher.
While ``test_mode`` is 1 each synchronizer passes its pin straight through,
so that shifting a 0 through its flops cannot reset the design.

The functional constraints bound each reset pin to one ``clk_core`` period
and skip the removal (hold) check on it. This is safe because, with
``test_mode`` at 0, each pin reaches only the asynchronous reset inputs of
its synchronizers' flops, whose first stages take a constant 1. A
release that misses the removal window can only leave the first stage
metastable or late by one cycle, which the second stage absorbs, so the
design leaves reset one cycle later at most. Sign-off's crossings check
holds the netlist to this structure (scheme ``reset``, ``rst_core_n`` and
``rst_cfg_n`` to the ``first`` and ``second`` flops of their synchronizers),
and the testbench's ``resets`` run checks the first access after each
release against a bound, not an exact cycle.

A reset of ``clk_core`` alone returns the detector to its reset state and
loses the image in flight, the scores in the FIFO and the running step. An
event of a beat accepted fewer than two ``clk_core`` cycles before
``rst_core_n`` is asserted is lost with the image in flight, and every
earlier event reaches STATUS. While the reset lasts, ``s_pix_tready`` and
``m_score_tvalid`` are low. After it ends, the core writes the reset basis
and zero means into the SRAMs and takes the current register values from
``clk_cfg`` before it accepts a beat, and it then discards beats until one
carries ``s_pix_tuser``. With both clocks running, ``s_pix_tready`` rises at
most 41 cycles after ``rst_core_n`` is released, or after the release of
``rst_cfg_n`` where that comes later. The registers on ``clk_cfg`` keep
their values. A write made while the core is in reset is acknowledged in the
cycle after its request, from 8 ``clk_cfg`` cycles after ``rst_core_n`` is
asserted, and reaches the core with that transfer.

A reset of ``clk_cfg`` alone returns the registers to their reset values,
clears STATUS together with the events on their way to it, and holds
``cfg_ack`` low. An event accepted at least four ``clk_cfg`` cycles after
``rst_cfg_n`` is released always reaches STATUS, and an earlier one can be
lost while the register file settles. The core keeps running with its shadow copy. After the
reset ends, the reset values cross to the shadow as a normal transfer, so
they apply at the next image start as if they had been written. The
crossing's data come from a holding register without reset that changes
only between completed transfers, so a reset in the middle of a transfer can
never show the core a mixture of two values.

Clocking
--------

``clk_core`` drives every unit except the register file. It enters at the
north centre of the spine, runs down the spine and branches into the four
lane channels. Each SRAM's clock pin hangs on an early point of its lane's
tree, ahead of the lane's registers, because the SRAM's input hold time
reaches 1 ns at the slow corner, and the read path gains that time too.
Each lane and the update engine have a clock gate on ``sg13g2_slgcp_1``
that stops them while they have nothing to do, and ``test_mode`` holds every
gate open.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead of each SRAM's clock over its lane's registers is bounded from the
SRAM's and the cells' Liberty at the grade's period (``flow/sram_lead.py``,
at 0.15 ns slews, a 10 fF load, 0.1 ns of wire, 5% OCV and the clock
uncertainties). At 6.25 ns:

===================================  =========  ====================================
bound                                lead (ns)  from
===================================  =========  ====================================
input hold without hold buffers      >= 0.647   hold 0.965 ns (``A_DIN``, slow),
                                                clock to Q 0.387 ns
read path into a register            >= -0.113  clock to output 5.229 ns, setup
                                                0.341 ns
input setup from a register at the   <= 5.085   setup 0.447 ns (``A_MEN``, slow)
pins
===================================  =========  ====================================

Input hold and input setup balance at 2.87 ns, which only a clock taken
ahead of the lane's clock gate could give, and an SRAM clocked there would
run while its lane is stopped. The SRAM clock therefore hangs on the first
net behind its lane's gate, and the clock tree stage stops unless every lead
lies between the hold bound plus the 0.1 ns SRAM hold margin (0.747 ns) and
the setup bound. The leads came out at 1.06 to 1.31 ns at the slow corner
on the first 160 MHz layout, which leaves the input hold 0.41 ns or more
before any hold buffer and the read path about 1.2 ns of slack.

Clock gates stand ahead of their registers in the tree, the lane and update
engine gates by 1.2 to 1.4 ns and the synthesized gates by about 0.3 ns.
Until the tree is built, the flow gives each gate's clock pin that lead as a
negative ideal latency, so that the gate's enable is timed at the gate's
earlier clock from placement on.

``clk_cfg`` drives the register file and its half of the crossing. The
crossing carries the register values to the core as a four-phase handshake
on two-stage synchronizers, with the data held stable in a holding register
while a request is up. STATUS events cross the other way as pulses held
high for four core cycles and low for four, which ``clk_cfg`` counts by
their rising edges. An event that comes while its bit's pulse runs is held
pending until that pulse ends. The stretcher that forms the pulses and its
pending events are cleared by the register reset released on ``clk_core``
(resets), not by the core reset, so a core reset never cuts a pulse short.
Toggles would not serve, since two events within one ``clk_cfg`` period
would cancel.

Floorplan
---------

The core is a rectangle near 1.6:1 with the long side along the data flow,
sized for 46% utilization counted as cell and macro area over core area.
The SRAMs sit flush with the west and east core edges in two columns of four,
lanes 0 to 3 to the west and 4 to 7 to the east, with their pin edges facing
a channel shared by two lanes. The middle pair of each column stands back to
back. Each lane's logic runs along its SRAM's pin edge and ends at the spine
in the middle, which holds the reduction tree, the score unit, the update
engine, the register file and the output. Product buses and the broadcast
run along the channels and never cross an SRAM. Pixel pins sit on the west
edge within the channels' height, score pins on the east edge, the register
port and the clocks on the north edge over the spine, and scan on the south
edge. The intake register sits at the west pins.

Signals use Metal1 to Metal5. The power grid has Metal1 rails, horizontal
Metal5 straps over cells and SRAMs and vertical TopMetal1 straps, which are
the block's supply pins. The Metal5 straps cross the SRAMs' Metal4 supply
stripes. TopMetal2 belongs to the chip. Static IR drop is judged with feed
points where the chip's TopMetal2 straps, assumed horizontal at a 100 um
pitch, cross the TopMetal1 straps.

Derived sizes and margins
~~~~~~~~~~~~~~~~~~~~~~~~~

The core is sized from the synthesized cell area after the scan swap, with
10% added for the clock tree, timing repair and antenna diodes, plus the
area of the spare groups and the eight SRAMs, at 46% utilization and an
aspect ratio of 1.6. The 10% is the growth measured from that area to the
routed cell area on the first outline, which had allowed 18% (1,802,971 to
1,979,250 um2, 9.8%); with 18% that layout ended at 43.6% after routing.
The outline limit is a die of at most 6,060,000 um2. The table gives the
figures of release 3.2's layout. Release 3.1, synthesized without the
STATUS reset synchronizer, had 1,577,418 um2 after the scan swap, a core of
2,945.76 x 1,844.64 um and a die of 2,965.92 x 1,867.32 um, which release
3.1.1 keeps. Release 3.0 had release 3.1's cell area without spares and a
die of 2,955.84 x 1,859.76 um.

==========================================  ==========================================
size                                        value
==========================================  ==========================================
cell area after the scan swap               1,578,599 um2
with 10% for tree and repair                1,736,459 um2
spare groups (50 x 28 cells)                18,688 um2
planned cell area                           1,755,147 um2
SRAMs (8 x 784.48 x 118.78 um)              745,444 um2
core                                        2,947.20 x 1,844.64 um (5.44 mm2)
die                                         2,967.36 x 1,867.32 um (5,541,011 um2)
routed utilization without fill             46.0% (1,753,917 um2 of cells)
die margin around the core (x, y)           10.08 um, 11.34 um
lane channel between two SRAMs              784.48 x 681.76 um
spine between the SRAM columns              1,378.24 um wide
gap between the middle SRAMs                6.0 um
SRAM halo for placement (x, y)              6 um, 12 um
Metal1 rails                                0.44 um, every row (3.78 um)
Metal5 straps                               2.0 um wide, 30.24 um pitch
TopMetal1 straps (supply pins)              5.0 um wide, 80 um pitch
==========================================  ==========================================

The middle SRAMs stand 6 um apart, as far as every SRAM stands from the
cells beside it. Their array n-wells reach their facing edges. At 2 um,
sign-off's DRC kept those wells of each SRAM's black box without their taps,
so that every column was a net of its own and the wells rule ``NW.b1``
marked the p-well between them. At 4 and 6 um it kept none. The Metal5
pitch of eight rows is shorter than the 38.8 um over which each SRAM's
Metal4 supply stripes run, so every SRAM meets a strap of each supply. The
SRAM clock lead of about 1 ns at the slow corner matches the SRAM's input
hold, and the hold repair asks 0.1 ns more hold at the SRAM clock pins
than the 0.05 ns elsewhere.

Spare cells
~~~~~~~~~~~

From release 3.1 the layout holds spare cells, so that a fix after first
silicon can be made by metal and via masks alone. There are 50 groups of
28 cells, 1,400 cells in all. Each group holds two ``sg13g2_sdfrbp_1``
scan flip-flops with reset, four ``sg13g2_nand2_1``, four
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, two ``sg13g2_a21oi_1``, two
``sg13g2_o21ai_1``, two ``sg13g2_mux2_1``, one ``sg13g2_xor2_1``, one
``sg13g2_xnor2_1`` and one ``sg13g2_buf_4``, with six ``sg13g2_tielo``
and one ``sg13g2_tiehi``. Each tie cell drives at most eight inputs.

Every spare input is tied to a tie cell of its own group, and every output
is open. The inverters and the buffer take the tie-high, so that every
group offers a constant 1 to a fix. Every other input takes a tie-low,
which holds the flip-flops' data, scan data and scan enable low and their
reset asserted. The spare flip-flops are clocked as ordinary sinks from the
ungated net of their clock port, ``clk_cfg`` in the ``register_port``
group and ``clk_core`` in every other, so no mode has an unclocked register
pin. They join no scan chain and no scan enable tree, and the gates, tie
cells and tie nets are kept from timing repair. Every spare is named
``spare_<group>_<cell>_<index>``, and the scan stitch, the scan enable tree
and the floorplan check skip that prefix.

One group stands at the register centroid of each lane (``lane0`` to
``lane7``), and one at that of each spine unit: ``slot_decoder``,
``tree``, ``score``, ``update_engine``, ``rsqrt``, ``output``, ``intake``,
``register_port`` and ``synchronizers``. The other 33 lie on a grid of
300 um tiles (``grid_<column>_<row>``), each at the point of its tile,
clear of the unit groups by 150 um, whose cell density over a 60 um window
lies nearest the core's mean, within 0.10 to 0.75. The groups are
inserted in detailed placement, after the scan stitch and the scan enable
tree, and legalized with the other cells. Every lane and spine unit must
have a group within 150 um of its cells' centroid.

Release 3.1.1 uses eleven spares of the ``register_port`` group (three
NOR2, two NAND2, two inverters, an AOI21, two MUX2 and the buffer) for its
refusal of a ``THRESHOLD`` write of 0 and its ``ID``. It adds, removes, moves and
resizes no cell, and it keeps TopMetal2, TopVia2, TopMetal1, TopVia1,
Metal5 and Via4 as release 3.1 routed them, so only the masks from Metal1
to Metal4 change.
