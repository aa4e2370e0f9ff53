First placement of the full RTL
===============================

The full RTL with ``LANES`` at 4 went through synthesis, floorplan, pins, macros, power grid,
scan swap, stitching and placement for the first time.

Two faults stopped it on the way. Placement stopped with EST-0104 (inconsistent parasitics
state) because the tie cells were split after the parasitics estimate. They are now split first.
The flow's checks then found 278 supply pins on no net, on the tie, scan and repair cells added
after the power grid. ``global_connect`` now runs before the database is saved.

.. table::

   ================================ =========================
   figure                           value
   ================================ =========================
   cells at synthesis               71,630
   placed cells                     77,889
   core                             318.60 by 159.30 um
   utilisation at floorplan         52.4%
   utilisation placed               54.7%
   scan                             16 chains of 921 or 922
                                    flops, 1 lockup latch
   global-route estimate            no overflow, 17.3% usage
   setup WNS, func, slow corner     -0.3 ps
   setup TNS, func, slow corner     -0.3 ps
   ================================ =========================

The worst path ran inside the lookup crossbar's scheduler, from one queue entry's used flag
to another's, over 24 cells:

.. code-block:: text

   Startpoint: u_lookup_crossbar/entry_used[13]$_SDFFE_PP0P_
   Endpoint: u_lookup_crossbar/entry_used[15]$_SDFFE_PP0P_
   ...
           854.8   data required time
          -855.1   data arrival time
            -0.3   slack (VIOLATED)

Clocks were ideal and no timing repair ran at placement, only ``repair_design``.
Routability-driven placement is off, because it diverged (GPL-0323) on a trial netlist.
