Hold repair after the clock tree at three lanes
===============================================

The clock tree stage ran on the placement of run 4 (three lanes). Setup closed and hold did
not.

.. code-block:: text

   cts_before_repair: setup wns -65.4 ps, tns -80.0 ps (slow), hold wns -77.3 ps (fast), cells 62296
   [INFO RSZ-0046] Found 8302 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13412 hold buffers.
   cts: setup wns 13.9 ps, tns 0.0 ps (slow), hold wns -42.6 ps (fast), cells 75713

The hold buffers were counted by the pin that each one drives:

.. table::

   ================================== ========
   load of the hold buffer            buffers
   ================================== ========
   a flop's scan input (SI)           5,750
   another hold buffer                4,786
   a logic gate input                 2,242
   a macro's write data               756
   a flop's data input (D)            586
   macro address and control          9
   ================================== ========

Most of the hold repair serves the scan chains. A chain joins flops by location after global
placement, so two neighbours on a chain often hang on different clock gates and different
branches of the tree. The tree reports a hold skew of 117 ps on ``clk`` at the slow corner
between a flop and a clock gate's pin, and the path from one scan flop's output to the next
one's scan input is a single wire. The macro write data needs its 50 ps of hold at every
corner.

The next steps are to stitch each chain in an order that keeps neighbours on one clock gate, and
so on one leaf of the tree, before crossing to the next gate, to reorder the chains after the
tree, and to balance the gated branches against the free ones. Each is judged by the hold buffer
count after the tree, against 13,412 here.
