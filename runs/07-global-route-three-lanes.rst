Global route at three lanes
===========================

Global route ran on the clock tree database of run 7 (``06-hold-after-clock-tree.rst``),
with the layer adjustments of ``flow/groute.tcl`` (M2 0.4, M3 0.3, M4 to M7 0.15).

.. code-block:: text

   groute_before_repair: setup wns -20.2 ps, tns -412.4 ps (slow), hold wns -50.5 ps (fast), cells 75713
   ...
       final |       0 |      42 |       43 |      2 |     5 |    +0.0% |   10.077 | ...
   [INFO RSZ-0046] Found 1013 endpoints with hold violations.
       final |       0 |    1038 |            0 |    +0.4% |  10.001 |   0.000 | ...
   [INFO RSZ-0032] Inserted 1038 hold buffers.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   groute: setup wns -56.3 ps, tns -685.7 ps (slow), hold wns -33.3 ps (fast), cells 77155

Routing fits. No layer overflows, and the usage is 38% on M2, 42% on M3, 25% on M4 and M5 and 7%
on M6 and M7. Timing does not hold. Repair closed setup (+10.1 ps) and hold (+10.0 ps) against
the routes it started from. After detailed placement had legalised the 1,081 new and resized
cells, the stage's closing report read -56.3 ps setup and -33.3 ps hold. The worst hold endpoint
before repair was a port register of the descriptor input (``u_window_loader/desc_port[2]``),
which the tree clocks later than the mean arrival that the input budget counts from.

Detailed routing was not started, because timing is far from met.

The next steps are to find whether the loss after legalisation is in the cells that moved or in
parasitics estimated from routes that no longer match the placement (reroute incrementally
before the closing report), to cut the hold work after the tree
(``06-hold-after-clock-tree.rst``), and to give the port registers useful skew toward the mean
arrival.
