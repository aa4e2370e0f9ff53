Constraints on the stage's wires, stage margins and the estimate's errors
========================================================================

Runs 19 to 21 took the flow from the scan database of run 17 at 8 threads. All three carry
three fixes of 90948c1. The tree, global route and detailed route stages read the
constraints again once their wires exist, so that the port budgets count from the register
nearest the mean arrival on those wires. The ECO round repairs slew on the extraction. The
scan stitching of f81357d keeps synchroniser first stages away from the lockup latches.
Run 20 (763daa0) adds stage margins raised to cover run 17's losses. Run 21 (25526c1) adds
to run 20 a move of the tree buffers that take a moved port register. Run 19 (90948c1) was
stopped in its global route to give its threads to run 21. Runs 20 and 21 went on to
sign-off.

Stages
------

.. table::

   ================ ============== ============== ============== =================================
   stage            run 19         run 20         run 21         note
   ================ ============== ============== ============== =================================
   placement        --             +120.2 / --    as run 20      run 17: +100.1
   clock tree       -30.8 / -52.3  -24.5 / -52.3  -24.5 / -51.4  before repair
   clock tree       +46.8 / +7.9   +46.9 / +7.9   +46.8 / +7.9   6,330, 6,329 and 6,310 hold
                                                                 buffers
   global route     +17.8 / -8.5   +24.8 / -9.4   +25.2 / -11.0  before repair, no overflow
   global route     stopped        +19.5 / +6.4   +20.0 / +1.4   632 and 629 hold buffers
   detailed route   --             +21.8 / -2.6   +25.4 / -2.2   0 router markers
   ECO round        --             +18.3 / +4.1   +26.9 / +4.9   1 slew buffer each; 48 and 58
                                                                 hold buffers; 0 markers
   ================ ============== ============== ============== =================================

Slacks are the flow's, setup at the slow corner and hold at the fast one, in ps. Run 19's
placement is run 17's apart from the one flop that the stitching moved, and it gave the same
setup figures at the tree before repair. Against run 17 the detailed route kept more of the global route's
slack (+13.3 ps in run 17), and hold after the ECO round rose from +3.5 to +4.1 and +4.9 ps.
The mean register clock arrival after the tree was 483.6 ps at the slow corner in both
runs, as in run 17.

Port budget reference on the wires
----------------------------------

``at_mean_arrival`` picks the reference register when the constraints are read. The tree
stage read them before any estimate, and the global route and detailed route stages before
routing, so every stage between the tree and the ECO round timed its port paths against a
register picked on cell delays alone (24 ps early on run 18's global route,
``14-port-reference-and-release.rst``). Each of those stages now reads the constraints again
after its estimate or extraction. The global route and detailed route stages still read them
before routing, because the global router finds the clock nets through the timer. With no
constraints read it reported ``Found 0 clock nets`` on run 17's tree database. A second read
replaces the first one's port delays. On run 17's global route database, reading twice and
reading once on the estimate gave the same port paths to the picosecond (``vout_ready`` to
``vout_valid``, 297.0 ps of clock latency at the fast corner in both).

Slew after the detailed route
-----------------------------

Run 17's one slew miss at SS was already there on the detailed route's extraction, at
331.9 ps on the scan input of ``g_window_forward[4].u_window_bank/port_write``. The net is a
104 um scan hop from a ``u_window_loader`` flop's ``QN``, which the global route had kept
inside the limit with its 10% in hand. The ECO round now runs ``repair_design`` with the
same 10% margin before its timing repair. On run 17's detailed route database it inserted
one buffer on that net and left no pin over the limit (331.9 to 45.9 ps), without the
``RSZ-0074`` error that buffering for setup gives there.

In runs 20 and 21 the repair buffered one net each, and run 21's sign-off found no pin over
the limit (315.6 ps at worst, a macro clock gate's output). Run 20's sign-off found one,
336.7 ps on the scan input of ``g_window_forward[6].u_window_bank/read_data[26]``, a 94 um hop
from a ``g_window_forward[7]`` flop's ``QN``. That net was at 215.8 ps on the detailed
route's extraction and came back from the ECO round's routing of every net at 336.7 ps, after
the repair. The repair before the reroute cannot see such a net. A check of slew on the ECO
round's own extraction, with a second repair where it fails, is not in the flow yet.

Stage margins
-------------

Run 17 lost 111.7, 59.0 and 36.3 ps at 95% of the endpoints against margins of 100, 50 and
25 ps. The losses are not set by the margins: run 14a raised the placement and tree margins
from 30 and 20 ps to 100 and 50 ps and the losses stayed near 100 and 45 ps. The largest
losses have causes that a margin covers but no repair at the stage removes:

.. table::

   ============ ============ =================================================================
   stage        largest loss cause
   ============ ============ =================================================================
   placement    267.9 ps     clock gate enables of ``u_scatter_unit`` and
                             ``u_source_sequencer``, whose gates are clocked ahead of their
                             registers once the tree is built
   clock tree   68.2 ps      ``u_fill_stage/half_beat`` registers, 60 of the 60 largest losses
   global route 64.6 ps      ``u_lookup_crossbar/g_reply`` vectors, the same endpoints on which
                             the estimate is most optimistic (below)
   ============ ============ =================================================================

Run 20 raises the margins to 120, 65 and 40 ps, run 17's losses with about 10% in hand.
Placement met its 120 ps (+120.2 ps) and the tree ended at +46.9 ps, short of 65 ps on a
scan input crossing (``scan_in[0]`` to ``u_ahb_slave/error_second``, +58.0 ps).

.. table::

   ============ ====== =============== =============== ===============
   stage        margin run 17 loss     run 20 loss     run 21 loss
   ============ ====== =============== =============== ===============
   placement    120 ps 111.7 (90.3%)   111.4 (97.8%)   111.4 (97.8%)
   clock tree   65 ps  59.0 (91.3%)    59.0 (98.9%)    59.0 (98.9%)
   global route 40 ps  36.3 (91.9%)    44.6 (92.7%)    41.5 (93.8%)
   ============ ====== =============== =============== ===============

Losses are in ps at 95% of the next stage's 1,000 worst endpoints, with the share covered by
the margin in brackets (run 17's against its 100, 50 and 25 ps). The placement and tree
losses did not move with their margins, and the raised margins now cover them. The global
route's loss rose with its margin, from 36.3 to 44.6 and 41.5 ps. Its 50 largest losses in
run 21 are in the crossbar (18), the lanes (15), the scatter unit (12) and the source
sequencer (5), the units on which the estimate is most optimistic. Run 21 is 1.5 ps short.
That loss is the estimate's error, so it is left to the estimate and not to a larger
margin.

Clock pin slew on the estimates
-------------------------------

The flow's clock pin slew check failed on one pin on the estimates of run 17's tree and
global route (92.6 and 61.4 ps at TT against 60 ps, ``u_window_loader/desc_sampled``) and
passed on its extraction (45.8 ps). The port skew step had hung that register on a level-2
tree net, whose buffer stood in the middle of the band 80 um from its loads at the north
edge. The estimate gives a net the clock wire values only when it drives no register, so
this net took the signal values (0.0407 instead of 0.0186 kohm/um), 3.0 kohm in its main
segment against 1.8 kohm extracted. Set to the clock values, the estimate gave 48.6 ps.
Moving the buffer to the middle of its loads instead gave 10.4 ps at the register and a
worst of 37.6 ps over the block (a trial on run 19's tree database that moved the four such
buffers standing over 20 um from their loads). The port skew step of 25526c1 moves every
buffer that takes a moved register to the middle of its loads. In run 21 it moved 3, and the
check passed on every stage, with a worst of 37.6 ps on the tree's estimate, 51.5 ps on the global
route's and 39.7 ps on the detailed route's extraction, against 92.6, 60.9 and 44.8 ps
(``desc_sampled`` on the estimates) in run 20, which ran without the move.

Estimated slack against extraction
----------------------------------

On run 17, 929 of the 1,000 worst endpoints had their estimated slack within 25 ps of the
extracted one. Of the 71 outside, 65 are optimistic, and 37 of them are
``u_lookup_crossbar/g_reply[*].vector`` registers, 19 are in the lanes (``mismatch_x``,
``mismatch_y``, ``update_data``, ``product_y_*``) and 5 are scatter ``write_data``. Wire
capacitance by unit and net length shows why:

.. table::

   ====================== ============= ============= ==============
   unit                   nets under    nets of 5 to  nets of 25 um
                          5 um          25 um         and more
   ====================== ============= ============= ==============
   ``u_lookup_crossbar``  +11.8%        -17.9%        -14.6%
   lanes                  +19.4%        -10.0%        -8.2%
   ``u_source_sequencer`` +15.1%        -7.9%         -9.4%
   ``u_scatter_unit``     +23.7%        -4.0%         -1.7%
   window banks           +21.9 to 35.5% -0.5 to +3.9% -2.1 to +0.9%
   ====================== ============= ============= ==============

The figures are the estimate's total over extraction's, less one. Short nets are
overestimated everywhere, because the global route's lengths run from pin to gcell, and
they carry the layer totals. Longer nets are underestimated most in the crossbar, whose
cells lie along the south half of the band from x = 10 to 130 um, with the hot spot of
run 17's congestion map near its east end. Extraction finds more capacitance there from the
neighbouring wires than a layer's average gives. On the worst path of the table
(``g_reply[0].reply_queue[1]`` to ``g_reply[0].vector[15]``) the data path took 624.7 ps
estimated and 694.2 ps extracted. Its four high-fanout nets had 10% to 42% more capacitance
extracted (12.9 to 14.2, 3.8 to 5.4, 28.7 to 35.6 and 15.9 to 21.2 fF).

The per-layer values cannot follow that, since a layer's value is shared by the short nets
that they overestimate. Raising the capacitance of M2 to M6 by 3% on run 17's database moved
the layer totals to between +1.8% and +4.9% of extraction and the agreement from 92.9% to
93.9% (mean +9.5 ps), so the 5% allowance is used up before the 95% is reached. It was not
taken. A trial fit of the capacitance on nets of 5 um and more alone lowered M2 and M3 further,
the wrong way. The next step is at the cause, the density of the crossbar's part of the
band, and it needs a flow run from placement. ``global_placement`` takes one padding for
every cell and does not follow ``set_placement_padding`` on chosen instances: with 3 sites
on each side of the crossbar's 7,540 cells, global placement of run 21's scan database at 4
threads gave a database byte-identical to run 21's, built without it. A partial placement blockage
over the crossbar's part of the band is the remaining lever there (below).

In runs 20 and 21 the agreement fell to 72.4% and 83.7% (mean +18.8 and +15.5 ps), with
the per-layer capacitance within 1.6% on run 21 and 7.6% off on M7 in run 20 (0.4% of the
wire). Of run 21's 163 endpoints outside 25 ps, 80 are the scatter banks' ``write_data``
registers, 33 the crossbar's ``g_reply`` vectors and 27 the apron flags. On those same 1,000
endpoints run 17's estimate was 12.0 ps optimistic on average, against 15.5 ps in run 21, so
the error grew on the same endpoints and not only through a change of the set. Both came with the global route margin of
40 ps, which repairs more of these paths on the estimate. Whether the margin is the whole
cause was not split, since runs 20 and 21 both carry it.

A partial placement blockage of 40% over the crossbar's part of the band (x from 10 to 130
um, y from 41 to 71 um) during global placement, taken off afterwards, was tried from run
21's scan database at 4 threads to the global route. Global placement spread the crossbar
from 41 to 71 um to 22 to 95 um in y, but the tree stage ended at +6.0 ps setup and -9.2 ps
hold (+46.8 and +7.9 ps in run 21) with 91 um2 more cell area, and the global route began at
-9.7 ps. It was stopped there and not taken. The cause of the lost slack was not split.

Sign-off
--------

Run 20's sign-off ended ``SIGNOFF FAIL vrt (not signed off): 27 passed; failed: crossings;
open: electrical``. Crossings failed only on its pending row, under which nothing failed any
more, and electrical was open on the slew miss above. Run 21's own ``make signoff`` ended
``SIGNOFF FAIL vrt (not signed off): 26 passed; failed: crossings, electrical, record``, where
crossings and electrical failed only on their pending rows and record on run 14's figures
(setup +26.9 ps against +5.6 ps recorded). With those rows removed (5040364), the sign-off
command on run 21's database with ``--record`` ended:

.. code-block:: text

   SIGNOFF PASS vrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table::

   ================================== ================ ================ ================
   figure                             run 17           run 20           run 21
   ================================== ================ ================ ================
   setup, func at SS                  +17.6 ps         +18.3 ps         +26.9 ps
   hold at FF, both modes             +3.5 ps          +4.1 ps          +4.9 ps
   port skew, clk at SS (45.45 ps)    39.8 ps          40.9 ps          41.5 ps
   clock pin slew at TT (60 ps)       45.5 ps          44.1 ps          39.6 ps
   slew at SS (320 ps)                332.4 ps         336.7 ps         315.6 ps
   crossings                          fail             pass             pass
   IR drop                            1.87%            1.87%            1.86%
   placed cells                       69,490           69,556           69,546
   ================================== ================ ================ ================

The project's own checks on run 21 passed (four-state reset check, scan shift on the placed
and final netlists, floorplan, SLVT at 18.6%, views, clock pin slew at every stage, and
every bad case), except correlation and margins, at the figures above.

Not checked
-----------

The partial blockage trial was not routed, so its effect on the estimate's error is not
measured. Run 19 was not routed. The correlation of run 20 and run 21 was not split by unit
as run 17's was.
