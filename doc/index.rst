====================
Header-rule stage
====================

The header-rule stage is a Bloom-filtered multi-match packet classifier in
ASAP7 at 1.0625 GHz, built as a ``classifier`` top with eight ``bloom_bank``
partitions.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
