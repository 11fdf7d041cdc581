.. ==========================================================================
.. release_notes_2_1.rst    Release 2.1 of the Magway-ILF block
.. ==========================================================================

========================
Magway-ILF Release 2.1
========================

Release 2.1 adds a check to the testbench and a target that shows the check
catching its fault. It changes no RTL, constraint or flow file, so its block
is release 2.0's (:doc:`release_notes_2_0`).

1 Changes Against Release 2.0
=============================

.. table:: Changes

   =================================  ===================================================  ==========================
   Change                             Effect                                               Test
   =================================  ===================================================  ==========================
   Staging registers read back        ``coef_load`` writes every bit of ``COEF_DATA0``     ``+test=coef_load``
                                      to ``3`` high and then low while idle, and reads
                                      the four registers back, holding four different
                                      words at each read
   Bench faults                       ``make bench-faults`` applies each patch in          ``make bench-faults``
                                      ``tests/cases/bench_faults`` to a copy of the RTL,   (in ``make ci``)
                                      builds the bench on it and requires each run that
                                      the patch names to end in BENCH FAIL
   =================================  ===================================================  ==========================

The one fault in ``tests/cases/bench_faults`` is ``coef_data3_bit127``: a
``COEF_DATA3`` write that leaves staging bit 127 as it was
(``rtl/magway_regfile.sv`` line 317, ``coef_payload_data[126:96]`` for
``[127:96]``). Bits 127:124 of a coefficient word reach no filter
(:doc:`interface` section 5.3) and the store has no read port on the AHB
side, so the read of ``COEF_DATA3`` is the only output that shows the fault.
The run ``+test=coef_load`` ends in BENCH FAIL on it at this release, where
the bench of release 2.0 passes it (``make bench-faults`` with release 2.0's
``tb/`` fails).

2 Verdict
=========

The bench part of sign-off ran at this commit:
``signoff run signoff/magway_ilf.toml --only lock,design,bench,coverage,mutants``
passed all five checks, with 99.7% of lines and 99.5% of branches covered
and 29 of 30 mutants and 19 of 20 control mutants caught (survivors 24 and
107, as in release 2.0).

The block, its layout checks and its timing are release 2.0's, signed off in
run 025 (``runs/025-release-2-0-signoff.rst``), since ``make`` builds the
same database from the same RTL, constraints and flow. A full
``signoff run --release`` of release 2.1, which also runs the new check on
the synthesized and final netlists, has not been run at this commit.

3 Releases
==========

.. table:: Releases

   =======  ===========  ==================================================  ============================
   Release  Commit       Build                                               Sign-off
   =======  ===========  ==================================================  ============================
   1.0      ``c9a9a18``  ``make signoff``                                    SIGNOFF PASS (runs 022, 023)
   1.1      ``c2a79f0``  ``make signoff`` (release 1.0, then ``eco-ir``)     SIGNOFF FAIL on ``record``
                                                                             alone (run 023)
   2.0      ``16bfb51``  ``make signoff``                                    SIGNOFF PASS (run 025)
   2.1      this commit  ``make signoff`` (block of release 2.0)             bench part passed; full run
                                                                             not run
   =======  ===========  ==================================================  ============================

4 Known Test Weaknesses
=======================

Release 2.0's weaknesses (:doc:`release_notes_2_0` section 4) stand.
``make bench-faults`` holds only the faults that have been put in
``tests/cases/bench_faults``; it draws none of its own.
