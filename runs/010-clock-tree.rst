.. ==========================================================================
.. 010-clock-tree.rst    Clock tree and repair on run 008's placement
.. ==========================================================================

=====================================================
Run 010: Clock Tree and Repair on Run 008's Placement
=====================================================

``make cts`` on 8 threads took the placement of run 008 through the clock
tree, the SRAM clock buffers, the scan chains stitched again along the tree
(``flow/scan_restitch.tcl``), the port budgets read against the built tree,
and setup and hold repair on every violating endpoint. The flow is that of
commit ``e6af38a``. Timing is from placement parasitics, with both corners
loaded.

Scan chains along the tree
==========================

On run 004's tree, hold at FF failed on 7,523 endpoints before repair, and
6,562 of them were scan inputs: the chains, stitched by location before the
tree existed, stepped between branches that the tree clocks up to 110 ps
apart. Taking each domain's registers leaf clock net by leaf clock net,
latest arrival first, left 962 misses, 58 of them on scan inputs. Three
versions were tried on the way:

.. table:: Scan chain order and hold misses before repair

   ======================================  ==============  ============================
   Order                                   Hold misses     Remark
   ======================================  ==============  ============================
   By location (placement)                 7,523           run 004's tree
   Leaf nets by arrival                    962             run 004's tree; long steps
   40 um tiles, by arrival inside a tile   5,375           run 008's tree; steps between
                                                           leaf nets pay the derate
   Leaf nets by arrival, long steps        1,408           run 008's tree
   buffered
   ======================================  ==============  ============================

Steps between leaf nets may cross the die, and an unbuffered one loaded a
functional output with 40 fF, 236 ps of delay. A step longer than 20 um now
leaves through a BUFx4 beside the launching register (1,515 on this tree).
The first version also took each chain's tail back through every port
buffer, and where a placement buffer drove ``scan_out[5]`` and functional
loads together it handed those loads to the new last register. The tail now
stops where a buffer drives anything else, and the stitching compares the
driver of every functional input pin before and after (FLW-0959), which
fails on the first version (6 pins on run 008's placement). The scan shift
check (``make check-scan``) then failed on the tree's database: buffer and
net of each long step had one name, which no Verilog netlist can hold, and
the same held for the SRAM clock buffers. Both now take distinct names.

Tree and repair
===============

.. table:: Clock tree and repair (placement parasitics)

   ====================================  ==========================================
   Item                                  Value
   ====================================  ==========================================
   Mean ``clk`` arrival at registers     415.7 ps (SS), 264.1 ps (FF), before repair
   ``clk`` insertion, after repair       430.1 to 596.4 ps (SS), 288.1 to 446.3 ps
                                         (FF); skew 166.3 and 158.2 ps
                                         (``make check-clock``)
   ``hclk`` skew                         9.1 ps (SS), 9.0 ps (FF)
   Setup before repair                   361 endpoints, WNS -280.7 ps (ICG enable
                                         of ``u_classifier.u_gradient.u_right_gate``)
   Setup repair                          284 cells resized (223 to another Vt),
                                         3 cloned, 3 buffers, 4 removed; WNS 0.0
   Hold before repair                    2,567 endpoints within the 10 ps margin
   Hold buffers inserted                 2,370 (13,891 on run 005's tree)
   Hold after repair                     +9.4 ps
   Cell area after repair                +0.9% for the hold buffers
   Stage time                            about 18 min
   ====================================  ==========================================

.. table:: SRAM clock pins against the registers' mean (``make check-clock``)

   ========================  ==========  ==========
   SRAM                      SS (ps)     FF (ps)
   ========================  ==========  ==========
   ``u_coef``                -86.2       -64.3
   ``u_lb_chroma0``          -83.1       -61.3
   ``u_lb_chroma1``          +27.6       +21.7
   ``u_lb_luma0``            -69.8       -44.0
   ``u_lb_luma1``            -66.7       -52.5
   ``u_lb_luma2``            -42.3       -29.9
   ========================  ==========  ==========

Five SRAMs get their clock ahead of their registers, as finding R9 asks.
``u_lb_chroma1`` does not: the nearest net of the free tree that arrives
45 to 110 ps early lies 83 um away, and its wire eats the advance. The hold
misses at its inputs are among those repaired.

The feed is now chosen by its arrival plus 0.55 ps for each micron of wire
to the SRAM, aiming at 50 ps ahead, from nets that arrive 45 to 200 ps
early. Applied to this run's tree in a separate session (the SRAM buffers
taken off and placed again, ``flow/clock_repair.tcl`` of the next commit),
it gave the following at FF; the tree itself has not been rebuilt with it.

.. table:: SRAM clock pins with the feed chosen by expected arrival (FF)

   ========================  ===========  ============
   SRAM                      Feed (um)    Offset (ps)
   ========================  ===========  ============
   ``u_coef``                64.5         -52.0
   ``u_lb_chroma0``          37.1         -43.9
   ``u_lb_chroma1``          88.0         -51.9
   ``u_lb_luma0``            97.4         -54.2
   ``u_lb_luma1``            125.2        -59.8
   ``u_lb_luma2``            209.8        -58.4
   ========================  ===========  ============

The scan shift check (``make check-scan``) shifted 64 bits through each of
the 8 chains (21,386 registers) of the repaired database. The clock check
estimates parasitics with the platform's wire settings alone, so its mean
arrival (490.1 ps at SS) lies above the flow's (415.7 ps, clock wires on
M5).

The skew of the ``clk`` tree stays large (158 ps at FF), from the spread
between gated and free branches and between leaf clusters, so hold repair
still pays for functional paths (2,370 buffers, 1.9% of the cells). The
worst setup miss after the tree was at a clock-gate enable, since the gates
sit early in the tree and their enables come from registers at its leaves.

Not done here: global and detailed routing of this tree.
