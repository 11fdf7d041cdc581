.. ==========================================================================
.. function.rst    Filter arithmetic of Magway-ILF
.. ==========================================================================

===========================
Magway-ILF Filter Function
===========================

Magway-ILF applies one in-loop filter to a stream: SAO as in ITU-T H.265,
High efficiency video coding, clause 8.7.3, and ITU-T H.266, Versatile video
coding, clause 8.8.4; CDEF as in the AV1 Bitstream and Decoding Process
Specification, section 7.15; or ALF as in ITU-T H.266 clause 8.8.5, with or
without SAO ahead of it. Every result is bit-exact against those clauses for
8- to 12-bit samples. The equations below are the integer forms that the
block and its reference model (``model/``) use. The stream, beat and
register formats are given in :doc:`interface`.

1 Conventions
=============

``BitDepth`` is the configured bit depth, ``maxVal = (1 << BitDepth) - 1``,
``Clip3(a, b, v)`` limits ``v`` to ``[a, b]``, ``>>`` is an arithmetic
shift, and ``Sign(v)`` is -1, 0 or 1. All sums are exact integers.

The three flags of the sample word act on every filter as listed below.

.. table:: Sample flags

   ============  ==============================================================
   Flag          Effect
   ============  ==============================================================
   ``skip``      The sample leaves unchanged. It still serves as a neighbour
                 and as a tap of other samples, with its unchanged value.
   ``outside``   The sample is never used. SAO edge offset leaves a sample
                 unchanged when either neighbour is outside. A CDEF tap on it
                 is not available. ALF replaces it by padding (section 5.6).
   ``vb``        ALF only. An ALF virtual boundary lies directly above the
                 row. Classification and filtering derive their boundary
                 distance from the flags of nearby rows (sections 5.1 and 5.5).
   ============  ==============================================================

2 Output Order
==============

Luma band ``k`` is filtered to rows ``8k`` to ``8k+7`` and chroma band ``k``
to rows ``4k`` to ``4k+3`` of each component. The lanes take output columns
in strips of ``LANES`` and each east beat holds one row of a strip, in the
order of section 4.1 of :doc:`interface`. Every sample is filtered with the
parameters of its own CTU, which arrive in the record of its segment. The expected stream of a test case
follows that order for the ``LANES`` of the build, with bands ``0`` to
``H/8 - 1`` in turn, each luma band followed by its chroma band. In the last
strip of a component the sample fields of lanes without a sample are zero.

3 SAO
=====

3.1 Band Offset
---------------

The band offset adds ``sao_offset[i]`` to the samples of four consecutive
bands starting at ``sao_position``, with wrap-around::

   band = sample >> (BitDepth - 5)
   i    = (band - sao_position) & 31
   out  = i < 4 ? Clip3(0, maxVal, sample + sao_offset[i]) : sample

3.2 Edge Offset
---------------

The edge offset compares a sample with two neighbours ``a`` and ``b`` chosen
by the edge class, as in the table below (offsets are row, column).

.. table:: Edge classes

   =====  ==========  ==========
   Class  ``a``       ``b``
   =====  ==========  ==========
   0      (0, -1)     (0, +1)
   1      (-1, 0)     (+1, 0)
   2      (-1, -1)    (+1, +1)
   3      (-1, +1)    (+1, -1)
   =====  ==========  ==========

::

   e   = 2 + Sign(sample - a) + Sign(sample - b)
   out = Clip3(0, maxVal, sample + sao_offset[i])   where e = 0, 1, 3, 4 gives i = 0, 1, 2, 3
   out = sample                                     where e = 2

The sample is unchanged where ``a`` or ``b`` is outside. Neighbours are the
deblocked samples, never SAO output.

3.3 Where SAO Is Applied
------------------------

In an SAO stream the lanes apply SAO to the output rows from the deblocked
samples in the window, with the parameters of the CTU that holds the band.
In an ALF stream with SAO ahead, SAO is applied to the arriving rows at the
column assembly (luma rows ``8k+3`` to ``8k+10``, chroma rows ``4k+2`` to
``4k+5``), using the extra deblocked rows of the two-beat column as vertical
neighbours. The line buffers, the classifier and the window then hold SAO
output. Rows at and below a CTU row boundary take the SAO fields of the
``split`` record. The outermost dealt column on each side has no horizontal
neighbour, and no output sample depends on its SAO result.

4 CDEF
======

4.1 Direction and Variance
--------------------------

The direction of each 8x8 luma block is found from its 64 samples
``x = (sample >> (BitDepth - 8)) - 128`` as in section 7.15.2 of the AV1
specification. The partial sums and the cost of each direction are::

   partial[0][i + j]          partial[4][7 + i - j]
   partial[1][i + j/2]        partial[5][3 - i/2 + j]
   partial[2][i]              partial[6][j]
   partial[3][3 + i - j/2]    partial[7][i/2 + j]

   cost[2], cost[6] = 105 * sum of partial^2 over 8 lines
   cost[0], cost[4] = sum over lines n of partial^2 * Div[count of line n]
   cost[odd]        = 105 * sum of partial[3..7]^2
                      + sum over j = 0..2 of (partial[j]^2 + partial[10-j]^2) * Div[2j + 2]

with ``Div = {0, 840, 420, 280, 210, 168, 140, 120, 105}``. The direction
``dir`` is the first index of the largest cost, and
``var = (cost[dir] - cost[(dir + 4) & 7]) >> 10``. A chroma 4x4 block uses
the direction of the co-located luma 8x8 block (4:2:0).

4.2 Strengths
-------------

The CTU word gives strengths at 8 bits, and ``coeffShift = BitDepth - 8``.
The secondary strength code 3 stands for 4. The table below gives the values
used for each component.

.. table:: CDEF strengths

   ===============  =========================================  ==============================
   Value            Luma                                       Chroma
   ===============  =========================================  ==============================
   ``priStr``       ``cdef_pri << coeffShift``, then adjusted  ``cdef_pri << coeffShift``
   ``secStr``       ``{0, 1, 2, 4}[cdef_sec] << coeffShift``   same
   ``damping``      ``cdef_damping + 3 + coeffShift``          ``cdef_damping + 2 + coeffShift``
   ``dir`` used     0 if ``priStr`` before adjustment is 0     0 if ``priStr`` is 0
   ===============  =========================================  ==============================

The luma primary strength is adjusted by the variance::

   varStr = (var >> 6) ? Min(FloorLog2(var >> 6), 12) : 0
   priStr = var ? (priStr * (4 + varStr) + 8) >> 4 : 0

Note that the direction used is set to 0 from the primary strength before the
adjustment, so a block with ``var = 0`` keeps its direction for the
secondary taps.

4.3 Filter
----------

With ``d = Cdef_Directions`` of section 7.15.3 and ``k`` = 0, 1, each sample
takes primary taps at ``+-d[dir][k]`` and secondary taps at
``+-d[(dir + 2) & 7][k]`` and ``+-d[(dir - 2) & 7][k]``::

   constrain(v, t, D) = t ? Sign(v) * Min(Abs(v), Max(0, t - (Abs(v) >> Max(0, D - FloorLog2(t))))) : 0
   sum  = sum over available primary taps   of PriTaps[(priStr >> coeffShift) & 1][k] * constrain(p - x, priStr, damping)
        + sum over available secondary taps of SecTaps[k] * constrain(s - x, secStr, damping)
   out  = Clip3(min, max, x + ((8 + sum - (sum < 0)) >> 4))

with ``PriTaps = {{4, 2}, {3, 3}}`` and ``SecTaps = {2, 1}``. ``min`` and
``max`` run over ``x`` and every available tap. A tap whose sample is
outside is not available and takes no part in the sum, ``min`` or ``max``.

5 ALF
=====

5.1 Classification
------------------

Each 4x4 luma block at rows ``t`` to ``t+3`` and columns ``u`` to ``u+3`` is
classified from the ALF input (SAO output where SAO is ahead). Laplacians are
taken at rows ``t-2`` to ``t+5`` and columns ``u-2`` to ``u+5`` where the
row and column offsets from ``(t, u)`` are both even or both odd::

   V  = Abs(2c - R(y-1, x)   - R(y+1, x))
   H  = Abs(2c - R(y, x-1)   - R(y, x+1))
   D0 = Abs(2c - R(y-1, x-1) - R(y+1, x+1))
   D1 = Abs(2c - R(y-1, x+1) - R(y+1, x-1))

The virtual boundary changes the rows as shown below. Sample rows across
the boundary are replaced by the nearest row on the block's side.

.. table:: Classification at a virtual boundary

   ==========================  ======================  ==========
   Block                       Laplacian rows          ``ac``
   ==========================  ======================  ==========
   ``vb`` on row ``t+4``       ``t-2`` to ``t+3``      96
   ``vb`` on row ``t``         ``t`` to ``t+5``        96
   Otherwise                   ``t-2`` to ``t+5``      64
   ==========================  ======================  ==========

From the sums ``sumV``, ``sumH``, ``sumD0`` and ``sumD1``::

   act   = Clip3(0, 15, ((sumV + sumH) * ac) >> (BitDepth + 4))
   class = varTab[act]                varTab = {0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4}
   hv1, hv0, dirHV = sumV > sumH   ? (sumV, sumH, 1)   : (sumH, sumV, 3)
   d1, d0, dirD    = sumD0 > sumD1 ? (sumD0, sumD1, 0) : (sumD1, sumD0, 2)
   (hvd1, hvd0, dir1, dir2) = d1 * hv0 > hv1 * d0 ? (d1, d0, dirD, dirHV) : (hv1, hv0, dirHV, dirD)
   dirS  = hvd1 * 2 > 9 * hvd0 ? 2 : hvd1 > 2 * hvd0 ? 1 : 0
   class = class + (dirS ? (((dir1 & 1) << 1) + dirS) * 5 : 0)
   transposeIdx = {0, 1, 0, 2, 2, 3, 1, 3}[dir1 * 2 + (dir2 >> 1)]

The form ``(sum * ac) >> (BitDepth + 4)`` equals the standard's
``(sumOfHV * {2, 3}) >> (BitDepth - 1)``.

5.2 Filter Selection
--------------------

A luma CTB with ``alf_filter`` 0 to 15 uses fixed set ``alf_filter``: the
coefficients of class ``c`` are ``AlfFixFiltCoeff[AlfClassToFiltMap[set][c]]``
and every clip index is 0. With ``alf_filter`` 16 to 23 it uses coefficient
store word ``25 * (alf_filter - 16) + c``. A chroma CTB uses alternative
``j`` of APS ``a`` from word ``200 + 4a + j/2``. The 64 fixed filters and the
16 by 25 class map are those of ITU-T H.266 clause 7.4.3.18, held in
``model/alf_tables.py`` and generated into ``magway_alf_fixed_rom`` and
``magway_alf_class_map``.

The transpose reorders the coefficients and clip indices. Tap pair ``i``
uses coefficient ``f[idx[i]]`` as listed below.

.. table:: Luma transpose

   ================  ===============================================
   ``transposeIdx``  ``idx[0]`` to ``idx[11]``
   ================  ===============================================
   0                 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11
   1                 9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6
   2                 0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11
   3                 9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6
   ================  ===============================================

5.3 Luma Filter
---------------

Each tap pair ``i`` holds the position ``(dy, dx)`` given below and its
mirror ``(-dy, -dx)``, in the order of the filter coefficients of the
normative equation.

.. table:: Tap pairs (row, column)

   ====  ==========  ====  ==========  ====  ==========
   Pair  Position    Pair  Position    Pair  Position
   ====  ==========  ====  ==========  ====  ==========
   0     (3, 0)      4     (1, 2)      8     (1, -2)
   1     (2, 1)      5     (1, 1)      9     (0, 3)
   2     (2, 0)      6     (1, 0)      10    (0, 2)
   3     (2, -1)     7     (1, -1)     11    (0, 1)
   ====  ==========  ====  ==========  ====  ==========

The chroma 5x5 diamond has six pairs: (2, 0), (1, 1), (1, 0), (1, -1),
(0, 2) and (0, 1). Both filters use the difference form::

   sum = sum over pairs i of f[i] * (Clip3(-c[i], c[i], P(+dy, +dx) - x) + Clip3(-c[i], c[i], P(-dy, -dx) - x))
   out = Clip3(0, maxVal, x + ((sum + (1 << (shift - 1))) >> shift))

``f[i]`` is 8 bits signed with 7 fraction bits. ``shift`` is 7, or 10 on the
rows directly above and below a virtual boundary. ``P`` is the padded sample
of sections 5.5 and 5.6.

5.4 Clipping Values
-------------------

The clip value of clip index ``k`` is ``c = 1 << (BitDepth - {0, 3, 5, 7}[k])``,
which is ``AlfClip`` of ITU-T H.266 clause 7.4.3.18. The values for the
supported bit depths are listed below.

.. table:: Clip values

   ==========  =====  =====  =====  =====
   BitDepth    k = 0  k = 1  k = 2  k = 3
   ==========  =====  =====  =====  =====
   8           256    32     8      2
   9           512    64     16     4
   10          1024   128    32     8
   11          2048   256    64     16
   12          4096   512    128    32
   ==========  =====  =====  =====  =====

5.5 Virtual Boundary
--------------------

A luma virtual boundary lies 4 rows above the bottom of each CTU row and a
chroma boundary 2 rows above, wherever that row lies inside the picture. This
is the ``applyAlfLineBufBoundary`` rule of clause 8.8.5.2: a last CTU row
that reaches past the boundary row keeps its boundary. The decoder marks the
first row below each boundary with ``vb``. The filter finds its distance to
the boundary from the ``vb`` flags of the centre column and limits the
vertical reach of every tap on both sides, as listed below.

.. table:: Vertical reach at a virtual boundary

   ===========================  =================  ==============  =========
   ``vb`` on row                Luma reach 1/2/3   Chroma reach    ``shift``
   ===========================  =================  ==============  =========
   ``y`` or ``y+1``             0 / 0 / 0          0 / 0           10
   ``y-1`` or ``y+2``           1 / 1 / 1          1 / 1           7
   ``y-2`` or ``y+3``           1 / 2 / 2          1 / 2           7
   None of these                1 / 2 / 3          1 / 2           7
   ===========================  =================  ==============  =========

A tap at vertical offset ``dy`` moves to ``Sign(dy) * reach[Abs(dy)]``, so
the pair stays symmetric.

5.6 Picture Edges
-----------------

ALF pads a picture edge by clamping positions, as ITU-T H.266 does with
``Clip3(0, pic_height - 1, y)``. A tap row that is outside moves one row at a
time toward the centre until it is inside, judged by the centre column, and
a tap column likewise, judged by the centre row. The virtual boundary reach
applies first. Classification pads in the same way toward its block.

6 Reference Model
=================

The model is written in Python with plain integers. The functions below
serve unit-level vectors. Windows hold 16-bit sample words with their flags.

.. table:: Model functions

   ============================================================================  ==================================================
   Function                                                                      Result
   ============================================================================  ==================================================
   ``sao.sample(center, a, b, params, bit_depth)``                               SAO of one sample from its neighbour words
   ``sao.window_sample(window3x3, params, bit_depth)``                           SAO of the centre of a 3x3 window
   ``cdef.direction(block8x8, bit_depth)``                                       ``(dir, var)`` of a luma block
   ``cdef.block_strengths(plane, params, dir, var, bit_depth)``                  ``(dir, priStr, secStr, damping)`` as used
   ``cdef.filter_sample(window5x5, dir, pri, sec, damping, bit_depth)``          CDEF of the centre of a 5x5 window
   ``alf.classify_block(window10x10, bit_depth)``                                ``(class, transposeIdx)`` of the 4x4 block at
                                                                                 window rows and columns 3 to 6
   ``alf.luma_filter(alf_filter, class, store)``                                 Coefficients and clip indices before the transpose
   ``alf.transpose(coefficients, clips, index)``                                 The same in tap pair order
   ``alf.chroma_filter(alf_filter, store)``                                      Chroma coefficients and clip indices
   ``alf.filter_luma_sample(window7x7, coefficients, clips, bit_depth)``         ALF of the centre of a 7x7 window
   ``alf.filter_chroma_sample(window5x5, coefficients, clips, bit_depth)``       ALF of the centre of a 5x5 window
   ``stream.Stripe(picture, format, sao_ahead, left, width, store)``             West beats, CTU words and expected east beats
   ============================================================================  ==================================================

``python3 model/gen_cases.py`` writes every case from fixed seeds, and
``--lanes 4`` writes the expected east beats of a 4-lane build. For every
output sample the generator compares the window path, which works from the
flags exactly as the block does, with a whole-picture reference that works
from picture coordinates and the CTU geometry, and stops on any difference.
``python3 model/check_model.py`` runs hand-worked checks of the CDEF
direction, the ALF classes and filters, and SAO. ``python3 model/gen_rom.py``
regenerates the two ALF constant modules.

7 Test Cases
============

The cases under ``tests/cases`` are listed below. Each holds the files of the
test vector format and an ``info.txt`` with its geometry and coverage. Beat
counts are for 3 lanes. A case needs at least as many cycles as it has east
beats.

.. table:: Test cases

   ===============  ======================  =====  ===  ====  ====  ==========  =================================================
   Case             Format                  Depth  CTU  W     H     East beats  Purpose
   ===============  ======================  =====  ===  ====  ====  ==========  =================================================
   ``sao``          SAO                     8      16   48    48    1,152       Band and every edge class, skip, picture edges
   ``sao10``        SAO                     10     32   32    40    680         Left neighbour context, right picture edge
   ``cdef``         CDEF                    8      64   192   72    6,912       Every direction, forced strength corners
   ``cdef10``       CDEF                    10     64   128   96    6,240       Picture edges on both sides
   ``cdef12``       CDEF                    12     64   32    32    544         12-bit CDEF
   ``alf``          ALF                     10     32   64    72    2,376       Fixed and APS sets, every clip index, VB rows
   ``alf_sao``      ALF, SAO ahead          8      32   64    64    2,112       Exact sample (152), split records, VB in the
                                                                                last CTU row
   ``alf_aps``      ALF                     8      16   64    48    1,584       Store words 0 to 231, all 8 luma APS
   ``alf12``        ALF, SAO ahead          12     32   32    32    544         12-bit ALF
   ``sao_split``    ALF, SAO ahead          8      128  16    136   1,224       Different SAO in the two CTU rows of band 15
   ``wide``         SAO                     8      16   2040  16    16,320      2,048 dealt luma and 1,026 chroma columns
   ``workload``     ALF, SAO ahead          10     64   384   40    7,680       Sustained stream for throughput and power
   ``sao_small``    SAO                     8      16   16    16    144         Replay after resets
   ``cdef_small``   CDEF                    8      64   16    16    144         Replay after resets
   ``alf_small``    ALF                     8      16   16    16    144         Replay after resets
   ``alf_small_``   ALF                     8      16   16    16    144         ``alf_small`` after new APS filters are loaded
   ``reload``                                                                   while idle
   ``alf_small_``   ALF                     8      16   16    16    144         ``alf_small`` with one store word changed, for a
   ``word``                                                                     commit against the first beat
   ``alf_small_``   ALF                     8      16   16    16    144         A second picture sent right behind ``alf_small``
   ``next``
   ``alf9``         ALF, SAO ahead          9      16   48    32    768         9-bit activity shift, fixed sets 1, 5 and 10
   ``alf11``        ALF                     11     16   48    32    768         11-bit activity shift
   ``alf_peak``     ALF                     12     16   32    16    272         Coefficients at 127 and -128, rounding at both
                                                                                limits
   ``alf_tie``      ALF                     10     32   96    96    4,608       Gradient sums tied or one apart, the diagonal
                                                                                test at -1, 0 and +1, strength and activity
                                                                                thresholds on and beside their steps
   ``cdef_strong``  CDEF                    12     64   256   16    2,064       Variance clamp, strengths above 180 with
                                                                                secondary code 3, large corrections
   ``sao_ahead``    SAO, ``sao_ahead`` set  8      16   24    8     96          Edge offsets with ``sao_ahead`` set, which an
                                                                                SAO stream does not act on
   ``cdef_rate``    CDEF                    8      64   1920  16    15,360      Sustained rate of the lanes over a whole stripe
   ``alf_reset_``   ALF                     8      16   32    16    272         Chroma on store words 217 and 228, luma class 0
   ``word``                                                                     on word 0, with word 217 as before an AHB reset
   ``alf_reset_``   ALF                     8      16   32    16    272         The same with word 217 newly committed
   ``word_new``
   ===============  ======================  =====  ===  ====  ====  ==========  =================================================

The exact sample of ``alf_sao`` is luma row 13, output column 45: a
deblocked centre of 100 and vertical neighbours of 200, band offset position
12 with offset +3, and coefficient ``c6 = 32`` with clip index 0 as the only
non-zero coefficient. SAO gives 103 and 200, and ALF gives
``103 + ((32 * 194 + 64) >> 7) = 152``. The generator stops if the east beat
does not carry 152.
