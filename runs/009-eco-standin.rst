.. ==========================================================================
.. 009-eco-standin.rst    ECO round on the stand-in's routed database
.. ==========================================================================

====================================================
Run 009: ECO Round on the Stand-in's Routed Database
====================================================

The ECO stage (``flow/eco.tcl``, as in commit ``204bfbb``) was run on the
routed and filled database of the stand-in of run 007 (the block's ports,
floorplan and six SRAMs with 17,564 cells; not part of the project), on 4
threads, with that run's flow settings, which still held setup repair to
misses beyond -150 ps. It was followed by the flow's final report and GDS
merge in the ECO variant (``make eco`` does the same).

Three earlier attempts had shown why the stage is built as it is:

- Legalizing around the repair moved 2,251 unchanged cells by up to 3.3 um.
  Unchanged cells are now locked during legalization: 267 cells moved, all
  of them new.
- The repair took the wiring off the nets that it changed, so the count of
  nets to route again read zero. Nets are now counted by the cells they
  reach, whether or not they still have wiring: 534.
- Given the routed database with new guides, the detailed router put new
  wiring on top of the old (269,192 markers at 30% of the first pass), also
  with the guides of unchanged nets removed (284,214 markers at 50%). Once
  anything has changed, the stage now takes the wiring off every signal
  net and routes them all again from their guides.

.. table:: ECO round on the stand-in

   ==============================  ==========================================
   Item                            Value
   ==============================  ==========================================
   Timing at the start (RCX)       setup WNS -20.2 ps, TNS -161.7 ps,
                                   hold WNS -52.0 ps
   Repair                          267 hold buffers, 3 cells resized
   Detailed routing                5,027, 614, 286, then 0 markers
   Timing after the round          setup WNS -103.2 ps, TNS -1,137 ps
   Exit status                     0 for the round, 0 for report and GDS
   ==============================  ==========================================

The round works as a stage: it repairs, legalizes only what changed, routes
to zero markers and writes the database, report and GDS. Its result is
worse than its input, however. The hold buffers were inserted under the
-150 ps setup margin of that time, and setup fell from -20 to -103 ps.
The base flow's own final report of the same database had read +9.0 ps
setup and -9.8 ps hold, so the ECO session's extraction also reads the
database more harshly than the flow's final report; the two have not been
compared path by path.

Not done: the round with the present setup margin of 0, and on the real
block.
