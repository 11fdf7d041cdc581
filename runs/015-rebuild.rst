.. ==========================================================================
.. 015-rebuild.rst    Rebuild with the run-014 fixes in the flow
.. ==========================================================================

=======================================================
Run 015: Rebuild with the Fixes that Run 014 Called for
=======================================================

The block was rebuilt from an empty build folder (the machine of run 014
had been replaced, and its build folder with it) with the RTL of commit
``5dd269e`` (frozen). Synthesis, floorplan and placement ran with
``make finish`` on 8 threads (flow of commit ``d6221e2``). The clock-tree
stage stopped twice on faults of the flow, which commits ``5fe2ce8`` and
``77759f4`` mend, and was then run in several variants of the repair
margins, the tree builder's settings and the SRAM clock feeds, each from
the same placed database in a build folder of its own (section 3). The
last variant, with the flow of commit ``b4c923c``, ran on 2 threads
(``NUM_CORES=2``; the ``Makefile``'s default is 8) and went on through
global routing (8 threads), detailed routing and fill (12 threads,
``ROUTE_CORES``), the GDS, the ECO stage (``make views ECO_REPAIR=0``),
the hand-off views and the whole of ``signoff run`` (``-j 8 --record``,
on ``base/6_final``). The placement-stage inputs of commits ``d6221e2``
and ``b4c923c`` are the same.

1 Changes against Run 014
=========================

.. list-table:: Flow changes and the run-014 figure that each answers
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Run-014 figure
   * - Register arrays mapped to flip-flops right after ``proc``
       (``flow/synth_arrays.tcl``), and the RTL registers that synthesis
       then merges or makes constant listed under ``[[retimed]]``
     - rtl check: 3,158 registers differ, since widened memories pair
       registers with wrong partners (run 013, section 6)
   * - Grid stacks land on M6 with bars of minimum width on an M6 track
       (``flow/pdn_stacks.tcl``)
     - the one marker left after pass 5, and 4,743 M6 spacing markers
       after pass 0, at the stacks' 0.054 um M6 landings
   * - Global-route adjustment 0.55, 0.45, 0.35 on M2 to M4 and 0.2 on M5
       to M7, from global routing on (``flow/route_layers.tcl``)
     - 17,874 M2 end-of-line and 5,454 M2 short markers after pass 0;
       demand on M2 fell by a third at global route (run 014, section 5)
   * - ``SETUP_SLACK_MARGIN`` 0 to 20 ps, and back to 0 (section 3)
     - setup +0.1 ps at global route, -15.7 ps routed
   * - ``HOLD_SLACK_MARGIN`` 10 to 15 ps, and back to 10 ps (section 3)
     - hold +10.0 ps at global route, -1.8 ps routed
   * - ``SLEW_MARGIN`` 20%
     - 140 scan-input pins over 0.32 ns at SS

Section 3 adds three changes that this run's own faults called for: a
wider reach of legalization after the tree, a scan restitch check that
leaves out the chains' tails, and SRAM clock feeds as buffer chains.

2 Synthesis, Floorplan and Placement
====================================

.. table:: Figures to placement

   ==================================  ==========================================
   Figure                              Value
   ==================================  ==========================================
   Synthesized cells                   124,026 (run 013: 125,751), 21,211 flops
   Synthesized area                    16,814 um2 of standard cells and
                                       15,370 um2 of SRAMs (5 of 33.25 x 84 um,
                                       1 of 16.72 x 84 um)
   Cell area after the scan swap       18,594.5 um2
   Core and die                        311.904 x 209.520 um core (776 rows),
                                       316.224 x 213.840 um die (67,621 um2),
                                       1.48:1, 52.0% utilization
   Grid stacks                         22,467, each on one M7 track and landing
                                       on M6 at minimum width (21,899 off the
                                       rail)
   Global placement                    24.5 min (timing-driven)
   Setup at placement                  WNS -50.4 ps, TNS -2,029 ps before
                                       repair; WNS -3.5 ps, TNS -10.0 ps after
   Floorplan and scan check            passed (8 chains)
   ``signoff run --early``             lock, placement, constrained,
                                       exceptions, sdc pass (PARTIAL)
   ==================================  ==========================================

Synthesis took 9 minutes. With the register arrays mapped right after
``proc``, it gives 1,725 cells fewer than run 013's. The rtl check on this
run's floorplan database, whose netlist has the scan flops but no chains,
left 1,282 registers differing and 39 netlist registers without an RTL
partner: the lanes' CDEF table outputs (``cdef_primary``,
``g_cdef[*].far``), which synthesis registers in place of the direction
bits that address the tables, and three flip-flops of the AHB state
machine, which synthesis re-encodes. With those RTL registers listed under
``[[retimed]]`` the check passes (``build/signoff-rtl15b``, 11 min): 8,379 of
65,388 compare points then rest on 64 random runs of 20,000 cycles rather
than on a proof, and 1,556 registers behind the listed ones never changed
in those runs.

The placed cells fill the middle of the core at the placement density of
0.62 and leave the corners of the east half empty
(``doc/images/layout.png``).

3 Clock Tree
============

Two faults of the flow stopped the stage:

- The tree builder left a leaf buffer (``clkbuf_leaf_43_clk_regs``) and its
  dummy load on the core's top edge over ``u_lb_chroma1``, since their
  five sinks lay on both sides of the SRAM. The nearest free site was
  30.4 um away, beyond the legalizer's default reach of 500 sites (27 um),
  and legalization failed (DPL-0036). ``flow/clock.tcl`` now widens the
  reach of every legalization after the tree to 80 um across and 40 um up
  or down.
- Design repair at placement, with the new slew margin, put a max-cap
  buffer between the last register of chain 2 and ``scan_out[2]``. The scan
  restitch moved that buffer's input to the chain's new last register, as
  it should, and then counted it as a functional pin whose driver had
  changed (FLW-0959). The comparison now leaves out each chain's tail.

.. table:: Repair after the tree by margin (placement parasitics, SS setup, FF hold)

   ============  =========  ==========  ===========  ===========  ============  ========
   Setup/hold    Setup      Setup WNS   Setup TNS    Hold         Hold buffers  Worst
   margin (ps)   endpoints  after (ps)  after (ps)   endpoints                  hold (ps)
   ============  =========  ==========  ===========  ===========  ============  ========
   20 / 15       1,502      -49.3       -3,078.0     7,847        12,727        +14.1
   20 / 10       1,502      -49.3       -2,859.6     2,936        6,960         +6.8
   10 / 10       1,164      -49.4       -985.1       2,942        6,963         +6.8
   0 / 10        913        -30.7       -419.9       2,938        6,951         +6.8
   ============  =========  ==========  ===========  ===========  ============  ========

Setup endpoints are those within the margin before repair. Before repair
the worst setup path ends at a column-delay clock gate's enable (-352.9
ps, as in run 013's -274.8 ps). With any margin, repair stalled near
-49 ps on the gradient unit's ``x_difference`` and ``y_difference``
registers; with none it stopped at -30.7 ps there. A hold margin of 15 ps
instead of 10 ps made 7,847 endpoints short of it, nearly all scan steps,
and almost doubled the hold buffers. The committed margins are therefore
those of run 013 (none for setup, 10 ps for hold); the 20% slew margin
stays.

The worst path after repair (0/10) runs from ``u_gradient.step[1]`` to
``x_difference[5][12]``: 767 ps of logic from clock to data, launched on a
free register whose clock arrives at 523 ps and captured on a register
behind the gradient unit's clock gate whose clock arrives at 368 ps (SS,
clock wires on M5). The gated branch is 155 ps early against the free
tree, which costs the path its slack; balanced, it would meet timing with
about 125 ps to spare. The tree builder balanced the two by putting two
delay buffers (89 ps) ahead of the free registers' tree rather than
behind the clock gates.

Two settings of the tree builder's latency balancing,
``-delay_buffer_derate 0`` and ``0.5``, gave the same tree as the default
(35 delay buffers) and the same repair, so the balancing buffers do not
come from that setting.

The cause was found in the flow's own SRAM clock feeds. Measured in the
stage before and after them (SS, clock wires on M5), the free registers'
mean arrival was 444.2 ps against the gated registers' 448.6 ps before the
feeds and 491.4 ps against 450.5 ps after: the feed of ``u_lb_luma0`` had
hung a 272.6 um wire on ``delaynet_34_clk``, the root net of the free
registers' tree, from a buffer beside the SRAM. Each feed is now a chain
of buffers at most 60 um apart, starting beside the feeding net's driver,
so that no long wire loads a net of the tree. The flow reports the two
groups' means after the feeds (FLW-0977).

.. table:: The tree before and after the feed change (0/10 margins)

   ===========================================  ============  ============
   Figure                                       Long feeds    Feed chains
   ===========================================  ============  ============
   Free and gated registers' mean arrival (SS)  491.4/450.5   445.6/449.7
   clk skew at SS, project check (ps)           219.9         134.8
   clk skew at FF, project check (ps)           195.0         139.1
   SRAM clocks against the mean, flow (FF)      -66.4 to      -74.0 to
                                                -20.8 ps      -40.3 ps
   Setup endpoints before repair                913           641
   Setup WNS/TNS after repair (ps)              -30.7/-419.9  -9.0/-103.8
   Hold endpoints before repair                 2,938         2,202
   Hold buffers                                 6,951         3,750
   Worst hold after repair (ps)                 +6.8          +8.8
   ===========================================  ============  ============

The project's clock check (``make check-clock``) measures the SRAM clocks
57 to 119 ps ahead of the mean at FF with the feed chains, against the
flow's 40 to 74 ps; the two read the placement parasitics with different
clock-wire models.


4 Global Route
==============

.. table:: Global routing and repair, with long SRAM feeds (first tree) and feed chains

   ==============================  ===============  ===============
   Figure                          Long feeds       Feed chains
   ==============================  ===============  ===============
   Overflow                        0                0
   Usage M2 / M3 / M4              43.0/39.1/41.0%  42.8/39.0/41.2%
   Usage M5 / M6 / M7              22.7/26.3/6.5%   23.1/26.9/6.4%
   Wire                            1.441 m          1.448 m
   Setup endpoints before repair   1,008            897
   Setup WNS after repair          -56.1 ps         -31.2 ps
   Hold buffers, worst hold after  711, +10.0 ps    980, +10.0 ps
   Stage time                      26 min           34 min
   ==============================  ===============  ===============

Usage is of the capacity left after the new layer adjustments, so it is
not comparable with run 014's figures. Global-route parasitics cost the
gradient unit's paths another 22 to 25 ps after the tree's repair, and
repair at global route stalled on them in both trees.

The first tree's global-route database was taken into detailed routing
while the feed change was tested, and stopped in pass 1 once the change
had been judged: pass 0 took 16.8 minutes on 12 threads and left 37,949
markers, against 61 minutes and 59,343 markers in run 014 (peak memory
44.7 GB). On that database the project's scan shift check passed (8
chains, 21,211 registers) and the SLVT share was 9.7% of 137,462 cells.

5 Detailed Routing and Fill
===========================

.. table:: Detailed routing by pass (12 threads), against run 014

   ======  ==========  ========  ===========  ================  ===============
   Pass    Time (min)  Markers   Peak memory  Run 014 (min)     Run 014 markers
   ======  ==========  ========  ===========  ================  ===============
   0       17.8        37,773    45.3 GB      61                59,343
   1       19.4        3,882     47.8 GB      70                9,324
   2       9.1         2,412     47.8 GB      48                6,997
   3       4.3         39                     27                220
   4       0.5         1                      3                 10
   5       0.1         1                      0.5               1 (stopped)
   6       0.3         0
   ======  ==========  ========  ===========  ================  ===============

Pin access took about 8 minutes, the routing step 51.5 minutes and the
whole route stage 57 minutes, against 3 hours 44 minutes in run 014. The
router found no antenna violation.

.. table:: Markers after pass 0 by type and layer

   ==============  ======  =====  =====  ====  ====
   Type            M2      M3     M4     M5    M6
   ==============  ======  =====  =====  ====  ====
   EOL keep-out    12,372  714    904    105   105
   Recheck         8,748   5,532  1,405  287   23
   Short           2,224   351    261    110   26
   EOL             1,741   181    149    17    29
   Metal spacing   735     462    334    88    52
   ==============  ======  =====  =====  ====  ====

Against run 014's pass 0, M2 end-of-line keep-out markers fell from
17,874 to 12,372 and M2 shorts from 5,454 to 2,224, and M6 spacing
markers from 4,743 to 52: the grid's stack landings no longer meet the
signal wires on M6. Besides those, pass 0 left 150 M1 spacing and 491 cut
spacing markers (V3 to V6), all cleared by pass 6.

Fill placed 192,747 filler and decap cells; the final cell area is
36,017 um2 with the SRAMs, 55% of the core.

6 ECO Stage, Views and Own Checks
=================================

``make views ECO_REPAIR=0`` ran the ECO stage on the routed and filled
database (no net renamed, no cell added or moved, "no net changed, the
routed wiring stands"), and then wrote every hand-off view: the abstract
LEF, whose reserved M7 tracks ``scripts/check_lef_tracks.py`` found open
(23,702 M7 shapes), the netlist, Liberty and SPEF for the slow and the
fast corner (one corner a session, from the functional SDC without a
driving cell on the clock), the GDS and both SDC files. This is the first
run in which the view step finished on a routed block.

.. table:: The project's own checks on the final database

   =======================  ======  ===============================================
   Check                    Result  Figure
   =======================  ======  ===============================================
   ``make check-routed``    FAIL    floorplan and scan check passed; 50 M7 wire
                                    shapes of 12 nets lie on reserved M7 tracks
                                    (wrong-way jogs, 8 of them on ``net27112``)
   ``make check-vt``        PASS    SLVT 9.8% of 134,564 standard cells
   ``make check-scan``      PASS    8 chains, 21,211 registers shifted
   ``make check-x``         PASS    control outputs known 200 cycles after reset
   ``make check-clock``     PASS    clk skew 134.8 ps (SS), 139.1 ps (FF), on the
                                    tree database at placement parasitics
   =======================  ======  ===============================================

The track grid of the routing layers leaves the reserved tracks out, so
no M7 wire runs along one, but the router still crosses them with short
wrong-way jogs on M7. The LEF check does not see these, since the
abstract's obstructions are drawn from the block's own shapes without
bloat and cover only the jogs; the DEF check does, and it is the one
that counts for the top. Keeping the router off the reserved tracks
altogether (an M7 routing blockage on each, removed before the views are
written) is for the next round.

7 Full Sign-off Run
===================

``signoff run signoff/magway_ilf.toml -D layout=.../base/6_final -j 8
--record`` (``build/signoff-full15``, 24 minutes) passed 23 checks: lock,
size, placement, structure, grid, design, bench, crossings, equiv,
coverage, lvs (metal and vias traced to the cells' pins; SRAMs as black
boxes), macros, parasitics, corners, gatesim, power, ir, constrained,
exceptions, sdc, rtl, mutants and goals. clocks, drc, routing and record
passed their own items and failed only on their pending rows from run
014; those rows are removed. ``--record`` wrote the run's main figures to
``runs/signoff.csv``, which later runs' record check compares against. slack and electrical miss, as below. antenna is not applicable
(the kit has no antenna rules).

.. table:: Sign-off figures of the routed block

   ================================  =============================================
   Figure                            Value
   ================================  =============================================
   Setup at SS (func)                -8.3 ps, 11 of 43,948 endpoints, -50.6 ps in
                                     all; worst ``u_sao_ahead.center_select[0]``
                                     to ``stage_offset[3]``
   Hold at FF (func, shift)          -4.1 ps, 8 endpoints, all from ``scan_in[1]``
                                     to scan inputs; -1.9 ps at TT on one
   Slew over 0.32 ns                 37 pins at SS (worst 0.330 ns, scan inputs),
                                     11 at TT, 70 at FF (worst 0.340 ns)
   Static IR drop                    2.02% VDD (14.1 mV), 1.53% VSS (10.7 mV),
                                     estimates
   Power at the workload             81.3 mW, estimate
   rtl                               passes; 8,378 of 65,388 compare points rest
                                     on random cycles
   drc                               141 of 704 windows, no judged marker
   ================================  =============================================

Setup came out 23 ps better than at global route (-31.2 ps) and 7 ps
better than run 014's routed block; hold and slew misses are small and in
the kind of nets that an ECO round repairs. With the router at 52
minutes, an ECO round that routes the whole block again now fits a
session.

A second full run with the updated pending rows (``build/signoff-full15b``,
without ``--record``) ended SIGNOFF OPEN: 27 checks passed, record among
them against ``runs/signoff.csv``, and slack and electrical are open.

8 Left for the Next Round
=========================

- An ECO round on this database: the 11 setup endpoints, the 8 hold
  endpoints behind ``scan_in[1]`` and the slews, then a routed check.
- The reserved M7 tracks (section 6).
- Setup at global route stalls on the gradient unit's paths
  (``x_difference``, ``y_difference``); the routed block misses elsewhere.
- Two flow messages share the ID FLW-0961 (``flow/pdn_stacks.tcl`` and
  ``flow/place_checks.tcl``); renaming one changes a stage input and
  rebuilds from that stage, so it waits for the next rebuild.
