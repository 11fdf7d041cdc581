.. ==========================================================================
.. 022-empty-folder.rst    make signoff from an empty build folder
.. ==========================================================================

==================================================
Run 022: make signoff from an Empty Build Folder
==================================================

Run 021 signed the block off on a build folder that had been filled stage
by stage over runs 015 to 021. This run rebuilt everything with one
``make signoff`` on a new build machine, from a checkout of commit
``fadad19`` (the flow of commit ``1811306``, RTL of commit ``5dd269e``,
frozen) with an empty build folder: synthesis, the floorplan, placement,
the clock tree, global and detailed routing, finishing, the ECO round with
the clock flavour step, the views, the full ``signoff run`` and the
project's own checks. The stages ran at the Makefile's thread counts (8
threads, 12 for global and detailed routing and the ECO round). The machine
has 15 cores and 47 GB of memory, and a 32 GB swap file was added for
detailed routing.

1 Stages
========

Each stage's log was compared with the lines that runs 019 and 021 recorded.
The table gives the run time of each stage and what it repeated.

.. table:: Stages of run 022

   ========================  ========  ===================================================
   Stage                     Time      Against runs 019 and 021
   ========================  ========  ===================================================
   Synthesis                 6 min     124,026 cells
   Floorplan                 3 min     same die, 316.224 x 213.840 um
   Global placement          27 min
   Resizing and detailed     7 min
   placement
   Clock tree                13 min    the same three gate-balance rounds, the same two
                                       leaves fed from higher up (FLW-0985), 3,205 hold
                                       buffers
   Global routing            34 min    0 overflow (M2 43.66%, M3 39.83%, M4 42.30%), setup
                                       repair from 1,769 endpoints, 918 hold buffers
   Detailed routing          78 min    0 markers after 7 passes (38,419, 4,315, 2,578, 52,
                                       15, 15, 0), peak 49.0 GB
   Finishing and report      8 min
   ECO round                 85 min    -6.0 ps setup and -12.2 ps hold before repair, the
                                       same three clock pins (FLW-0987), 74 slew buffers in
                                       42 nets, 75 hold buffers, 561 instances added, 1,162
                                       nets touched, 0 markers after 9 passes (71 min, peak
                                       47.8 GB), then setup 0.0 ps and hold +7.2 ps
   Clock flavour step        2 min     the same two buffers, 76.8 to 65.3 ps of clk skew
   Report, GDS and views     15 min
   ========================  ========  ===================================================

The make target took 4 hours 38 minutes from the start of synthesis to the
last view, 2 hours 34 minutes of it in the two detailed routings, and
exited with status 0 after 6 hours 18 minutes, once its sign-off run and
checks had passed. The
synthesized netlist has 124,026 cells and the floorplan the same die as
run 021 (316.224 x 213.840 um, 52.0%). The clock flavour step logged what
run 021's did:

.. code-block:: text

   [INFO FLW-0995] clock vt round 1: clk skew 76.8 ps at slow (371.6 to 448.4 ps, mean 402.3 ps), setup 3.37 ps (slow), hold 7.24 ps (fast)
   [INFO FLW-0994] clock vt: clkbuf_2_2_0_u_linebuf.stored_clock BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (its registers 418.0 to 448.4 ps)
   [INFO FLW-0994] clock vt: clkbuf_2_0_1_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R (its registers 371.6 to 391.7 ps)
   [INFO FLW-0995] clock vt round 2: clk skew 65.3 ps at slow (376.5 to 441.8 ps, mean 402.8 ps), setup 2.01 ps (slow), hold 7.24 ps (fast)
   [INFO FLW-0999] clock vt: 2 clock buffers changed flavour

The layout picture written from this run's final database by ``make
image`` is byte for byte the one committed from run 021.

2 Sign-off
==========

The full ``signoff run`` that the target ran (``build/signoff/magway_ilf``)
ended as below, with the figures of run 021:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4642 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=82.379 period_ns=0.943 setup_slack_ns=0.001563 hold_slack_ns=0.007238 ...
   SIGNOFF PASS magway_ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path is again ``ctu_in_valid`` to
``u_input.u_ctu_skid.in_ready`` at SS in mode ``func`` (+1.56 ps), hold at
FF is +7.24 ps, IR drop 2.06% on VDD and 2.77% on VSS, and power 82.4 mW
(estimates, since the SRAM views are typical only). Beside it, with the same
block, ``signoff run --release`` (``build/signoff-release22``) ended
``SIGNOFF PASS magway_ilf: 29 passed`` with the release bars, its record
check comparing the figures with run 019's recording. Sign-off refuses
``--release`` together with ``--record``, so a third run with ``--record``
alone (``build/signoff-record22``) ended SIGNOFF PASS (27 passed) and wrote
``runs/signoff.csv``: setup slack 0.001563 ns and power 82.3791 mW took the
place of run 019's 0.003375 ns and 82.3801 mW, and the other 15 figures
stayed. That run was made from a second working tree of the same commit
outside the project folder, where the lock check had no locked limits to
compare with and was not applicable. The three runs took about 95 minutes
side by side.

The voltage files of the IR check trace the worst point of each rail to a
buffer of an SRAM clock feed at the open end of a row segment between SRAM
columns, about 8 um along the M1 rail from the nearest grid tap (VSS: 19.4
mV at the buffer, 6.6 mV at the tap, ``doc/integration.rst`` section 8.2).

3 Own Checks
============

The project's checks were run on the final database and the views as soon
as the views were written (``build/checks22``), beside the sign-off runs,
and ``make signoff`` ran them again after its own sign-off run. All pass,
with run 021's figures:

.. code-block:: text

   check_floorplan: all passed
   check_routed_tracks: 5039 M7 wires and vias, reserved tracks clear, no signal above M7
   check_scan_shift: PASS, 8 chains of 21211 registers shifted in build/magway_ilf/final.odb
   check_reset_x: PASS, control outputs known for 200 clk cycles after reset in design.json
   check_vt_share: PASS, SLVT 9.4% of 137284 standard cells, at most 32%
   clk functional registers at slow: 21001, 376.5 to 441.8 ps, skew 65.3 ps (budget 75.0 ps)
   check_clock_tree: PASS, 21217 clock pins behind tree buffers
   check_lef_placement: PASS, N at x 0.000, FS at x 0.000, step 0.192 um

At FF the clk registers spread over 71.2 ps, and the SRAM clocks lead the
register mean by 73.4 to 136.2 ps at SS and 47.0 to 83.5 ps at FF.

4 Not Checked and Next
======================

The databases of run 021 were on the earlier build machine and were not
compared with this run's byte for byte. The comparison rests on the figures
and log lines that runs 019 and 021 recorded.

Setup at SS keeps 1.6 ps, on a port path. A setup floor of a few
picoseconds for the clock flavour step, and a repair of that port path at
global route, would keep more of it. The IR hot spots would move off the
rail ends with the SRAM clock feed buffers placed away from the open ends
of the channel rows, or a grid tap added there.
