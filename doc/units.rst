.. ==========================================================================
.. units.rst    Unit boundaries and internal streams of Magway-ILF
.. ==========================================================================

==========================
Magway-ILF Unit Interfaces
==========================

The block is built from the units below. Each unit is one or more modules,
one module per file, under ``rtl/``. The internal streams between units are
defined here, so that each unit can be built and tested alone. All units run
on ``clk`` except the register file and the ``hclk`` half of the crossings.

1 Conventions
=============

- Every module name starts with ``magway_``. The top is ``magway_ilf`` with
  the parameter ``LANES`` (3 or 4, default 3). No other parameter is
  overridden from the top, except ``LANES`` passed down.
- Resets are synchronous and active high. ``rst`` is the compute reset after
  its synchronizer. ``rst_port`` is the wider reset of the ready outputs and
  the east link state (section 6.1 of :doc:`interface`). The ``hclk`` domain
  uses ``hrst``.
- Registers with no functional need of a reset (data pipelines, SRAM
  staging, crossing payloads) have none.
- Every clock gate is a ``magway_clock_gate`` (ports ``clk``, ``enable``,
  ``test_enable``, ``gated_clk``). Its ``enable`` is ORed with ``rst`` by the
  user, so gated registers see the reset. ``test_enable`` is ``test_mode``.
- SRAMs are used only through ``magway_sram_lb`` and ``magway_sram_coef``,
  which are instantiated in the top as ``u_lb_luma0``, ``u_lb_luma1``,
  ``u_lb_luma2``, ``u_lb_chroma0``, ``u_lb_chroma1`` and ``u_coef``. Each
  wrapper has ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data``
  and ``read_data``. Read data is valid in the cycle after the access and
  must be registered then.
- Multi-bit synchronizers are not used. Single-bit levels cross through
  ``magway_sync`` (two flops), data through held registers qualified by a
  synchronized request.

2 Configuration
===============

The crossings deliver the configuration to every ``clk`` unit as static
levels. They change only while the compute domain is idle.

.. table:: Configuration in the ``clk`` domain

   ==================  =====  ==================================================
   Signal              Width  Meaning
   ==================  =====  ==================================================
   ``cfg_format``      2      0 SAO, 1 CDEF, 2 ALF
   ``cfg_sao_ahead``   1      ALF stream with SAO at the column assembly
   ``cfg_bit_depth``   4      8 to 12
   ``cfg_ctu_log2``    3      4 to 7 (luma CTU size)
   ``cfg_width``       11     Output luma columns ``W``
   ``cfg_valid``       1      The configuration has arrived since the last reset
   ==================  =====  ==================================================

3 Column Stream
===============

The input and line-buffer units assemble each arriving column with its
stored rows and send it on the column stream. The column delay passes the
stream on unchanged, and the classifier reads it at the column delay's input.
Priming bands give no columns.

.. table:: Column stream

   ==================  =====  ===================================================================
   Signal              Width  Meaning
   ==================  =====  ===================================================================
   ``col_valid``       1      A column is offered
   ``col_ready``       1      The column is taken
   ``col_chroma``      1      0 luma, 1 chroma
   ``col_data``        256    16 sample words. Luma: slot ``i`` is row ``8k-3+i`` (0 to 13),
                              slots 14 and 15 zero. Chroma: slot ``i`` is Cb row ``4k-2+i``
                              and slot ``8+i`` Cr row ``4k-2+i`` (``i`` = 0 to 7)
   ``col_x``           12     Signed output column: luma ``-3`` to ``W+2``, chroma ``-2``
                              to ``W/2+1``
   ``col_first``       1      First column of this band and component
   ``col_last``        1      Last column of this band and component
   ``col_segment``     1      A CTU segment starts at this column, ``col_params`` is valid
   ``col_params``      128    Bits 63:0 the luma or Cb word, 127:64 the Cr word
   ``col_band_last``   1      The band is the last of the picture
   ==================  =====  ===================================================================

Segments start at the first column, at output column 0, at every multiple of
the CTU width (luma ``2**cfg_ctu_log2``, chroma half of it) inside the output
region, and at the first right context column. ``col_params`` carries the
record of the CTU row that holds the filtered band. In streams with SAO ahead,
``col_data`` holds SAO output.

4 Group Stream
==============

The classifier and the coefficient unit send one group entry for every 4
output columns of every band and component that gives output, in every
format: luma groups 0 to ``W/4 - 1``, then chroma groups 0 to ``W/8 - 1``.
Group ``g`` covers output columns ``4g`` to ``4g+3``. Each entry has two
slots. For luma, slot 0 serves rows 0 to 3 of the band and slot 1 rows 4 to
7. For chroma, slot 0 serves Cb and slot 1 Cr.

.. table:: Group stream (each slot)

   ==================  =====  ===================================================================
   Field               Width  Meaning
   ==================  =====  ===================================================================
   ``coef[i]``         8      ALF coefficient for tap pair ``i`` (0 to 11), signed, after
                              the transpose. Chroma uses 0 to 5. Zero in other formats
   ``clip[i]``         2      ALF clip index for tap pair ``i``, after the transpose
   ``cdef_dir``        3      CDEF direction of the 8x8 luma block (chroma: co-located block),
                              zero where the primary strength before adjustment is zero
   ``cdef_pri``        8      CDEF primary strength at the bit depth, luma adjusted by variance
   ==================  =====  ===================================================================

The stream is ``grp_valid``, ``grp_ready`` and ``grp_data``, with slot 0 in
bits 130:0 and slot 1 in bits 261:131. Within a slot ``coef[i]`` is in bits
``8i+7:8i``, ``clip[i]`` in ``97+2i:96+2i``, ``cdef_dir`` in 122:120 and
``cdef_pri`` in 130:123.

Tap pair ``i`` of the ALF luma diamond is the pair given for filter
coefficient ``i`` in the normative filter equation, before the transpose.
The coefficient unit applies the transpose, so the lanes use one fixed tap
geometry.

The entry for group ``g`` depends on columns up to output column ``4g+7``
only. The classifier takes a column only when the column delay is also ready
(``col_delay_ready``), and stops taking columns once it holds 8 groups. It
takes ALF luma columns at one every 2 cycles, CDEF luma columns at up to one a
cycle, and other columns at one a cycle. A CDEF direction search pauses for
11 cycles after the 8 columns of each 8x8 block. At three lanes one search
takes every block. At four lanes two searches take the blocks in turn, so a
pause of 3 cycles follows every second block. Entries follow their last
column by about 21 cycles (ALF luma), about 26 cycles (CDEF luma) and 2 to 6
cycles (chroma and SAO). Because the classifier holds 8 groups, it never
stops the column delay while the window waits for a group.

5 Lane Output and Credits
=========================

The window unit issues one row of a strip into the lanes in each cycle that
``credit_available`` is high and the strip and its group entries are ready.
It asserts ``issue`` in that cycle. The output unit counts credits, registers
the lanes' results next to the east pins and drops beats while the link is
down.

.. table:: Lanes to output unit

   ======================  =========  ===================================================
   Signal                  Width      Meaning
   ======================  =========  ===================================================
   ``issue``               1          A row was loaded into the window register
   ``credit_available``    1          The credit count is not zero
   ``result_valid``        1          A row of results leaves the last lane stage
   ``result_sample``       12 each    One sample per lane
   ``result_lane_valid``   LANES      Lanes that hold a sample
   ``result_component``    2          0 Y, 1 Cb, 2 Cr
   ``result_row``          3          Row within the filtered band
   ``result_column``       11         Output column of lane 0
   ``result_end``          1          Last beat of the picture
   ======================  =========  ===================================================

``result_valid`` is high exactly 7 cycles after the row is in the window
register, and the output register presents it one cycle later.

6 Coefficient Load
==================

The crossings write the coefficient store only while the compute domain is
idle, with a one-cycle ``coef_write`` pulse, ``coef_write_address`` and
``coef_write_data``. The coefficient unit gives it the SRAM port in that cycle.

7 Idle and Start
================

The input unit raises ``picture_start`` for one cycle when it accepts a
sample beat or CTU word while ``idle`` is high. The output unit raises
``picture_done`` when it sends a beat with ``end`` set. The crossings keep
``idle`` and refuse loads and configuration while it is low.
