===================
Header-rule stage
===================

The header-rule stage is a Bloom-filtered multi-match packet classifier in
ASAP7 at 1.0625 GHz, built as a ``classifier`` top with eight ``bloom_bank``
partitions. Its documents are listed in the following table.

======================= ==============================================
Document                Content
======================= ==============================================
``specification.rst``   design, formats, rates, clocking, floorplan
``interface.rst``       ports, registers, commands, resets
``design_review.rst``   findings of the plan's reviews and their fixes
======================= ==============================================
