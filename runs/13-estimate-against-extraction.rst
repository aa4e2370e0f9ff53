Estimate against extraction
===========================

On run 14's final database the global route estimate gives 18.6 ps more setup slack than
extraction on the 1,000 worst ``clk`` endpoints, and only 78.7% of them fall within 25 ps
(``make correlation``, layer values of run 13).

Parts of the path
-----------------

The worst path to each endpoint was reported both ways in one session, first on the
estimate and then with the extraction read (``report_checks -format full_clock_expanded
-fields {input_pins slew cap}``, slow corner). A delay between two pins of one cell counts as
a cell delay, and a delay between a driver and a load pin as a wire delay. Each part below is
its contribution to the estimated slack less the extracted slack. 997 endpoints were
compared (three are output ports), and on 658 of them both paths run through the same pins.

.. table::

   ========================== ================= ======================
   part                       997 paths (ps)    658 same paths (ps)
   ========================== ================= ======================
   launch clock latency       -32.1             -32.2
   capture clock latency      +30.8             +31.0
   reconvergence pessimism    +2.4              +2.5
   setup time                 +0.1              +0.1
   data path cell delays      +10.4             +13.4
   data path wire delays      +7.2              +7.3
   slack                      +18.7             +22.1
   ========================== ================= ======================

The clock tree is estimated about 31 ps slower on both sides, which cancels to 1.3 ps with a
spread of 5.7 ps on the same paths. The data path carries the optimism, 20.7 ps on average with
a spread of 14.0 ps. With the data path timed as extracted, all 658 paths would fall within
25 ps. The cell delays differ because the estimated wires give the cells lighter loads and
sharper input slews (2.2 ps less on average at a cell input).

Wires of the data path
----------------------

Weighted by the paths through them, the estimated wire capacitance of the data nets is 11%
below their extraction, although each layer's total agrees within 5%. The difference is in the
lookup crossbar (its 7,305 nets extract 16% above their estimate) and in the dense logic of
the scatter unit, where most of the worst paths start. Nets with 17 or more loads carry 4.8
of the 7.3 ps of wire delay. Their resistance from driver to load is 13% lower in the
estimate, although the detailed route is 11% shorter than the global route.

Vias make up much of that resistance. ``u_scatter_unit/net4534``, a buffer net of 78 loads
on the worst path, extracts 6,560 ohm, of which 4,025 ohm are its 234 vias (79 from M1 to M2,
151 from M2 to M3). Its global route has 57 vias from M2 to M3. Over all signal nets the
detailed route has 2.2 times as many M2 to M3 vias and 2.4 times as many M3 to M4 vias as the
global route. The estimate also leaves the M1 to M2 via of each pin hanging from the pin's node
rather than in series with it. Of the 32,677 via resistors in the estimate of the nets on these
paths, 15,577 end in a node of nothing else, about one for each of the 15,308 M1 to M2 vias of
the global route. ``flow/rc_fit.py`` nevertheless subtracted those vias from the extracted
resistance before it fitted the layers.

Layer values tried
------------------

Each set was read in one session over the same global route of run 14's netlist, and the
estimated slack compared with the extracted slack of the same endpoints.

.. table::

   ======================================================== ========== ===============
   layer values                                             mean (ps)  within 25 ps
   ======================================================== ========== ===============
   fitted to run 13 (``flow/layer_rc.tcl``)                  +18.6      78.7%
   fitted to run 14                                         +21.4      68.1%
   fitted to run 14, M1 to M2 vias left in the wire          +18.2      77.3%
   fitted to run 14, resistance 15% higher                   +18.1      76.5%
   fitted to run 14, capacitance 5% higher                   +15.5      80.4%
   fitted to run 14, via resistance fitted with the layers   +17.1      77.7%
   fitted to the nets of the worst paths only                +14.2      82.8%
   ======================================================== ========== ===============

Even values fitted to the nets of the worst paths leave 14 ps, so no set of per-layer values
alone brings the slack within 25 ps on 95% of the endpoints. With the mean taken out, no set had
more than 92.1% of the endpoints within 25 ps. Resistance twice the fit (mean -10.5 ps, 75.2%)
or capacitance 15% above it (mean +3.8 ps, 81.7%) moves the mean but widens the spread, and the
capacitance would fail its limit on every layer.

Fit
---

Two faults of the resistance fit were fixed in ``flow/rc_fit.py``. The M1 to M2 vias of the
global route are no longer subtracted from each net's extracted resistance, since the
estimate does not put them in the path, and their resistance now stays in the fitted wire,
which carries each pin's connection on M2. The layer resistance is fitted with each net
weighted by its extracted capacitance, so that the nets whose resistance delays a path set
the values rather than the many short nets. ``make rc-fit`` then fitted ``flow/layer_rc.tcl``
to run 14's extraction. M2 goes from 0.0473 (run 13) to 0.0605 kohm/um and the other layers
move by at most 0.003 kohm/um. ``make correlation`` on run 14, before and after:

.. table::

   ================================= ===================== =====================
   figure                            run 13 values         run 14 values, new fit
   ================================= ===================== =====================
   M2 capacitance                    +4.9%                 +0.0%
   M3 capacitance                    -1.9%                 -0.0%
   M4 capacitance                    -0.4%                 -0.0%
   M5 capacitance                    -2.1%                 +0.0%
   M6 capacitance                    +3.1%                 +0.0%
   M7 capacitance                    -1.5%                 +0.0%
   slack, estimate less extraction   +18.6 ps              +16.6 ps
   least and most                    -44.5 and +74.9 ps    -46.6 and +74.9 ps
   endpoints within 25 ps            787 (78.7%)           811 (81.1%)
   ================================= ===================== =====================

The capacitance agrees closely because the values were fitted to this block. Split again by
part, the data path wires now give 3.4 ps of the difference instead of 7.2, the data path cells
11.8 ps instead of 10.4, and the clock latencies, estimated 34 and 35 ps long, still cancel to
1.2 ps. The correlation still fails.

What remains is the capacitance and the topology of the dense nets of the scatter unit and
the lookup crossbar. They extract more capacitance per micron of global route than the block's
average on each layer (16% more on the lookup crossbar's nets), and the detailed router reaches
their far loads through longer chains of M2, M3 and vias than the global route's tree (2,164 ohm
from ``u_scatter_unit/place4534`` to ``u_scatter_unit/_3613_/A`` extracted, 1,222 ohm estimated
with run 13's values). A single value per layer cannot carry either. The global route estimate's
clock tree is 7% slow on both sides. With run 13's values, the placement estimate with the
tree's layers (``set_wire_rc -clock -layers {M5 M6}``) gives 415.3 to 585.8 ps of latency
against 411.7 to 580.6 ps extracted, so the stages' clock setting stays. That setting does not
change the global route estimate, and the slacks were identical with and without it.

The fit was also tried on a block that it was not fitted to. Values fitted to run 13's
extraction with the old and the new resistance fit were compared on run 14's global route. The
old fit gave +21.1 ps and 71.1% within 25 ps, and the new one +15.9 ps and 83.2%
(``flow/correlation.tcl`` and ``flow/correlation.py`` with those values). Their capacitance,
which the change leaves as it was, agrees within 1.6% on M2 to M5 and M7 but is 5.3% high on M6,
which carries 5% of the wire. Capacitance fitted to one run can therefore miss the 5% limit on
the next.

``make correlation-bad`` still fails the new values with M3 raised by 20% (+20.0% on M3), as it
must. The stages were not run with the new values, so the stage margins are unchanged, and the
comparison was not made on run 15, whose routed database did not exist yet.
