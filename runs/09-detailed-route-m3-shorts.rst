Detailed routing blocked by the rail via stacks
===============================================

Run 11 started detailed routing on the global route of run 10, with 8 threads. The router found
about 62,000 violations after its first pass and did not clear them.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 61961.
   [INFO DRT-0267] cpu time = 02:40:33, elapsed time = 00:21:09
   [INFO DRT-0199]   Number of violations = 23422.
   [INFO DRT-0199]   Number of violations = 22970.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
   Short                0    175      3  17054      1     37      0      8 ...
   eolKeepOut           0   1713      0    257      0    258      0     51 ...
   Metal Spacing       17     99      0   1850      0     40      0     22 ...

After three passes of about 20 minutes each, 17,054 of the 22,970 violations were M3 shorts,
and the count was falling by 2% a pass. The run was stopped. Run 12 (the stage scripts of
c18064f, with the port register step) had reached the same stage on its own global route
(-4.1 ps setup, +3.8 ps hold, no overflow) and was stopped with it.

The grid generator joined each M9 strap to every rail of its net with a via stack 14 cuts
wide, as wide as the strap. Each stack has a pad on every layer from M3 to M7 across the rail,
and the rails of one net are 0.54 um apart. Under the straps, which cover half of the core,
no M3 track could pass, and the congestion map of the global route shows the strap columns at
full use. The database held 7,597 such stacks for each net.

``flow/pdn.tcl`` now limits the rail stacks to two cuts and the macro stacks to four
(``add_pdn_connect -max_columns``). Each net still has about 7,700 stacks to the rails. A
stack then blocks two or three M3 tracks, not 22. The static drop through the narrower stacks
is judged by sign-off's ``ir`` check on the routed database.

.. table::

   ================================== ============ ============
   figure                             runs 11, 12  after
   ================================== ============ ============
   cuts in each rail stack            14           2
   cuts in each macro stack           14           4
   rail stacks, VDD                   7,597        7,695
   ================================== ============ ============
