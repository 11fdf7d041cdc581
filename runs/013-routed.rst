.. ==========================================================================
.. 013-routed.rst    Full rebuild from an empty cache through detailed routing
.. ==========================================================================

==================================================================
Run 013: Full Rebuild from an Empty Cache through Detailed Routing
==================================================================

The RTL of commit ``5dd269e`` (frozen) was taken through ``make finish``
from an empty build folder with the flow of commit ``73c1013``: synthesis,
the floorplan with M8 and M9 straps, timing-driven global placement, scan
stitching, repair and detailed placement with setup repair, the clock tree
with the SRAM clock feeds, clock buffers of their own for early port
registers and the chains stitched again along the tree, global routing
with its repair, and detailed routing. Stages ran on 8 threads, detailed
routing and the final stage on 12 (``ROUTE_CORES``).

Compared with run 012 the flow adds two steps after the tree
(``flow/clock_repair.tcl``, ``flow/scan_restitch.tcl``), and nothing before
it changed.

1 Synthesis and Placement
=========================

Synthesis took 10 min and global placement 40 min. The placed database is
the same as that of run 012 in every figure that was compared, so the flow
repeats at a fixed thread count:

.. table:: Placed database (SS, placement parasitics)

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Setup before repair            WNS -56.8 ps, TNS -573.4 ps
   Setup after repair             WNS -2.4 ps, TNS -7.7 ps
   Hold (ideal clocks)            -13.8 ps
   Core, die                      314.06 x 209.52 um, 318.38 x 213.84 um
   Utilization                    52.4% placed, from a start of 52%
   SLVT share                     11.0% of 124,774 cells
   Scan chains                    7 x 3,024 to 3,026 clk registers, 206 hclk
   =============================  ==============================================

``scripts/check_floorplan.tcl`` passed on the placed database.

2 Clock Tree
============

The SRAM clock pins were fed from tree nets 26 to 225 um away, and stand
24 to 66 ps ahead of the registers' mean at FF (``u_lb_luma1`` 24.4 ps,
``u_coef`` 35.1 ps, ``u_lb_chroma0`` 48.5 ps, the other three 64.6 to
65.5 ps).

The new step for port registers found the 437 clk registers that a data
port of the west, CTU and east interfaces reaches or that reach one. At
placement parasitics the earliest stood 32.7 ps ahead of the mean; the
registers more than 28.3 ps ahead (60% of the 47.15 ps limit) on 23 leaf
nets got one clock buffer per leaf net, and a second round two more. After
the third round none stood more than 28.2 ps ahead. The figure of 51.5 ps
ahead that run 012 recorded came from a separate script; these rounds use
the same measure as the SDC's mean arrival (``mean_clock_arrival``), and
the sign-off figure on extracted parasitics is the one that counts.

The restitch now renames the net that a ``scan_out`` port leaves behind
(7 nets, ``scan_released_net_N``), so the tree database writes a netlist
in which no old net joins the port.

.. table:: Repair after the tree (placement parasitics)

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Setup before repair            379 endpoints, WNS -274.8 ps at a column-delay
                                  clock gate enable
   Setup repair                   522 cells resized, 20 buffers, 13 gates
                                  cloned, 35 pin swaps; WNS 0.0 ps
   Hold before repair             2,707 endpoints, WNS -85.7 ps (FF)
   Hold repair                    5,140 buffers, worst +8.6 ps
   Stage time                     20 min
   =============================  ==============================================

3 Global Route
==============

.. table:: Global routing (usage of the capacity that each layer offers)

   =====  =========  =========  ======  ========
   Layer  Resource   Demand     Usage   Overflow
   =====  =========  =========  ======  ========
   M2     1,331,982  480,615    36.08%  0
   M3     1,887,317  618,458    32.77%  0
   M4     1,413,588  453,740    32.10%  0
   M5     1,592,366  213,912    13.43%  0
   M6     1,249,752  241,259    19.30%  0
   M7     800,476    32,629     4.08%   0
   Total  8,275,481  2,040,613  24.66%  0
   =====  =========  =========  ======  ========

.. table:: Repair from global-route parasitics

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Wire                           1.43 m
   Slew and capacitance           97 nets, 127 buffers
   Setup before repair            515 endpoints, WNS -51.8 ps
                                  (``u_classifier.u_cdef.line3[65]``)
   Setup repair                   530 cells resized (397 to another Vt), 82
                                  buffers, 6 gates cloned, 72 pin swaps;
                                  WNS +0.1 ps, no violating endpoint
   Hold before repair             679 endpoints, WNS -35.4 ps (FF, a scan
                                  input in ``u_linebuf.u_sao_ahead``)
   Hold repair                    660 buffers, worst +10.0 ps
   Antenna check                  0 net and 0 pin violations
   Stage time                     37 min
   =============================  ==============================================

Setup at global route is met here, where run 012 ended its repair at
-7.9 ps on one endpoint.

4 Logic Checks before Routing
=============================

``signoff run --only equiv,structure,crossings`` on the clock-tree database
(``-D layout=...``) passed all three with no renamed copy: the ECO stage's
renames, which run 012 needed, now find nothing to do. Each check then
failed only on its pending row, which names the missing final database.

``signoff run --only rtl`` on the placed database took 13 min and failed
as in run 012: 697 registers differ, 88 are undecided and 2,461 are
unmatched; 56 RTL registers and 578 netlist registers have no partner. The
synthesis report of memories (``mem.json``) and the netlist's register
names show the main cause. Yosys turns the RTL's register arrays into
memories and widens them before it maps them to flip-flops:
``u_cdef.ring_high`` (4 words of 30 bits) becomes 2 words of 60,
``weight`` 2 of 108, ``u_gradient.right_column`` (14 words of 12 bits) 2
of 96, the CDEF range stages 2 of 18. The flip-flops take the widened
memory's word and bit as their names (``ring_high[1][0]`` holds the RTL's
``ring_high[2][0]``), so a register that exists in both designs is paired
with the wrong partner and differs, and the bits beyond the RTL's width
(``ring_high[0][30]`` to ``[56]``) have none. On the single module
``magway_cdef_direction`` alone, mapping the arrays to flip-flops right
after ``proc`` (``memory_collect; memory_map``) kept the RTL's word and
bit in every name. Listing the 56 constant registers under ``[[retimed]]``
in a copy of the configuration left 1,307 points that no listed register
reaches, so the names are the main cause.

5 Detailed Routing
==================

Detailed routing ran on 12 threads from the global-route database.

.. table:: Detailed routing by pass

   ======  ==========  ==========  ===========
   Pass    Time (min)  Markers     Memory (GB)
   ======  ==========  ==========  ===========
   0       52          59,343      47.0 (peak)
   1       69          9,324       47.8 (peak)
   2       53          6,997       37.6 (at end)
   ======  ==========  ==========  ===========

.. table:: Markers after the first two passes, by type and layer

   ==============  ======  ======  =====  =====  =====  =====  =====
   Type            M1      M2      M3     V3     M4     M5     M6
   ==============  ======  ======  =====  =====  =====  =====  =====
   EOL keep-out    0       17,874  2,119  0      1,446  82     9
    after pass 1   0       3,378   423    0      310    25     3
   Recheck         44      9,253   5,962  0      1,499  164    3
    after pass 1   19      679     468    0      54     1      0
   Short           0       5,454   1,151  22     532    79     298
    after pass 1   0       480     127    0      46     4      67
   Metal spacing   161     1,375   1,091  0      607    133    4,743
    after pass 1   100     169     378    0      90     22     1,350
   EOL             0       3,383   579    0      262    17     1
    after pass 1   0       751     116    0      74     4      0
   Cut spacing     0       0       0      469    0      0      0
    after pass 1   0       0       0      128    0      0      0
   ==============  ======  ======  =====  =====  =====  =====  =====

M6 keeps 1,350 spacing markers after pass 1, 14% of all, while it carries
11% of the wire. Every via stack of the grid (11,531 on VDD, read from the
floorplan database) lands on M6 with a square of 0.054 um, centred on its
rail and so off M6's track grid (rails every 0.27 um, M6 tracks every
0.064 um). M6 in the technology LEF allows widths of 0.032 and 0.16 um and
up (a width table), asks 0.072 um of spacing next to any shape wider than
0.032 um, and keeps shapes on its track grid. A wire on the track next to
such a square is about 0.021 um from it. That the markers are these wires
was inferred from their count, their layer and the LEF; their positions
were not compared with the stacks. A landing of M6's own width on an M6
track, reached by a short M5 jog from the rail, the way
``flow/pdn_stacks.tcl`` already moves M7 landings onto block tracks, is the
next change to try on the grid; it needs a rebuild from the floorplan.

The step was still running when the session had to end, and no routed
database was written. Pass 2 removed only a quarter of the markers (6,997 left: 2,547 M2 end-of-line keep-outs, 908 M6 spacing), so at this rate the step needs many more passes; the causes on M2 and M6 are to be removed before the next start rather than waited out. The step was in its fourth pass when the session ended.

6 Synthesis Experiment for the rtl Check
========================================

The array mapping was tried on the whole block in a build folder of its
own (``make floorplan BUILD=build/synth-exp OVERRIDE=...``, with
``SYNTH_CANONICALIZE_TCL`` running ``proc; memory_collect; memory_map;
opt_clean``), and the rtl check was run on its floorplan database, whose
netlist has the scan flops but no chains.

.. table:: rtl check against the way synthesis maps register arrays

   ======================================  ============  ============  ============
   Figure                                  Stock         Arrays        Arrays
                                                         mapped early  mapped early
   ======================================  ============  ============  ============
   Registers listed under ``[[retimed]]``  none (56)     none          101
   Synthesized cells                       125,751       124,026       124,026
   Netlist registers without a partner     578           39            39
   RTL registers without a partner         56            101           101
   Registers whose next state differs      3,158         8,297         8,297
   Of those, reached by no listed one      (1,307)       -             128
   ======================================  ============  ============  ============

The stock column is the placed database of this run; its bracketed figure
comes from the run with the 56 constants listed.

With the arrays mapped early, the netlist has names for all but 39
registers, and the check reports that every difference comes through the
registers without a partner. The 101 RTL registers without one are the 56
constants and, going by their names, registers that synthesis merged with
equal ones (the lanes' bit-depth and rounding stages, CDEF line and weight
flags, SAO-ahead selects). Listed under ``[[retimed]]`` with that reason, they leave 128
points, which by the check's note come through the 39 netlist registers
without a partner (three unnamed, and each lane's ``cdef_primary`` and
``g_cdef[*].far``, names that the RTL gives no register). The
check did not pass in any of the three forms. The change to synthesis was
not kept, since it would rebuild the block from synthesis; it is the
first step of the next rebuild, with names kept for the remaining 39
registers.
