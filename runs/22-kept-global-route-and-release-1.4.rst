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
of run 35, with an empty build folder at 8 flow threads. Its databases from placement to the
ECO round are byte for byte run 35's (tree 711 hold buffers and 365.7 ps, detailed route
+65.0 ps, ECO round +11.9 / +9.2 ps with 960 hold buffers). Its sign-off step was stopped to give the cores to the next runs.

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

Run 37's own checks pass except ``make correlation`` (above, and 81.4% of the endpoints within
25 ps) and ``make margins``, whose global route lost 78.1 ps against 70 ps on 11 of the 1,000
endpoints (``clock_gate_copy_75/ENA`` the largest). The sign-off command on its final database
gave ``SIGNOFF PASS vrt: 28 passed`` with ``--record`` and ``SIGNOFF PASS vrt: 29 passed``
with ``--release``. With release 1.3's values its estimated slack is within 25 ps on 81.2% of
the endpoints, so the new values did not move that figure. The misses are mostly scatter unit
paths read pessimistic, through nets of 70 to 130 um on M2 and M3 behind single buffers
(``u_scatter_unit/net4477``: 56.2 ps of wire delay estimated, 32.3 ps extracted).

Run 38
------

Run 38 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 749e8ba with an empty
build folder, at 8 flow threads, the release run of 1.4.

.. table::

   ============== ============ ========== ============ ==================
   stage          setup (ps)   hold (ps)  hold buffers mean arrival (SS)
   ============== ============ ========== ============ ==================
   tree           +115.1       +8.6       718          364.8 ps
   global route   +59.2        +8.7       824          340.7 ps
   detailed route +45.0        -1.8       824          342.4 ps
   ECO round      +11.0        +8.6       934          342.4 ps
   ============== ============ ========== ============ ==================

The ECO round's first incremental route stopped on ``DRT-1231``, the second round routed the
cell without pin access and its neighbours again (0 markers), and the third took its input as
the result.

``make correlation`` on the final database::

   layer  estimated fF  extracted fF  difference  result
   M2          21151.2       20939.5       +1.0%  PASS
   M3          33741.4       34018.4       -0.8%  PASS
   M4          23424.1       23449.8       -0.1%  PASS
   M5          14535.7       14416.6       +0.8%  PASS
   M6           4660.6        4658.7       +0.0%  PASS
   M7            424.1         397.4       +6.7%  FAIL
   within 25 ps: 866 of 1000 (86.6%), 95% needed, 0 endpoints without an estimate  FAIL

M7's capacitance per micron of kept route is 0.161 fF on run 38, against 0.162 fF on run 37
and 0.181 fF on run 35, three placements. A value within 5% of all three does not exist. Three
attempts on M7 have been made:

.. table::

   =============================================== ========== ==============================
   attempt                                         database   M7
   =============================================== ========== ==============================
   lengths of the kept route, values of run 35     run 37     +11.4%
   values of runs 35 and 37 together               run 38     +6.7%
   M7 at M6's value, as for resistance on a layer  run 38     -7.1%
   with under 1% of the wire
   =============================================== ========== ==============================

The third was judged by ``make correlation`` with ``LAYER_RC`` pointing to a copy of the values
with M7's capacitance set to M6's, on run 38's database. With release 1.3's values the same
database reads M7 +20.0% on the kept route and 85.9% of the endpoints within 25 ps.

``make margins`` on run 38::

   stage         margin  loss at 95%  largest loss  covered  over  result  largest loss at
   placement     120 ps     118.8 ps      129.8 ps    95.7%    43  FAIL  clock_gate_copy_928/ENA
   clock tree    115 ps      74.8 ps       84.1 ps   100.0%     0  PASS  u_scatter_unit/g_bank[0].u_scatter_bank/u_queue/g_entry[1].value[46]$_SDFFCE_PN0P_/D
   global route   70 ps      29.5 ps       64.0 ps   100.0%     0  PASS  u_lookup_crossbar/g_reply[0].vector[2]$_DFF_P_/D

The global route margin holds on run 38, and the placement margin misses on clock gate copy
enables, which the tree reads up to 129.8 ps lower than the placement before its repair and
gives back after it (``clock_gate_copy_928/ENA``: +145.2 ps placed, +15.4 ps before the tree's
repair, +132.9 ps after it).

Sign-off of run 38
~~~~~~~~~~~~~~~~~~

The sign-off command on run 38's final database ended ``SIGNOFF PASS vrt: 28 passed`` with
``--record`` (frozen, antenna, rebuilt, levels, faults and record not applicable) and
``SIGNOFF PASS vrt: 29 passed`` with ``--release``.

.. table::

   ================================ ==================== ====================
   figure                           release 1.3 (run 33) release 1.4 (run 38)
   ================================ ==================== ====================
   setup, func SS                   +12.3 ps             +11.0 ps
   hold, FF                         +2.8 ps              +8.6 ps
   port skew clk SS / TT / FF       24.5 / 17.3 / 19.7   27.7 / 25.7 / 24.3 ps
   clock pin slew TT                55.7 ps              56.0 ps
   mean clk arrival SS              343.7 ps             342.4 ps
   hold buffers                     1,024                934
   power / clock network            84.7 / 8.35 mW       84.3 / 8.13 mW
   static IR drop                   2.51%                1.98%
   SLVT share of logic cells        1.3%                 1.2%
   lane rate                        0.844                0.842
   wire capacitance, worst layer    M7 +4.5%             M7 +6.7%
   slack within 25 ps               90.3%                86.6%
   ================================ ==================== ====================

The project's own checks pass (scan shift on every chain of the final netlist, four-state
reset, cells, clock pin slew on three stages, views, and each bad case) except ``make
correlation`` and ``make margins`` (above), and ``make check-floorplan``, which failed chain
14 (``FAIL chains: chain 14 breaks after 814 flops``). The chain is whole: its last flop
reaches ``scan_out[14]`` through eight buffers of the placement stage's repair, and the
check's tracer stopped eight buffers deep. From c8a1bec the tracer goes 32 buffers deep. It
passes on run 38's placed database and fails on a copy with the scan input of chain 14's
401st flop cut (``FAIL chains: chain 14 breaks after 400 flops``). Run 37 has no such
chain and passed.

``.ci/run`` on a clean clone of 749e8ba with an empty ``HOME`` passed in 587 s beside run 38's
sign-off.
