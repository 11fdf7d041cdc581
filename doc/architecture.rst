.. ==========================================================================
.. architecture.rst    Specification of the Magway-ILF block
.. ==========================================================================

===========================
Magway-ILF Specification
===========================

Magway-ILF is one of the two in-loop filter slices of the video decoder. It
takes the deblocked samples of one vertical stripe, applies SAO, CDEF or ALF,
and returns the filtered samples exactly 8 cycles after they enter the window
register. It is hardened as one flat ASAP7 block, ``magway_ilf``, closed at
943 ps at SS, 0.63 V, 100 C. The ports, beats and registers are specified in
:doc:`interface`, the filter arithmetic in :doc:`function` and the internal
streams in :doc:`units`.

The RTL is frozen at commit ``5dd269e``. A later change to ``rtl/`` needs a
reason from a timing or sign-off report, a review finding or a failing test,
and the run that calls for it is named in ``runs/``.

1 Operating Point
=================

The block runs ``LANES`` filter lanes, each of which produces one sample per
cycle. The operating point is summarized below.

.. table:: Operating point

   ===========================  ==============================================
   Item                         Value
   ===========================  ==============================================
   Compute clock ``clk``        943 ps (1.06 GHz)
   Fabric clock ``hclk``        2.5 ns (400 MHz), asynchronous to ``clk``
   Scan shift (mode ``shift``)  10 ns on both clocks
   Lanes                        3
   Peak throughput              3.18 Gsample/s (3.0 required)
   Latency, window to east      8 cycles in every format
   Sample word                  12-bit sample and 4 flag bits
   ===========================  ==============================================

2 Scan Order
============

2.1 Bands
---------

Samples arrive in bands of 8 luma rows, each followed by the co-located band
of 4 Cb and 4 Cr rows. One west beat is one column of a band. The filtered
band lags the arriving band by the vertical reach of the filters: the filtered
luma band ``k`` covers rows ``8k`` to ``8k+7`` and needs rows ``8k-3`` to
``8k+10``. The line buffers hold the 6 rows above the arriving band and the
arriving band supplies the other 8. Chroma has a reach of 2 rows, 4 stored
rows and 4 arriving rows. The decoder therefore sends luma bands that start 3
rows below an 8-row boundary and chroma bands that start 2 rows below a 4-row
boundary, and the first band of a picture only primes the line buffers.

With this order every ALF 4x4 block and every CDEF 8x8 block of the filtered
band lies wholly inside the 14-row column, so classification needs no
look-ahead across bands. A raster order would need 9 to 10 stored luma rows,
because ALF classification reads rows ``i-3`` to ``i+6`` around a 4x4 block
and CDEF needs the whole 8x8 block before its first row is filtered.

2.2 Formats
-----------

A stream has one of three formats, set in ``CONTROL``.

.. table:: Stream formats

   ============  ============  =========================================================
   Format        Standard      Filtering
   ============  ============  =========================================================
   SAO           HEVC, VVC     SAO band and edge offsets in the lanes
   CDEF          AV1           CDEF primary and secondary taps in the lanes
   ALF           VVC           ALF in the lanes, on SAO output when ``sao_ahead`` is set
   ============  ============  =========================================================

VVC filters the SAO output in both ALF classification and ALF filtering. In
an ALF stream with SAO on, SAO is therefore applied to each arriving column at
the column assembly, and the line buffers, classifier and window hold SAO
output. SAO of the band's first and last arriving rows needs the deblocked
rows next to them, so such a stream sends 10 deblocked luma rows, or 6 rows
of each chroma component, in two beats per column. The west port then carries
0.75 beats per cycle.

2.3 Stripes
-----------

A stripe as dealt is at most 2,048 luma columns wide, which is the width of
the line buffers. It includes 4 luma and 3 chroma context columns on each
side, which are read but not sent east, so a stripe has at most 2,040 output
columns. Within a band the lanes work on strips of ``LANES`` adjacent output
columns. A luma strip takes 8 cycles (rows 0 to 7) and a chroma strip takes 8
cycles (Cb rows 0 to 3, then Cr rows 0 to 3).

3 Units
=======

The data flow runs from the west port through the line buffers and the column
delay to the strip window, and from there through the lanes to the east port.
The units are listed in that order.

.. table:: Units

   =============  ===========================================================  =========  ===========================
   Unit           Function                                                     Clock      Modules
   =============  ===========================================================  =========  ===========================
   Input          West skid buffers, band and segment sequencing               clk        ``magway_input``
   Line buffer    Five line-buffer SRAMs, read-before-write per word, SAO      clk        ``magway_linebuf``,
                  ahead of ALF, column assembly                                           ``magway_sao_ahead``
   Column delay   FIFO of 16 assembled columns                                 clk        ``magway_column_delay``
   Classifier     ALF 4x4 class and transpose, CDEF 8x8 direction and          clk        ``magway_classifier``
                  variance, direction store for the chroma band
   Coefficient    Coefficient SRAM, fixed filters and class map, prefetch,     clk        ``magway_coef``
                  idle-only loads
   Window         Strip buffer, window register, row issue                     clk        ``magway_window``
   Lane           Tap selection, ALF clip or CDEF constraint, 12 multiplies,   clk        ``magway_lane``
                  adder tree, rounding and clip
   Output         Credit counter, east link state, output register             clk        ``magway_output``
   Register file  AHB-Lite subordinate, configuration and status               hclk       ``magway_regfile``
   Crossings      Request and acknowledge handshakes, reset synchronizers      both       ``magway_crossing``,
                                                                                          ``magway_reset``
   =============  ===========================================================  =========  ===========================

SAO uses the same lane stages as CDEF and ALF with the multiplier inputs at
zero, so every format has the same depth. CDEF chroma takes the direction of
the co-located luma 8x8 block from the direction store.

4 Pipeline
==========

The lane pipeline has no stall. The output unit reserves an east credit for
each row that it issues from the window, so a row loaded into the window
register always reaches the east port 8 cycles later. Missing input, group
entries or credits only insert bubbles ahead of the window. Each block's
filter is read from the coefficient SRAM into the group stream before the
window reaches the block.

.. table:: Lane pipeline

   =====  ==================================================================
   Stage  Work
   =====  ==================================================================
   W      Window register (the latency count starts here)
   1      Tap selection with padding and boundary limits, coefficients
   2      Tap differences, ALF clip, CDEF shift of the difference, SAO offset
          selection
   3      CDEF constraint, pair sums, Booth recoding, CDEF range
   4      Partial products and seven carry-save levels
   5      Last carry-save levels and the final adder, with the centre and the
          SAO offset as rows
   6      Rounding shift, clip to bit depth, CDEF clamp
   7      CDEF centre add
   8      Output register, drives the east port
   =====  ==================================================================

5 Memories
==========

All six macros are single-port ASAP7 fakeram views with one read or one write
per cycle. Their Liberty is typical only, so their arcs carry a 10% derate and
figures that rest on them are estimates.

.. table:: Memories

   ===================  ====================  ============  ==================================================
   Instance             Macro                 Words x bits  Content
   ===================  ====================  ============  ==================================================
   ``u_lb_luma0..2``    ``fakeram7_256x256``  256 x 256     Luma row pairs, 8 columns of 2 rows per word
   ``u_lb_chroma0..1``  ``fakeram7_256x256``  256 x 256     Chroma row pairs, 4 columns of Cb and Cr per word
   ``u_coef``           ``fakeram_256x128``   256 x 128     Luma filters, or two chroma filters, per word
   ===================  ====================  ============  ==================================================

Each line-buffer word is written once per band and read at least once, once
every 21 cycles at 3 lanes, so one port suffices. The SRAM pins come straight
from registers next to each macro, so each access is decided a cycle ahead and
the read of the next word is repeated while the column stream holds back the
word's last column. Read data is valid only in the cycle after the read and is
registered then. The coefficient store holds the 200
luma and 64 chroma filters of eight APS sets in 232 words. The 64 fixed
filters of VVC and the class-to-filter table of the 16 fixed sets are
constants. AHB loads commit one word per SRAM write from a 128-bit staging
register and are taken only while the compute domain is idle, because no word
is free for double buffering.

6 Clocks, Resets and Modes
==========================

``clk`` clocks everything except the AHB subordinate and its register file,
which run on ``hclk``. Configuration and coefficient commits pass to ``clk``
through a four-phase request and acknowledge handshake with held data
registers, and status passes back through two-flop synchronizers. Each
crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. Clock groups are not used.

The logic uses synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. Resets of each domain alone are specified in
:doc:`interface` section 6. Every clock gate is forced open while its
domain's reset is asserted, so that gated registers see the synchronous
reset.

.. table:: Modes

   =========  =========  ===========  ===================================
   Mode       scan_en    test_mode    Clocks
   =========  =========  ===========  ===================================
   ``func``   0          0            ``clk`` 943 ps, ``hclk`` 2.5 ns
   ``shift``  1          1            ``clk`` and ``hclk`` at 10 ns
   =========  =========  ===========  ===================================

Every register is a scan flop. Chains do not cross clock domains and do not
end on a synchronizer's first stage. They are stitched by location after
placement and stitched again once the clock tree is built: each domain's
registers are then taken leaf clock net by leaf clock net, the latest
arrival first, and by location within a leaf net, so that no step of a
chain captures on a later clock than it launches on. Clock gates are ASAP7 ICG cells behind
a wrapper, with their test enable driven from ``test_mode``, and gate the
column delay, window, lanes and line-buffer staging.

The fakeram inputs need 50 ps of hold at every corner, so the clock pins of
the six macros are scheduled ahead of the registers around them. The flow
aims each pin 50 ps ahead of the ``clk`` register mean at FF with placement
parasitics, and feeds it from the net of the ungated tree that comes nearest
that aim, so the lead is what the nearest net gives. The released layout
(release 2.0) has a lead of 60.2 to 136.6 ps at SS and 33.5 to 78.0 ps at
FF (run 025, :doc:`integration` section 4.1). The lead comes off the setup of every
register-to-SRAM path, and the SRAM read paths gain it.

The port budgets count from the registers' mean clock arrival, so each
register on a port path must lie within 5% of the period of that mean at
every corner. After the tree is built, port registers that stand more than
60% of that margin ahead of the mean get a clock buffer of their own, one
for each leaf clock net.

7 Floorplan
===========

The outline is a rectangle of about 1.5:1 with the long side east-west.
Utilization counts standard cells and macros over the core and starts at 52%.
The core height is set by the macro stack: two macros of 84 um, row halos and
at least one tapped row between them. The width then follows from 52% of the
synthesized area. The macros form a block at the west end, two high and three
wide, flush with the core edges.

.. table:: Macro placement

   ======  ===================  ===================  ======================
   Column  North                South                Pins face
   ======  ===================  ===================  ======================
   A       ``u_lb_luma0``       ``u_lb_luma1``       East (mirrored)
   B       ``u_lb_luma2``       ``u_lb_chroma0``     West
   C       ``u_lb_chroma1``     ``u_coef``           East (mirrored)
   ======  ===================  ===================  ======================

Columns A and B face each other across a channel of about 20 um, which holds
the column assembly. Column C faces the column delay and the lanes, which run
east toward the output registers at the east edge. The register file sits at
the south edge.

.. table:: Pins

   =====  ====================================  ======================
   Edge   Pins                                  Layer
   =====  ====================================  ======================
   West   Samples in, CTU parameters            M6 (over the macros)
   East   Samples out                           M4 and M6
   South  AHB-Lite, clocks, resets, test        M5
   =====  ====================================  ======================

Signals route on M1 to M7. Every third M7 track belongs to the top level for
its reference-fetch bus and carries no block wire, via or obstruction. The
power grid uses M8 and M9, with block pins on M9, and reaches the M1 and M2
rails and the macros' M4 pins through via stacks placed off the reserved M7
tracks. The M9 straps are 1.6 um wide, one of each net every 9.6 um. The M8
straps run along the rows, 0.15 um wide and halfway between two rails, one of
each net every 8 rows, so that the stacks on the rails beside them keep their
spacing. At least one VDD and one VSS M9 stripe lie inside the channel.

The static IR drop is at most 3% of the supply on each rail, with 4 mW for
each macro, and this limit covers the block and the top grid together,
because their drops add. It is shared at the top's feed points. The top
feeds every M9 strap through V9 vias from Pad-layer straps that run east-west
across the block, VDD and VSS in pairs, at most 50 um apart for each net. The
block's own drop, measured from those feed points at the workload's power
and the typical corner (0.7 V, 25 C), is at most 2.0% (14 mV) on each rail.
The top keeps at least 1.0% (7 mV) from its sources to the feed points, with
both instances drawing at once.

The block's share includes each M9 strap's own drop between feed points. A
strap carries about 3.5 mA (116 mA of an instance over 33 straps of a net),
and M9 has about 0.24 ohm per um at 1.6 um. Fed from its two ends only, a
209.5 um strap would drop about 22 mV at mid-span, more than the whole
share. Fed every 50 um, each span drops about 1.3 mV at its middle, which
the block's 2.0% holds. The top's 1.0% must carry both instances, 232 mA a
rail, so its grid from the sources to the feed points is at most about 30
milliohms a rail.

8 Budgets
=========

The period of 943 ps carries 28 ps of setup uncertainty and a 5% OCV derate,
and macro arcs carry 10%. A line-buffer read therefore leaves about 610 ps
after the SRAM's 240 ps clock-to-output, and a west input leaves about 470 ps
after its 425 ps external delay. SLVT cells are at most 32% of all cells.

The block was first estimated at about 50,000 cells. The first synthesis
(run 001) gave 135,948 cells at three lanes and 158,482 at four, so the plan
was corrected to about 125,000 cells at three lanes, with a limit of twice
that in the block's limits file. Each lane holds twelve signed 8 by 14
multipliers of its own with their adder tree, and twelve tap clips, each
with the ALF clip and the CDEF constraint of one tap pair. That is about
19,700 cells a lane. The classifier and the coefficient unit take about
32,800 more, since the ALF gradients and the CDEF direction search run at
the column rate. A 4-lane build holds a second direction search
(:doc:`units` section 4), about 13,300 cells more (run 024).

The cells by unit were counted at three lanes by two hierarchical syntheses
of the frozen RTL with run 015's synthesis settings, each in a build folder
of its own. The unit count keeps the boundaries of the units of section 3
(``SYNTH_KEEP_MODULES``) and flattens everything inside them. The module
count keeps every module (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``). The table gives both counts, and the
registers of the unit count.

.. table:: Synthesized cells by unit at three lanes (unit and module counts)

   =================  ==========  =========  ============
   Unit               Unit count  Registers  Module count
   =================  ==========  =========  ============
   Input                   2,002        600         2,114
   Line buffer            10,838      1,870        11,084
   Column delay            9,385      4,417         9,382
   Classifier             28,286      3,513        29,563
   Coefficient             4,483        447         4,694
   Window                 19,753      5,422        19,735
   Lanes (three)          59,244      5,181        73,799
   Output                    409         75           408
   Register file           1,070        198         1,070
   Crossings                 299         48           300
   Top level                   9          0             9
   SRAM macros                 6          0             6
   Total                 135,784     21,771       152,164
   =================  ==========  =========  ============

A lane takes 19,638 to 19,953 cells in the unit count, lane 0 the most. In
the module count the twelve tap clips take 12,942 of a lane's 24,286 cells,
and the multipliers with their adder tree 5,353. The CDEF direction search
takes 14,218 cells of the classifier and the ALF gradients 9,441.

The flat synthesis of run 015 gave 124,026 cells and 21,211 registers. The
unit count lies 11,758 cells (9.5%) above it and the module count 28,138
cells (22.7%), because flat synthesis merges and removes logic across the
boundaries that the hierarchical counts keep. Of the 560 registers that it
saves against the unit count, 506 are in the window, 32 in the column delay,
21 in the lanes and one in the output unit. The rest of the difference is
logic and buffers, which the flat netlist does not assign to units. The
counts by unit therefore give the shares of the block, and its size is the
flat count.

Run 015's netlist has 16,814 um2 of standard cells, 18,594.5 um2 after the
swap to scan flops, and the SRAMs add 15,370 um2. At 52% utilization this
needs a core of about 65,300 um2, and run 015's core of 311.904 by 209.520 um
(65,350 um2) holds it at 52.0%. The floorplan sizes the core from the
synthesized area. Release 2.0's netlist (run 024) has 18,731.0 um2 of
standard cells after the swap to scan flops, so its core is 1.296 um
wider, 313.200 by 209.520 um (65,621 um2) at 52.0%, in a die of 317.520
by 213.840 um (67,898 um2).
