.. ==========================================================================
.. interface.rst    Ports, beats, registers and protocols of Magway-ILF
.. ==========================================================================

=============================
Magway-ILF Interface
=============================

Magway-ILF takes deblocked samples of one vertical stripe on its west port,
filters them with SAO, CDEF or ALF, and sends the filtered samples east a
fixed number of cycles after they enter the window register. Configuration
and coefficient loads arrive over AHB-Lite on the fabric clock. This document
gives everything that is visible at the ports and registers. The arithmetic of
each filter is given in :doc:`function`.

1 Ports
=======

The ports are listed below by interface. Every input and output of the
``clk`` domain is registered next to its pin.

.. table:: Ports of ``magway_ilf``

   ============================  ====  =====  ======  ==========================================
   Port                          Dir   Width  Clock   Description
   ============================  ====  =====  ======  ==========================================
   ``clk``                       in    1      -       Compute clock, 943 ps
   ``rst_n``                     in    1      -       Compute reset, active low, asynchronous
   ``hclk``                      in    1      -       Fabric clock, 2.5 ns
   ``pix_in_valid``              in    1      clk     West sample beat valid
   ``pix_in_ready``              out   1      clk     West sample beat ready (registered)
   ``pix_in_data``               in    128    clk     West sample beat
   ``ctu_in_valid``              in    1      clk     CTU parameter word valid
   ``ctu_in_ready``              out   1      clk     CTU parameter word ready (registered)
   ``ctu_in_data``               in    64     clk     CTU parameter word
   ``pix_out_valid``             out   1      clk     East beat valid
   ``pix_out_data``              out   128    clk     East beat
   ``pix_out_credit``            in    1      clk     One credit in each cycle that it is high
   ``pix_out_active``            out   1      clk     East link up
   ``pix_out_ack``               in    1      clk     Receiver acknowledge of the east link
   ``ahb_hresetn``               in    1      hclk    AHB reset, active low
   ``ahb_hsel``                  in    1      hclk    AHB-Lite select
   ``ahb_haddr``                 in    12     hclk    Byte address
   ``ahb_htrans``                in    2      hclk    Transfer type
   ``ahb_hwrite``                in    1      hclk    Write
   ``ahb_hsize``                 in    3      hclk    Transfer size
   ``ahb_hburst``                in    3      hclk    Burst type (ignored)
   ``ahb_hprot``                 in    4      hclk    Protection (ignored)
   ``ahb_hwdata``                in    32     hclk    Write data
   ``ahb_hready``                in    1      hclk    Bus ready
   ``ahb_hrdata``                out   32     hclk    Read data
   ``ahb_hreadyout``             out   1      hclk    Subordinate ready
   ``ahb_hresp``                 out   1      hclk    Error response
   ``scan_en``                   in    1      -       Scan shift enable
   ``test_mode``                 in    1      -       Test mode, opens every clock gate
   ``scan_in``                   in    8      -       Scan chain inputs
   ``scan_out``                  out   8      -       Scan chain outputs
   ============================  ====  =====  ======  ==========================================

``scan_en`` and ``test_mode`` are low in functional operation. Chains 0 to 6
hold ``clk`` registers and chain 7 holds ``hclk`` registers.

2 Picture Order
===============

2.1 Bands
---------

A picture is sent as a sequence of bands. A luma band carries 8 luma rows and
is sent column by column. It is followed by the co-located chroma band, which
carries 4 rows of Cb and 4 rows of Cr (4:2:0). Luma band ``k`` arrives with
rows ``8k+3`` to ``8k+10`` and is filtered to rows ``8k`` to ``8k+7``. Chroma
band ``k`` arrives with rows ``4k+2`` to ``4k+5`` of each component and is
filtered to rows ``4k`` to ``4k+3``. The rows in between are held in the line
buffers.

A picture of ``H`` luma rows is sent as bands ``k = -1`` to ``H/8 - 1``. Band
``-1`` primes the line buffers and produces no output. Rows that lie above or
below the picture are sent with the ``outside`` flag set, and their sample
values are ignored. ``H`` is a multiple of 8.

2.2 Columns and Context
-----------------------

A stripe has ``W`` output luma columns (register ``WIDTH``), a multiple of 8
from 8 to 2,040. Every band is dealt with 4 extra luma columns and 3 extra
chroma columns on each side, so a luma band has ``W + 8`` columns and a chroma
band ``W/2 + 6``. At an edge that the stripe shares with a neighbouring stripe
these are the neighbour's samples, which are read but not sent east. At a
picture edge they are sent with the ``outside`` flag set. The stripe's output
region starts and ends on a CTU column boundary, or at the picture's right
edge.

The line buffers hold 2,048 luma columns and 1,024 chroma columns. The
outermost chroma column on each side is not stored, since it serves only as an
SAO neighbour of the arriving rows.

2.3 Sample Word
---------------

Every sample travels in a 16-bit word.

.. table:: Sample word

   ======  ===========  ===================================================
   Bits    Name         Meaning
   ======  ===========  ===================================================
   11:0    ``sample``   Sample value, right-aligned at the bit depth
   12      ``skip``     The sample is sent east unchanged by every filter
   13      ``outside``  The sample lies outside the picture
   14      ``vb``       An ALF virtual boundary lies directly above this row
   15      -            Zero
   ======  ===========  ===================================================

The decoder sets ``skip`` on samples that no filter of the stream may change
(a CDEF-skipped 8x8 block, lossless and PCM samples). ``vb`` is set on every
dealt sample of the first row below an ALF virtual boundary, context and
outside columns included. As in VVC, the boundary lies 4 luma rows (2 chroma
rows) above the bottom of every CTU row whose boundary row is inside the
picture. It is used in ALF streams only.

3 West Port
===========

3.1 Sample Beats
----------------

``pix_in_valid``, ``pix_in_ready`` and ``pix_in_data`` form a valid/ready
port. One beat carries one column. Slot ``s`` is ``pix_in_data[16s+15:16s]``.

.. table:: West beat slots

   ===================  ======  ==================================================
   Stream and band      Beat    Slots
   ===================  ======  ==================================================
   Luma                 0       Rows ``8k+3`` to ``8k+10`` in slots 0 to 7
   Chroma               0       Cb rows ``4k+2`` to ``4k+5`` in slots 0 to 3,
                                Cr rows in slots 4 to 7
   Luma, SAO ahead      0       Rows ``8k+2`` to ``8k+9`` in slots 0 to 7
                        1       Rows ``8k+10``, ``8k+11`` in slots 0, 1
   Chroma, SAO ahead    0       Cb rows ``4k+1`` to ``4k+6`` in slots 0 to 5
                        1       Cr rows ``4k+1`` to ``4k+6`` in slots 0 to 5
   ===================  ======  ==================================================

Slots that the table leaves empty are ignored. In an ALF stream with SAO
ahead the samples are deblocked and every column takes two beats. In every
other stream they are the input of the stream's filter and a column takes
one beat.

3.2 CTU Parameter Words
-----------------------

``ctu_in_valid``, ``ctu_in_ready`` and ``ctu_in_data`` form a valid/ready
port of 64-bit words. A band is divided into segments: the left context
columns, each CTU column of the output region, and the right context columns.
One record is sent for each segment of each band, in column order, before the
segment's first beat is needed. A luma record is one word. A chroma record is
two words, Cb first. Where ``split`` is set, the record is followed by a
second record of the same length for the CTU row below, whose SAO fields apply
to arriving rows at and below the CTU row boundary.

.. table:: CTU parameter word

   ======  =================  ===========================================================
   Bits    Name               Meaning
   ======  =================  ===========================================================
   1:0     ``sao_type``       0 off, 1 band offset, 2 edge offset
   6:2     ``sao_position``   Band position (band offset), or edge class in bits 3:2
   14:7    ``sao_offset0``    First offset, signed, already scaled by the offset scale
   22:15   ``sao_offset1``    Second offset
   30:23   ``sao_offset2``    Third offset
   38:31   ``sao_offset3``    Fourth offset
   39      ``alf_on``         ALF on for this CTB and component
   45:40   ``alf_filter``     Luma: 0 to 15 fixed set, 16 to 23 APS 0 to 7.
                              Chroma: APS in bits 45:43, alternative filter in 42:40
   49:46   ``cdef_pri``       CDEF primary strength at 8 bits
   51:50   ``cdef_sec``       CDEF secondary strength code (0, 1, 2, 4)
   53:52   ``cdef_damping``   CDEF damping minus 3
   59:54   -                  Zero
   60      ``split``          A record for the CTU row below follows
   61      ``last``           The band is the last of the picture
   62      ``prime``          The band primes the line buffers and gives no output
   63      -                  Zero
   ======  =================  ===========================================================

``split`` is used only in ALF streams with SAO ahead, for a band whose
arriving rows cross a CTU row boundary (luma ``8k+8`` or chroma ``4k+4`` a
multiple of the CTU height) with a CTU row on both sides. It is set in both
words of the first chroma record and clear in the second. The priming band
carries the parameters of the first CTU row. ``last`` and ``prime`` are equal
in every word of a band. The records of context columns at a picture edge
have all parameter fields zero. The Cr word repeats the SAO type and edge
class of the Cb word, and both chroma words carry the same CDEF fields,
because each standard codes them once for both components.

3.3 Flow Control
----------------

The block deasserts ``pix_in_ready`` and ``ctu_in_ready`` while it is in
reset, while a configuration transfer is pending in the ``clk`` domain, and
while its buffers are full. A sender may hold ``valid`` high at any time.

4 East Port
===========

4.1 Beats
---------

One east beat carries one row of the strip that the lanes filter, so every
sample has the same latency. A beat is sent in every cycle in which
``pix_out_valid`` is high.

.. table:: East beat

   =====================  ==============  ================================================
   Bits                   Name            Meaning
   =====================  ==============  ================================================
   ``16l+11:16l``         ``sample[l]``   Filtered sample of lane ``l``
   ``16l+15:16l+12``      -               Zero
   99:96                  ``lane_valid``  Bit ``l`` set where lane ``l`` holds a sample
   101:100                ``component``   0 Y, 1 Cb, 2 Cr
   104:102                ``row``         Row within the filtered band (0 to 7 or 0 to 3)
   115:105                ``column``      Output column of lane 0 (luma or chroma columns)
   116                    ``end``         Last beat of the picture
   127:117                -               Zero
   =====================  ==============  ================================================

The lanes filter strips of ``LANES`` adjacent output columns (3 in this
build). For a luma strip the beats carry rows 0 to 7. For a chroma strip they
carry Cb rows 0 to 3 and then Cr rows 0 to 3. The strips of a band follow
in column order, and the last strip of a component can be partial. The
sample fields of lanes without a sample are zero.

4.2 Credits and Link State
--------------------------

The block sends a beat only against a credit. The credit counter is zero after
reset. The receiver grants credits by holding ``pix_out_credit`` high, one
credit per cycle. The link protocol is shown below.

.. table:: East link

   =========================================  ============================================================
   Event                                      Response
   =========================================  ============================================================
   ``pix_out_active`` rises                   The receiver grants all of its free entries, then raises
                                              ``pix_out_ack``, and grants each entry that it frees later
   ``pix_out_active`` falls                   The receiver stops granting and lowers ``pix_out_ack``
   The block enters reset                     ``pix_out_active`` falls one cycle before the rest of the
                                              port logic enters reset
   The receiver resets                        ``pix_out_ack`` falls. The block lowers ``pix_out_active``
                                              and discards its credits and the rows that it has issued
                                              and not yet sent. The rest of the picture follows once the
                                              link is up again
   The receiver leaves reset while            The receiver raises ``pix_out_ack`` for one cycle. The block
   ``pix_out_active`` is high                 responds as to a receiver reset
   ``pix_out_active`` is low                  The block ignores credits. It raises ``pix_out_active``
                                              again once it has been low for 4 cycles, it is out of reset
                                              and ``pix_out_ack`` is low
   =========================================  ============================================================

The block reserves a credit for each row that it loads into the window
register, so a beat never waits at the east port. With a receiver that
returns a credit in the cycle after it takes a beat, full throughput needs 16
entries. The receiver may have at most 63 credits outstanding.

4.3 Latency
-----------

The latency is counted from the clock edge at which the window register of
the window unit (``u_window``) loads a row. The register loads at the end of
every cycle in which the unit issues a row (``issue`` high). The row's samples
are on ``pix_out_data``, with ``pix_out_valid`` high, from the eighth clock
edge after that edge, so the latency is exactly 8 cycles in every format and
component, also for a row that has waited for a credit. Rows that have been
issued and not yet sent when ``pix_out_active`` falls are discarded.

The coefficient store is read ahead of this count. Each block's filter is read
into a group entry of the window unit before the window reaches the block,
and the window register loads it with the row.

When the block holds a row ready to issue and no credit, a credit granted in
cycle ``t`` loads the row at the end of cycle ``t + 2`` (pin register, credit
counter, issue), 3 cycles after the credit.

5 Registers
===========

5.1 Register Map
----------------

The registers are 32 bits wide, on word addresses. Writes must be word
transfers (``ahb_hsize`` = 2). A write of another size completes with ERROR
at any address and changes nothing. A read of any size returns the whole word.
Reserved bits read as zero and are ignored on writes.

.. table:: Register map

   =======  ===============  ====  ================================================================
   Offset   Name             Type  Fields
   =======  ===============  ====  ================================================================
   0x000    ``ID``           RO    ``0x4D570100``
   0x004    ``CONTROL``      RW    1:0 ``format`` (0 SAO, 1 CDEF, 2 ALF), 2 ``sao_ahead`` (acts in
                                   ALF streams only), 5:3 ``bit_depth`` minus 8, 7:6 ``ctu_size``
                                   (16, 32, 64, 128)
   0x008    ``WIDTH``        RW    10:0 output luma columns ``W``
   0x00C    ``STATUS``       RO    0 ``idle``, 1 ``config_pending``, 2 ``compute_reset``
   0x010    ``COEF_ADDR``    WO    7:0 word address. A write commits ``COEF_DATA0`` to ``3``
   0x014    ``COEF_DATA0``   RW    Staging bits 31:0
   0x018    ``COEF_DATA1``   RW    Staging bits 63:32
   0x01C    ``COEF_DATA2``   RW    Staging bits 95:64
   0x020    ``COEF_DATA3``   RW    Staging bits 127:96
   =======  ===============  ====  ================================================================

After reset ``CONTROL`` is 0 (SAO, 8 bits, CTU size 16) and ``WIDTH`` is
1,920. ``COEF_DATA0`` to ``3`` have no reset value. ``COEF_ADDR`` reads as 0.
Writes to ``ID`` and ``STATUS`` are ignored with an OKAY response. Reads of
other offsets return 0, and writes to them are ignored, both with an OKAY
response.

5.2 Write Responses
-------------------

A write to ``CONTROL``, ``WIDTH`` or ``COEF_ADDR`` is carried to the ``clk``
domain and completes with wait states once that domain has answered. It is
taken, and completes OKAY, only if the compute domain is idle at that moment.
Otherwise it completes with an ERROR response and changes nothing. The same
ERROR is given for a ``format`` of 3, a ``bit_depth`` above 12, a ``WIDTH``
that is not a multiple of 8 from 8 to 2,040, and any of these writes while
the compute domain is in reset.

The compute domain is idle while no picture is in flight. A picture starts
when its first sample beat reaches the head of the west skid buffer, one or
more cycles after the beat is accepted at the port, and ends when its last
beat (``end`` set) has left the east port or has been discarded by a receiver
reset. The next picture may start before
the previous one has ended, and the domain is then busy throughout. The first
beat is held for one cycle after the start, so a coefficient commit or
configuration write that the ``clk`` domain takes before the start, or in its
cycle, precedes the picture. ``STATUS.idle`` shows a synchronized copy and
is low while the compute domain is in reset. ``STATUS.config_pending`` is high while the ``clk`` domain has no valid
configuration or a transfer of the register values is still owed to it.

5.3 Coefficient Store
---------------------

The coefficient store has 256 words of 128 bits. The 64 fixed filters of VVC
and the class-to-filter table of the 16 fixed sets are constants in the block.

.. table:: Coefficient store map

   ===========  ===========================================================
   Words        Content
   ===========  ===========================================================
   0 to 199     Luma filter ``f`` (0 to 24) of APS ``a`` at word ``25a + f``
   200 to 231   Chroma filters of APS ``a``, alternatives ``j`` and ``j+1``
                (``j`` even) at word ``200 + 4a + j/2``
   232 to 239   Overwritten during CDEF pictures with the luma block
                directions of the current band
   240 to 255   Not used
   ===========  ===========================================================

A luma word holds coefficient ``c_i`` (8 bits, signed) in bits ``8i+7:8i`` and
clip index ``i`` (2 bits) in bits ``97+2i:96+2i``, for ``i`` = 0 to 11. A
chroma word holds alternative ``j`` in bits 59:0 and ``j+1`` in bits 123:64,
each with coefficients ``c_0`` to ``c_5`` in the low 48 bits and clip indices
in the next 12. Other bits are zero.

6 Resets
========

6.1 Compute Reset
-----------------

``rst_n`` may be asserted at any time. It passes through a three-stage
synchronizer on ``clk``. The ready outputs and ``pix_out_active`` fall one
cycle before the rest of the port logic enters reset and rise no earlier than
one cycle after it leaves. Every clock gate is open while the domain is in
reset, so that gated registers also see the reset. A compute reset alone has
these effects:

- The picture in progress is abandoned. Beats accepted after the ready
  outputs fall are never taken.
- The east link goes down as in section 4.2 and the credit counter clears.
- The register file keeps its values. Once the reset ends, the whole
  configuration is transferred again to the ``clk`` domain, and the ready
  outputs stay low until it has arrived.
- The coefficient store keeps its contents.
- AHB writes that need the ``clk`` domain complete with ERROR while it is in
  reset. ``STATUS.compute_reset`` shows it.

6.2 AHB Reset
-------------

``ahb_hresetn`` is released in step with ``hclk``, as AHB-Lite requires, and
the subordinate leaves reset on the same edge as the manager, so a transfer in
the first cycle after release is taken. Assertion may be asynchronous, so the
internal reset is asserted two ``hclk`` edges after the port falls. An AHB
reset alone returns the registers to their reset values and transfers them to
the ``clk`` domain once that domain is idle. A transfer that was in flight to
the ``clk`` domain either completes there with its full data or does not
happen, because the crossing data registers have no reset and hold their value
until the crossing ends.

A write to ``CONTROL``, ``WIDTH`` or ``COEF_ADDR`` holds the data sampled at
the first edge of its data phase and starts its transfer no earlier than
three ``hclk`` edges later, once the synchronized ``ahb_hresetn`` shows that
the port was still high at the next edge. A write whose port falls before
that next edge changes no register and no coefficient word, since the write
data of a manager in reset is undefined. If the port falls later, the
transfer completes in the ``clk`` domain with the sampled data.

7 Test
======

In mode ``shift`` (``scan_en`` and ``test_mode`` high) both clocks run at
10 ns from their ports and every register is on a chain. ``test_mode`` opens
every clock gate.
