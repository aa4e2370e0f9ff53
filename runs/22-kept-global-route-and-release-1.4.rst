Kept global route and release 1.4
=================================

Run 35 met the wire capacitance limit on M2 to M5 and missed it on M6 (+5.1%) and M7
(+24.0%, 391 against 316 fF). Release 1.3 had met it on every layer with the same layer
values (M7 +4.5%).

Cause
-----

``make correlation`` and ``make rc-fit`` took each net's layer lengths from a second global
route of the routed netlist, made in their own session, while the detailed router had followed
the global route that the database keeps. The two global routes agree on M2 to M6 within a few
percent but not on M7. Long nets that run in the direction of M5 and M7 lie in near ties
between the two layers, and the second route settles many of them the other way. On run 35's
final database one such net, ``g_window_forward[3].u_window_bank/_036_``, has 80.4 um of M7
in the kept guides and 79.4 um of M7 after detailed routing, and 79.8 um of M5 in the second
route, while ``u_scatter_unit/_1117_`` has the reverse. By layer::

   layer  detailed route  kept route  second route
   M5     89,952 um       89,822 um   87,456 um
   M6     31,741 um       31,751 um   32,889 um
   M7      1,828 um        1,745 um    2,029 um

On the kept route, 40 nets carry M7 in both routes (1,738 um detailed, 1,745 um global), and
the detailed router adds 90 um in short pieces on 123 others. Against the second route only 15
nets agree, 30 carry 1,399 um of M7 in the global route alone and 148 carry 1,237 um in the
detailed route alone, the flips that ``19-wire-estimate-by-class.rst`` counted as the detailed
router's own pieces. The values of release 1.3 were fitted on trial 29r, whose detailed route
had 1.20 times the M7 length of its second route. On run 35 the ratio was 0.90, so M7 read
+24.0%.

The layer values were also computed on four routed databases of the same RTL with the lengths
of each route (the values of release 1.3 on the second route as ``make correlation`` did, and
the new values on the kept route):

.. table::

   ==================== ================================= ===============================
   database             second route, values of 1.3       kept route, values of run 35
   ==================== ================================= ===============================
   run 34, detailed     M7 -7.5%, others within 2.5%      M7 +2.1%, others within 1.1%
   trial 34a, detailed  M7 -8.9%, others within 2.9%      M7 +0.9%, others within 0.6%
   run 35, detailed     M7 +22.7%, others within 4.5%     M7 +1.6%, others within 0.4%
   run 35, final        M7 +24.0%, M6 +5.1%, others 2.4%  0.0% on each layer (the fit)
   ==================== ================================= ===============================

Fix
---

Both scripts now read each net's layer lengths from the kept route before the wires are
removed, and ``make rc-fit`` fitted the layer values to run 35's final database on them. The
estimated slack still comes from a second route, because the kept route leaves some pins
outside its guides (3,966 nets of run 35's detailed route) and the timer gives those pins no
wire. The new values change M2's capacitance by +5.5%, M3's by -2.8% and M7's by -6.2%, M4's
resistance by -19% and the stage factor from 1.351 to 1.338. On run 35's final database they
give 93.7% of the 1,000 worst endpoints within 25 ps (93.8% before).

The values change every estimate from placement on, so the release needs a new run.
