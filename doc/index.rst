Baddeck-PG
==========

Baddeck-PG is the pattern generator of a memory tester's channel card. It
expands test transactions into vector words for two DUT ports, files the
DUT's out-of-order read data by tag and compares it in issue order, in IHP
SG13G2 with a 120 MHz core clock.

.. toctree::
   :maxdepth: 2
   :glob:

   specification
   interface
   units
   design_review
   integration
   pad_order
   timing_tables
   *
