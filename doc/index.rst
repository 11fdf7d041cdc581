.. ==========================================================================
.. index.rst    Magway-ILF documentation
.. ==========================================================================

==========
Magway-ILF
==========

Magway-ILF is an SAO, CDEF and ALF in-loop filter slice of a multi-format
video decoder, hardened as one flat ASAP7 block at 943 ps.

.. toctree::
   :numbered:

   architecture
   interface
   function
   units
   integration
   design_review
   stage_slack
   release_notes
   release_notes_1_1
   release_notes_2_0
   release_notes_2_1
