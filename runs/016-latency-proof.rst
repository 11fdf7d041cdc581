.. ==========================================================================
.. 016-latency-proof.rst    Latency proof from the window register load
.. ==========================================================================

====================================================
Run 016: Latency Proof from the Window Register Load
====================================================

The latency test used to grant one credit to a waiting luma row and one to a
waiting chroma row in each format, time the beat on ``pix_out_valid`` and
print the credit-to-beat figure less 3 as the latency. That figure was
derived, and it could not tell a stage ahead of the window register from a
stage behind it (design review, finding V1). A first fix put a monitor into
the testbench that read the window unit's load strobe through
``dut.u_window``. The bench then passed all 12 runs, but the sign-off design
check failed, because the bench rules forbid a reference into the design, and
the gate-level runs could not have built on the flat netlist either.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 20 s
           fail bench/inside: 5 places where the bench reaches inside the design: tb/magway_ilf_tb.sv:499 dut.u_window, ...

The proof now runs in a build of its own, and the sign-off bench sees only
the ports. The RTL is that of commit ``5dd269e`` (frozen) and was not
changed.

1 Arrangement
=============

The files of the two builds are listed below. Only the sign-off bench is
named in ``design.json``.

.. table:: Bench builds

   ============================  ==================================  ======================================
   File                          Sign-off bench (``signoff run``)    Latency proof (``make latency-proof``)
   ============================  ==================================  ======================================
   ``tb/magway_ilf_tb.sv``       Ports only, times each credit to    With ``LATENCY_PROOF``, times every
                                 its beat                            beat from its row's load
   ``tb/magway_latency_tap.sv``  Not built                           Bound into ``magway_window``, queues
                                                                     each load with its cycle and row
   ``tb/magway_latency_pkg.sv``  Not built                           Queue of loads
   SRAM and clock-gate models    Written by ``signoff`` at each run  ``tb/fakeram7_256x256.sv``,
                                                                     ``tb/fakeram_256x128.sv``,
                                                                     ``tb/ICGx1_ASAP7_75t_R.sv``
   ============================  ==================================  ======================================

The tap samples the unit's ``issue`` strobe between clock edges. Each issue
loads a row at the next edge, and the tap records that edge with the row's
component, row, column and lane bits from the window register. It publishes
the record at the following rising edge, so that the testbench, which reads
the queue between edges, never reads it in the time step that writes it.
Each east beat takes the oldest recorded row, must carry the same fields,
and must leave exactly 8 cycles after the load. A beat with no recorded row
fails, and rows loaded while ``pix_out_active`` is low, or still in the lanes
when it falls, are counted as discarded. In the proof build, each credit
granted alone must also load its row 3 cycles later.

The sign-off bench plays the same pictures. It checks every beat against the
model and every credit granted alone against the 11 cycles from credit to
beat, and it prints ``FIGURE latency_cycles`` as that port figure less the
specified 3 cycles from credit to load. The proof build shows that split on
every beat.

The SRAM and clock-gate models of the proof build are the project's own,
written from the cells' Liberty pins and functions. ``signoff`` installs no
models and writes its own into its output folder at each run. The kit's
fakeram models OR each write into the old word, and the kit's clock-gate
model takes its inputs through the delayed nets of its timing checks, which
Verilator leaves undriven.

Each stream of ``+test=latency`` is played five times, as listed below.

.. table:: Pictures of each stream in ``+test=latency``

   ====  ==============================================================
   Step  Picture
   ====  ==============================================================
   1     Full rate, credits returned at once
   2     Credits trickling in (the receiver frees an entry in 20% of
         the cycles), so most rows wait for a credit
   3     Credits withheld, then one credit each for a luma row and the
         first Cb and Cr rows
   4     Compute reset once half of the beats have arrived, then the
         picture again
   5     Compute reset while idle, then the picture
   ====  ==============================================================

The streams are ``sao_small`` (SAO), ``cdef_small`` (CDEF), ``alf_small``
(ALF) and ``alf_sao`` (ALF with SAO ahead). The define ``LATENCY_PROBE_LATE``
delays the beat that the monitor sees by one cycle and exists only to show
that the check fails.

2 Commands
==========

Verilator 5.046 built both benches on 2 threads. Sign-off wrote into a
folder of its own under ``build/`` (``--out``).

.. code-block:: sh

   signoff run signoff/magway_ilf.toml --only design,bench -j 2
   make latency-proof
   make latency-proof LATENCY_DEFINES=+define+LATENCY_PROBE_LATE LATENCY_DIR=build/latency-proof-late

``make latency-proof`` builds in ``build/latency-proof`` with the flags of
the sign-off bench build (``--binary --timing``, unique X initial values
and assignments), ``+define+LATENCY_PROOF`` and the tap, then runs
``+test=latency`` and ``+test=alf_sao`` from the project root with
``+period_ns=0.943``. It fails unless each run exits cleanly with
``BENCH PASS`` as its last line. The third command must fail.

3 Results
=========

Sign-off passed both checks.

.. code-block:: text

   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 49 s
   figures: bench_latency_cycles=8 bench_throughput_gsps=3.163
   SIGNOFF PARTIAL magway_ilf (not signed off): 2 passed; not run: lock, coverage, mutants, gatesim, ...

Its ``+test=latency`` run ended with these lines.

.. code-block:: text

   alf_sao Cr credit: beat 180 on pix_out_valid 11 cycles after its credit
   alf_sao with credits granted one at a time: 2112 beats bit-exact
   latency: 11 to 11 cycles from a credit to its beat on pix_out_valid, all streams and components
   FIGURE latency_cycles 8
   BENCH PASS

``make latency-proof`` passed. All 12 credits granted alone loaded their
rows 3 cycles later, and the runs ended as follows.

.. code-block:: text

   latency ALF with SAO ahead, Cr: 1936 beats, 8 to 8 cycles from the window register load to pix_out_data
   latency: 28 rows discarded while the east link was down
   FIGURE latency_cycles 8
   BENCH PASS
   BENCH PASS
   latency-proof: PASS, latency alf_sao

The beats timed in the proof's ``+test=latency`` run are listed below by
stream and component. Every one left 8 cycles after its load.

.. table:: Latency from the window register load to ``pix_out_data``

   ==================  =========  =====  ======
   Stream              Component  Beats  Cycles
   ==================  =========  =====  ======
   SAO                 Y          528    8
   SAO                 Cb         132    8
   SAO                 Cr         132    8
   CDEF                Y          528    8
   CDEF                Cb         132    8
   CDEF                Cr         132    8
   ALF                 Y          528    8
   ALF                 Cb         132    8
   ALF                 Cr         132    8
   ALF with SAO ahead  Y          7,744  8
   ALF with SAO ahead  Cb         1,936  8
   ALF with SAO ahead  Cr         1,936  8
   ==================  =========  =====  ======

With ``LATENCY_PROBE_LATE`` the first picture failed, the testbench stopped
there, and make stopped with an error before ``+test=alf_sao``.

.. code-block:: text

   ERROR latency: beat (comp 0 row 0 col 0 lanes 0111) left 9 cycles after its window register load, specified 8 (at 213.8 ns)
   BENCH FAIL latency: 144 bench, 0 receiver, 0 AHB errors
   latency-proof: FAIL, +test=latency

The checks before and after the change are compared below.

.. table:: Before and after

   =========================  =================================  =============================
   Check                      Monitor in the bench               Tap in the proof build
   =========================  =================================  =============================
   Sign-off design            FAIL, 13 of 14 (``bench/inside``)  PASS, 14 of 14
   Sign-off bench             PASS, 16 of 16                     PASS, 16 of 16
   ``bench_latency_cycles``   8, timed per beat                  8, credit to beat (11) less 3
   Beats timed from the load  All 12 bench runs                  ``latency`` and ``alf_sao``
   Beat late by one cycle     Fails                              Fails
   =========================  =================================  =============================

4 Not Checked
=============

The gate-level runs, coverage and mutants were not run. The bench no longer
names anything inside the design, so the cause of the earlier gate-level
failure is gone, but no netlist run shows it. The proof runs on the RTL only,
since the flat netlist has no window unit to bind the tap into, and it times
every beat in two runs, not in all twelve.
