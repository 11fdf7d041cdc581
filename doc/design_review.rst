.. ==========================================================================
.. design_review.rst    Review findings and the tests that cover them
.. ==========================================================================

========================
Magway-ILF Design Review
========================

The specification was reviewed twice before design work, by
working concrete cases through it. Each fault is listed below with its
failing case, its severity, the fix now in the specification and the test or
run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``) unless a flow stage is named.

1 Findings
==========

The first review found the faults R1 to R10.

.. table:: First review

   ====  ========  ==============================================  ==================================================  ========================
   ID    Severity  Failing case                                    Fix                                                 Covered by
   ====  ========  ==============================================  ==================================================  ========================
   R1    high      8-bit VVC CTU with SAO band offset (+3 on band  SAO is applied to each arriving column at the       ``alf_sao`` (the sample
                   12) and ALF (c6 = 32, clip index 0), centre     column assembly in ALF streams, so line buffers,    of the case, and random
                   100 and vertical neighbours 200: the standard   classifier and window hold SAO output. These        CTUs against the model)
                   gives 152, SAO after ALF gave 153               streams send 10 deblocked luma rows (6 per chroma
                                                                   component) in two beats
   R2    high      23 filter sets addressed by set and class need  Each distinct filter is stored once. Fixed filters  ``alf`` (case
                   583 words against 256                           and their class map are constants, APS filters      ``alf_aps``)
                                                                   take 232 words (see S6)
   R3    high      A counter preset to N doubles credits after a   The counter resets to zero, ``pix_out_active``      ``resets_compute``
                   reset with a full receiver. A counter at zero   falls on entry to reset and rises after release,
                   loses credits returned during the synchronizer  and the receiver grants its free entries after
                   delay                                           each rise
   R4    high      Credits run out mid-band, a clock gate closes   Every clock gate is forced open while its domain's  ``resets_compute``,
                   and ``rst_n`` is asserted: gated registers      reset is asserted                                   four-state reset
                   keep the aborted band                                                                               simulation
   R5    high      A write in the first cycle after                The AHB domain leaves reset on the same edge as     ``resets_ahb``
                   ``ahb_hresetn`` rises completes OKAY while a    the manager. The port is timed as an AHB input
                   two-stage synchronizer still holds the
                   subordinate in reset
   R6    medium    With ``pix_in_valid`` high, ready and the skid  Ready outputs fall one cycle before the port logic  ``resets_compute``
                   buffer reset on the same edge and a beat is     enters reset and rise one cycle after it leaves
                   handed over and lost
   R7    medium    A new APS is loaded while the tail of the       Coefficient writes are taken only while the         ``coef_load``
                   previous picture still uses the old one         compute domain is idle, one filter per SRAM write,
                                                                   else ERROR
   R8    medium    262 by 175 um is 49.9% and too low for two      Core height from the macro stack, width from 52%    Floorplan check
                   stacked 84 um macros with row halos             utilization
   R9    medium    Fakeram inputs need 50 ps of hold, about 2,900  Macro clock pins scheduled ahead of their           FF hold report after the
                   hold buffers with a balanced tree               registers, remaining hold buffers budgeted. The     clock tree (runs 010,
                                                                   released layout's lead is 60.2 to 136.6 ps at SS    012, 013, 015 and 019),
                                                                   and 33.5 to 78.0 ps at FF, and comes off the setup  ``make check-clock``
                                                                   of every register-to-SRAM path                      (run 025)
   R10   medium    2,048 filtered columns plus context need 2,056  A stripe as dealt, context included, is at most     ``wide``
                   columns of line buffer                          2,048 luma columns
   ====  ========  ==============================================  ==================================================  ========================

The second review found the cases S1 to S6.

.. table:: Second review

   ====  ========  ==============================================  ==================================================  ========================
   ID    Severity  Failing case                                    Fix                                                 Covered by
   ====  ========  ==============================================  ==================================================  ========================
   S1    high      ALF stream with SAO ahead and 128-row CTUs:     A band that crosses a CTU row boundary gets a       ``sao_split``
                   band 15 applies SAO to arriving rows 123 to     second record (``split``) for the CTU row below,
                   130, which belong to two CTUs with different    selected by row at the column assembly
                   offsets
   S2    high      The receiver resets alone with 20 of 32         The receiver's ``pix_out_ack`` falls on its reset.  ``receiver``
                   entries occupied: credits are lost or doubled   The block then lowers ``pix_out_active``, discards
                                                                   its credits and unsent beats, and raises it again
                                                                   after ``pix_out_ack`` is low
   S3    medium    A 2,048-column inner stripe has 1,026 chroma    The outermost chroma context column on each side    ``wide``
                   columns against 1,024 stored, so the address    is not stored, since it is only an SAO neighbour
                   wraps
   S4    high      ``ahb_hresetn`` clears the staging register     Crossing data registers have no reset and hold      ``resets_ahb``,
                   while the ``clk`` side captures it, and an      until the crossing ends. The internal AHB reset is  crossings check
                   asynchronous assertion resets only some         asserted through two flops and released directly
                   registers                                       from the port
   S5    medium    A compute reset alone returns the ``clk``       The configuration is transferred again after every  ``resets_compute``
                   copies of the configuration to reset values     compute reset, and both ready outputs stay low
                   while software reads the programmed ones        until it has arrived
   S6    high      Slices of one picture use all eight luma APS    Fixed filters are constants, and two chroma         ``alf`` (case
                   sets: 64 + 200 + 8 words exceed 256             filters share a word: 200 + 32 = 232 words          ``alf_aps``)
   ====  ========  ==============================================  ==================================================  ========================

Verification after the RTL freeze found the fault V1.

.. table:: Verification after the RTL freeze

   ====  ========  ==============================================  ==================================================  ========================
   ID    Severity  Failing case                                    Fix                                                 Covered by
   ====  ========  ==============================================  ==================================================  ========================
   V1    medium    One lane stage moved ahead of the window        The specification names the window register's       ``make latency-proof``
                   register leaves 11 cycles from credit to beat,  load as the start of the count. A tap bound into    (``latency`` and
                   which the testbench took as a latency of 8. It  the window unit times every beat from that load,    ``alf_sao``), and
                   timed one luma and one chroma beat per format   and each credit to its row's load, in               ``latency`` at the
                   and none after a reset                          ``make latency-proof``. The sign-off bench stays    ports (run 016)
                                                                   at the ports and times each credit to its beat
   ====  ========  ==============================================  ==================================================  ========================

The IR-drop ECO of release 1.1 changes the power plan, so it was reviewed
in the same way before its scripts were written, and the review found the
faults E1 to E4.

.. table:: Review of the release 1.1 ECO

   ====  ========  ==============================================  ==================================================  ========================
   ID    Severity  Failing case                                    Fix                                                 Covered by
   ====  ========  ==============================================  ==================================================  ========================
   E1    high      Release 1.0's IR check feeds every M9 strap     The share is set at the top's feed points, Pad      ``ir`` of the release
                   over its whole length. Fed from its ends only,  straps at most 50 um apart. The block's 2.0%        1.1 configuration, with
                   a strap drops about 23 mV at mid-span, which    includes each strap's drop between them, and the    the feed points as
                   falls in neither the block's nor the top's      IR check takes the feed points as its sources       sources (run 023)
                   share
   E2    high      A change that moves wires is routed again,      Supply shapes are added only where they keep clear  ``frozen`` (``netlist``
                   which moved setup at SS by about -7 ps in run   of every wire and cell, so no net is routed again.  kept) and ``slack`` of
                   019, while release 1.0 keeps +1.6 ps. A frozen  A wider change lists each cell that it adds or      release 1.1 (run 023)
                   netlist then refuses the sizes and buffers      resizes under ``except`` with its reason
                   that repair needs
   E3    medium    Moving the SRAM clock feed buffers off the      No cell moves. Each open rail end is fed by a via   ``frozen``
                   open rail ends, as run 022 proposed, moves      stack from M2 to an M9 strap beyond the end or to   (``placement``,
                   cells against the frozen placement and its      the nearest M8 strap of its net                     ``clock_tree``) (run
                   clock tree                                                                                          023)
   E4    medium    A change called metal only with the placement   ``base_layers`` is kept in the ``[frozen]`` table,  ``frozen``
                   kept still lets a tap or fill cell be swapped   so every cell, fill and tap stays the same in the   (``base_layers``) (run
                   or added unseen                                 same place                                          023)
   ====  ========  ==============================================  ==================================================  ========================

The cases F1 to F5 were found in release 1.1 and are mended in release 2.0,
which is laid out again from its RTL. The review of those mends found F6.

.. table:: Faults found in release 1.1

   ====  ========  ==============================================  ==================================================  ========================
   ID    Severity  Failing case                                    Fix                                                 Covered by
   ====  ========  ==============================================  ==================================================  ========================
   F1    high      An SAO stream with ``sao_ahead`` set            The lanes apply SAO in every SAO stream, and        ``sao_ahead``
                   (``CONTROL`` = 0x004) is sent east unfiltered,  ``sao_ahead`` acts in ALF streams only
                   since no unit applies SAO to it
   F2    high      At 4 lanes a CDEF stream takes 20 cycles for    The direction search keeps up with the lanes at 4   ``cdef_rate`` at 4 lanes
                   each block's 16 beats (3.63 instead of 4.24     lanes. The 3-lane search is unchanged               (``make bench-lanes4``)
                   Gsample/s), since the direction search drains
                   a block in 11 cycles after its 8 columns
   F3    high      ``ahb_hresetn`` asserted in the data phase of   A write holds its data from the data phase and      ``resets_ahb_data``
                   a ``COEF_ADDR`` write commits the staged words  starts its crossing only once the synchronized
                   to the address that the manager's reset puts    reset shows the pin still high at the next edge
                   on ``HWDATA`` (228 or 0)
   F4    medium    In mode ``shift`` the hold of ``scan_en`` at    ``scan_en`` has a budget against ``hclk`` as well,  ``make check-scan-en``,
                   the 210 scan selects of ``hclk`` falls under    and each domain's scan selects are timed against    sign-off ``slack``
                   the crossing's hold exception and is not        their own clock
                   checked
   F5    low       The SRAM clock lead is given as about 30 ps,    The lead of the released layout is stated, and      ``make check-clock``
                   and the released layout has 47.0 to 83.5 ps     that it comes off the setup of every
                   at FF                                           register-to-SRAM path
   F6    medium    An ``ahb_hresetn`` pulse of three edges whose   The shortest pulse is four rising edges of          No bench test. A unit
                   first fall the synchronizer's first stage       ``hclk`` (:doc:`integration` section 6)             simulation of the reset,
                   misses is seen at two edges only, after the                                                         register file and
                   pin has risen, so no register is reset and the                                                      crossing showed the case
                   first transfer after release is lost
   ====  ========  ==============================================  ==================================================  ========================

2 Cases That Held
=================

These cases were worked through the specification and found no fault: the line-buffer
port rates at 3 and 4 lanes, the 14-row reach of ALF classification and the
CDEF direction search, the coefficient prefetch rate when a strip straddles two
4x4 blocks, the reuse of the CDEF direction store between a luma band and its
chroma band, the 8-stage lane latency, throughput for two 1,920-column stripes
of 8K at 120 frames a second, the pin counts of each edge, wiring over the
macro block on M6, and clock gates in mode ``shift``.
