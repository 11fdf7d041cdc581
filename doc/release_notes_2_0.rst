.. ==========================================================================
.. release_notes_2_0.rst    Release 2.0 of the Magway-ILF block
.. ==========================================================================

========================
Magway-ILF Release 2.0
========================

Release 2.0 mends three faults of the RTL and one of the shift-mode
constraints, and lays the block out again from the new RTL with the flow of
release 1.0 and the supply stacks of release 1.1 as a stage of it. The
block is that of run 024 (``runs/024-release-2-0.rst``), with the supply
stacks of run 025 (``runs/025-release-2-0-signoff.rst``).

1 Changes Against Release 1.1
=============================

The changes are listed below. Each fault has a test that fails on the RTL or
constraints of release 1.1 and passes on release 2.0.

.. table:: Changes

   =====================================  =================================================  ==============================
   Change                                 Effect                                             Test
   =====================================  =================================================  ==============================
   Lanes apply SAO in every SAO stream    An SAO stream with ``sao_ahead`` set is filtered.  ``+test=sao_ahead``
                                          ``sao_ahead`` acts in ALF streams only
   Second CDEF direction search at        A 4-lane CDEF stream reaches one sample per lane   ``make bench-lanes4``
   ``LANES`` = 4                          per cycle (4.242 Gsample/s, was 3.632)             (``+test=cdef_rate``)
   AHB writes confirm their data          A write to ``CONTROL``, ``WIDTH`` or               ``+test=resets_ahb_data``
                                          ``COEF_ADDR`` whose data phase meets an
                                          asynchronous ``ahb_hresetn`` changes nothing. The
                                          three writes take three more wait states
   ``scan_en`` budget against ``hclk``    The hold of ``scan_en`` at the scan selects of     ``make check-scan-en``
   in mode ``shift`` and in the flow      ``hclk`` is checked and repaired
   Supply stacks in the flow              ``make stacks`` draws release 1.1's stacks on the  sign-off ``frozen``, ``ir``
                                          routed block, as a stage before the views          and the 2.0% goal
   Feed points from the database          The IR check feeds every M9 strap of the wider     ``make check-feed-points``
                                          outline (33 of VDD, where release 1.x has 32).
                                          Their points were constants of run 015's
                                          floorplan
   M8 spacing of the supply stacks        The stacks keep the deck's M8 spacing from the     ``make m8-cases``, the
                                          net's own shapes too, and the stage fails on any   stage's M8 check, sign-off
                                          M8 marker on the whole block                       ``drc``
   =====================================  =================================================  ==============================

The last two rows mend faults of the flow that the first full sign-off run
of release 2.0 found (run 025). Their checks fail on run 024's final block:
its feed points left the 33rd VDD strap unfed, and its stacks had 539 M8
markers on the whole block, of which sign-off's deck found 52 in the
windows that it read.

The 3-lane classifier keeps its single search under its old names, and its
logic is unchanged, but the synthesized netlist moves with the RTL's text, so
the block is placed and routed again. The interface specification also
states six points that release 1.1 left open (:doc:`interface` sections 4.2,
5.1 and 5.2), with no change to the block.

2 Verdict
=========

Release 2.0 is signed off: ``signoff run signoff/magway_ilf.toml --release``
gave SIGNOFF PASS on the final block (run 025, ``runs/025-release-2-0-signoff.rst``),
with 30 checks passed and the record within 2% of ``runs/signoff.csv``.
The block is run 024's, built with ``make views`` from an empty build
folder, with the supply stacks of run 025. Setup is met by +6.2 ps at SS
and hold by +6.4 ps at FF in both modes; the static IR drop from the feed
points is 1.51% on VDD and 1.46% on VSS (estimates). Every own check passes
on the final block (``runs/025-release-2-0-signoff.rst`` section 7).

3 Releases
==========

Each release is built from its own commit, as listed below. Release 1.1's
ECO targets (``make eco-ir``, ``make signoff-r11``) stand in the Makefile of
its commit only, and its configuration ``signoff/magway_ilf_r11.toml`` stays
in the tree for that commit.

.. table:: Releases

   =======  ===========  ==================================================  ============================
   Release  Commit       Build                                               Sign-off
   =======  ===========  ==================================================  ============================
   1.0      ``c9a9a18``  ``make signoff``                                    SIGNOFF PASS (runs 022, 023)
   1.1      ``c2a79f0``  ``make signoff`` (release 1.0, then ``eco-ir``)     SIGNOFF FAIL on ``record``
                                                                             alone (run 023)
   2.0      ``16bfb51``  ``make signoff``                                    SIGNOFF PASS (run 025)
   =======  ===========  ==================================================  ============================

4 Known Test Weaknesses
=======================

Release 1.0's weaknesses (:doc:`release_notes` section 4) stand. The two
surviving mutants are the same two changes, drawn now as mutants 24 and 107
(release 1.0's 24 and 106), and ``make formal-mutants`` proves them as
before, since the class queue and the SAO-ahead unit are unchanged. Release
2.0 adds these:

* ``resets_ahb_data`` cuts the data phase of a ``COEF_ADDR`` write only, at
  one point 1.0 ns after the address edge. A ``CONTROL`` or ``WIDTH`` write
  cut the same way is followed by the transfer of the reset configuration,
  and no test reads the ``clk`` domain's configuration between the two.
* ``cdef_rate`` allows no bubble inside a band and leaves 64 beats at each
  end of a band outside its window, since the specification gives no figure
  for the turn between bands.
* The 4-lane build is checked by the bench alone (``make bench-lanes4``).
  It is not laid out, and the four-state reset simulation runs at 3 lanes.
