.. ==========================================================================
.. 012-full-pass.rst    Rebuild from the floorplan into detailed routing
.. ==========================================================================

=========================================================
Run 012: Rebuild from the Floorplan into Detailed Routing
=========================================================

The RTL of commit ``5dd269e`` (frozen) was taken through ``make finish``
with the flow of commit ``11c0edf``, and detailed routing was stopped
during its second pass: the floorplan with M8 and M9 straps,
timing-driven global placement without its routability mode, scan
stitching, repair and detailed placement followed by setup repair at
placement, the clock tree with the SRAM clock feeds chosen by expected
arrival and the chains stitched again along the tree, global routing with
its repair, and detailed routing. Stages ran on 8 threads, detailed routing
and the final stage on 12. Synthesis was taken from the cache (the netlist
of run 011, unchanged RTL).

1 Placement
===========

Global placement took 43 min against 54 in run 008. The setup repair that
now follows detailed placement (``flow/place_checks.tcl``) fixed the 30
endpoints that placement left, with 13 cells resized (11 to another Vt),
one buffer removed and one pin swap; legalizing them moved no cell more
than 0.5 um.

.. table:: Placed timing at SS

   ========================  ==================  ==================
   Figure                    Before repair       After repair
   ========================  ==================  ==================
   Setup WNS                 -56.8 ps            -2.4 ps
   Setup TNS                 -573.4 ps           -7.7 ps
   Failing setup endpoints   30                  not counted
   Hold WNS (ideal clocks)   -                   -13.8 ps
   ========================  ==================  ==================

The misses before repair are those of run 008, the access register copies
by the line-buffer SRAMs (``u_linebuf.lb_chroma1_address[7]`` worst) and the
CDEF weights. After repair the placed WNS is 44.6 ps better than the
trial-netlist target of -47 ps.

.. table:: Placed database

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Placed cells                   124,774 logic cells and 6,546 taps
   Standard-cell area             18,891.3 um2, with 15,369.5 um2 of SRAMs
   Core, die                      314.06 x 209.52 um, 318.38 x 213.84 um
   Utilization                    52.4% placed, from a start of 52%
   SLVT share                     11.0%
   Scan chains                    7 x 3,024 to 3,026 clk registers, 206 hclk
   =============================  ==============================================

``scripts/check_floorplan.tcl`` passed on the placed database, and
``signoff run --early`` on it passed lock, placement, exceptions,
constrained and sdc (SIGNOFF PARTIAL).

2 Clock Tree
============

The six SRAM clock pins were fed from tree nets 26 to 225 um away
(``u_lb_luma2`` from the trunk), 24 to 66 ps ahead of the registers' mean at
FF when they were connected. The chains were stitched again along the tree
(8 chains, unchanged lengths).

.. table:: Repair after the tree (placement parasitics)

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Setup before repair            379 endpoints, WNS -274.8 ps at a column-delay
                                  clock gate enable
   Setup repair                   522 cells resized (363 to another Vt), 20
                                  buffers, 13 gates cloned, 35 pin swaps;
                                  WNS 0.0 ps
   Hold before repair             2,719 endpoints, WNS -85.8 ps (FF)
   Hold repair                    5,146 buffers, worst +8.7 ps
   Stage time                     19 min
   =============================  ==============================================

``scripts/check_clock_tree.tcl`` on the tree database (placement
parasitics):

.. table:: Clock insertion and skew at the registers

   =====  ======  ========  =========  ========  =========  ======
   Clock  Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Sinks
   =====  ======  ========  =========  ========  =========  ======
   clk    SS      406.2     478.0      574.7     168.4      21,180
   clk    FF      273.4     339.9      426.9     153.4      21,180
   hclk   SS      144.7     147.7      156.5     11.8       206
   hclk   FF      92.9      96.1       103.1     10.2       206
   =====  ======  ========  =========  ========  =========  ======

After repair the SRAM clocks stand 12 to 60 ps ahead of the mean at FF
(``u_lb_luma2`` 12.4 ps, ``u_lb_luma1`` 26.9 ps, the others 34 to 60 ps).
The hold buffers are twice those of run 010 (2,370). Of the 5,146, the last
stage of 2,876 chains feeds logic, of 1,045 a register and of 140 an SRAM
input, so most pay for the tree's spread between register groups rather
than for the SRAM inputs.

3 Global Route
==============

.. table:: Global routing (usage of the capacity that each layer offers)

   =====  =========  =========  ======  ========
   Layer  Resource   Demand     Usage   Overflow
   =====  =========  =========  ======  ========
   M2     1,331,984  481,374    36.14%  0
   M3     1,887,317  620,537    32.88%  0
   M4     1,413,588  450,969    31.90%  0
   M5     1,592,366  213,984    13.44%  0
   M6     1,249,752  232,735    18.62%  0
   M7     800,476    30,975     3.87%   0
   Total  8,275,483  2,030,574  24.54%  0
   =====  =========  =========  ======  ========

Without the routability mode of global placement the cells sit closer
together (the layout picture shows empty corners north-east and
south-east), and routing demand did not rise: 1.42 m of wire on 134,988
nets against 1.44 m in run 011.

.. table:: Repair from global-route parasitics

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Slew and capacitance           88 nets, 126 buffers
   Setup before repair            519 endpoints, WNS -56.4 ps
   Setup repair                   604 cells resized (470 to another Vt), 77
                                  buffers, 10 gates cloned, 79 pin swaps;
                                  WNS -7.9 ps at one endpoint
                                  (``u_classifier.u_gradient.y_difference[4][13]``)
   Hold before repair             694 endpoints, WNS -11.4 ps (FF)
   Hold repair                    689 buffers, worst +10.0 ps
   Antenna check                  0 net and 0 pin violations
   Stage time                     36 min
   =============================  ==============================================

4 Logic Checks on the Tree Database
===================================

``signoff run --only equiv,rtl,structure,crossings,placement,macros,grid``
on the clock-tree database (``-D layout=...``) found 24 registers whose
next state differed from the synthesized netlist, and 7 nets with drivers
that can fight, all ``scan_out``. Restitching a chain moves its
``scan_out`` port onto a new net and leaves the port's name on the old
net, which still carries the last register's functional loads. In the
database the two nets are apart, but a Verilog netlist joins every net of
that name to the port. The placed database, stitched once, passed equiv.
The ECO stage now renames such nets (``released_net_N``); on a copy of the
tree database with the 7 nets renamed, equiv passed and no net had
fighting drivers. The restitch itself still leaves the name behind.

The same run listed 193 crossings without an entry, 73 constant outputs
and 17 unread inputs. They were listed in ``signoff/magway_ilf.toml`` with
their reasons (the reset, synchronizers, held payloads and accept bits; the
zero fields of the east beat and of the CTU word, and ignored AHB inputs),
after which structure and crossings passed on the renamed copy. The grid
check failed on 10,358 supply pins of cells added by the repairs, which the
flow connects only in the ECO stage.

The rtl check, which compares the netlist with the RTL register by
register, failed on the renamed copy too (11 min): 697 registers differ,
89 are undecided, and the point list marks 2,461 more as unmatched, most
of them lane pipeline registers (``stage1_taps``, ``stage1_coefficients``,
the tap clip's stage 2). Since equiv proves the layout equal to the
synthesized netlist and the bench passes on that netlist from four starts,
the misses lie between the RTL and synthesis. The 56 registers of the RTL
without a partner (``pix_out_data[96]``, ``cfg_bit_depth[3]``,
``cfg_ctu_log2``, the lanes' ``stage1_bit_depth`` to ``stage5_bit_depth``,
16 ``u_column_delay.entries`` bits and window words at the strip edge) have
no reset and only ever load one value, so synthesis made them constants
(``pix_out_data[96]`` is a tie-high). The check starts them from random
values, and the bit-depth registers alone reach most of the lane
arithmetic, which fits the registers that differ. This was read from the
check's point list and the RTL; the register-by-register trace was not
done.

5 Detailed Routing
==================

Detailed routing on 12 threads (``ROUTE_CORES``) took 49 min for its first
pass and left 58,253 markers. The second pass reached 30% in 19 min with
44,106 markers left, and was stopped there, 69 min into the step, because
it could not end within the session. No routed database was written, so
fill, the final stage, the ECO round, the GDS and the sign-off run of the
routed block were not reached.

.. table:: Markers after the first pass, by type and layer

   ==============  ======  ======  =====  =====  =====  =====  =====
   Type            M1      M2      M3     V3     M4     M5     M6
   ==============  ======  ======  =====  =====  =====  =====  =====
   EOL keep-out    0       17,241  2,176  0      1,435  127    18
   Recheck         39      9,200   6,019  0      1,475  188    12
   Short           0       5,442   1,083  13     492    97     273
   Metal spacing   180     1,307   1,117  0      582    139    4,508
   EOL             0       3,253   579    0      273    23     6
   Cut spacing     0       0       0      478    0      0      0
   ==============  ======  ======  =====  =====  =====  =====  =====

V2 held 193 shorts, V4 248 cut-spacing markers and 27 shorts, V5 7 and 1,
M7 2 markers. The router's memory rose to 47 GB, the machine's whole
memory; a swap file kept it running. At this rate the step takes about
three hours at this size, against the 33 GB and 40% in 13.5 min of run
011 that first suggested 1.5 to 2 hours.

M6 carries 11% of the wire but 4,508 spacing markers, out of proportion to
its use; the grid's via stacks from the M2 rails to the M9 straps cross it.

A second start from the same global-route database on 6 threads reached
20% of the first pass in 11.4 min with 25.2 GB in use, against 5.9 min and
27.7 GB on 12 threads, so the memory is mostly the design's own and not
the threads'. It was stopped there.

6 Static IR Estimate
====================

With no routed block, the flow's own grid analysis was run on the
global-route database (TT libraries, 0.7 V, every input at an activity of
0.1 propagated by the timer, estimated parasitics, 4 mW on each SRAM,
sources on the M9 straps). The timer's power is 579 mW, which is well above
what the workload is expected to give, so the figures are estimates and
their worst values are upper bounds of this model only.

.. table:: Static drop, estimate

   =====  ==========  ==========  =========
   Net    Worst (mV)  Worst (%)   Mean (mV)
   =====  ==========  ==========  =========
   VDD    241         34.4        7.8
   VSS    259         37.0        7.9
   =====  ==========  ==========  =========

12,272 of 136,054 instances lie below 97% of the supply, in 145 rows. The
worst lie in one rail at y = 69.4 um between x = 272 and 308 um, among
XNOR2x2 and MAJx2 cells of the lane arithmetic, where the rail falls from
0.69 V to 0.47 V between two via stacks 9.6 um apart. The stacks there are
complete (M2 to M9, one cut each); the drop comes from the current that
each single-cut stack carries. A second estimate took the activity of the workload run instead: the
synthesized netlist was simulated in the bench's ``workload`` run with a
SAIF dump (12 us), which annotated the 443 port pins, and the timer
propagated activity inward from them.

.. table:: Static drop with the workload's port activity, estimate

   =====  ==========  ==========  =========  ===================
   Net    Worst (mV)  Worst (%)   Mean (mV)  Instances beyond 3%
   =====  ==========  ==========  =========  ===================
   VDD    23.7        3.4         2.0        17
   VSS    30.4        4.3         2.0        42
   =====  ==========  ==========  =========  ===================

At 160 mW the drop misses the 21 mV limit (3% of 0.7 V) only at a few
instances beside the SRAM columns (VDD worst at x = 53 um, y = 206 um in the
channel, VSS worst at x = 130 um, y = 64 um by column C), where rails end at
a macro and are fed from one side. Sign-off's extraction, via resistances
and full activity are needed for the real figure.

7 Stand-in ECO Routing
======================

On the stand-in's routed database, detailed routing in a fresh session
takes up every net again once a few hold buffers are added: track
assignment covers all 176,000 guide wires, and the first pass reached
283,361 markers at 30% (14 GB). A fresh ``check_drc`` of the untouched
routed stand-in finds 235 markers (161 EOL keep-out, most on M2) where the
router had ended at 0, and the router rips up every net near a marker from
its third pass on. Holding the unchanged nets as special wiring in the same
session cut the first pass to 126 markers at 30%, but it ran out of a 9 GB
memory limit at 45%. The ECO round therefore still routes every net again
from its guides once anything has changed.

8 Not Run
=========

Fill, the final stage, the ECO round, the GDS, the hand-off views, the
project's own checks on a final database and the sign-off run of a routed
block. ``signoff run`` in full on this commit (``build/signoff-full12``)
passed lock, design, bench, coverage, mutants and size, passed the
synthesized netlist in gatesim, and stopped on the missing final database
in every layout check.
