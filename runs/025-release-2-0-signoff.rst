.. ==========================================================================
.. 025-release-2-0-signoff.rst    Sign-off of release 2.0
.. ==========================================================================

======================================
Run 025: Sign-off of Release 2.0
======================================

Run 024 (``runs/024-release-2-0.rst``) laid out release 2.0 and passed
sign-off's timing checks on the routed block. This run made the full
sign-off of its final block, found two faults of the project's own making,
mended both, drew the supply stacks again and signed the block off. The RTL
and the flow up to the ECO round are those of run 024 (commit ``dcdda83``),
and the routed database is run 024's. Every stage ran at the Makefile's
thread counts.

1 Feed Points
=============

The floorplan sizes the core from the synthesized area. Release 2.0's
netlist has 18,731.0 um2 of standard cells, against release 1.0's
18,594.5, so its core is 1.296 um wider (313.200 by 209.520 um) and its die
is 317.520 by 213.840 um (67,898 um2, against 67,621). The power grid then
has 33 M9 straps of VDD, one more than release 1.0, at x 315.28 um.

``eco/feed_points.py`` held the strap counts of run 015's floorplan as
constants, so the committed feed points of the sign-off IR check left the
new strap unfed. It now reads the straps of a database through
``eco/m9_straps.tcl``. ``make check-feed-points`` compares the committed
points with those of the database, and runs in ``make signoff`` and on the
CI placement. On run 024's final database it read:

.. code-block:: text

   feed_points: FAIL, signoff/magway_ilf.sources.toml does not match build/checks25/m9_straps.txt (33 VDD straps, 33 VSS straps)

The points were written again (165 of each net). CI also checks that the
committed points differ from those of release 1.x's straps
(``tests/cases/feed_points``). A first run with ``--record`` had started on
the old points, and it was stopped after four minutes and started again on
the new ones.

2 Record Run
============

``signoff run signoff/magway_ilf.toml --record`` on run 024's final block
wrote the main figures to ``runs/signoff.csv`` and failed on ``drc`` alone
(``build/signoff-record24``, 82 minutes):

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 1000 s
           fail rule/M8.L.1: 12 of 'Minimum feature length of M8 : 40nm' at (315.12, 106.32) in magway_ilf, (315.12, 104.16) in magway_ilf, (315.12, 99.84) in magway_ilf and 9 more; stock blocks have none
           fail rule/M8.S.1: 20 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (89.90, 76.09) in magway_ilf, (89.90, 76.08) in magway_ilf, (108.59, 78.27) in magway_ilf and 17 more; stock blocks have none
           fail rule/M8.S.4: 13 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm : 60nm' at (89.90, 76.09) in magway_ilf, (89.90, 75.02) in magway_ilf, (89.90, 73.94) in magway_ilf and 10 more; stock blocks have none
           fail rule/M8.S.5: 7 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (108.59, 64.22) in magway_ilf, (315.12, 106.36) in magway_ilf, (315.12, 99.89) in magway_ilf and 4 more; stock blocks have none
   SIGNOFF FAIL magway_ilf (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_latency_cycles=8 bench_throughput_gsps=3.163 synth_cells=1.2546e+05 die_area_um2=67898 core_area_um2=65622 cell_area_um2=20628 wire_length_um=1.2251e+06 power_mw=80.995 period_ns=0.943 setup_slack_ns=0.006201 hold_slack_ns=0.004209 timed_endpoints=1.0938e+05 exceptions=17 excepted_endpoints=64431 max_delays_ns=10.868

The deck ran on 141 of the die's 704 windows. Every other check passed:
frozen, lvs, routing, ir (1.67%, 11.7 mV, from the 165 feed points of each
net), goals, and all timing checks (setup +6.2 ps at SS on
``ctu_in_data[37]``, hold +4.2 ps at FF on ``ctu_in_data[38]``, both in
the input skid buffer).

3 Cause
=======

Every marker lay on a shape of the stacks stage. The router's checker, which
the stage runs, passed them, and the planner (``eco/ir_feed_plan.py``) kept
clearance only from the other net. Its M8 shapes met the net's own shapes in
three ways:

* Two stacks at the core's east edge, 64 nm apart on one VSS strap, drew
  bars 54 nm wide 10 nm apart (M8.L.1, M8.S.1, M8.S.3 to S.5 at x 315.12
  um).
* A stack beside the SRAMs lengthened a VSS strap westward by 87 um, past
  the M8 pads of stacks placed earlier 12 nm above it (M8.S.1 and S.4 at x
  89.90 and 108.59 um).
* A pad 60 to 120 nm high stood 40 nm from the other net's strap (M8.S.4
  and S.5), where the deck asks 60 or 80 nm.

A KLayout script of the kit's M8 rules (S.1 to S.5, L.1, A.1) on the whole
final GDS found 539 markers (L.1 201, S.1 182, S.4 72, S.3 58, S.5 26), and
none on run 024's routed GDS.

4 Mend
======

The planner now judges each new M8 shape against every M8 shape, of its own
net too:

* Two shapes apart keep the spacing that the deck asks for the edges at the
  gap: 40 nm, 46 nm where they face along less than 80 nm (the deck
  measures the facing parts, M8.S.3), 60 or 80 nm where an edge at the gap
  is 60 to 80 or 80 to 120 nm long (S.4, S.5). A shape is taken with the
  shapes of its net that overlap it, as the deck merges them. S.6, which
  the kit's own grid breaks, is not kept.
* Two shapes of one net that overlap leave no step or stub shorter than 80
  nm in their outline, unless the shorter edge lies inside the other shape,
  as a bar's end inside its strap. A bar may stand 40 nm out of its strap
  (M8.L.1), and the lengths of its edges there stay with it for its
  neighbours' spacing.
* A strap's lengthening is judged on its new piece.
* A stack joins the segment of its nearest strap that lies nearest the rail
  end. The planner took the westmost segment at that height before, so
  that a stack beside the SRAMs lengthened a strap by up to 87 um, and the
  long pieces then blocked other stacks.

The stage now runs ``eco/m8_rules.drc`` (the same rules, written for this
project) on the final GDS of the stacks and fails on any marker
(``eco/m8_markers.py``). ``make ci`` shows it passing on a small clean
layout and failing on the two faults above (``make m8-cases``,
``tests/cases/m8_rules``).

Each form of the mend was judged by the M8 script on the whole GDS:

.. table:: Forms of the mend

   ==========================================  =======  ===========================================
   Form                                        Stacks   Result
   ==========================================  =======  ===========================================
   Run 024's planner                           1,383    539 M8 markers on the whole block
   Other net's spacing by shape widths         1,302    60 markers (S.4 52, S.3 4, S.5 4)
   Every edge of both shapes counted           921      stopped: too few stacks
   Edge lengths at the gap, 80 nm steps        1,246    3 markers (S.5, a bar's 102 nm stub 74 nm
                                                        from the next bar)
   Bars' stub lengths kept                     1,249    0 markers; sign-off ``ir`` 2.04% on VSS
   Bars 40 nm out of their strap               1,217    0 markers; sign-off ``ir`` 2.15% on VDD
   Nearest strap segment                       1,725    2 markers (S.3, a strap's new piece facing
                                                        a pad along 57 nm at 40 nm)
   Facing length from the merged shapes        1,723    0 markers; sign-off ``ir`` 1.51% on VDD
   ==========================================  =======  ===========================================

The worst points of the two IR misses lay at rail ends beside SRAM column C
(x 128 um), under clock buffers, where run 024's stacks had fed the rail and
the stricter planner had found no room: VSS at y 138.78 um (14.3 mV, under
``clkbuf_5_10_0_clk_regs``) and VDD at y 133.11 um (15.0 mV, under
``clkbuf_leaf_6_clk``). A full ``--release`` run on the 1,249 stacks had
passed every check that had finished, drc among them, and ir against the
limit of 3%. Its figure of 2.04% stood above the 2.0% goal, and the run was
stopped before its routing and goals checks. The 2.15% came from
``signoff run --only ir``.

5 Stacks
========

``make stacks views`` drew the stacks of the last form on run 024's routed
database in 17 minutes and the views in 9:

.. code-block:: text

   ir_feed_plan: VDD: 979 rail ends over 4.0 um from a stack, 167 fed from an M9 strap beyond the end, 506 from an M8 strap, 306 without room
   ir_feed_plan: VSS: 1272 rail ends over 4.0 um from a stack, 492 fed from an M9 strap beyond the end, 600 from an M8 strap, 180 without room
   ir_feed_prune: 519 markers, 42 stacks with a marker beside them, 1723 stacks kept
   ir_feed_prune: 487 markers, 0 stacks with a marker beside them, 1723 stacks kept
   m8_markers: PASS, no M8 marker in /work/main/build/magway_ilf/stacks/m8.lyrdb

The stage kept 1,723 stacks, against run 024's 1,383. ``signoff run
--only ir`` on the final block (``build/signoff-ir27``) read 1.51% (10.6
mV) on VDD and 1.46% (10.2 mV) on VSS, against 1.67% and 1.46% with run
024's stacks.

6 Sign-Off
==========

``signoff run signoff/magway_ilf.toml --release`` on the final block
(``build/signoff-release26``, 75 minutes):

.. code-block:: text

   signoff 1.6d: magway_ilf (block, asap7); logs in /var/cache/magway/build/signoff-release26
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  frozen       7 of 7 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 645 s
   PASS  grid         7 of 7 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  crossings    11 of 11 items passed, 1291 s
   PASS  power        4 of 4 items passed, 1405 s
   PASS  rtl          7 of 7 items passed, 1448 s
   PASS  placement    4 of 4 items passed, 1639 s
   PASS  macros       11 of 11 items passed, 1841 s
   PASS  electrical   13 of 13 items passed, 2600 s
   PASS  parasitics   3 of 3 items passed, 2602 s
   PASS  slack        36 of 36 items passed, 2607 s
   PASS  corners      11 of 11 items passed, 2608 s
   PASS  ir           2 of 2 items passed, 2769 s
   PASS  exceptions   3 of 3 items passed, 4230 s
   PASS  constrained  19 of 19 items passed, 4230 s
   PASS  clocks       16 of 16 items passed, 4230 s
   PASS  sdc          21 of 21 items passed, 4231 s
   PASS  routing      6 of 6 items passed, 4492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=8 bench_throughput_gsps=3.163 synth_cells=1.2546e+05 die_area_um2=67898 core_area_um2=65622 cell_area_um2=20628 wire_length_um=1.2251e+06 power_mw=80.994 period_ns=0.943 setup_slack_ns=0.006199 hold_slack_ns=0.00641 timed_endpoints=1.0938e+05 exceptions=17 excepted_endpoints=64431 max_delays_ns=10.868
   SIGNOFF PASS magway_ilf: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed. The record check compared the run's figures with
those that the record run of section 2 wrote, and all lay within 2%. Setup
is met by +6.2 ps at SS (``ctu_in_data[37]`` into the CTU skid buffer) and
hold by +6.4 ps at FF in both modes (``ctu_in_data[38]``, the same
buffer); the worst hold at SS is +21.9 ps, on a read path from
``u_lb_luma2.u_sram``. The IR check read 1.51% (10.6 mV) on VDD and 1.46%
(10.2 mV) on VSS from the feed points, and the power check 81.0 mW at the
workload, both estimates that rest on the SRAMs' typical-only views.

7 Own Checks
============

The project's own checks ran on the final database and its views, in
``build/checks26``, and all passed.

.. table:: Own checks on run 025

   ========================  ==========================================================
   Check                     Result
   ========================  ==========================================================
   ``check-routed``          floorplan check passed; 4,704 M7 wires and vias, reserved
                             tracks clear, no signal above M7
   ``check-scan``            8 chains of 21,225 registers shifted
   ``check-scan-en``         hold of ``scan_en`` at FF: 224 ``hclk`` selects, worst +41.2
                             ps; 21,001 ``clk`` selects, worst +26.4 ps
   ``check-clock``           clk skew 69.4 ps at SS (budget 75 ps); SRAM lead 60.2 to 136.6 ps at SS, 33.5 to 78.0 ps at FF
   ``check-vt``              SLVT 9.8% of 136,524 standard cells
   ``check-x``               control outputs known for 200 clk cycles after reset
   ``check-lef-placement``   N and FS on a 0.192 um grid, 26,137 M7 shapes clear of the
                             top's tracks
   ``check-feed-points``     165 feed points of each net match the 33 M9 straps of each
   ========================  ==========================================================

8 Not Run
=========

The stages up to the ECO round were not run again: their inputs are those
of run 024. CI (``.ci/run`` in a clean clone with an empty HOME) passed on
commit ``0e5ac8c`` in 30 minutes and on commit ``78c23c3`` in 34 minutes.
