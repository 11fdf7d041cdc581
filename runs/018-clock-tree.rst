.. ==========================================================================
.. 018-clock-tree.rst    Clock tree built for its gating structure
.. ==========================================================================

===================================================
Run 018: Clock Tree Built for its Gating Structure
===================================================

Run 015's tree put 82.2 ps of skew among the ``clk`` registers of the
routed and extracted block at SS, against a budget of 75 ps, and its hold
repair took 3,750 buffers after the tree and 980 more at global route. The
clock-tree stage was run again from run 015's placed database (RTL of
commit ``5dd269e``, frozen) in build folders of its own, on 4 threads, in
four variants. Each tree was measured in a fresh OpenROAD session on the
stage's tree database (``4_1_tree.odb``, after the SRAM feeds and before
repair), at SS with the clock wires on M5 and placement parasitics. On run
015's own tree this measure gives 95.4 ps where the extracted layout gave
82.2 ps, and its branch offsets matched the extracted ones within about 10
ps (section 1), so it ranks trees but reads about 15% high.

1 Cause
=======

The tree builder treats the 83 clock gates as macro sinks. It clusters
them in groups of up to four within 168 um, builds the tree below each gate
on its own, and balances the gates against the free registers with delay
buffers from its own delay model. Measured on run 015's routed and
extracted block, the mean arrival of the registers below each gate ranged
from 34.0 ps before the registers' mean (the gradient unit's difference
registers) to 47.5 ps after it (the CDEF lane gate), and the free registers
alone spread over 73 ps. The same offsets measured at placement parasitics
on the tree database agreed with the extracted ones within about 10 ps.

.. table:: Branch offsets from the registers' mean, SS (run 015)

   ===========================================  ============  ==========
   Branch                                       Tree (ps)     Extracted
   ===========================================  ============  ==========
   ``u_gradient.u_gradient_gate`` (182 regs)    -27.1         -34.0
   ``u_gradient.u_right_gate`` (176)            -22.2         -30.9
   ``u_window.g_position[4]`` gate (239)        -18.8         -21.6
   ``u_window.u_window_gate`` (1,296)           -3.1          +2.3
   ``u_cdef.u_full_gate`` (386)                 +29.3         +29.9
   ``u_sao_ahead.u_record_gate`` (156)          +39.1         +43.8
   ``u_cdef.u_lane_gate`` (55)                  +49.8         +47.5
   ===========================================  ============  ==========

2 Variants
==========

Every variant also places each clock gate at the centre of its registers
before the tree is built (``flow/clock.tcl``). Gate balancing
(``flow/clock_balance.tcl``) measures each gate's branch after the tree and
the SRAM feeds, and feeds every gate more than 12 ps off the registers'
mean from another net of the free tree within 40 um, or through up to three
delay buffers, in up to three rounds.

- Variant 1 (``build/run016_cts``): gate balancing, each moved gate wired
  straight onto the chosen net.
- Variant A (``build/run018_a``): the builder's clusters limited to 30 um
  for gates and registers, no balancing.
- Variant B (``build/run018_b``): variant A with gate balancing, each moved
  gate fed through a buffer of its own beside the chosen net's driver.
- Variant D (``build/run018_d``): variant B, with leaf buffers of the free
  tree that drive registers only and sit more than 20 ps late moved the
  same way.
- Variant E (``build/run018_e``): the builder's own clustering with
  variant B's gate balancing. The flow takes this one.

A further variant moved every leaf buffer of the free tree like a gate. Its
branches drifted apart round by round (-38.1 to +62.6 ps, then +84.3, then
+113.8 ps) and it was stopped.

.. table:: Arrival at the clk registers by variant (tree database, SS, fresh session)

   =========  ===============  ===============  ==============  =========  =========
   Variant    All registers    Gated (14,719)   Free (6,282)    Setup WNS  Hold
              (ps)             (ps)             (ps)            after      buffers
                                                                repair
   =========  ===============  ===============  ==============  =========  =========
   Run 015    416.1 to 511.5   416.1 to 498.3   426.5 to 511.5  -9.0 ps    3,750
   1          388.8 to 517.4   388.8 to 503.0   438.9 to 517.4  (stopped)
   A          392.0 to 506.3   392.0 to 502.0   405.1 to 506.3  -0.6 ps    2,924
   B          408.1 to 518.5   417.1 to 482.9   408.1 to 518.5  -0.6 ps    3,085
   D          408.1 to 519.4   417.2 to 482.9   408.1 to 519.4  -1.4 ps    3,077
   E          427.9 to 511.6   428.4 to 486.6   427.9 to 511.6  -2.0 ps    3,214
   =========  ===============  ===============  ==============  =========  =========

In variants B, D and E the late end of the free registers is 23 to 30
line-buffer access flops beside the SRAMs (``lb_luma0_*``, ``lb_luma2_*``,
``lb_chroma1_*``), at 495 to 519 ps. Without them, variant E's registers
spread over 58.7 ps (427.9 to 486.6 ps) and variant B's over 68 ps. In run
015's extracted layout those flops were not among the latest, so the
placement estimate may read their wires long; the routed layout will tell.

3 The Timer after Pin Moves
===========================

Variant 1 reported branch means of -13.8 to +27.9 ps in its own session,
but a fresh session on its saved tree put the free registers 21 ps later
(470.6 against 449.5 ps) and the whole spread at 128.6 ps. A small test on
run 015's tree showed the cause: after a pin joined an existing clock net
and the parasitics were estimated again, the net's other loads kept
arrivals 12 ps earlier than a fresh session gave them (164.7 against 176.9
ps), with either ``odb`` connects or ``connect_pin``. Each moved gate is
therefore fed through a buffer of its own beside the chosen net's driver.
The chosen net then gets one pin next to its driver, and the gate's wire
lies on a new net. With that, variant B's own session and a fresh one agree
to 0.1 ps (free 449.1, gated 452.9 ps). The same effect explains part of
the gap between the SRAM clock offsets that the flow reports (FLW-0974)
and those of ``make check-clock``: the flow's SRAM feeds also join existing
nets of the tree.

4 Left Open
===========

The variants stop at the clock-tree stage, so no extracted skew exists for
them yet. The flow of this record (variant E, with the scan-hop chains,
the chain-head hold margin and the fanout limit of run 017) rebuilds from
detailed placement on. The access flops beside the SRAMs are the next
thing to look at if the routed skew stays above 75 ps.
