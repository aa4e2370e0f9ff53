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

The layer values were also computed on four routed databases of the same RTL and of run 34's
placement with the lengths of each route (the values of release 1.3 on the second route as
``make correlation`` did, and the new values on the kept route):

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

Runs 36 and 37
--------------

Run 36 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 684662a, the flow
of run 35, with an empty build folder at 8 flow threads. Every stage gave run 35's figures
(tree 711 hold buffers and 365.7 ps, detailed route +65.0 ps, ECO round +11.9 / +9.2 ps with
960 hold buffers). Its sign-off step was stopped to give the cores to the next runs.

Run 37 is the same from 96a0ad5, with the kept route and the values above, beside run 36.

.. table::

   ============== ============ ========== ============ ==================
   stage          setup (ps)   hold (ps)  hold buffers mean arrival (SS)
   ============== ============ ========== ============ ==================
   tree           +94.4        +9.4       699          367.1 ps
   global route   +68.2        +6.4       793          345.0 ps
   detailed route +32.8        -0.5       793          346.8 ps
   ECO round      +11.5        +8.6       897          346.8 ps
   ============== ============ ========== ============ ==================

On its final database the lengths agree on every layer (M7 1,791 um detailed against 1,742 um
kept, 45 nets on M7 in both routes), and the capacitance agrees within 1.4% on M2 to M6, but M7
reads +11.4% (M2 -0.8%, M3 +1.2%, M4 -1.3%, M5 +1.4%, M6 +0.8%).

M7's extracted capacitance per micron of kept route is 0.162 fF on run 37 against 0.177 to
0.181 fF on the four databases of run 34's placement. Run 37 puts other nets on M7. Of the 18
nets that run mostly on M7, 6 are macro data nets of the window and scatter banks (2 of 22 in
run 35), at 0.153 fF a micron of detailed route, and the others read 0.164 fF against 0.183 fF
in run 35. Single nets spread from 0.108 to 0.233 fF a micron. A value fitted to one
placement thus carries that placement's mix of nets.

The values were fitted again to runs 35 and 37 together, which puts M7 at 0.171 fF a micron,
between the two placements. That value reads -5.2% on run 35 and +5.6% on run 37, so no single
value serves both. Run 38 judges the two-placement values on a third placement.
