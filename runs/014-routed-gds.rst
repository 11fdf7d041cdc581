.. ==========================================================================
.. 014-routed-gds.rst    Detailed routing to GDS and the first full sign-off
.. ==========================================================================

======================================================================
Run 014: Detailed Routing to GDS and the First Full Sign-off Run
======================================================================

Run 013's global-route database (RTL of commit ``5dd269e``, frozen; flow of
commit ``73c1013``) was taken through detailed routing, fill, the final
report and the GDS with ``make finish DRT_END_ITER=5``, then through the
ECO stage with ``make eco ECO_REPAIR=0``, the hand-off views with
``make views``, and the whole of ``signoff run signoff/magway_ilf.toml``
(``-j 10 --record``, on ``base/6_final``). No stage before detailed routing
was run again: their inputs had not changed. Detailed routing and the final
stage ran on 12 threads (``ROUTE_CORES``), the ECO stage on 4.

``DRT_END_ITER`` is new in the ``Makefile``: it passes the router's last
pass (``-droute_end_iter``), and is empty by default, which leaves the
router's own limit of 64 passes. It was set to 5 here so that the step
would end within the session whatever its progress.

1 Detailed Routing
==================

.. table:: Detailed routing by pass (12 threads)

   ======  ==========  ========  ===========
   Pass    Time (min)  Markers   Peak memory
   ======  ==========  ========  ===========
   0       61          59,343    46.3 GB
   1       70          9,324     47.8 GB
   2       48          6,997     47.8 GB
   3       27          220
   4       3           10
   5       0.5         1
   ======  ==========  ========  ===========

Pin access took 12 min before pass 0, and the step 3 h 44 min in all.
Passes 0 to 2 gave the same marker counts as in run 013, so the router
repeats at a fixed thread count; pass 0 took 61 min against 52 in run 013,
with a global-route experiment (section 5) sharing the machine. Run 013
was stopped in pass 3, and its record read the slow fall from pass 1 to
pass 2 as a sign of many passes to come. That reading was wrong: pass 3
removed 97% of what was left.

.. table:: Markers by type and layer after passes 0, 2 and 3

   ==============  =======  ======  ======  =====  =====  =====
   Type            Pass     M2      M3      M4     M5     M6
   ==============  =======  ======  ======  =====  =====  =====
   EOL keep-out    0        17,874  2,119   1,446  82     9
                   2        2,547   393     253    21     1
                   3        69      15      10     0      0
   Short           0        5,454   1,151   532    79     298
                   2        354     85      24     1      31
                   3        38      12      2      1      1
   Metal spacing   0        1,375   1,091   607    133    4,743
                   2        130     285     47     15     908
                   3        8       13      2      1      20
   ==============  =======  ======  ======  =====  =====  =====

The one marker left is an M6 spacing marker between signal net
``net22995`` and a VSS via stack's M6 landing at (233.65, 90.75) um. It
bears out run 013's reading of the M6 markers: the grid's stack landings
on M6 are 0.054 um squares off the M6 track grid, and wide metal for the
spacing table. The router found 0 antenna violations.

2 Finish and ECO Stage
======================

Fill placed 194,165 filler cells. The final database holds 336,304
instances (142,139 without fillers) and 135,907 nets, all routed; cell area
is 36,101 um2 with the SRAMs, 55% of the core. The final stage's own drop
analysis (vectorless, ORFS defaults) is not the sign-off figure and is not
used.

The ECO stage ran on the routed and filled database with ``ECO_REPAIR=0``:
no port net to rename, no cell moved in legalization, no net changed, so
the routed wiring stood, and the stage wrote its final database, report
and GDS. The ECO database has the same instances and routed nets as the
base one (compared by script); its DEF writes the same wires in a shorter
form.

Every ``make finish`` merges the GDS again (10 min), since the flow's merge
step depends on a target that is always remade; the GDS has the same size.

A test of routing only changed nets was run beside it, on a copy of the
routed database: one net's wiring was removed between
``global_route -start_incremental`` and ``-end_incremental``, and the
detailed router then took up track assignment for all 1.06 million guide
wires, that is every net, as on the stand-in in run 009. It was stopped
there. An ECO that changes any net therefore routes the block again
(about 3.5 hours), which is why the last marker and the misses below are
left to the next rebuild's flow settings rather than to an ECO round.

3 Full Sign-off Run
===================

``signoff run signoff/magway_ilf.toml -D layout=.../base/6_final -j 10
--record --out build/signoff-full14`` ran every check of both modes at
every corner. Most checks that had a pending row written before routing
now pass, and fail only on that row ("nothing fails under the pending
row"): antenna, placement, structure, grid, crossings, equiv, macros,
gatesim (the final netlist from all four starts), parasitics, lvs,
corners, power, ir, sdc, constrained and exceptions. lock, size, bench,
design, coverage and mutants pass outright.

.. table:: Checks that miss on the routed block

   ============  ==================================================================
   Check         Figure
   ============  ==================================================================
   slack         setup at SS (func): -15.7 ps, 9 of 44,298 endpoints, -72.5 ps
                 in all; worst from ``ctu_in_valid`` through a hold buffer on
                 the port (67.5 ps) to the enable of
                 ``u_input.u_ctu_skid.u_entry0_gate``. Hold at FF (func and
                 shift): -1.8 ps, 3 endpoints, all scan inputs
   electrical    slew at SS: 140 pins over 0.32 ns, worst 0.444 ns, all scan
                 inputs (SI) of flip-flops; 63 at TT, 60 at FF
   clocks        port skew at SS: ``u_linebuf.lb_luma0_address[3]`` 49.8 ps
                 after the mean (limit 47.15 ps), 1 of 451 port registers;
                 47.16 ps at TT
   rtl           3,158 registers differ, and output ``pix_out_data[96]``, as
                 in run 013 (section 6 there)
   ============  ==================================================================

Setup at global route read +0.1 ps at estimated parasitics, and the routed
block reads -15.7 ps; hold +10.0 ps (margin 10 ps) became -1.8 ps. The
flow's repair margins are therefore too small for the gap between
estimated and extracted parasitics at this size.

Static IR drop, which run 012 estimated at 3.4% (VDD) and 4.3% (VSS) with
the flow's own analysis, is 2.22% on VDD and 1.77% on VSS in sign-off's
analysis at the workload's power (estimates, since the SRAMs have typical
views only), within the 3% limit.

Three checks had not ended when the machine running them was shut down:
``drc`` (the layout rule check over windows of the die), ``routing`` and
``record``. They have no result for run 014, and the run's databases, GDS
and logs went with that machine; the figures in this record were read off
its logs while the run went on. The three checks stay open until the next
routed block has been through them.

4 Hand-off Views
================

``make views`` wrote the LEF, and ``scripts/check_lef_tracks.py`` found
the reserved M7 tracks open in it (24,044 M7 shapes, none on a reserved
track). The netlist, the Liberty view of each corner and the SPEF were
being written when the machine was shut down, so run 014 has no complete
set of views; the view step has not been seen to finish on a routed
block.

5 Global-Route Capacity by Layer (Experiment)
=============================================

On run 013's clock-tree database, global routing alone was run again with
more capacity taken off M2 to M4 and less off M5 to M7 (adjustments of
0.55, 0.45, 0.35 and 0.2, against the platform's 0.25 on every layer), on
2 threads:

.. table:: Global-route demand by layer, platform adjustment and experiment

   =====  ==========  ==========  =========  ==========
   Layer  Demand      Usage       Demand     Usage
          (0.25)                  (exp.)
   =====  ==========  ==========  =========  ==========
   M2     480,615     36.08%      318,337    43.17%
   M3     618,458     32.77%      497,953    38.73%
   M4     453,740     32.10%      455,887    40.40%
   M5     213,912     13.43%      340,805    21.24%
   M6     241,259     19.30%      404,958    28.54%
   M7     32,629      4.08%       47,310     5.67%
   =====  ==========  ==========  =========  ==========

No layer overflowed, and the wire grew from 1.43 m to 1.45 m (+1.5%).
Usage is of the capacity left after the adjustment, so it rises while the
demand on M2 falls by a third. Whether this shortens detailed routing, whose
first three passes are mostly M2 and M3 markers, is untested.

6 Grid Landings on M6 (Experiment)
==================================

The grid step was run again, outside the flow, on run 013's tap-cell
database with a changed ``flow/pdn_stacks.tcl``: the V5 and V6 vias of each
stack move onto the nearest M6 track (at most 0.032 um from the rail), on
bars of minimum width (M5 0.024 um, M6 0.032 um by 0.072 um, M7 0.032 um)
that reach back to the V4 and V7 vias on the rail. All 22,855 stacks were
changed, 22,287 of them off the rail; both nets' shapes are connected
(``check_power_grid``) and every supply pin is on the grid. The changed
step has not been through detailed routing.
