Lane count from trial synthesis
===============================

The requirements accept 3 to 6 lanes after trial synthesis and ask for the count that comes
nearest the estimate of 50,000 cells. ``make lanes-trial`` synthesised the same RTL at each
count with the flow's synthesis settings.

.. table::

   ======= ========== ===================================
   LANES   cells      note
   ======= ========== ===================================
   3       64,748     chosen
   4       71,630     the planned count
   5       79,216
   6       85,575
   ======= ========== ===================================

Each lane adds about 7,000 cells, 4,100 in the lane itself and the rest in its share of the
lookup crossbar and the scatter unit's inputs. At three lanes the block is still 30% above the
estimate. The largest units are the lookup crossbar (15,400 cells at four lanes), the apron
flags (9,000 cells for 1,616 flops) and the four scatter queues (2,100 cells each). The size
check allows 150,000.

At three lanes all 11 testbench runs pass, and the workload's lane rate is 0.845 source vectors
a lane a cycle (``FIGURE lane_rate``), 2.5 a cycle in all against the 1.0 that 8K at 120 Hz
needs.
