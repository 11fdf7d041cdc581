.. ==========================================================================
.. release_notes_1_1.rst    Release 1.1 of the Magway-ILF block
.. ==========================================================================

========================
Magway-ILF Release 1.1
========================

Release 1.1 is release 1.0's routed block with supply via stacks added at
the open ends of the M1 and M2 rails, so that the block's static IR drop,
read from the top's feed points, stays within its share of 2.0% on each
rail. The RTL (commit ``5dd269e``) and the flow of release 1.0 are
unchanged, and ``make signoff`` rebuilds release 1.0's database before the
ECO stage runs on it. The layout is that of run 023
(``runs/023-ir-eco.rst``).

1 Changes Against Release 1.0
=============================

The specification now shares the 3% IR-drop limit at the top's feed
points: Pad-layer straps at most 50 um apart feed every M9 strap through V9
vias, the block keeps at most 2.0% on each rail from them, and the top at
least 1.0% to them with both instances drawing (:doc:`architecture` section
7). Release 1.0's figure had taken every M9 strap as an ideal source over
its whole length, so the straps' own drop fell in neither share. Its worst
points lay under the SRAM clock feed buffers at the open west ends of two
rail segments between SRAM columns, 8 to 9 um along the rail from the
nearest grid stack.

The ECO stage (``make eco-ir``, scripts in ``eco/``) feeds every rail end
that lies more than 4 um from a stack of its net, where a stack fits
between the routed wires, from an M9 strap beyond the end or from the
nearest M8 strap of the net. The changes are listed below.

.. table:: Layout changes

   ==============================  ================================================
   Item                            Release 1.1 against release 1.0
   ==============================  ================================================
   Cells                           none added, removed, resized or moved
   Signal wires                    none changed (``netlist`` kept by ``frozen``)
   Supply shapes                   1,334 via stacks on M2 to M8: 634 under M9
                                   straps beyond rail ends, with the M2 rail
                                   carried under the strap, and 700 to M8 straps,
                                   637 of those straps lengthened
   Supply pins, pin order,         unchanged
   outline, M9
   LEF                             no shape on V9 or the Pad layer, reserved M7
                                   tracks open in both allowed orientations
   ==============================  ================================================

The change is metal only. Timing moves by the coupling of signal wires to
the new supply shapes alone.

2 Verdict
=========

Release 1.0, rebuilt from an empty build folder in run 023, ended SIGNOFF
PASS under its own configuration (``build/signoff/magway_ilf``: 29 checks
passed, and the record check found its 17 figures unchanged).

The full ``signoff run`` of release 1.1's configuration
(``signoff/magway_ilf_r11.toml``) on run 023's layout
(``build/signoff/magway_ilf-r11``) passed 29 checks, routing (no router
marker, open or short), frozen, drc, lvs, slack and the four goals with the
2.0% share among them, and antenna, rebuilt, levels and faults had nothing
to judge. It ended SIGNOFF FAIL on the record check alone, which found no
figures of ``magway_ilf-r11`` in ``runs/signoff.csv``: a run with
``--record`` must write them first. That item stands in ``signoff/pending``,
so release 1.1 is not signed off yet. A run of the same configuration
with ``--only power,ir,goals`` (``build/signoff-r11-ir``) passed the IR
check and the 2.0% goal on ``ir_drop_pct`` (1.69%, the worse rail); its
other three goals failed there only because that run measured no bench
or layout figures. The project's own checks (``make checks-r11``) all pass
on release 1.1's layout: floorplan and routed tracks, LEF tracks, scan
shift through 8 chains of 21,211 registers, four-state reset, SLVT share
(9.4%), clock tree and skew (65.3 ps at SS) and LEF placement in N and FS.

.. table:: Main figures

   ==================================  ==================  ==================
   Figure                              Release 1.1         Release 1.0
   ==================================  ==================  ==================
   IR drop from the feed points, VDD   1.59% (11.1 mV)     2.09% (14.6 mV)
   IR drop from the feed points, VSS   1.69% (11.8 mV)     2.91% (20.4 mV)
   Setup at SS, worst                  +1.56 ps            +1.56 ps
   Hold at FF, worst                   +7.24 ps            +7.24 ps
   clk skew, SS, extracted             65.3 ps             65.3 ps
   Power at the workload               82.4 mW             82.4 mW
   ==================================  ==================  ==================

The IR drop and power rest on the SRAMs' typical-only models and are
estimates. Setup at SS moved by 0.003 ps (``ctu_in_valid`` to the CTU skid
buffer's ready register, as in release 1.0), and hold did not move at any
corner in either mode.

3 Open Items
============

* The release bars have not been run on release 1.1. ``make signoff`` from
  a clean checkout of the release commit, then ``signoff run
  signoff/magway_ilf_r11.toml --release``, remain to be run, after a
  ``--record`` run that writes release 1.1's figures to
  ``runs/signoff.csv`` (``signoff/pending``).
* 894 rail ends (704 VDD, 190 VSS) still lie more than 4 um from a stack of
  their net, where no stack fitted between the routed wires, most of them in
  the SRAM pin channels. The worst VDD point of release 1.1 is such an end,
  at the core's east edge.
* Setup at SS is met by +1.56 ps, on ``ctu_in_valid`` to the CTU skid
  buffer's ready register, as in release 1.0.
* Why VSS rose from 1.53% in run 015 to 2.77% in run 019 rests on the
  flow's history, since run 015's database is not on this machine.

4 Known Test Weaknesses
=======================

Release 1.0's weaknesses (:doc:`release_notes` section 4) stand, since the
RTL and the testbench are unchanged. The ECO stage adds these:

* The router's checker runs only over the SRAM end and the east edge of the
  core, where every new stack lies, and a stack is dropped on any marker
  within 0.2 um of it. Markers away from the stacks are left to the sign-off
  routing check, which judges the whole block.
* The planner's clearances are the layers' spacing across and their
  end-of-line rule along, not the full rule deck, so a plan can hold stacks
  that the checker then drops.
* The locked limits file sets ``ir_drop_pct`` to 3.0, and a configuration
  that includes it cannot set the key again (SIGNOFF ERROR: limits.ir_drop_pct
  is already set, to another value, by an included file). The 2.0% share is
  therefore held by a ``[[goal]]`` on the IR check's own figure
  ``ir_drop_pct``, which takes the worse rail.
* Where run 015's SRAM clock feed buffers stood was not read, since its
  database is not on this machine (``runs/023-ir-eco.rst`` section 4).
