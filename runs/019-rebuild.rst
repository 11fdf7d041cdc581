.. ==========================================================================
.. 019-rebuild.rst    Rebuild from detailed placement with the closure flow
.. ==========================================================================

=========================================================
Run 019: Rebuild from Detailed Placement, One ECO Round
=========================================================

The block was built again with the flow of commit ``fb029b9`` (RTL of
commit ``5dd269e``, frozen), in ``build/magway_ilf`` with ``make views``:
detailed placement, the clock tree, global and detailed routing, finishing,
one round of the ECO stage and the hand-off views. Synthesis, the floorplan
and global placement were taken over from the build folder, since the
staging step found their inputs' content unchanged since run 015; a
``make signoff`` from an empty build folder was not run. The stages ran on
8 threads, detailed routing and the ECO stage on 12. The full
``signoff run`` on the result is ``build/signoff-full19``, and the
project's own checks are in ``build/checks19``.

A first start with the flow of commit ``1e770ef`` was stopped after the
clock-tree stage, which gave run 018's variant E exactly (3,214 hold
buffers, the same gate-balance lines), once a fresh session on run 018's
tree had shown where its late registers came from (section 1).

1 Clock Tree
============

At placement parasitics, SS, run 018's variant E put its latest registers,
23 line-buffer access flops beside the SRAMs, on two leaf buffers 90 to
150 um from their driver (``clkbuf_5_10_0_clk_regs``), 47 and 49 ps after
the registers' mean. A repeater halfway along each wire made the larger
group 18 ps later still; fed from a net one to three levels up the tree through a
buffer beside that net's driver, they moved by 15 to 80 ps. The clock-tree
stage now tries each leaf more than 35 ps behind the mean on the three nets
above its driver's and keeps the nearest (``flow/clock_balance.tcl``,
FLW-0985). With a limit of 25 ps the same step moved 27 leaves, most of
them onto the root nets of two gates, whose other registers then came 8 to
12 ps later, so the limit keeps to the leaves outside the tree's spread.

.. code-block:: text

   [INFO FLW-0979] Gate balance round 1: branch means -30.9 to +48.4 ps from the 21001 registers' mean of 448.6 ps (slow), 45 gates moved
   [INFO FLW-0979] Gate balance round 2: branch means -22.2 to +28.6 ps from the 21001 registers' mean of 451.5 ps (slow), 17 gates moved
   [INFO FLW-0979] Gate balance round 3: branch means -13.9 to +27.4 ps from the 21001 registers' mean of 452.6 ps (slow), 4 gates moved
   [INFO FLW-0985] Leaf clkbuf_leaf_42_clk_regs: 18 registers +46.9 ps from the mean; on the nets above: clkbuf_3_2_0_clk_regs +31.5, clkbuf_2_1_1_clk_regs +17.9, clkbuf_2_1_0_clk_regs +13.5; fed from clkbuf_2_1_0_clk_regs's net
   [INFO FLW-0985] Leaf clkbuf_leaf_43_clk_regs: 5 registers +48.8 ps from the mean; on the nets above: clkbuf_3_2_0_clk_regs +7.1, clkbuf_2_1_1_clk_regs -19.6, clkbuf_2_1_0_clk_regs -31.5; fed from clkbuf_3_2_0_clk_regs's net
   [INFO FLW-0986] 2 leaf buffers over 35.0 ps behind the registers' mean, 2 fed from higher up
   [INFO RSZ-0046] Found 1930 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3205 hold buffers.

Measured in a fresh session on the stage's database (``4_cts.odb``, SS,
clock wires on M5, placement parasitics, late arrivals), the registers
spread from 428.0 to 486.6 ps (58.6 ps), against 416.1 to 511.5 ps (95.4
ps) for run 015's tree and 427.9 to 511.6 ps for variant E. The latest are
now the window unit's ``group_current`` registers behind their gate. Setup
after the tree's repair was met (WNS 0.0 ps, from -9.0 ps in run 015) and
hold was +8.9 ps.

2 Routing
=========

Global routing left no overflow on any layer (M2 43.7%, M3 39.8%, M4 42.3%
of resources). Setup repair there started from -261.3 ps on 1,769 endpoints
at global-route parasitics and ended at -9.7 ps on 5 endpoints, all of them
the gradient unit's ``y_difference`` registers (run 015: -31.2 ps). Hold
repair there inserted 918 buffers (run 015: 980). Detailed routing ended
with 0 markers after 62.8 minutes on 12 threads, at a peak of 48.9 GB.

3 ECO Round
===========

The ECO stage (``flow/eco.tcl``) read its own extraction of the routed
block into each corner, then gave three register clock pins of the SAO-ahead
low-word gate, 78 to 79 um from their leaf buffer, a buffer halfway along
their wire (new in this flow; run 017's one clock-slew miss was such a
pin):

.. code-block:: text

   wns max -6.0
   tns max -37.7
   worst slack min -12.2
   [INFO FLW-0987] ECO: u_linebuf.u_sao_ahead.low_words[0]$_DFF_P_/CLK at 70.6 ps (slow), 79.1 um from clkbuf_3_6__f_u_linebuf.u_sao_ahead.low_clock, driven alone from halfway
   [INFO FLW-0987] ECO: u_linebuf.u_sao_ahead.low_words[3]$_DFF_P_/CLK at 68.3 ps (slow), 78.4 um from clkbuf_3_6__f_u_linebuf.u_sao_ahead.low_clock, driven alone from halfway
   [INFO FLW-0987] ECO: u_linebuf.u_sao_ahead.low_words[47]$_SDFF_PP0_/CLK at 63.2 ps (slow), 77.9 um from clkbuf_3_4__f_u_linebuf.u_sao_ahead.low_clock, driven alone from halfway
   [INFO FLW-0988] ECO: 3 register clock pins over 55.0 ps of slew at SS given a buffer

Design repair then found 42 slew violations and inserted 74 buffers in 42
nets; setup repair took 53 endpoints from -6.0 ps to +10.4 ps (the stage's
10 ps margin) with 22 resized and 2 cloned cells; hold repair took 424
endpoints from -12.2 ps to +10.0 ps with 75 buffers. In all 561 cells were
added and 1,162 nets reached a new, moved or resized cell. The router then
routed every signal net again from fresh guides: 0 markers after 61.9
minutes, peak 47.8 GB. The stage's closing extraction, after the database
had been saved:

.. code-block:: text

   wns max 0.0
   tns max 0.0
   worst slack min 7.2

The whole round took 80 minutes.

4 Sign-off
==========

The first full run (``build/signoff-full19``, from 04:39 to 05:47 on 10
cores) read the pending rows of run 017, and its checks all passed but for
those rows, which now matched nothing:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 402 s
           fail pending/*: nothing fails under the pending row magway_ilf:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 876 s
           fail pending/*: nothing fails under the pending row magway_ilf:drc: remove the row
   FAIL  electrical   13 of 14 items passed, 1970 s
           fail pending/*: nothing fails under the pending row magway_ilf:electrical: remove the row
   PASS  slack        36 of 36 items passed, 1974 s
   FAIL  clocks       16 of 17 items passed, 3312 s
           fail pending/*: nothing fails under the pending row magway_ilf:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 3755 s
           fail pending/*: nothing fails under the pending row magway_ilf:routing: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row magway_ilf:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=8 bench_throughput_gsps=3.163 synth_cells=1.2402e+05 die_area_um2=67621 core_area_um2=65350 cell_area_um2=20692 wire_length_um=1.2348e+06 power_mw=82.38 period_ns=0.943 setup_slack_ns=0.003375 hold_slack_ns=0.007238 timed_endpoints=1.0931e+05 exceptions=16 excepted_endpoints=1382 max_delays_ns=10.868
   SIGNOFF FAIL magway_ilf (not signed off): 23 passed; failed: routing, drc, lvs, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

It recorded its figures in ``runs/signoff.csv``. The rows were removed and
the run repeated on the same files, on 8 cores, from 05:22 to 06:31
(``build/signoff-final19``), again with ``--record``, so that its record
check wrote the figures rather than compare them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  grid         7 of 7 items passed, 826 s
   PASS  rtl          7 of 7 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  power        4 of 4 items passed, 1202 s
   PASS  crossings    11 of 11 items passed, 1254 s
   PASS  parasitics   3 of 3 items passed, 2000 s
   PASS  electrical   13 of 13 items passed, 2001 s
   PASS  slack        36 of 36 items passed, 2006 s
   PASS  macros       11 of 11 items passed, 2006 s
   PASS  corners      11 of 11 items passed, 2006 s
   PASS  exceptions   3 of 3 items passed, 3222 s
   PASS  constrained  19 of 19 items passed, 3222 s
   PASS  clocks       16 of 16 items passed, 3222 s
   PASS  sdc          21 of 21 items passed, 3223 s
   PASS  ir           2 of 2 items passed, 3323 s
   PASS  routing      6 of 6 items passed, 3819 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=8 bench_throughput_gsps=3.163 synth_cells=1.2402e+05 die_area_um2=67621 core_area_um2=65350 cell_area_um2=20692 wire_length_um=1.2348e+06 power_mw=82.38 period_ns=0.943 setup_slack_ns=0.003375 hold_slack_ns=0.007238 timed_endpoints=1.0931e+05 exceptions=16 excepted_endpoints=1382 max_delays_ns=10.868
   SIGNOFF PASS magway_ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup slack is +3.4 ps (SS, mode ``func``), worst hold slack +7.2 ps
(FF), power at the workload 82.4 mW and static IR drop 2.06% on VDD and
2.77% on VSS (estimates, since the SRAMs have typical-only views). The
first run was started once at 04:23 and stopped: a ``make check-routed``
started beside it had remade the finished block's GDS and copied it over
the ECO round's ``final.gds`` (the ``finish`` target compared dates only).
The ECO round's GDS was put back, the run started again, and the
``Makefile`` now leaves the round's files in place (commit ``d7579d7``).

5 Own Checks
============

On ``build/magway_ilf/final.odb`` and the views' extracted SPEF:

.. table:: Project checks on run 019's block

   ================================  =======  ==================================================
   Check                             Result   Figure
   ================================  =======  ==================================================
   ``make check-routed``             pass     floorplan, pins and macros; 5,039 M7 wires and vias, reserved tracks clear
   ``make check-scan``               pass     8 chains of 21,211 registers shifted
   ``make check-x``                  pass     control outputs known for 200 cycles after reset
   ``make check-vt``                 pass     SLVT 9.4% of 137,284 standard cells
   ``make check-clock``              fail     clk skew 76.8 ps at SS (371.6 to 448.4 ps), budget 75 ps; 72.8 ps at FF
   LEF tracks (``make views``)       pass     reserved M7 tracks open in the abstract
   ``make check-lef-placement``      pass     N and FS on a 0.192 um grid: 1,647 of 1,647 reserved tracks on the top's, 0 of 24,141 M7 shapes on them
   ================================  =======  ==================================================

The clock check reads each register's rise midway between early and late
arrival, as the port budgets do; the late arrivals alone spread over 88.4
ps (397.4 to 485.8 ps). The latest registers are the line buffer's
``stored`` registers beside the SRAMs, behind the store gate: its net
``clkbuf_2_2_0_u_linebuf.stored_clock`` drives 12 leaf buffers, and the
routed wire from its driver to the leaves' outputs takes 114 to 116 ps at
SS, late. The earliest are lane 0's multiplier registers. The SRAM clocks
lead the register mean by 72.9 to 135.8 ps at SS and 46.9 to 83.3 ps at FF.

6 Before and After
==================

.. table:: Closure classes, run 015 (and run 017, its ECO rounds) against run 019

   ================================  ==========================================  ==========================================
   Class                             Run 015 / 017                               Run 019
   ================================  ==========================================  ==========================================
   clk skew, SS, extracted           82.2 ps / 81.9 ps                           76.8 ps (budget 75 ps)
   Hold buffers                      3,750 tree, 980 global route; 886 + 98 ECO  3,205 tree, 918 global route, 75 ECO
   Setup at SS, sign-off             -8.3 ps, 11 endpoints / met                 +3.4 ps (func, SS)
   Hold at FF, sign-off              -4.1 ps, 8 endpoints / met                  +7.2 ps
   Slew over 0.32 ns                 37 SS, 11 TT, 70 FF pins / 10 SS            none at any corner
   Clock-pin slew at TT              pass / 63.4 ps on one pin                   pass (3 pins given a buffer)
   Reserved M7 tracks                50 "jogs" (M6 wires, misread) / clear       clear (5,039 M7 shapes)
   Routing, drc, lvs (sign-off)      pass / fail (extraction before saving)      pass
   Cells, standard, routed           134,564 / 135,559                           137,284
   ================================  ==========================================  ==========================================

7 Next on the Worst Path
========================

The skew misses its budget by 1.8 ps, at the late end. The store gate's
second tree level (``clkbuf_2_2_0_u_linebuf.stored_clock``) drives 12 leaf
buffers beside the SRAMs, and the routed wire from it to the leaves' outputs
takes 114 to 116 ps at SS (late arrivals). Splitting that net into two
drivers, or feeding half of its leaves from the gate's root net as the
late-leaf step does for the free tree (it did not fire here: the leaves read
under 35 ps late at placement parasitics), would take the store registers
towards the mean. The early end, lane 0's multiplier registers, is 30 ps
ahead of the mean.
