===================
Header-rule stage
===================

The header-rule stage is a Bloom-filtered multi-match packet classifier in
ASAP7 at 1.0625 GHz, built as a ``classifier`` top with eight ``bloom_bank``
partitions. Its documents are listed in the following table.

================================== ================================================
Document                           Content
================================== ================================================
``specification.rst``              design, formats, rates, clocking, floorplan,
                                   verification plan
``interface.rst``                  ports, registers, commands, resets
``design_review.rst``              findings of the plan's reviews, their fixes and
                                   the runs that cover them
``floorplan.rst``                  top floorplan, flow and results
``floorplan_compact.rst``          release 2.0 outline, its study and results
``integration.rst``                outline, pins, clocks, resets, scan, supply,
                                   port budgets and views for chip integration
``../flow/bloom_bank/README.rst``  partition floorplan, layout and results
``../model/README.rst``            reference model, rule compiler and test cases
``../signoff/checks/README.rst``   the project's own checks beside sign-off
``../runs/README.rst``             runs that decided something, with their records
``../tools/README.rst``            tool versions and the step each tool runs
================================== ================================================
