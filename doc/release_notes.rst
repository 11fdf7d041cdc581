.. ==========================================================================
.. release_notes.rst    Release 1.0 of the Magway-ILF block
.. ==========================================================================

========================
Magway-ILF Release 1.0
========================

Release 1.0 hands the Magway-ILF block to chip integration for both filter
slices. It holds the RTL of commit ``5dd269e`` (frozen) and the layout of
run 022, which ``make signoff`` built from an empty build folder on a
checkout of commit ``fadad19``, with the flow of commit ``1811306``
(``runs/022-empty-folder.rst``). That flow is the closure flow of run 019
(``runs/019-rebuild.rst``) with the clock flavour step of run 021 after
the ECO round (``runs/021-clock-vt.rst``), and run 022's block reads run
021's figures exactly. The block is signed off: the full ``signoff run``
of ``make signoff`` ended SIGNOFF PASS, nothing is open, and ``signoff run
--release`` on the same block ended SIGNOFF PASS with the release bars.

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
The views of run 022 are listed below. The slow corner is SS, 0.63 V, 100 C
and the fast corner is FF.

.. table:: Hand-off views of run 022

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

The views are written from the database that the ECO round and its clock
flavour step saved, one corner a session. The SRAMs have typical-only timing
views, so the Liberty arcs that pass through them are estimates.

2 Verdict
=========

The full ``signoff run`` that ``make signoff`` ran on run 022's block
(``build/signoff/magway_ilf``) ended SIGNOFF PASS: 29 checks passed, and
antenna (the kit has no antenna rules), frozen, rebuilt, levels and faults
had nothing to judge. ``signoff run --release`` on the same block
(``build/signoff-release22``) ran every check and the release bars and
ended SIGNOFF PASS with the same figures. Its record check compared the 17
figures with ``runs/signoff.csv`` as recorded from run 019 and passed; only
setup slack moved (+1.6 ps against +3.4 ps). A separate run with
``--record`` (``build/signoff-record22``), since the release run cannot
record, ended SIGNOFF PASS and wrote ``runs/signoff.csv`` from run 022.

The main figures of the release are given below, each with the run that
measured it.

.. table:: Main figures

   ==================================  =============================  ========================
   Figure                              Value                          Run
   ==================================  =============================  ========================
   Throughput (workload run)           3.163 Gsample/s                sign-off bench
   Latency, window register to east    8 cycles for every beat        run 016 (latency proof)
   Bench coverage                      99.8% lines, 99.6% branches    sign-off coverage
   Mutants caught                      29 of 30, 19 of 20 control     sign-off mutants
   Setup at SS, worst                  +1.6 ps                        run 022 (sign-off slack)
   Hold at FF, worst                   +7.2 ps                        run 022 (sign-off slack)
   Synthesized cells                   124,026                        run 015
   Standard cells, routed              137,284 (fill and taps aside)  run 022
   Die                                 316.224 x 213.840 um           run 022
   Static IR drop (estimate)           2.06% VDD, 2.77% VSS           run 022 (sign-off ir)
   Power at the workload (estimate)    82.4 mW                        run 022 (sign-off power)
   SLVT share                          9.4%                           run 022 (``check-vt``)
   clk skew, SS, extracted             65.3 ps (budget 75 ps)         run 022 (``check-clock``)
   ==================================  =============================  ========================

The IR drop and power rest on the SRAMs' typical-only models and are
estimates. The VSS drop leaves 0.23% of the 3% limit to the top grid
(:doc:`integration` section 8.2). The worst point of each rail lies under
an SRAM clock feed buffer at the open end of a row segment between SRAM
columns, about 8 um along the M1 rail from the nearest grid tap. All of the project's own checks pass on the
routed block: scan shift, four-state reset, threshold voltage, clock tree
and skew, routed tracks, LEF tracks and LEF placement.

3 Open Items
============

``signoff/pending`` is empty. The last item, the plan's 75 ps budget for
clk skew, came down from 82.2 ps (run 015) through 81.9 ps (run 017) and
76.8 ps (run 019) to 65.3 ps in run 021. Run 020's attempt (late leaves fed
from new branches in the ECO round) read 78.8 ps and -7.7 ps of hold at FF,
and its step stays off by default (``runs/020-clock-split.rst``). Run 021
gave the store gate's second-level buffer an SLVT flavour and one
free-tree buffer at the early end an RVT flavour of the same footprint, on
the routed block, with no change to any wire.

What was not done for this release:

* Setup at SS is met by +1.6 ps, on the input ``ctu_in_valid`` to the CTU
  skid buffer's ready register, whose budget counts from the register mean.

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

Every output port of the design and of each mutant was compared cycle by
cycle over all 12 testbench runs, with no difference. Each mutant was then
put in a miter with the original unit, both from reset, and the outputs were
proven equal by k-induction with SymbiYosys (``make formal-mutants``, files
in ``formal/mutants``). The proofs stop short of the block's ports, so the
rest of each argument still rests on reading the RTL.

.. table:: Mutant proofs

   ======  =======================  =================================================  ==============================================
   Mutant  Miter                    Proven equal                                       Assumed or left unproven
   ======  =======================  =================================================  ==============================================
   24      Class queue alone        ``read_valid`` in every cycle, ``read_data``       None beyond reset in the first cycle
                                    while ``read_valid`` is high
   24      Class queue with the     Store enable, write and address, ``record_ready``  Functional mode, configuration held, same
           coefficient fetch        and ``grp_valid`` in every cycle, ``grp_data``     power-up state in both copies. The window's
                                    while ``grp_valid`` is high                        group registers load ``grp_data`` whether it
                                                                                       is valid or not, and nothing after the
                                                                                       coefficient fetch is proven
   106     SAO ahead                Every output in every cycle except                 Beats alternate first and second from reset
                                    ``arrive_data`` of the first and last dealt        (proven against the input unit by
                                    column of a band                                   ``stream.sby``). That the line buffer stores
                                                                                       no discarded chroma column, and that no filter
                                                                                       reads a stored luma band-edge word, is not
                                                                                       proven
   ======  =======================  =================================================  ==============================================

Each proof fails on a bad input, in a task that expects the failure. Mutant
24's queue miter fails one cycle after reset when ``read_data`` is compared
while ``read_valid`` is low, and at step 5 when entry 0's reset term is
stuck at 1 instead. Mutant 106's miter fails at step 13 without the band-edge
exception, and at step 11 on mutant 92, which the testbench catches. The
stream proof fails at step 9 with its reset case removed. With
``test_mode`` left free, the induction of the second mutant-24 miter does
not close, so that miter holds functional mode.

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

The rtl check of sign-off passes, but 8,430 of its 65,409 compare points
(run 022's sign-off) rest on 20,000 random cycles rather than on a proof.
These are the points behind the registers that synthesis merges, moves or
re-encodes, which the sign-off configuration lists under ``[[retimed]]``.
Of these, 1,505 never changed in those cycles, the output bit ``pix_out_data[96]`` among them,
so the comparison says nothing about them.
