.. ==========================================================================
.. 024-release-2-0.rst    Release 2.0 laid out from its RTL
.. ==========================================================================

==========================================
Run 024: Release 2.0 Laid Out from Its RTL
==========================================

Release 2.0 mends three RTL faults and the shift-mode check of ``scan_en``
(``doc/release_notes_2_0.rst``). The RTL changes reach the 3-lane netlist,
so the block is placed and routed again: ``make views`` from an empty build
folder on the RTL and flow of commit ``dcdda83``, with the supply stacks of
release 1.1 drawn by the new ``make stacks`` stage. The machine has 15
cores and 47 GB of memory with a 40 GB swap file. Every stage ran at the
Makefile's thread counts (8, detailed routing and the ECO round 12).

1 Shift-Mode Constraints on the CI Placement
============================================

The first form of the ``scan_en`` change gave it an input delay against
``hclk`` and cut the other clock's launch toward each domain with false
paths through the port. ``signoff run --early`` on the CI placement of
commit ``a0b7c5e`` refused it:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 175 s
           fail crossings/shift: clk to hclk: no bound on the paths to _221481_/SE, _221482_/SE and 222 more; hclk to clk: no bound on the paths to u_classifier.alf_first_pending$_SDFFE_PP0P_/SE, u_classifier.alf_first_pending$_SDFFE_PP0P_/SE and 20999 more
   FAIL  exceptions   2 of 3 items passed, 175 s
           fail paths: 2 of 17 exceptions match no path in any mode: set_false_path at constraints/magway_ilf.shift.sdc:96, set_false_path at constraints/magway_ilf.shift.sdc:97

A crossing must be bounded by ``set_max_delay -ignore_clock_latency``, so
each domain's launch of ``scan_en`` toward the other domain's scan selects
now carries the 9,925 ps bound that chain 7 had before, and the hold at
each domain's selects is checked against that domain's own budget. The
early run then passed (constrained 19 of 19, exceptions 3 of 3). The own
check ``make check-scan-en`` read the hold at FF on the same placement:

.. code-block:: text

   hclk     224 scan selects,    224 with a hold check, worst 12.7 ps at u_regfile.ahb_hresp$_SDFF_PN0_/SE
   clk    21001 scan selects,  21001 with a hold check, worst 12.2 ps at u_reset.u_rst_sync.first$_DFF_P_/SE
   check_scan_en_hold: PASS

With release 1.1's shift SDC (``tests/cases/scan_en_hold``) it reports
``hclk 224 scan selects, none with a hold check from scan_en`` and fails.
OpenSTA passes no edge through an ICG whose test enable is held at 1, so the
check frees ``test_mode``: with it held, 14,719 gated ``clk`` selects read
as unchecked.

2 Synthesis
===========

The flow's synthesis gave 125,470 cells (32,319.0 um2) and 21,308
registers. The RTL of commit ``a0b7c5e``, which has the lane and register
file mends but not the classifier's, gave 126,165 cells (32,403.3 um2) in
a build folder of its own. The 3-lane classifier is unchanged in logic, and
the two canonical synthesis inputs differ in one temporary name, but the
mapping moves with the RTL's text. Chain 7 holds 224
``hclk`` registers, 14 more than release 1.0: the register file's held write
data (11), its confirmation count (2) and the flop of its new state (1).

A synthesis at ``LANES`` = 4 with the flow's settings, in a build folder of
its own, gave 159,085 cells against 145,771 without the second direction
search (36,801 against 35,004 um2).

3 Stages
========

``make views`` took 4 hours 10 minutes from the start of synthesis to the
last view. The stages are listed below.

.. table:: Stages of run 024

   ==========================  ========  ===========  ================================================
   Stage                       Time      Peak memory  Result
   ==========================  ========  ===========  ================================================
   Synthesis                   6 min     1.3 GB       125,470 cells
   Floorplan and grid          2 min     1.5 GB       die 317.520 x 213.840 um
   Global placement            29 min    2.1 GB
   Resizing and detailed       6 min     4.0 GB       setup -3.5 ps (TNS -8.3 ps) after repair
   placement
   Clock tree                  14 min    3.6 GB       1,105 hold buffers, setup -0.8 ps
   Global routing              24 min    5.4 GB       0 overflow (M2 43.30%, M3 39.38%, M4 41.66%),
                                                      setup repair from 1,770 endpoints to -38.6 ps,
                                                      713 hold buffers
   Detailed routing            66 min    49.0 GB      0 markers after 5 passes (38,405, 3,976, 2,453,
                                                      52, 0)
   Finishing and report        7 min     5.4 GB
   ECO round and clock         77 min    not read     setup 0.0 ps and hold -13.5 ps before repair, 314
   flavour step                                       hold buffers, 384 instances added, 841 nets
                                                      touched, 0 markers; two clock buffers swapped
   Supply stacks               11 min    5.4 GB       1,383 stacks, 0 markers beside them
   Views                       7 min
   ==========================  ========  ===========  ================================================

The clock flavour step read the routed block as below.

.. code-block:: text

   [INFO FLW-0995] clock vt round 1: clk skew 82.3 ps at slow (364.0 to 446.3 ps, mean 391.6 ps), setup 5.79 ps (slow), hold -1.64 ps (fast)
   [INFO FLW-0995] clock vt round 2: clk skew 69.4 ps at slow (367.6 to 437.0 ps, mean 391.5 ps), setup 5.12 ps (slow), hold 2.37 ps (fast)

The stacks stage planned and kept the stacks below, on the new routed DEF.

.. code-block:: text

   ir_feed_plan: VDD: 979 rail ends over 4.0 um from a stack, 167 fed from an M9 strap beyond the end, 341 from an M8 strap, 471 without room
   ir_feed_plan: VSS: 1272 rail ends over 4.0 um from a stack, 508 fed from an M9 strap beyond the end, 398 from an M8 strap, 366 without room
   ir_feed_prune: 509 markers, 31 stacks with a marker beside them, 1383 stacks kept
   ir_feed_prune: 487 markers, 0 stacks with a marker beside them, 1383 stacks kept

4 Timing
========

``signoff run signoff/magway_ilf.toml --only timing -D
layout=build/magway_ilf/routed`` ran the timing checks on the routed block
ahead of the stacks, which add no signal wire (``build/signoff-timing24``).
All eight timing checks passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1093 s
   PASS  electrical   13 of 13 items passed, 1093 s
   PASS  slack        36 of 36 items passed, 1096 s
   PASS  corners      11 of 11 items passed, 1096 s
   PASS  clocks       16 of 16 items passed, 2321 s
   PASS  exceptions   3 of 3 items passed, 2321 s
   PASS  constrained  19 of 19 items passed, 2322 s
   PASS  sdc          21 of 21 items passed, 2322 s
   figures: period_ns=0.943 setup_slack_ns=0.006326 hold_slack_ns=0.006658 timed_endpoints=1.0938e+05 exceptions=17 excepted_endpoints=64431 max_delays_ns=10.868

.. table:: Worst slack by mode and corner (routed block, sign-off timing)

   =====  ======  ==========  ==========================================================
   Mode   Corner  Slack (ps)  Path end
   =====  ======  ==========  ==========================================================
   func   SS      +6.3        setup, ``ctu_in_data[37]`` to ``u_input.u_ctu_skid.entry1[37]``
   func   FF      +6.7        hold, ``u_window.window_word[6][56]``
   func   SS      +21.8       hold, ``u_linebuf.stored[671]`` from ``u_lb_luma2.u_sram``
   shift  SS      +496.2      setup, ``u_regfile.ahb_hresp``
   shift  FF      +6.7        hold, ``u_window.window_word[6][56]``
   =====  ======  ==========  ==========================================================

Release 1.0 read +1.56 ps of setup and +7.24 ps of hold (run 023).

5 Own Checks
============

The project's own checks ran on the final database and its views, in
``build/checks24`` and ``build/magway_ilf``, and all passed.

.. table:: Own checks on run 024

   ========================  ==========================================================
   Check                     Result
   ========================  ==========================================================
   ``check-routed``          floorplan check passed; 4,704 M7 wires and vias, reserved
                             tracks clear, no signal above M7
   ``check-scan``            8 chains of 21,225 registers shifted
   ``check-scan-en``         hold of ``scan_en`` at FF: 224 ``hclk`` selects, worst +41.2
                             ps; 21,001 ``clk`` selects, worst +26.4 ps
   ``check-clock``           clk skew 69.5 ps at SS (367.6 to 437.1 ps, budget 75 ps)
   ``check-vt``              SLVT 9.8% of 136,524 standard cells
   ``check-x``               control outputs known for 200 clk cycles after reset
   ``check-lef-placement``   N and FS on a 0.192 um grid, 25,797 M7 shapes clear of the
                             top's tracks
   ========================  ==========================================================

The SRAM clock pins lead the ``clk`` register mean by 60.2 to 136.6 ps at SS
and 33.5 to 77.9 ps at FF (``check-clock``).

6 Not Run
=========

The full ``signoff run signoff/magway_ilf.toml`` on the final block, with
the frozen, IR, DRC and LVS checks, the goals and the record, and the
``--record`` and ``--release`` runs, had not run at this record. Run 025
(``runs/025-release-2-0-signoff.rst``) made them, drew the supply stacks
again and signed the block off.
