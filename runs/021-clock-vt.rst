.. ==========================================================================
.. 021-clock-vt.rst    Clock buffers' flavour by branch arrival after the ECO round
.. ==========================================================================

========================================================
Run 021: Clock Buffers' Flavour by Branch Arrival
========================================================

Run 019 ended SIGNOFF PASS with 76.8 ps of skew among the functional
``clk`` registers at SS on the extracted block, against a budget of 75 ps,
and run 020's attempt (late leaves fed from new branches in the ECO round)
ended at 78.8 ps. This run first tests the cause that run 020 named, the
clock-wire model of the tree stage, on run 019's extracted database, and
finds it does not hold (section 1). It then adds a step after the ECO
round that gives a clock buffer a faster or slower threshold-voltage
flavour of the same footprint by its branch's arrival (section 2), and
runs the ECO round again on run 019's routed block (``base/6_1_fill.odb``:
RTL of commit ``5dd269e``, frozen, and the flow of commit ``fb029b9`` up
to detailed routing). The stages before the ECO round were taken over
unchanged from run 019. The ECO round ran on 12 threads, the new step on
8.

1 The Clock-Wire Model
======================

Run 020 read 49.3 Ohm/um and 0.170 fF/um as the mean of the routed clock
wires and took the tree stage's model (M5: 19.3 Ohm/um, 0.172 fF/um) as
the cause of the late branches, against the platform's clock figure of
51.4 Ohm/um. That was tested here before a new tree was built: on run 019's
final database, each register's arrival at SS was estimated from placement
with each of three clock-wire models and compared with its arrival on the
extracted parasitics, both measured as ``make check-clock`` measures them
and taken against their own register mean.

.. table:: Placement estimates of the clk register arrivals against the extraction, run 019, SS

   ==========================================  ==============  ===================  =============================
   Clock-wire model                            Estimated skew  Spread of the error  Error by leaf net, mean
   ==========================================  ==============  ===================  =============================
   M5, 19.3 Ohm/um, 0.172 fF/um (the flow's)   72.0 ps         11.0 ps              -18.1 to +32.4 ps
   Platform, 51.4 Ohm/um, 0.145 fF/um          146.7 ps        20.8 ps              -79.7 to +50.0 ps
   Extracted mean, 49.3 Ohm/um, 0.170 fF/um    170.0 ps        22.5 ps              -100.0 to +52.1 ps
   ==========================================  ==============  ===================  =============================

The extraction skew is 76.8 ps. The spread is the standard deviation of
each register's error over the 21,001 registers. The M5 model is the
nearest of the three; the other two put twice the error on the registers
and read twice the skew. The mean of 49.3 Ohm/um is a mean over all
clock wire, most of it short leaf wiring on M2 and M3 with its vias, and
does not describe the long branch nets. A tree built on either of the
other models would have been balanced against larger errors than the one
that run 019 carries, so that rebuild was not started.

2 Change
========

2.1 The Branches at Both Ends
-----------------------------

On run 019's extracted database the latest registers lie under the store
gate's second-level buffer ``clkbuf_2_2_0_u_linebuf.stored_clock`` (run
020, section 1.2), and the earliest under ``clkbuf_2_0_1_clk_regs`` of the
free tree. Each of the two buffers drives registers that all lie on one
side of the mean (402.3 ps); one level higher, that no longer holds.

.. table:: Registers below the buffers at the ends of the chain, run 019, SS, extracted

   ==========================================  =========  ================  ========
   Buffer                                      Registers  Arrivals, ps      Master
   ==========================================  =========  ================  ========
   ``clkbuf_leaf_29_u_linebuf.stored_clock``   22         445.3 to 448.4    BUFx24 L
   ``clkbuf_2_2_0_u_linebuf.stored_clock``     206        418.0 to 448.4    BUFx24 L
   ``clkbuf_0_u_linebuf.stored_clock``         768        384.3 to 448.4    BUFx24 L
   ``clkbuf_leaf_270_clk_regs``                12         371.6 to 372.7    BUFx24 L
   ``clkbuf_3_1_0_clk_regs``                   492        371.6 to 382.6    BUFx24 L
   ``clkbuf_2_0_1_clk_regs``                   1,125      371.6 to 391.7    BUFx24 L
   ==========================================  =========  ================  ========

The ASAP7 buffers of one size in the L, R and SL flavours have the same
footprint and the same pin shapes: their LEF macros differ only in the
implant layers of the obstruction (``LVTN`` against ``SLVTN``, read for
BUFx2, BUFx4f, BUFx8, BUFx12f and BUFx24). A buffer can therefore take
another flavour on the routed block with no change to any wire, and the
extraction stays the block's own.

2.2 Trials on the Database
--------------------------

Each trial swapped masters with ``replace_cell`` in a session of its own
on run 019's final database with its SPEF at both corners, read the
functional constraints after the swap (the port budgets follow the
register mean), and measured as ``make check-clock`` does. Slack is the
worst of every path group in mode ``func``; hold in mode ``shift`` was
read for the run 019 database and for trials D and E.

.. table:: Flavour trials on run 019's extracted block

   =====  ==============================================  ===========  =========  ==========  ==========
   Trial  Swaps                                           Skew SS      Skew FF    Setup SS    Hold FF
   =====  ==============================================  ===========  =========  ==========  ==========
   --     none (run 019)                                  76.8 ps      72.8 ps    +3.37 ps    +7.24 ps
   A      ``clkbuf_2_2_0`` of the store gate L to SL      70.2 ps      72.8 ps    +2.01 ps    +7.24 ps
   B      A and its four latest leaves L to SL            70.2 ps      72.8 ps    +2.25 ps    +7.24 ps
   C      ``clkbuf_3_1_0_clk_regs`` L to R                71.9 ps      71.2 ps    +3.37 ps    +7.24 ps
   D      A and C                                         65.3 ps      71.2 ps    +2.01 ps    +7.24 ps
   E      A and ``clkbuf_2_0_1_clk_regs`` L to R          65.3 ps      71.2 ps    +2.01 ps    +7.24 ps
   =====  ==============================================  ===========  =========  ==========  ==========

After A the latest registers are those of the column-delay entry gate 1
(441.8 ps), so faster store-gate leaves (B) gain nothing more. After C or
E the earliest are at 376.5 ps. The worst setup path after A runs from
``u_linebuf.loading`` to ``u_linebuf.stored[745]``: the store registers
capture 6.6 ps earlier. Hold at FF is unchanged (its worst path lies in
the window), and so is hold in mode ``shift`` (+9.87 ps at FF for the run
019 database, D and E).

2.3 The Step
------------

``flow/clock_vt.tcl`` and its run script ``flow/eco_clock_vt.tcl`` run
after the ECO round, in the flow variant ``eco``, on the round's database
and the SPEF that the round extracted from it (``eco.tcl`` now keeps it as
``6_1_fill.spef``). The database is read and saved with no extraction in
between, so the router's own wiring is saved. In each round the chain of
clock buffers above the latest register is climbed as far as all registers
below a buffer still come after the mean, and that buffer takes the next
faster flavour; the chain above the earliest register is climbed among
registers that all come before the mean, and that buffer takes the next
slower flavour. A branch wholly on one side of the mean, moved a few
picoseconds towards it, cannot pass the other end. Rounds stop once the
skew is at most 70 ps (the 75 ps budget less 5 ps for the difference
between the session's reading and the check's), after three rounds, or
when no buffer is left; a round that takes setup at SS or hold at FF
below zero is undone. ``make eco`` runs the step unless ``ECO_CLOCK_VT=0``.

On run 019's ECO database with the views' SPEF the step chose trial E in
one round (FLW-0994, FLW-0995).

3 Result
========

3.1 The ECO Round and the Step
------------------------------

``make views`` on the build folder of run 019 ran the ECO round again (the
round's script had changed), then the new step, the report, GDS and the
views. The round read what run 019's round read and did what it did: -6.0
ps of setup and -12.2 ps of hold at the routed block's extraction, three
clock pins given a buffer (FLW-0987), 75 hold buffers, 561 instances added,
1,162 nets touched, every net routed again to 0 markers in 55 minutes on 12
threads (peak 47.8 GB), and after the closing extraction the same 76.8 ps,
+3.37 ps and +7.24 ps that run 019's block reads. The step then logged:

.. code-block:: text

   [INFO FLW-0995] clock vt round 1: clk skew 76.8 ps at slow (371.6 to 448.4 ps, mean 402.3 ps), setup 3.37 ps (slow), hold 7.24 ps (fast)
   [INFO FLW-0994] clock vt: clkbuf_2_2_0_u_linebuf.stored_clock BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (its registers 418.0 to 448.4 ps)
   [INFO FLW-0994] clock vt: clkbuf_2_0_1_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R (its registers 371.6 to 391.7 ps)
   [INFO FLW-0995] clock vt round 2: clk skew 65.3 ps at slow (376.5 to 441.8 ps, mean 402.8 ps), setup 2.01 ps (slow), hold 7.24 ps (fast)
   [INFO FLW-0999] clock vt: 2 clock buffers changed flavour

3.2 Checks
----------

``make check-clock`` on the saved database with the views' SPEF passes:

.. code-block:: text

   clk   slow      376.5     402.8     441.8      65.3   21001
   clk   fast      236.2     261.8     307.5      71.2   21001
   hclk  slow      122.1     124.1     133.6      11.5     210
   hclk  fast       73.5      75.5      83.5      10.0     210
   clk functional registers at slow: 21001, 376.5 to 441.8 ps, skew 65.3 ps (budget 75.0 ps)

The SRAM clocks lead the register mean by 73.4 to 136.2 ps at SS and 47.0
to 83.5 ps at FF. ``make check-routed``, ``check-scan`` (8 chains of 21,211
registers), ``check-x``, ``check-vt`` (SLVT 9.4% of 137,284 cells) and
``check-lef-placement`` pass on the same database. ``make stage-slack
STAGE_RUN=021`` wrote ``doc/stage_slack.rst``: stage 2 is now the tightest
at +2.6 ps (``stage2_magnitude_b[4]`` of lane 0, whose launch registers lie
under the slower ``clkbuf_2_0_1``).

3.3 Sign-off
------------

The full ``signoff run`` (``build/signoff-final21``) ended
``SIGNOFF PASS magway_ilf: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 94 minutes, run beside the release run, a
global-route stage and the project's checks. Its worst setup is +1.56 ps at
SS in mode ``func``, on ``ctu_in_valid`` to
``u_input.u_ctu_skid.in_ready``, a port path whose budget counts from the
register mean (trial B of section 2.2 read +2.25 ps on it); hold at FF is
+7.24 ps. IR drop reads 2.06% on VDD and 2.77% on VSS, and power 82.4 mW
(estimates). The record check compared the 17 figures with
``runs/signoff.csv``, recorded from run 019, and passed; the file was not
written again. ``signoff run --release`` on the same block
(``build/signoff-release21``), with ``signoff/pending`` empty, ended SIGNOFF
PASS with the same figures.

4 Before and After
==================

.. table:: Run 019 against run 021, routed and extracted

   ================================  =====================  =====================
   Figure                            Run 019                Run 021
   ================================  =====================  =====================
   clk skew, SS                      76.8 ps                65.3 ps
   clk skew, FF                      72.8 ps                71.2 ps
   Setup at SS, sign-off             +3.4 ps                +1.6 ps
   Hold at FF, sign-off              +7.2 ps                +7.2 ps
   BUFx24 on clock nets              L 2,036, SL 1          L 2,034, R 1, SL 2
   Standard cells                    137,284                137,284
   Sign-off verdict                  SIGNOFF PASS           SIGNOFF PASS, release
                                                            bars passed
   ================================  =====================  =====================

5 Reproduction from an Empty Build Folder
=========================================

Beside this run, a fresh clone of commit ``5a598f1`` (the flow inputs of
run 019 up to detailed routing) was built in an empty build folder with
``make place``, ``make cts`` and the global-route step of the flow, at the
thread counts of run 019 (8, and 12 for global routing). Synthesis gave the
same netlist apart from the source paths in its ``src`` attributes. The
databases of the floorplan, global placement, resizing, detailed placement
and the clock tree have the same SHA-1 as run 019's. The global-route
stage's log equals run 019's line for line apart from run times (the same
repairs and 918 hold buffers), but its database differs in bytes; the
difference was not traced. Detailed routing was held back until the sign-off
runs had ended, to keep them clear of its 49 GB; started then, it had not
finished when this record was committed, and the stages after it were not
run from the empty folder.

6 Next
======

Setup at SS has 1.6 ps left, on a port path; the ECO round's setup margin
of 10 ps is taken before the step, which then spends part of it. A setup
floor for the step of a few picoseconds above zero, and a repair of the
port path at global route, would keep more of it.
