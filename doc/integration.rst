.. ==========================================================================
.. integration.rst    Notes for the top-level integration of Magway-ILF
.. ==========================================================================

=============================
Magway-ILF Integration Notes
=============================

The decoder top instantiates Magway-ILF twice, once for each filter slice.
Both instances use the same GDS, LEF, Liberty, netlist, SPEF and SDC views.
This document gives what the top level must provide and what it can rely on.

The views and figures below are those of release 2.0: the block that run
024 (``runs/024-release-2-0.rst``) built with ``make views`` from an empty
build folder on the RTL and flow of commit ``dcdda83``, with the supply
stacks and views of run 025 (``runs/025-release-2-0-signoff.rst``), which
change no cell, signal wire or pin. Its outline, pins and supply straps
differ from those of releases 1.0 and 1.1, whose figures are in the release
notes of those releases and their runs' records.

1 Picture Delivery
==================

The decoder deals each picture to the slices in vertical stripes. A stripe as
dealt, context included, is at most 2,048 luma columns, so a stripe has at
most 2,040 output columns. Two stripes of 1,920 output columns carry 8K at
120 frames a second. Every band carries 4 luma and 3 chroma context columns
on each side, which are the neighbour's samples at an inner edge and padding
with the ``outside`` flag at a picture edge. The output region of a stripe
starts and ends on a CTU column boundary or at the picture's right edge.

The decoder sends one CTU parameter record for each segment of each band, as
:doc:`interface` section 3.2 gives, and a second record for the CTU row below
where an ALF stream with SAO ahead crosses a CTU row boundary.

2 East Receiver
===============

The write-back receiver follows the link protocol of :doc:`interface` section
4.2 and drives ``pix_out_ack``. It needs at least 16 entries for full
throughput when it returns a credit in the cycle after it takes a beat. Each
cycle of credit return added to that loop needs one more entry.

3 Placement
===========

3.1 Outline and Pins
--------------------

The block is a rectangle of 317.520 x 213.840 um with its origin at the
lower-left corner (run 024). Its signal pins lie on three edges, as listed
below from the LEF of run 024. The north edge has no pins.

.. table:: Signal pins by edge (run 024)

   =====  ==============================================  =====  =====================
   Edge   Ports                                           Pins   Layer
   =====  ==============================================  =====  =====================
   West   ``pix_in_*``, ``ctu_in_*``                      196    M6
   East   ``pix_out_*``                                   132    M4 and M6, alternate
   South  ``ahb_*``, ``clk``, ``hclk``, ``rst_n``,        115    M5
          ``scan_*``, ``test_mode``
   =====  ==============================================  =====  =====================

The south pins lie between x = 136.668 um and 304.620 um, east of the
SRAMs, with ``clk`` at 164.652 um and ``hclk`` at 166.092 um (pin centres).

3.2 Orientations
----------------

M7 runs north-south, so the tracks that the block leaves to the top are x
positions. The block may be placed in orientation N or FS.

FS mirrors the block about its horizontal axis and leaves every x position
as it is. The reserved tracks, the M5 pins and the M9 pin straps of an FS
instance therefore lie at the same x as those of an N instance, and both
orientations use one x grid. The sample ports keep their sides, with
the input on the west edge facing the decoder and the output on the east
edge facing the write-back. Only the south edge, with the clocks, resets,
AHB-Lite and test ports, moves to the north. The two instances can thus
stand side by side or one above the other, with their control edges facing
each other or apart.

S and FN are not allowed. They mirror the block east-west, which puts the
sample input on the east edge and the output on the west edge, against the
data flow of the decoder. They also move the reserved tracks to 0.048 um past
a multiple of 0.192 um from the instance's origin, so that a mirrored
instance needs an x grid of its own, 0.096 um off that of an N instance. On
that grid the south pins fall half an M5 pitch off the kit's default M5
tracks. The orientations E, W, FE and FW turn M7 east-west, across the
reference-fetch bus, and are not allowed either.

3.3 Placement Grid
------------------

The grid below is given for a top level whose reserved M7 tracks lie at
0.144 um plus multiples of 0.192 um from its own origin, as in the block.
These are every third track of the kit's default M7 grid (0.016 um plus
multiples of 0.064 um). A top level that reserves the tracks through another
x position ``R`` adds ``R`` - 0.144 um to every x below. The placement point
is the lower-left corner of the placed instance, as DEF gives it, and ``n``
and ``m`` are integers.

.. table:: Placement grid

   ===========  ===========  ===================  ==================================================
   Orientation  x (um)       y (um)               Pins on the kit's default tracks
   ===========  ===========  ===================  ==================================================
   N            0.192 n      0.192 m              Every signal pin
   FS           0.192 n      0.016 + 0.064 m      M5 and M6 pins. The M4 pins of the east edge lie
                                                  8 nm or more off the M4 tracks.
   ===========  ===========  ===================  ==================================================

On this grid every reserved M7 track of each instance lands on a reserved
track of the top, and every reserved track of the top that crosses an
instance is one that the block leaves open. The x grid follows from the M7
tracks alone. The y grid serves only to put the edge pins on tracks. In FS
the M4 and M6 pins of the east and west edges lie at other offsets from the
instance's origin, and no y puts both layers on the default tracks.

``make check-lef-placement`` reads the LEF view and checks both orientations
at the first two points of the grid. The make variables
``TOP_TRACK_ORIGIN``, ``TOP_TRACK_PITCH``, ``INSTANCE_X``, ``INSTANCE_STEP``
and ``INSTANCE_ORIENT`` describe another top level. On the LEF of run 025 the
check passes, with 1,653 reserved tracks on top tracks in each orientation
and none of the block's 26,137 M7 shapes within spacing of a top track. It
fails with ``INSTANCE_X=0.064``, one M7 track off the grid.

3.4 Routing over the Block
--------------------------

The top routes over an instance only on the reserved M7 tracks, for the
reference-fetch bus, and above M9, where its Pad-layer supply straps cross
the instance and drop V9 vias onto the M9 supply pins (section 8.1). The LEF
has no shape on V9 or on the Pad layer. The LEF obstructions are
the block's own shapes without bloat, so that the reserved tracks stay open,
and the gaps between them on M1 to M9 are not free for the top. The top
therefore places routing blockages over each instance on M1 to M8, on M9
beside the pin straps, and on M7 between the reserved tracks.

The final DEF of run 025 has no M7 shape on a reserved track
(``make check-routed``, 4,704 M7 wires and vias).

4 Clocks
========

4.1 Insertion Delay and Skew
----------------------------

``clk`` and ``hclk`` are asynchronous to each other, and the top needs no
relation between them. The port budgets of section 5 count from the mean
arrival of each clock at the block's registers. The top therefore balances
each clock pin as a sink whose insertion delay is the mean below, at each
corner.

The figures were measured by ``make check-clock`` on the final database of
run 025 (``final.odb``) with its extracted parasitics, one SPEF view a
corner (``views/magway_ilf.slow.spef`` and ``magway_ilf.fast.spef``). The
two views rest on one set of extraction rules.

.. table:: Clock insertion delay at the registers (run 025, routed, extracted)

   ========  ======  ========  =========  ========  =========  =========
   Clock     Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Registers
   ========  ======  ========  =========  ========  =========  =========
   ``clk``   SS      367.6     391.5      437.1     69.4       21,001
   ``clk``   FF      229.1     252.7      296.3     67.2       21,001
   ``hclk``  SS      120.7     123.4      129.7     9.0        224
   ``hclk``  FF      72.2      75.2       80.6      8.4        224
   ========  ======  ========  =========  ========  =========  =========

The clock pins of the six SRAMs are scheduled ahead of the registers around
them, so that the SRAM inputs get their hold time. Their lead on the ``clk``
register mean, from the same run and check, is given below.

.. table:: SRAM clock lead on the ``clk`` register mean (run 025, routed, extracted)

   =======================  =======  =======
   SRAM                     SS (ps)  FF (ps)
   =======================  =======  =======
   ``u_coef.u_sram``        60.2     33.5
   ``u_lb_chroma0.u_sram``  67.0     38.9
   ``u_lb_chroma1.u_sram``  124.2    70.1
   ``u_lb_luma0.u_sram``    109.5    60.2
   ``u_lb_luma1.u_sram``    115.4    66.4
   ``u_lb_luma2.u_sram``    136.6    78.0
   =======================  =======  =======

The Liberty views of run 025 also carry clock-tree-path arcs on both clock
pins, written by the timing-model generator. They do not agree with the
table above (``clk`` at SS from 98.9 ps on the minimum arc to 290.3 ps on
the maximum arc; at FF from 60.4 to 172.6 ps). A top-level tree that balances on those arcs
must be checked against the table until the two are reconciled.

4.2 Uncertainty and Derates
---------------------------

The block's constraints (``constraints/magway_ilf.func.sdc`` and
``magway_ilf.shift.sdc``) carry 28 ps of setup uncertainty on ``clk`` and
75 ps on ``hclk`` in mode ``func``, 75 ps on both in mode ``shift``, and
10 ps of hold uncertainty, with a 5% OCV derate on cells and nets.

5 Port Budgets
==============

A budget is the time that the top may take outside the block, counted from
the clock edge at the mean register arrival of section 4. For an input it
covers the launch in the top and the wire to the pin. For an output it
covers the wire from the pin and the setup of the capturing register. The
minimum input and output delay is 0 ps on every port, against the same
reference. The budgets
assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that each
output drives 10 fF.

The budgets of mode ``func`` are given below, from
``constraints/magway_ilf.func.sdc``.

.. table:: Port budgets, mode ``func`` (943 ps and 2.5 ns)

   ==========================================================  ======  =========  ==========
   Ports                                                       Clock   Input      Output
   ==========================================================  ======  =========  ==========
   ``pix_in_valid``, ``pix_in_data``                           clk     425 ps
   ``pix_in_ready``                                            clk                425 ps
   ``ctu_in_valid``, ``ctu_in_data``                           clk     470 ps
   ``ctu_in_ready``                                            clk                470 ps
   ``pix_out_credit``, ``pix_out_ack``                         clk     380 ps
   ``pix_out_valid``, ``pix_out_data``, ``pix_out_active``     clk                380 ps
   ``scan_in[6:0]``, ``scan_out[6:0]``                         clk     300 ps     300 ps
   ``scan_in[7]``, ``scan_out[7]``                             hclk    300 ps     300 ps
   ``ahb_hresetn`` and the other AHB-Lite inputs               hclk    1,250 ps
   ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``            hclk               1,250 ps
   ==========================================================  ======  =========  ==========

``scan_en`` and ``test_mode`` must be held low in mode ``func``. ``rst_n`` is
asynchronous and has no budget. The block bounds its path from the pin to
the reset synchronizer, and the top must drive it without glitches.

The budgets of mode ``shift`` are given below, from
``constraints/magway_ilf.shift.sdc``. Both clocks run at 10 ns and
``test_mode`` is held high. ``scan_en`` has a budget against each clock, and
its setup and hold are checked at the scan selects of each domain against
that domain's clock. Its hold is checked against that clock's budget, so
that its change between shift and capture reaches no scan flop too early.
Its setup toward every scan select is bounded to the shift period less its
setup uncertainty (9,925 ps), without the clock latency, because taken
against one clock toward the other domain's scan selects it is a crossing.

.. table:: Port budgets, mode ``shift`` (10 ns on both clocks)

   ==========================================================  ======  =========  ==========
   Ports                                                       Clock   Input      Output
   ==========================================================  ======  =========  ==========
   ``pix_in_*``, ``ctu_in_*``, ``pix_out_*``, ``scan_*[6:0]``  clk     4,000 ps   4,000 ps
   ``ahb_*``, ``scan_in[7]``, ``scan_out[7]``                  hclk    4,000 ps   4,000 ps
   ``scan_en``                                                 both    4,000 ps
   ==========================================================  ======  =========  ==========

6 Resets
========

Each clock domain has its own active-low reset, listed below. Every reset is
synchronous, because no ASAP7 scan flop has an asynchronous one, so each
clock must run while its reset is asserted.

.. table:: Resets

   ===============  ======  =================================  =====================  ==========================
   Port             Domain  Assertion                          Release                Shortest low pulse
   ===============  ======  =================================  =====================  ==========================
   ``rst_n``        clk     Any time, through a synchronizer   Any time               Two rising edges of clk
   ``ahb_hresetn``  hclk    Any time, acts two hclk edges      In step with hclk,     Four rising edges of hclk
                            after the pin falls                as AHB-Lite requires
   ===============  ======  =================================  =====================  ==========================

A fall of ``ahb_hresetn`` just ahead of an edge can be missed by the first
stage of its synchronizer, so the pin must be low at four rising edges for
the internal reset to be asserted in every case.

The two resets may be asserted and released in any order. At power-up both
are asserted with both clocks running. Once both are released, the register
file transfers its reset configuration to the ``clk`` domain, and the west
ready outputs stay low until it has arrived. The east link comes up as
:doc:`interface` section 4.2 gives. The effects of each reset alone are
specified in :doc:`interface` section 6.

7 Scan
======

Every register of the block is on one of 8 scan chains, and no chain crosses
a clock domain. In mode ``shift`` both clocks run at 10 ns from their pins,
and ``test_mode`` opens every clock gate. The chains of run 025, as the
project's shift check (``make check-scan``) traced them in its final
database, are listed below.

.. table:: Scan chains (run 025)

   =========  =======  ===========  ==================================
   Chain      Clock    Registers    Ports
   =========  =======  ===========  ==================================
   0 to 5     clk      3,001 each   ``scan_in[i]`` to ``scan_out[i]``
   6          clk      2,995        ``scan_in[6]`` to ``scan_out[6]``
   7          hclk     224          ``scan_in[7]`` to ``scan_out[7]``
   =========  =======  ===========  ==================================

A full load takes as many shift cycles as the longest chain. Chain 7 shifts
on ``hclk``, so the tester drives both clocks. The chains are stitched by
location after the clock tree is built, and their lengths can change in a
later run.

8 Power
=======

8.1 Supply Pins
---------------

The supply pins are M9 straps, 1.6 um wide, that run north-south over the
height of the block from about 2.15 um to 211.69 um. They are listed below
from the LEF of run 025, with centres measured from the instance's west
edge. An FS instance has them at the same x.

.. table:: M9 supply pins (run 025)

   =====  ======  ===============  ==========
   Net    Straps  First centre     Pitch
   =====  ======  ===============  ==========
   VSS    33      3.28 um          9.6 um
   VDD    33      8.08 um          9.6 um
   =====  ======  ===============  ==========

Releases 1.0 and 1.1, 1.296 um narrower, have 32 VDD straps.

The 9.6 um pitch is 50 reserved-track pitches, so instances whose x differ
by a multiple of 9.6 um present their straps at the same positions of a top
grid of that pitch.

The top feeds every M9 strap of both nets through V9 vias from Pad-layer
straps that run east-west across the instance, VDD and VSS in pairs, with
the straps of one net at most 50 um apart. Each crossing of an M9 strap with
a Pad strap of its net is a feed point. The block's IR-drop figure is read
with the pairs centred 6.92 um plus multiples of 50 um from the instance's
south edge, VDD 2.5 um south of each centre and VSS 2.5 um north, and one
source of 1.6 by 1.6 um at each feed point (165 VDD and 165 VSS points).
``eco/feed_points.py`` writes them from the M9 straps of the database, and
``make check-feed-points`` fails when the committed points differ from
those of the final database. The figure changes
little with the pairs' offset, because each M9 span between feed points
drops about 1.3 mV at its middle.

8.2 IR-Drop Share
-----------------

The specification's limit of 3% of the supply on each rail covers the drop
in the block and in the top grid together, since the two add. It is shared
at the feed points of section 8.1 (:doc:`architecture` section 7). The
block's own drop from the feed points is at most 2.0% on each rail, at the
workload's power and the typical corner (0.7 V, 25 C). The top's drop from
its sources to the feed points, with both instances drawing at once, must
stay within what is left. Each instance draws 81.0 mW at that workload
(run 025, estimate), about 116 mA on each rail.

The block's share from release 2.0's sign-off IR check is given below, with
what is left for the top.

.. table:: Static IR drop per rail from the feed points (run 025, estimates)

   =====  =================  ======  ================
   Rail   Release 2.0        Share   Left for the top
   =====  =================  ======  ================
   VDD    1.51% (10.6 mV)    2.0%    1.49%
   VSS    1.46% (10.2 mV)    2.0%    1.54%
   =====  =================  ======  ================

Release 2.0 feeds every rail end that lies more than 4 um from a grid stack
of its net, where a stack fits, with a via stack to an M9 strap beyond the
end or to the nearest M8 strap segment of the net (1,723 stacks,
``make stacks``). No cell of either rail drops more than 1.8%. The worst
VDD point lies under the buffer that drives the clock pin of
``u_lb_luma0.u_sram``, at x 38.3 um, y 153.63 um, and the worst VSS point
under two clock-tree buffers at x 265.0 um, y 41.04 um. Releases 1.0 and 1.1
read 2.09% and 1.59% on VDD and 2.91% and 1.69% on VSS from the same kind of
feed points (run 023).

The top keeps its drop from its sources to the feed points within the
share left for it, with both instances drawing their power at once.

9 SRAM Timing
=============

The six SRAM macros have Liberty views at the typical corner only. Sign-off
times their arcs at SS and FF with a 10% derate in place of the 5% OCV, and
every figure that rests on them is an estimate. In this document those are
the power and IR-drop figures of section 8. The port budgets of section 5 do
not depend on them, because no port path passes through an SRAM.
