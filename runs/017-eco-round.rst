.. ==========================================================================
.. 017-eco-round.rst    ECO round on run 015's routed block
.. ==========================================================================

==============================================
Run 017: ECO Round on Run 015's Routed Block
==============================================

The scripted ECO stage (``flow/eco.tcl``) ran with repair on the routed and
filled database of run 015 (RTL of commit ``5dd269e``, frozen; flow of
commit ``b4c923c`` to detailed routing). It read the layout's own
parasitics, repaired slews, setup and hold, legalized the new and resized
cells only, and routed the block again on 12 threads. The stage was run
with the ORFS command that the ``Makefile`` gives for it, since the staged
clock-tree scripts had already changed for run 018, and ``make eco`` would
have rebuilt the block from the tree on. Its ``flow/eco.tcl`` is that of
this record's commit but for two later changes: the second round took its
10 ps setup margin from ``SETUP_SLACK_MARGIN=10`` on the command line, and
both rounds extracted the block before saving it (section 5).

1 Timing View of the Stage
==========================

The first attempt read the routed block as hold-critical everywhere. With
one extraction in a session of two corners, the fast corner kept no
parasitics, and the stage reported the worst hold at -81.9 ps, with 3,200
endpoints to repair, against sign-off's -4.1 ps on 8 endpoints. The stage
now writes the extraction once and reads it into each corner
(``read_spef -corner``). It then reads the block as sign-off does.

.. code-block:: text

   before:  wns max 0.0    tns max 0.0     worst slack min -81.9
   after:   wns max -8.3   tns max -50.6   worst slack min -2.2

Setup and its total match sign-off's to the tenth of a picosecond. Hold
reads 1.9 ps better than sign-off's at FF.

2 Repair
========

.. table:: Repair on the extracted layout

   ==================================  ==========================================
   Step                                Result
   ==================================  ==========================================
   Design repair (slew margin 5%)      6 slew violations, 6 buffers on 6 nets
   Setup repair                        11 endpoints, -8.3 ps to +2.8 ps, 4 cells
                                       to a faster Vt and one pin swap
   Hold repair (10 ps margin)          608 endpoints, 886 hold buffers, worst
                                       hold +10.0 ps
   Nets that reach a new, moved or     1,770
   resized cell
   ==================================  ==========================================

3 Routing
=========

The first routing attempt kept the wiring of every unchanged net and
destroyed only the 1,770 changed nets (incremental global routing, then
detailed routing on the routed database). The same session had also placed
routing blockages over the reserved M7 tracks. The detailed router flagged
no marker in the first 20% of its first pass and 1,750,838 by 30%, and
printed 102 warnings of markers it could not cost, all on M2 at wires that
it had not routed itself. The run was stopped there.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 1750838 violations.

OpenROAD's incremental detailed routing therefore does not serve this
block, as in run 007. The stage routes every signal net again from its
guides once any net has changed. ``ECO_INCREMENTAL=1`` keeps the unchanged
wiring, for a later version of the router. The M7 blockages were dropped,
since the reserved tracks are open without them (section 5).

.. table:: Detailed routing of the whole block by pass (12 threads), two rounds

   ======  ===================  ===================
   Pass    Round 1 markers      Round 2 markers
   ======  ===================  ===================
   0       37,988               38,153
   1       3,973                4,083
   2       2,131                2,423
   3       59                   26
   4       4                    4
   5       1                    4
   6       0                    0
   ======  ===================  ===================

Each round took 64 to 66 minutes, the router 53 of them, with a peak of
48.9 GB.

4 Second Round
==============

The first round's repair met setup at +2.8 ps, but the block routed again
read -3.9 ps (TNS -14.0 ps, hold +6.3 ps): routing every net afresh moves
setup by several picoseconds. A second round on the first one's result
repaired setup with a 10 ps margin (25 endpoints, 16 cells to a faster Vt,
5 pin swaps), 5 slews (5 buffers, 5 resizes) and 95 hold endpoints (98
buffers), and routed again. It read setup 0.0 ps (no violation) and hold
+7.8 ps. The ECO stage now repairs setup with that 10 ps margin in one
round.

.. table:: Timing through the rounds (stage's own extraction, SS setup, FF hold)

   ================================  ==========  =========  ==========  ========
   Database                          Setup WNS   Setup TNS  Hold WNS    Cells
                                     (ps)        (ps)       (ps)        added
   ================================  ==========  =========  ==========  ========
   Run 015, routed                   -8.3        -50.6      -2.2
   Round 1, repaired                 +2.8        0          +10.0       892
   Round 1, routed                   -3.9        -14.0      +6.3
   Round 2, repaired                 +10.0       0          +10.0       103
   Round 2, routed                   0.0         0          +7.8
   ================================  ==========  =========  ==========  ========

5 Sign-off of Round 2
=====================

The second round's database, its GDS (``do-6_report do-gds`` of the eco
variant) and the hand-off views were taken as the block's final ones, and
``signoff run signoff/magway_ilf.toml -j 8`` ran on them
(``build/signoff-full18``).

.. table:: Sign-off of run 015 and of run 017's second round

   ==============  ===================================  ===================================
   Check           Run 015                              Run 017, round 2
   ==============  ===================================  ===================================
   slack           setup -8.3 ps SS (11 endpoints),     met at every corner in both modes;
                   hold -4.1 ps FF (8 endpoints)        the pending row is stale
   electrical      slews over 0.32 ns: 37 pins SS,      10 pins at SS (worst 0.436 ns at
                   11 TT, 70 FF                         ``u_linebuf.stored[687]`` SI, on a
                                                        230 um scan step); TT and FF pass
   clocks          passed                               one clock pin at 63.4 ps against
                                                        60 ps at TT
   drc             passed (141 windows)                 V1.M2.EN.2 48,970, M3.S.6 2,689,
                                                        M2.S.6 449, V1.S.3 28, M2.S.2 1
   lvs             passed                               20 M2 stubs of the database missing
                                                        from the GDS
   crossings       passed                               2 reset crossings unlisted in mode
                                                        shift (section 6)
   routing         passed                               Min_Area M2 32,796, Corner_Spacing
                                                        M3 7,923, M4 2,470, M2 1,164 and
                                                        more in the database's own wires
   exceptions,     passed                               fail on the shift constraints'
   constrained                                          first form for scan_en (section 6)
   record          passed                               endpoint counts changed with the
                                                        shift constraints (section 6)
   ==============  ===================================  ===================================

Every other check passed as in run 015: lock, size, structure, bench,
design, placement, equiv, coverage, grid, gatesim, power, mutants,
parasitics, corners, macros, ir, rtl and sdc.

The routing, drc and lvs misses come from the stage itself, not from the
router, which left 0 markers. Extraction re-encodes every routed wire as
one path through its vias, and the stage extracted the block before saving
it. Sign-off's own rule check then finds minimum-area and corner-spacing
faults in the database's wires, where run 015's database, saved by the
router's stage, had none. The DEF written from that
database is a little over half the size (96 MB against 174 MB), and its
GDS stream joins short segments (22 warnings, "Joining path ... because of
short-edged begin or end segments") and draws the via enclosures of the
paths differently. Extracting run 015's routed database in a separate
session and writing the DEF before and after showed the same change of
form (182 MB to 104 MB). The stage now saves the router's own wiring before
its closing extraction, and with no change takes over the routed database
as it stands. That fix has not yet been run through a round.

6 Scan Enable in Mode Shift
===========================

Mode ``shift`` now holds only ``test_mode`` and times ``scan_en`` as a clk
input under the 4.0 ns shift budget. On run 015's layout its worst setup
path is +2,611 ps at SS, through a chain of 30 buffers (3.2 ns), and its
worst hold path +20.3 ps at FF. The first form gave ``scan_en`` an input
delay against each clock and two false paths for the copy against the
other clock. Sign-off found that the false paths matched no path and left
the crossing paths to the other domain unbounded, so the second form keeps
the clk input delay only and bounds the paths to hclk's 210 scan selects by
the shift period less its setup uncertainty (``set_max_delay 9925``). With
``scan_en`` free, a capture cycle in mode shift has the reset crossings of
mode func, which sign-off's crossings check asked to be listed for mode
``shift`` too.

With the second form and the two crossing entries, ``signoff run --only
exceptions,constrained,slack,crossings`` on round 2's database
(``build/signoff-sdc18``) passes exceptions (3 of 3), constrained (19 of
19) and crossings (11 of 11). Slack passes every timing item and fails only
on its pending row, which no longer has a miss under it and has been
removed.

7 Own Checks
============

.. table:: The project's checks on round 2's database

   =============================  ======  ==============================================
   Check                          Result  Figure
   =============================  ======  ==============================================
   floorplan and routed tracks    PASS    3,823 M7 wires and vias, reserved tracks clear
   LEF tracks and placement grid  PASS    23,732 M7 shapes; N and FS on a 0.192 um grid
   scan shift                     PASS    8 chains, 21,211 registers
   X after reset                  PASS    control outputs known 200 cycles after reset
   SLVT share                     PASS    9.7% of 135,559 standard cells
   clock                          FAIL    clk skew 81.9 ps at SS (355.4 to 437.3 ps),
                                          67.4 ps at FF; budget 75 ps
   =============================  ======  ==============================================

The clock check now reads the final database with its extracted
parasitics, one SPEF a corner. On run 015's block it reads 82.2 ps at SS,
where the tree database at placement parasitics had read 134.8 ps with the
platform's clock-wire model. The SRAM clock pins stand 59.0 to 127.4 ps
ahead of the registers' mean at SS and 36.1 to 77.1 ps at FF.

8 Not Done
==========

- No round with changes has yet run with the stage's current order (save,
  then extract), so the routing, drc and lvs misses stand until one does,
  and run 017's timing figures rest on the re-encoded wires. The stage's
  path without changes (``ECO_REPAIR=0``) ran in its current form on run
  015's routed block and left the database byte for byte as it was.
- The slews at SS lie at the end of a 230 um scan step, which the current
  flow splits every 60 um; an ECO round does not restitch.
- The views of round 2 were written with the view step's commands run by
  hand, for the reason given at the top.
