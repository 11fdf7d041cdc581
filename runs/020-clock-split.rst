.. ==========================================================================
.. 020-clock-split.rst    ECO round with late leaf buffers fed from new branches
.. ==========================================================================

==========================================================
Run 020: ECO Round with Late Leaves Fed from New Branches
==========================================================

Run 019 ended SIGNOFF PASS with one item of the plan open: 76.8 ps of skew
among the functional ``clk`` registers at SS on the extracted block,
against a budget of 75 ps. This run reads the cause from run 019's routed
and extracted database, adds a step to the ECO stage
(``flow/clock_split.tcl``) and runs the ECO round again on run 019's routed
block (``base/6_1_fill.odb``: RTL of commit ``5dd269e``, frozen, and the
flow of commit ``fb029b9`` up to detailed routing). The stages before the
ECO round were taken over unchanged from run 019, and the ECO round ran on
12 threads. The result missed twice: the skew rose to 78.8 ps and hold at
FF fell to -7.7 ps (section 3). The step is therefore off by default
(``ECO_SPLIT_LIMIT`` unset), and the ECO round was run once more without
it to bring the build folder back to run 019's block (section 4). No
``signoff run`` was made on this run's block.

1 Cause
=======

The figures of this section were read in sessions of their own on run 019's
final database with its slow-corner SPEF, with latencies measured as
``make check-clock`` measures them (midway between early and late, the
sign-off command's ``clock_arrival`` procedures).

1.1 Where the Late Registers Are
--------------------------------

Of the 21,001 functional ``clk`` registers, the latest 100 lie between
442.7 and 448.4 ps and the earliest 100 between 371.6 and 375.1 ps. The
latest leaf buffers, by their latest register, are given below; all other
leaves end at or below 437.9 ps.

.. table:: Latest leaf buffers of run 019, SS, extracted

   ==================================================  =========  ==========
   Leaf buffer                                         Registers  Latest, ps
   ==================================================  =========  ==========
   ``clkbuf_leaf_29_u_linebuf.stored_clock``           22         448.4
   ``clkbuf_leaf_23_u_linebuf.stored_clock``           19         447.6
   ``clkbuf_leaf_24_u_linebuf.stored_clock``           19         447.0
   ``clkbuf_leaf_27_u_linebuf.stored_clock``           19         446.7
   ``clkbuf_leaf_31_u_linebuf.stored_clock``           16         445.1
   ``clkbuf_leaf_33_u_linebuf.stored_clock``           18         442.8
   ``clkbuf_leaf_14`` of ``u_column_delay.g_entry[1]``  14         441.8
   ``clkbuf_leaf_35_u_linebuf.stored_clock``           21         441.1
   ``clkbuf_leaf_12`` of ``u_column_delay.g_entry[1]``  14         441.0
   ``eco_clock_buf_1`` (ECO clock-pin buffer)          1          440.1
   ``clkbuf_leaf_34_u_linebuf.stored_clock``           17         439.1
   ``clkbuf_leaf_13`` of ``u_column_delay.g_entry[1]``  12         438.4
   ==================================================  =========  ==========

1.2 The Store Gate's Second Level
---------------------------------

The store gate's root buffer drives four second-level buffers, all placed
within 16 um of the root at (60 to 64, 110 to 125) um, while the gate's
768 registers stand in a column from y = 65 to 177 um at x = 38 to 66 um.
The second-level net ``clknet_2_2_0_u_linebuf.stored_clock`` drives 11 leaf
buffers and a dummy load: ten leaves at y = 147 to 173 um and one at
(129, 134) um. Routed, it is 220 um long (91 um on M4, 112 um on M5, 14 um
on M6), with 42.2 fF of wire and 5.4 kOhm in the extraction. The late-corner
arrivals along its path are given below.

.. table:: Path to the latest store-gate registers, SS, late

   ==============================================  ==========  =========
   Pin                                             Arrival,    Slew, ps
                                                   ps
   ==============================================  ==========  =========
   ``clkbuf_0_u_linebuf.stored_clock/Y``           322.9       19.6
   ``clkbuf_2_2_0_u_linebuf.stored_clock/A``       329.7       27.8
   ``clkbuf_2_2_0_u_linebuf.stored_clock/Y``       368.1       50.1
   ``clkbuf_leaf_29_u_linebuf.stored_clock/A``     425.0       175.4
   ``clkbuf_leaf_29_u_linebuf.stored_clock/Y``     481.9       26.4
   ``clkbuf_leaf_12_u_linebuf.stored_clock/A``     376.3       48.6
   ``clkbuf_leaf_12_u_linebuf.stored_clock/Y``     414.4       18.6
   ==============================================  ==========  =========

The far leaf's input edge, 175 ps, costs 57 ps through the wire and 19 ps
more in the leaf buffer than a near leaf of the same gate (leaf 12, fed by
``clknet_2_1_0`` 10 um away). The three latest leaves of the column-delay
entry gate 1 stand the same way at x = 262 to 273 um, 35 to 45 um east of
their second-level buffer, with 109 ps of input slew.

The tree builder sized and placed these nets on placement parasitics with
clock wires on M5. Measured that way on the same database, the store gate
is not among the latest branches, so neither the clock-tree stage nor its
late-leaf step (FLW-0985, 35 ps at placement parasitics) could see it.

1.3 Trials on the Database
--------------------------

Three changes were timed on the extracted database in a session each:

* The dummy load on ``clknet_2_2_0`` (a ``CKINVDCx16``, 9.5 fF) swapped for
  the smallest inverter: the far leaves 3.3 ps earlier, skew 73.8 ps. Kept
  out: the gain is small, and the other late branches carry no such load.
* The four second-level buffers moved to their loads' centroids, timed on
  placement parasitics with clock wires on M5: no change at the latest
  registers, since that model does not show the late branch at all.
* Global routing of the clock nets and parasitics estimated from it, as a
  forecast of a new branch: the estimate read 39.8 ps above the extraction
  on the clock buffers' inputs with a spread of 5.5 ps, and moved branches
  that were not changed by up to 8 ps between two routings. Not used to
  choose the limit.

2 Change
========

The ECO stage, which reads the routed block's extraction at both corners,
now feeds late leaves from a new branch before it repairs
(``flow/clock_split.tcl``, FLW-0991 and FLW-0992). Each leaf buffer whose
latest register lies more than 36 ps after the ``clk`` register mean at SS
leaves its net; the late leaves of one driver are fed by a new buffer of
the driver's cell, placed at their centroid and driven from the driver's
own input net, so that the gate keeps one buffer stage to each register.
36 ps is half the 75 ps budget less 1.5 ps for the second routing. In run
019 the registers that move had 26.8 ps or more of setup slack on their D
and SI pins at SS (leaf 34; the others 67.6 ps or more) and 37.6 ps or more
of hold slack at SS from their outputs; the ECO stage's setup and hold
repair follows the change. The step is switched on with
``make eco ECO_SPLIT_LIMIT=36``.

The round's own lines:

.. code-block:: text

   [INFO FLW-0991] ECO: 3 of 12 loads of clkbuf_1_1__f_u_column_delay.g_entry\[1\].entry_clock moved to eco_clock_split_0, fed from clknet_0_u_column_delay.g_entry\[1\].entry_clock: clkbuf_leaf_14_u_column_delay.g_entry\[1\].entry_clock (441.4 ps), clkbuf_leaf_13_u_column_delay.g_entry\[1\].entry_clock (438.7 ps), clkbuf_leaf_12_u_column_delay.g_entry\[1\].entry_clock (440.8 ps)
   [INFO FLW-0991] ECO: 8 of 12 loads of clkbuf_2_2_0_u_linebuf.stored_clock moved to eco_clock_split_1, fed from clknet_0_u_linebuf.stored_clock: clkbuf_leaf_24_u_linebuf.stored_clock (447.6 ps), clkbuf_leaf_23_u_linebuf.stored_clock (448.6 ps), clkbuf_leaf_29_u_linebuf.stored_clock (447.8 ps), clkbuf_leaf_27_u_linebuf.stored_clock (446.8 ps), clkbuf_leaf_31_u_linebuf.stored_clock (445.3 ps), clkbuf_leaf_33_u_linebuf.stored_clock (443.5 ps), clkbuf_leaf_34_u_linebuf.stored_clock (439.1 ps), clkbuf_leaf_35_u_linebuf.stored_clock (440.7 ps)
   [INFO FLW-0992] ECO: 2 leaf groups more than 36.0 ps after the clk register mean (402.4 ps at slow) given a branch
   [INFO FLW-0988] ECO: 3 register clock pins over 55.0 ps of slew at SS given a buffer
   [INFO RSZ-0094] Found 64 endpoints with setup violations.
   [INFO RSZ-0046] Found 530 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 78 hold buffers.
   wns max 0.0
   tns max 0.0
   worst slack min 10.0
   [INFO FLW-0981] ECO: 1331 nets reach a new, moved or resized cell
   [INFO FLW-0980] ECO: 644 instances added
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:00:39, elapsed time = 00:55:09, memory = 42628.31 (MB), peak = 47705.11 (MB)
   wns max 0.0
   tns max 0.0
   worst slack min -7.7

The repair ran on the extraction read before the change; the lines before
the last three are from that session, the last three from the extraction of
the routed result. Run 019's round, on the same database without the step,
had found 53 setup and 424 hold endpoints and inserted 75 hold buffers.

3 Result
========

3.1 Skew
--------

``make check-clock``'s script on this run's database with the SPEF of its
hand-off views (``build/run020_check_clock.log``):

.. code-block:: text

   clk   slow      372.6     402.4     451.4      78.8   21001
   clk   fast      235.5     261.7     306.0      70.5   21001
   clk functional registers at slow: 21001, 372.6 to 451.4 ps, skew 78.8 ps (budget 75.0 ps)
   FAIL  clk skew among functional registers 78.8 ps at slow, over the 75.0 ps budget

The moved leaves left the top of the list, and so did the column-delay
entry gate. The latest registers are now those of the store gate's other
long second-level net, ``clknet_2_3_0_u_linebuf.stored_clock``, which was
not changed:

.. table:: Latest leaf buffers, SS, extracted, run 019 against run 020

   ===========================================  =========  =========
   Leaf buffer                                  Run 019,   Run 020,
                                                ps         ps
   ===========================================  =========  =========
   ``clkbuf_leaf_36_u_linebuf.stored_clock``    436.1      451.4
   ``clkbuf_leaf_39_u_linebuf.stored_clock``    434.9      450.3
   ``clkbuf_leaf_29_u_linebuf.stored_clock``    448.4      393.2
   ``clkbuf_leaf_14`` of column-delay entry 1   441.8      406.5
   ===========================================  =========  =========

That net is unchanged in the netlist, but the round routes every net again.
Late arrivals at SS: its driver's input came 5.5 ps later (329.7 to 335.2
ps), as the gate's root net now also reaches the new branch 75 um away, and
its far leaf inputs 15.1 ps later (leaf 36: 414.8 to 429.9 ps), so its own
wire took 9.6 ps more than in run 019's routing. The store gate's
second-level nets are long RC lines at any routing (220 um, 175 ps of slew
at the far leaves in run 019), and their delay moves by this much between
routings, more than the margin that the limit left.

3.2 Hold
--------

Timed in a session of its own on the extracted block with the functional
SDC, both corners loaded, setup was +6.5 ps at worst and hold at FF failed
on four endpoints:

.. code-block:: text

   u_linebuf.stored[474]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  314.6  307.0   -7.7 (VIOLATED)
   u_linebuf.stored[458]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  314.3  307.6   -6.7 (VIOLATED)
   u_linebuf.stored[473]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  315.0  308.8   -6.2 (VIOLATED)
   u_linebuf.stored[754]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  327.5  326.1   -1.3 (VIOLATED)

The worst path runs from ``stored[570]``, behind leaf 37, which stayed on
the split net, to ``stored[474]``, behind leaf 28 on ``clknet_2_3_0``. At SS
the launch register's clock came 29.5 ps earlier than in run 019 (434.7 to
405.3 ps), since its net lost 8 of its 11 leaves, and the capture
register's 15.5 ps later (430.4 to 445.9 ps). The repair had the changed
nets on the parasitics of the session, read before the change, and ended
at +10.0 ps.

4 Back to Run 019's Block
=========================

With the step off, the ECO round was run again on the same routed
database, so that the build folder holds the block that the committed flow
builds. Its FLW, RSZ, DRT and slack lines equal those of run 019's round
line for line (75 hold buffers, 561 instances added, 0 markers, hold +7.2
ps after extraction). The views written from it give a slow-corner SPEF
equal to run 019's below its header, and ``check_clock_tree.tcl`` on it
reads run 019's figures again (``build/run021_check_clock.log``):

.. code-block:: text

   clk   slow      371.6     402.3     448.4      76.8   21001
   clk   fast      234.6     261.6     307.5      72.8   21001
   FAIL  clk skew among functional registers 76.8 ps at slow, over the 75.0 ps budget

A change of the step's script after this round made ``make views`` run the
round a third time, since the Makefile compares the staged script's date
with the round's database; that round too ended with run 019's lines. The
full ``signoff run`` was not repeated on the restored block; its verdict
stands from run 019 (``build/signoff-final19``).

5 Next
======

The store gate's four second-level buffers stand beside its root, and
their nets reach leaves up to 60 um away. The tree builder sizes these
nets with clock wires on M5 at placement parasitics (19.3 Ohm and 0.172 fF
a micron), under which the gate is not among the latest (section 1.2).
Routed, the clock wires are not on M5: over run 019's 1,916 clock nets
(62,850 um, read from its DEF and SPEF), 12,002 um lie on M2, 19,852 um on
M3, 20,062 um on M4, 9,105 um on M5 and 1,829 um on M6 and M7, and the
extraction gives 49.3 Ohm and 0.170 fF a micron on average, vias included.
The platform's own clock-wire figure, 51.4 Ohm and 0.145 fF a micron, lies
far nearer. 18 clock nets are longer than 150 um. A tree built on a clock-wire model
close to the routed and extracted one, with its second-level buffers
spread over the gate's column, would remove the long nets themselves; it
needs a new clock tree and routing (about 3.5 hours to the views). The
ECO step needs parasitics for the nets it changes (a global route and its
estimate for those nets, the extraction for the rest) before it can be
switched on.
