==========
Lomond-swz
==========

Lomond-swz is the operand swizzle network of one 128x128 BF16 systolic array.
It stores operand lines in four partitions and delivers one permuted 32-lane
slice per partition per cycle at 1.0 GHz, 256 GB/s, in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   clock_trees
