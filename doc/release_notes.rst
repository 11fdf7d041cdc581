.. ==========================================================================
.. release_notes.rst    Release 1.0 of the Magway-ILF block
.. ==========================================================================

========================
Magway-ILF Release 1.0
========================

Release 1.0 hands the Magway-ILF block to chip integration for both filter
slices. It holds the RTL of commit ``5dd269e`` (frozen) and the layout of
run 015, which was built with the flow of commit ``b4c923c``. The block is
not signed off. Its last full sign-off run ended SIGNOFF OPEN on a few
picoseconds of setup and hold slack and on slew at up to 70 pins a corner,
as section 3 gives. The wire jogs across the reserved M7 tracks that it also
listed were M6 wires misread by the project's track check, which has been
corrected.

Run 017 took run 015's block through two rounds of the ECO stage and met
setup and hold at every corner, but the stage extracted the block before
saving it, which re-encodes the routed wires, and sign-off's routing, drc
and lvs checks fail on the result (``runs/017-eco-round.rst``). The release
layout therefore stays that of run 015 until a block is rebuilt with the
current flow.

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
The views of run 015 are listed below. The slow corner is SS, 0.63 V, 100 C
and the fast corner is FF.

.. table:: Hand-off views of run 015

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

The views of run 015 come from its ECO stage run without repair
(``ECO_REPAIR=0``), so they show the routed block with the misses of
section 3. The SRAMs have typical-only timing views, so the Liberty arcs
that pass through them are estimates.

2 Verdict
=========

The second full ``signoff run`` on run 015's routed block, made once the
pending rows held run 015's figures, ended SIGNOFF OPEN. Its checks are
grouped below by result.

.. table:: Sign-off checks of run 015

   ================  =====  ==================================================
   Result            Count  Checks
   ================  =====  ==================================================
   Passed            27     lock, size, design, bench, coverage, mutants,
                            gatesim, equiv, rtl, structure, crossings,
                            placement, macros, grid, routing, power, ir,
                            drc, lvs, corners, parasitics, clocks, sdc,
                            constrained, exceptions, goals, record
   Open              2      slack, electrical
   Not applicable    5      antenna (the kit has no antenna rules), frozen,
                            rebuilt, levels, faults
   ================  =====  ==================================================

The main figures of the release are given below, each with the run that
measured it.

.. table:: Main figures

   ==================================  ============================  ========================
   Figure                              Value                         Run
   ==================================  ============================  ========================
   Throughput (workload run)           3.163 Gsample/s               sign-off bench
   Latency, window register to east    8 cycles in every format      sign-off bench
   Bench coverage                      99.8% lines, 99.6% branches   sign-off coverage
   Mutants caught                      29 of 30, 19 of 20 control    sign-off mutants
   Synthesized cells                   124,026                       run 015
   Standard cells, routed              134,564 (fill aside)          run 015
   Die                                 316.224 x 213.840 um          run 015
   Static IR drop (estimate)           2.02% VDD, 1.53% VSS          run 015 (sign-off ir)
   Power at the workload (estimate)    81.3 mW                       run 015 (sign-off power)
   SLVT share                          9.8%                          run 015 (``check-vt``)
   ==================================  ============================  ========================

The IR drop and power rest on the SRAMs' typical-only models and are
estimates. Of the project's own checks on the routed block, the scan shift,
four-state reset, threshold-voltage and routed track checks pass. The clock
check, read on the extracted layout since run 017, fails its 75 ps skew
budget at 82.2 ps.

3 Open Items
============

Each miss below stands in ``signoff/pending`` with its figure.

.. table:: Open items of run 015

   ====================  =====================================================  ==============
   Item                  Figure                                                 Found by
   ====================  =====================================================  ==============
   Setup at SS           -8.3 ps on 11 of 43,948 endpoints, -50.6 ps in all.    slack
                         The worst path runs from
                         ``u_linebuf.u_sao_ahead.center_select[0]`` to
                         ``stage_offset[3]``
   Hold at FF            -4.1 ps on 8 endpoints, -10.8 ps in all, every one a   slack
                         scan input reached from ``scan_in[1]``, in both
                         modes. At TT one of them misses by 1.9 ps
   Slew over 0.32 ns     37 pins at SS (worst 0.330 ns), 11 at TT and 70 at     electrical
                         FF (worst 0.340 ns), in both modes
   Clock skew            82.2 ps among the clk registers at SS on the            ``make
                         extracted layout, against 75 ps                        check-clock``
   ====================  =====================================================  ==============

The setup, hold and slew misses lie in nets that sizing and buffering on the
routed database can repair, which run 017 did for setup and hold. The skew
calls for the clock-gate balancing of the current flow
(``runs/018-clock-tree.rst``) and a rebuild.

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
