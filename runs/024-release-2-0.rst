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

.. table:: Stages of run 024

   ==========================  ========  ===========  ================================================
   Stage                       Time      Peak memory  Result
   ==========================  ========  ===========  ================================================
   Synthesis                   6 min     1.2 GB       125,470 cells
   Floorplan and grid          2 min     1.4 GB       same die, 316.224 x 213.840 um
   Global placement            29 min    2.0 GB
   Resizing and detailed       6 min     3.9 GB       setup -3.5 ps (TNS -8.3 ps) after repair
   placement
   Clock tree                  14 min    3.5 GB       1,105 hold buffers, setup -0.8 ps
   Global routing              24 min    5.3 GB       0 overflow (M2 43.30%, M3 39.38%, M4 41.66%),
                                                      setup repair from 1,770 endpoints to -38.6 ps,
                                                      713 hold buffers
   ==========================  ========  ===========  ================================================

Detailed routing had 38,405 markers after its first pass (release 1.0's
run 022: 38,419).

4 Not Run
=========

Detailed routing, finishing, the ECO round, the supply stacks, the views,
the full ``signoff run`` and the project's own checks on the routed block
had not run when this record was written.
