.. ==========================================================================
.. 011-global-route.rst    Global route and repair of run 010's tree
.. ==========================================================================

==================================================
Run 011: Global Route and Repair of Run 010's Tree
==================================================

``make route`` took the database of run 010 (flow of commit ``e6af38a``,
power grid on M9 alone) through global routing on M2 to M7 with every third
M7 track left out, the repair of slew, setup and hold from global-route
parasitics, and into detailed routing on 12 threads.

.. table:: Global routing (usage of the capacity that each layer offers)

   =====  =========  =========  ======  ========
   Layer  Resource   Demand     Usage   Overflow
   =====  =========  =========  ======  ========
   M2     1,331,541  484,387    36.38%  0
   M3     1,887,317  635,528    33.67%  0
   M4     1,413,588  454,088    32.12%  0
   M5     1,592,366  229,237    14.40%  0
   M6     1,249,752  232,756    18.62%  0
   M7     800,476    33,713     4.21%   0
   Total  8,275,040  2,069,709  25.01%  0
   =====  =========  =========  ======  ========

Global routing took 68 s for 134,546 nets and 1.44 m of wire. M7 offers two
thirds of its tracks and carries 4.2% of them.

.. table:: Repair from global-route parasitics

   =============================  ==========================================
   Item                           Value
   =============================  ==========================================
   Slew                           77 nets, 106 buffers
   Setup before repair            514 endpoints, WNS -51.1 ps (SS, at
                                  ``u_classifier.u_gradient.older_hv[17]``)
   Setup repair                   417 cells resized (344 to another Vt),
                                  20 buffers, 5 cloned, 17 pin swaps;
                                  WNS 0.0 ps
   Hold before repair             878 endpoints, WNS -42.0 ps (FF, at a scan
                                  input of ``u_linebuf.lb_luma0_address[6]``)
   Hold repair                    676 buffers; worst +10.0 ps
   Stage report after repair      setup WNS -5.1 ps, TNS -5.9 ps (SS)
   Antenna check                  0 net and 0 pin violations
   Stage time                     40 min
   =============================  ==========================================

The hold buffers took back 5.1 ps of setup on the stage's own report. The
repairs after the tree and at global route cloned eight gates (OR2, NOR2
and buffers, ``clone26605`` to ``clone31386``) to split their loads; no
register was cloned.

Detailed routing on 12 threads reached 40% of its first pass in 13.5 min,
with 12,071 markers so far and 33 GB of memory in use, and was stopped
there. Fill, the GDS and the sign-off run of this database were not
reached. At that rate the first pass takes about 35 min, and the memory
leaves no room for a second large job on this machine while it runs.
