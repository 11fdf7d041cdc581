.. ==========================================================================
.. 008-placed-retimed.rst    Timing-driven placement of the rebalanced RTL
.. ==========================================================================

======================================================
Run 008: Timing-Driven Placement of the Rebalanced RTL
======================================================

The RTL of commit ``5dd269e`` (lanes, front end and classifier rebalanced
after run 004; unchanged since) was taken through ``make place`` on 8
threads with the flow of commit ``2f7e5d9``: synthesis, floorplan, scan
swap, timing-driven and routability-driven global placement, scan stitching
by location, repair of slew and capacitance, and detailed placement. Timing
is at SS with ideal clocks, 5% derate (10% on the SRAMs), 28 ps of setup
uncertainty and placement parasitics. No setup repair runs at placement.

.. table:: Synthesis, floorplan and placement

   =============================  ==============================================
   Item                           Value
   =============================  ==============================================
   Synthesized cells              125,751, 32,414.6 um2 with the SRAMs
   Worst slack at the floorplan   +119.1 ps (ideal clocks, no wires)
   Registers swapped to SDFH      21,386
   Standard-cell area, placed     19,087.7 um2, with 15,369.5 um2 of SRAMs
   Core                           314.06 x 209.52 um
   Die                            318.38 x 213.84 um, aspect 1.49
   Utilization                    52.4% placed, from a start of 52%
   Placed cells                   124,805 logic cells (131,351 with taps), SLVT 11.0%
   Scan chains                    7 x 3,024 to 3,026 clk registers, 206 hclk
   Global placement               54 min, final overflow 0.194 before the last
                                  timing-driven pass
   Repair and detailed placement  6 and 10 min
   =============================  ==============================================

.. table:: Placed timing at SS

   ========================  ==========================
   Figure                    Value
   ========================  ==========================
   Setup WNS                 -57.3 ps
   Setup TNS                 -826.9 ps
   Failing setup endpoints   35
   Hold WNS (ideal clocks)   -14.2 ps
   ========================  ==========================

The rebalancing removed the lane, tap clip, rounding and ROM misses of run
004. Two groups of endpoints remain, and both are within reach of sizing:

.. table:: Setup misses by register group (SS, placed)

   ==================================================  =========  ==========
   Endpoint registers                                  Endpoints  Worst (ps)
   ==================================================  =========  ==========
   ``u_linebuf.lb_*_address`` (SRAM access copies)     14         -57.3
   ``u_classifier.u_cdef.weight``                      20         -40.6
   ``u_classifier.u_cdef.head``                        1          -0.2
   ==================================================  =========  ==========

The worst path runs from ``u_crossing.cfg_format[0]`` through the column
sequencing of ``magway_sao_ahead`` and the access multiplexer of
``magway_linebuf`` to ``u_linebuf.lb_chroma1_address[7]``, the copy of the
access register that sits by the ``u_lb_chroma1`` SRAM; the last 147 ps are
the wire and two buffers to that copy. These copies, one set of address,
enable and write flops for each of the five line-buffer SRAMs, were made
after run 004 (commit ``49f3258``), where the access paths missed setup at
``u_lb_luma0.u_sram/addr_in`` and ``u_lb_luma2.u_sram/addr_in`` by 75 ps;
the misses have moved from the SRAM pins to the copies' inputs and halved.
The CDEF weight path starts at ``u_classifier.u_cdef.square[0][1]``, an
SDFHx1 driving 12.6 fF at 163 ps of slew into two buffers, and runs through
an adder and comparison to ``weight[0][26]``.

``scripts/check_floorplan.tcl`` passed on the placed database (utilization,
aspect, SLVT share, channel, SRAM orientation, pin side and halos, 443 pins
on their edges and layers, supply layers, reserved M7 tracks, 21,386 scan
flops on 8 chains within their domains). ``signoff run --early`` on it
passed lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).

Against the trial-netlist target of a placed WNS no worse than -47 ps, the
run misses by 10.3 ps. The flow's setup repair after the clock tree was
then set to work on every violating endpoint (``SETUP_SLACK_MARGIN = 0``
in ``flow/config.mk``), since both groups are short of drive rather than of
logic depth.

Not checked here: timing with a clock tree, the fast corner and routed
parasitics.
