.. ==========================================================================
.. 023-ir-eco.rst    Release 1.0 rebuilt and the IR-drop ECO of release 1.1
.. ==========================================================================

===============================================================
Run 023: Release 1.0 Rebuilt and the IR-Drop ECO of Release 1.1
===============================================================

Release 1.0's VSS drop of 2.77% left 0.23% of the specification's 3% to the
top grid, and its figure took every M9 strap as an ideal source over its
whole length. The specification now shares the limit at the top's feed
points, Pad-layer straps at most 50 um apart: the block keeps at most 2.0%
on each rail from them (``doc/architecture.rst`` section 7). This run
rebuilt release 1.0 from an empty build folder, measured it from the feed
points, and added supply via stacks to its routed database as a scripted
ECO stage (``make eco-ir``), which moves no cell and no signal wire.

The machine has 15 cores and 47 GB of memory, with a 40 GB swap file added
for detailed routing. Every stage ran at the Makefile's thread counts.

1 Release 1.0 Rebuilt
=====================

``make views`` on a checkout of commit ``c9a9a18`` with an empty build
folder rebuilt release 1.0 in 4 hours 23 minutes. Every stage repeated run
022's log lines: detailed routing gave 38,419, 4,315, 2,578, 52, 15, 15 and
0 markers after its seven passes, the ECO round 38,500 down to 0 after
nine, and the clock flavour step the same two swaps.

.. code-block:: text

   [INFO FLW-0995] clock vt round 1: clk skew 76.8 ps at slow (371.6 to 448.4 ps, mean 402.3 ps), setup 3.37 ps (slow), hold 7.24 ps (fast)
   [INFO FLW-0995] clock vt round 2: clk skew 65.3 ps at slow (376.5 to 441.8 ps, mean 402.8 ps), setup 2.01 ps (slow), hold 7.24 ps (fast)

The stages took the times below.

.. table:: Stages of the release 1.0 rebuild

   ==========================  ========  ==========
   Stage                       Time      Peak memory
   ==========================  ========  ==========
   Synthesis                   6 min     0.8 GB
   Floorplan and grid          3 min     1.5 GB
   Global placement            26 min    2.1 GB
   Resizing and detailed       8 min     4.0 GB
   placement
   Clock tree                  15 min    3.6 GB
   Global routing              35 min    5.3 GB
   Detailed routing            69 min    49.0 GB
   Finishing and report        7 min     5.4 GB
   ECO round and clock         84 min    about 48 GB
   flavour step
   Report, GDS and views       17 min
   ==========================  ========  ==========

Release 1.0's own sign-off run on the rebuilt block (``signoff run
signoff/magway_ilf.toml``) ended as below, in 94 minutes, and its record
check found the 17 figures of ``runs/signoff.csv`` unchanged (setup +1.6
ps, hold +7.2 ps, 82.379 mW).

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS magway_ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Drop from the Feed Points
===========================

The release 1.1 configuration takes the feed points as the IR check's
sources (``signoff/magway_ilf_r11.sources.toml``, written by
``eco/feed_points.py``). Run on release 1.0's database with ``-D
layout=build/magway_ilf/final --only power,ir``, it read the figures below,
beside release 1.0's own reading with its pins as ideal sources.

.. code-block:: text

   ir/VDD.log:Worstcase IR drop: 1.46e-02 V
   ir/VDD.log:Percentage drop  : 2.09 %
   ir/VSS.log:Worstcase IR drop: 2.04e-02 V
   ir/VSS.log:Percentage drop  : 2.91 %

.. table:: Release 1.0's drop, by sources (estimates)

   =====  ===================  ===================  ===============
   Rail   Pins ideal           Feed points          Strap's share
   =====  ===================  ===================  ===============
   VDD    2.06% (14.4 mV)      2.09% (14.6 mV)      0.03%
   VSS    2.77% (19.4 mV)      2.91% (20.4 mV)      0.14%
   =====  ===================  ===================  ===============

The difference is the drop along the M9 straps between feed points, which
release 1.0's figure left out.

3 Points Above 1.8%
===================

``eco/ir_points.py`` lists every cell whose supply node in the IR check's
voltage file drops more than 1.8% (12.6 mV), with its master, its rail
segment and the distance along the rail to the nearest grid stack of the
net. On release 1.0 from the feed points, 17 cells of VDD and 20 of VSS lie
above it, all at the west end of one rail segment of each net.

.. code-block:: text

   ir_points: 17 cells of VDD above 1.8% (12.6 mV)
    drop mV  cell                                     master                       x um     y um  rail segment um     tap um
      14.63  sram_clock_u_lb_luma0_u_sram_2           BUFx24_ASAP7_75t_L         38.340  156.870   37.422-53.406       8.14
      14.60  hold34735                                BUFx2_ASAP7_75t_R          38.151  156.870   37.422-53.406       8.33
      12.68  FILLER_573_700                           DECAPx1_ASAP7_75t_R        40.068  156.870   37.422-53.406       6.41
   ir_points: 20 cells of VSS above 1.8% (12.6 mV)
      20.36  sram_clock_u_lb_chroma0_u_sram_0         BUFx24_ASAP7_75t_L         91.584   81.000   90.666-107.190      7.70
      20.36  sram_clock_u_coef_u_sram_0               BUFx24_ASAP7_75t_L         91.584   81.000   90.666-107.190      7.70
      12.68  FILLER_291_1730                          DECAPx6_ASAP7_75t_R        95.958   81.000   90.666-107.190      3.32

The VSS segment runs from 90.666 to 107.190 um in the channel between the
south SRAMs of columns B and C. Its only VSS stack stands at 99.28 um, where
the one VSS M9 strap of the channel crosses it. The next VSS straps, at
89.68 and 108.88 um, pass over the halos just beyond the segment's ends, so
no stack reaches the rail there. The VDD segment in the channel between
columns A and B has its nearest VDD stack at 46.48 um, and its VDD strap at
36.88 um ends 0.3 um west of the segment.

4 Cause
=======

Two SRAM clock feed buffers (``sram_clock_u_lb_chroma0_u_sram_0`` and
``sram_clock_u_coef_u_sram_0``, both BUFx24) stand at the open west end of
the VSS segment, in the rows above and below the rail at 81.0 um, and share
it. The power check gives them 28.8 and 27.8 uW, about 81 uA together, which
flows 7.7 um along an M1 and M2 rail of about 28 ohm/um (M1 and M2 of 0.018
um at 1.268 and 0.832 ohm a square, in parallel) to the stack at 99.28 um.
On VDD, ``sram_clock_u_lb_luma0_u_sram_2`` (30.4 uW) stands 8.1 um from its
stack.

VSS read 1.53% in run 015 and 2.77% in run 019 on the same grid. Each SRAM
clock feed starts with a buffer beside the driver of the clock net that
feeds it (``flow/clock_repair.tcl``, since run 015), and runs 018 and 019
changed the tree above those drivers: clock gates placed at their
registers' centre, gate branches fed through isolating buffers, and late
leaves moved onto nets higher up (``flow/clock_balance.tcl``). Run 015's
database is not on this machine, so where its feed buffers stood was not
read, and that the tree change moved them onto the open end is inferred from
the flow's history, not shown.

5 Fix
=====

The ECO stage adds via stacks and leaves every cell and signal wire as
release 1.0 routed them. ``eco/ir_feed_plan.py`` reads release 1.0's routed
DEF and finds each rail end that lies more than 4 um along its rail from a
grid stack of its net. It tries two feeds for each, nearest to the end
first:

* An M9 strap of the net over the halo beyond the end. The M2 rail is
  carried under it and a stack rises from M2 to the strap (kind m9).
* Otherwise the nearest M8 strap of the net, with no strap of the other net
  between. The stack rises from the rail to M8, and an M8 bar reaches the
  strap, which is lengthened where the stack lies beyond its end (kind m8).

Each stack repeats the grid's own (``flow/pdn_stacks.tcl``), on a block M7
track, and below M8 every new shape stays within 0.2 um, as the grid's own
landings do. Where a wire runs along the rail on M4, an M3 bar carries the
stack to a free M4 track beside it. A stack is kept only where
every new shape clears the routed wires and the other net's shapes by the
layer's spacing across and its end-of-line rule along, and where no cell
with M2 shapes lies under its M2. ``eco/ir_feeds.tcl`` draws the stacks,
the router's own checker runs over the SRAM end and the east edge in four
boxes, and every stack with a marker within 0.2 um is dropped before the
stacks are drawn again and checked again (``eco/ir_feed_prune.py``).

.. code-block:: text

   ir_feed_plan: VDD: 1367 rail ends over 4.0 um from a stack, 118 fed from an M9 strap beyond the end, 545 from an M8 strap, 704 without room
   ir_feed_plan: VSS: 883 rail ends over 4.0 um from a stack, 522 fed from an M9 strap beyond the end, 171 from an M8 strap, 190 without room
   ir_feed_plan: candidates refused by layer: M2 20485, M3 46169, M4 6508, M5 11801, M6 1055, M7 762, M8 23226
   ir_feed_prune: 471 markers, 22 stacks with a marker beside them, 1334 stacks kept
   ir_feed_prune: 450 markers, 0 stacks with a marker beside them, 1334 stacks kept
   [INFO FLW-1002] 634 stacks under M9 straps beyond rail ends, 700 stacks to M8 straps (637 straps lengthened)

The 450 markers that remain after the second drawing lie away from every
new stack. The bare checker reports such markers at the edges of its own
tiles, and the sign-off routing check, which leaves those out, judges the
whole block. Both hot ends are fed by kind m9: VSS at 81.0 um by a stack at
90.320 um under the strap at 89.68 um, VDD at 156.87 um by a stack at 37.072
um under the strap at 36.88 um, with an M3 bar to the M4 track at 156.924
um. The picture shows the VSS end after the ECO, with the rails carried
west under the M8 pads of the new stacks (``make image IMAGE_AREA="88.5
79.6 95.5 82.4"``).

.. image:: ../doc/images/ir_feed_vss.png

Four plans were drawn, each on release 1.0's database. The first had no M3
bar and found no room at the VDD end, where a wire runs along the rail's M4
track for the whole channel. The second fed both ends, but put 20 stacks
over scan flops with M2 shapes, and the sign-off placement check failed on
them:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 177 s
           fail legal: check_placement: blocked layers (20): u_classifier.u_cdef.cost_high[5]$_DFF_P_, u_classifier.u_cdef.lane_line[22]$_DFF_P_ and 18 more

The third kept stacks from over such cells and passed sign-off's placement
and frozen checks, but its M7 bars, up to 1.2 um from the rail to an M8
strap, broke the specification's power layers, which the project's
floorplan check holds to M8 and M9 with stack landings below:

.. code-block:: text

   FAIL  810 supply shapes on M3 to M7 longer than a via landing
   check_floorplan: 1 failed

The fourth, recorded here, carries each stack to its M8 strap on M8 and
keeps every new shape on M3 to M7 within 0.2 um. Its M8 bars find less
room beside the other net's M8 straps than the third plan's M7 bars did, so
it feeds 1,334 rail ends against 1,563. Of the 894 ends left without room,
most lie in the pin channels beside the SRAMs, where M3 to M5 are full of
SRAM pin wires.

6 Before and After
==================

The release 1.1 configuration's IR check on the ECO's layout read the
lines below.

.. code-block:: text

   ir/VDD.log:Worstcase IR drop: 1.11e-02 V
   ir/VDD.log:Percentage drop  : 1.59 %
   ir/VSS.log:Worstcase IR drop: 1.18e-02 V
   ir/VSS.log:Percentage drop  : 1.69 %
   ir_points: 0 cells of VDD above 1.8% (12.6 mV)
   ir_points: 0 cells of VSS above 1.8% (12.6 mV)

The new worst points lie away from the SRAM channels. On VDD it is a rail
end at the core's east edge, 8.1 um from its stack, which the planner left
without room. On VSS it lies under two clock-tree BUFx24 buffers, 1.7 um
from a stack, so the grid's pitch limits it there, not an open end.

.. code-block:: text

   ir_points: 19 cells of VDD above 1.5% (10.5 mV)
    drop mV  cell                                     master                       x um     y um  rail segment um     tap um
      11.15  output424                                BUFx2_ASAP7_75t_L         313.821   66.150  127.926-314.064      8.14
   ir_points: 12 cells of VSS above 1.5% (10.5 mV)
      11.80  clkbuf_5_21_0_clk_regs                   BUFx24_ASAP7_75t_L        283.338   45.360  127.926-314.064      1.66
      11.75  clkbuf_leaf_211_clk_regs                 BUFx24_ASAP7_75t_L        284.418   45.360  127.926-314.064      2.74

The table compares release 1.1 with release 1.0, each from its own sign-off
run and the project's own checks in this run.

.. table:: Release 1.0 and release 1.1

   ================================  ==============================  ==============================
   Item                              Release 1.0                     Release 1.1
   ================================  ==============================  ==============================
   IR drop from the feed points      2.09% (14.6 mV)                 1.59% (11.1 mV)
   VDD (estimate)
   IR drop from the feed points      2.91% (20.4 mV)                 1.69% (11.8 mV)
   VSS (estimate)
   Worst VDD point                   SRAM clock buffer at 38.3 um,   rail end at the east edge,
                                     8.1 um from its stack           8.1 um from its stack
   Worst VSS point                   SRAM clock buffers at 91.6 um,  clock-tree buffers at 283.3 um,
                                     7.7 um from their stack         1.7 um from a stack
   Cells above 1.8% (VDD, VSS)       17, 20                          0, 0
   Power at the workload (estimate)  82.38 mW                        82.38 mW
   Setup, func, SS / TT / FF         +1.563 / +123.8 / +193.7 ps     +1.560 / +123.8 / +193.6 ps
   Hold, func, SS / TT / FF          +27.9 / +15.7 / +7.24 ps        +27.9 / +15.7 / +7.24 ps
   Setup, shift, SS                  +470.2 ps                       +470.2 ps
   Hold, shift, FF                   +7.24 ps                        +7.24 ps
   clk skew at SS, extracted         65.3 ps                         65.3 ps
   drc                               pass; 52,333 markers in 17      pass; 52,706 markers in 19
                                     stock rules, not judged         stock rules, not judged
   lvs                               pass                            pass
   Router violations                 0                               0
   Frozen against release 1.0        not applicable                  pass: netlist, placement, base
                                                                     layers, clock tree, pins, pin
                                                                     order and outline kept
   Supply stacks added               none                            1,334 (634 to M9, 700 to M8)
   Own checks                        all pass                        all pass
   ================================  ==============================  ==============================

Release 1.1's full sign-off run passed 29 checks, routing, frozen, drc,
lvs, slack, ir and the four goals among them, and failed the record check
alone, because ``runs/signoff.csv`` has no figures of ``magway_ilf-r11``
yet:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4334 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for magway_ilf-r11: run once with --record, and commit it
   SIGNOFF FAIL magway_ilf-r11 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``make checks-r11`` passed every own check:

.. code-block:: text

   check_floorplan: all passed
   check_routed_tracks: 5039 M7 wires and vias, reserved tracks clear, no signal above M7
   check_lef_tracks: 25475 M7 shapes, reserved tracks open
   check_scan_shift: PASS, 8 chains of 21211 registers shifted in /work/main/build/magway_ilf/r11/final.odb
   check_reset_x: PASS, control outputs known for 200 clk cycles after reset in design.json
   check_vt_share: PASS, SLVT 9.4% of 137284 standard cells, at most 32%, in /work/main/build/magway_ilf/r11/final.odb
   clk functional registers at slow: 21001, 376.5 to 441.8 ps, skew 65.3 ps (budget 75.0 ps)
   check_lef_placement: PASS, N at x 0.000, FS at x 0.000, step 0.192 um

7 Not Checked
=============

* The ECO stage's own router checks ran on four boxes that hold every new
  stack. The sign-off routing check then judged the whole block and passed.
* No ``--record`` run of release 1.1 was made, so its record check fails
  (``signoff/pending``).
* Where run 015's feed buffers stood was not read (section 4).
* The drc check samples 141 of 704 windows. In those windows release 1.1
  adds 125 M8.W.3 and 36 M8.S.7 markers on the new M8 bars and pads, 100
  more V5.M6.AUX.2 and 100 more V7.M8.AUX.2 markers at the new stacks, and
  small changes in three other M8 rules, all in rules that stock blocks
  break too, which the check does not judge.
* The top grid's own drop from its sources to the feed points is the top's,
  and was not computed here.

