.. ==========================================================================
.. release_notes.rst    Release 1.0 of the Magway-ILF block
.. ==========================================================================

========================
Magway-ILF Release 1.0
========================

Release 1.0 hands the Magway-ILF block to chip integration for both filter
slices. It holds the RTL of commit ``5dd269e`` (frozen) and the layout of
run 019, which was built with the flow of commit ``fb029b9``: detailed
placement to GDS, one round of the scripted ECO stage and the hand-off
views (``runs/019-rebuild.rst``). The block is signed off:
its full ``signoff run`` ended SIGNOFF PASS. The plan's own budget for the
clock skew is still missed by 1.8 ps (section 3), so the release bars,
which admit no open item, were not run, and release 1.0 is not signed off.

1 Contents
==========

The repository holds the design, its verification and its flow, as listed
below.

.. table:: Repository contents

   ======================  ==========================  ==============================================
   Item                    Location                    Content
   ======================  ==========================  ==============================================
   RTL                     ``rtl/``                    32 modules, top ``magway_ilf`` at ``LANES`` 3
   Testbench               ``tb/``                     Self-checking top-level testbench, 12 runs
   Reference model         ``model/``                  Bit-exact model, vector and ROM generators
   Test vectors            ``tests/cases/``            Vectors written by the model
   Constraints             ``constraints/``            ``magway_ilf.func.sdc`` (mode ``func``),
                                                       ``magway_ilf.shift.sdc`` (mode ``shift``),
                                                       ``magway_ilf.scan.sdc`` (flow only)
   Flow                    ``flow/``, ``Makefile``     Synthesis to GDS, ECO round, hand-off views
   Sign-off configuration  ``signoff/``                Configuration, limits and open items
   Documents               ``doc/``                    Specification, interface, filter function,
                                                       units, integration notes, review
   Run records             ``runs/``                   Table of runs and a record of each
   ======================  ==========================  ==============================================

The flow reads ``magway_ilf.scan.sdc`` after the functional constraints, so
that the scan shift paths get timed and repaired during implementation. The
top level uses the two mode files.

``make views`` writes the hand-off views into the ``views`` folder of the
build. They are built from the checkout and are not kept in the repository.
The views of run 019 are listed below. The slow corner is SS, 0.63 V, 100 C
and the fast corner is FF.

.. table:: Hand-off views of run 019

   =========  =============================  ==============================================
   View       File                           Content
   =========  =============================  ==============================================
   GDS        ``magway_ilf.gds``             Routed and filled block
   LEF        ``magway_ilf.lef``             Abstract, with the reserved M7 tracks open
   Netlist    ``magway_ilf.v``               Verilog netlist of the routed block
   Liberty    ``magway_ilf.slow.lib``,       Timing model for each corner
              ``magway_ilf.fast.lib``
   SPEF       ``magway_ilf.slow.spef``,      Extracted parasitics for each corner
              ``magway_ilf.fast.spef``
   SDC        ``magway_ilf.func.sdc``,       Constraints for modes ``func`` and ``shift``
              ``magway_ilf.shift.sdc``
   =========  =============================  ==============================================

The views of run 019 are written from the ECO round's database, one corner
a session. The SRAMs have typical-only timing views, so the Liberty arcs
that pass through them are estimates.

2 Verdict
=========

The full ``signoff run`` on run 019's block (``build/signoff-final19``)
ended SIGNOFF PASS: every check passed, and antenna (the kit has no antenna
rules), frozen, rebuilt, levels and faults had nothing to judge, and
record wrote the run's 15 figures to ``runs/signoff.csv`` instead of
comparing them.

The main figures of the release are given below, each with the run that
measured it.

.. table:: Main figures

   ==================================  ============================  ========================
   Figure                              Value                         Run
   ==================================  ============================  ========================
   Throughput (workload run)           3.163 Gsample/s               sign-off bench
   Latency, window register to east    8 cycles for every beat       run 016 (latency proof)
   Bench coverage                      99.8% lines, 99.6% branches   sign-off coverage
   Mutants caught                      29 of 30, 19 of 20 control    sign-off mutants
   Setup at SS, worst                  +3.4 ps                       run 019 (sign-off slack)
   Hold at FF, worst                   +7.2 ps                       run 019 (sign-off slack)
   Synthesized cells                   124,026                       run 015
   Standard cells, routed              137,284 (fill and taps aside) run 019
   Die                                 316.224 x 213.840 um          run 019
   Static IR drop (estimate)           2.06% VDD, 2.77% VSS          run 019 (sign-off ir)
   Power at the workload (estimate)    82.4 mW                       run 019 (sign-off power)
   SLVT share                          9.4%                          run 019 (``check-vt``)
   clk skew, SS, extracted             76.8 ps (budget 75 ps)        run 019 (``check-clock``)
   ==================================  ============================  ========================

The IR drop and power rest on the SRAMs' typical-only models and are
estimates. The VSS drop leaves 0.23% of the 3% limit to the top grid
(:doc:`integration` section 8.2). Of the project's own checks on the routed
block, the scan shift, four-state reset, threshold-voltage, routed track,
LEF track and LEF placement checks pass; the clock check fails its 75 ps
skew budget at 76.8 ps.

3 Open Items
============

The miss below stands in ``signoff/pending`` with its figure.

.. table:: Open items of run 019

   ====================  =====================================================  ==============
   Item                  Figure                                                 Found by
   ====================  =====================================================  ==============
   Clock skew            76.8 ps among the clk registers at SS on the           ``make
                         extracted layout (371.6 to 448.4 ps), against 75 ps.   check-clock``
                         The latest are the line buffer's ``stored``
                         registers behind the store gate; the earliest lane
                         0's multiplier registers
   ====================  =====================================================  ==============

The skew has come down from 82.2 ps (run 015) through 81.9 ps (run 017) to
76.8 ps by placing the clock gates at their registers, balancing each gate's
branch and feeding the two latest free-tree leaves from higher up. Run 020
fed the store gate's late leaves from new branches in the ECO round; another
of the gate's second-level nets then ended 15 ps later after the second
routing (78.8 ps) and hold at FF fell to -7.7 ps, so that step is off by
default (``runs/020-clock-split.rst``). With three attempts missed, the item
stays open with run 019's figure. What limits it is the store gate's
second level: its four buffers stand beside the gate's root, their nets run
up to 220 um to the leaf buffers beside the SRAMs, and the tree builder
sizes them with clock wires on M5 at placement parasitics, under which the
gate is not among the latest. A tree built on a clock-wire model close to
the extracted one, with the second-level buffers spread over the gate's
column, is the next step.

4 Known Test Weaknesses
=======================

4.1 Surviving Mutants
---------------------

Two of the 50 mutants that sign-off draws survive the testbench. No
port-level stimulus was found that catches either of them.

.. table:: Surviving mutants

   ======  ===================================================  ================================================
   Mutant  Change                                               Why the ports do not show it
   ======  ===================================================  ================================================
   24      ``magway_class_queue.sv`` line 31, the reset term    The entry's data register has no reset, and the
           of the clock-gate enable of queue entry 0 stuck      queue reloads an entry before any read of it
           at 0
   106     ``magway_sao_ahead.sv`` line 262, ``beat_second``    The choice changes only the first and last
           inverted in the chroma tag choice of a landed beat   dealt columns of a band, which are never sent
                                                                and whose stored words no filter reads
   ======  ===================================================  ================================================

Both arguments rest on reading the RTL and on comparing every output port,
cycle by cycle, of the design and of each mutant over all 12 testbench runs,
which showed no difference. Neither is a formal proof.

4.2 Synchronizer Rule of the Floorplan Check
--------------------------------------------

No scan chain may end on a synchronizer's first stage (:doc:`architecture`
section 6). The scan stitching keeps first stages off the chain ends, and the
floorplan check (``scripts/check_floorplan.tcl``, run by ``make
check-floorplan`` in CI and by ``make check-routed``) confirms it. Both
recognize a first stage by structure alone. A register counts as one when
its D net is connected to a block port, or when a register clocked from the
other clock port drives that net directly.

A first stage whose D input comes through a buffer, an inverter or any other
gate is therefore not recognized, and a chain that ends on one passes the
check. The check also looks only at the last register of each chain. A
deliberately broken database with such a synchronizer passed the floorplan
check, and the scan shift check (``make check-scan``) caught it, because
that check finds first stages by their instance name (``u_*sync.first``).
The two checks together cover the rule only while every synchronizer is a
``magway_sync`` instance, as :doc:`units` section 1 requires.

4.3 RTL Comparison
------------------

The rtl check of sign-off passes, but 8,378 of its 65,388 compare points
rest on 64 random runs of 20,000 cycles rather than on a proof. These are
the points behind the registers that synthesis merges, moves or re-encodes,
which the sign-off configuration lists under ``[[retimed]]``. Of these, 1,512
never changed in those runs, the output bit ``pix_out_data[96]`` among them,
so the comparison says nothing about them.
