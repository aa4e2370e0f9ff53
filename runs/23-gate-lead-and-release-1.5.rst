Gate enable lead and release 1.5
================================

Release 1.4 (run 38) fell short of three figures that earlier runs had reached. ``make
margins`` read a placement loss of 129.8 ps against the 120 ps margin on 43 clock gate copy
enables, where runs 35 and 37 had stayed within it. ``make correlation`` read M7 at +6.7%,
where release 1.3 had met 5% on every layer, and the estimated slack within 25 ps of
extraction on 86.6% of the 1,000 worst endpoints, against release 1.3's 90.3%.

Placement margin
----------------

The placement stage times ideal clocks, so a gate's enable is checked against a clock pin
that arrives with its registers. Once the tree is built the gate's clock pin is reached ahead
of the registers that launch the enable, by the gate's delay and the branch below it, and the
enable loses that lead as well as what every endpoint loses to derates and skew. On run 38::

   endpoints among the tree's 1,000 worst   loss from placement to the tree, before its repair
   186 gate enables                         110.4 ps median, 129.8 ps largest
   814 register inputs                      29.0 ps median, 79.7 ps largest

On run 38's final database, the mean register arrival at SS less each gate's clock pin
arrival is 35.4 ps on the median and 54.8 ps at the 90th percentile of the 1,422 gates.

The placement stage now repairs the enables of the 1,437 ``clk`` gates against a lead of 60
ps, set as setup uncertainty on each gate's clock pin (90 ps in place of the clock's 30). An
uncertainty on a clock pin passes through the gate to its registers, which was seen on run
38's placed database (a register below ``clock_gate_copy_928`` lost 100 ps of slack with the
pin's uncertainty raised by 100 ps), so each gate's output pin is set back to 30 ps. Hold and
the arrivals are not touched. Run 18 had given each gate's clock pin its lead as an ideal
latency, which moved the registers below the gate too; its tree came out 27 ps longer on the
mean. The first versions of the step set each gate's uncertainty before reading the next gate's
clocks, so the timer updated once a gate, and were stopped after 5 to 27 minutes before the
repair began. The step now reads every gate's clocks first, and takes seconds.

With the lead, the placement's repair resized 173 cells and added 73 buffers (run 38: 80 and
30), and its largest loss falls to 96.4 ps, on a crossbar reply register::

   stage         margin  loss at 95%  largest loss  covered  over  result  largest loss at
   placement     120 ps      65.6 ps       96.4 ps   100.0%     0  PASS  u_lookup_crossbar/g_reply[0].vector[4]$_DFF_P_/D
   clock tree    115 ps      78.5 ps       86.9 ps   100.0%     0  PASS  u_scatter_unit/g_bank[3].g_port[1].write_data[18]$_SDFF_PN0_/D
   global route   70 ps      32.3 ps       61.2 ps   100.0%     0  PASS  u_lookup_crossbar/g_reply[0].vector[3]$_DFF_P_/D

The gate enables lose 56.9 ps at most (``clock_gate_copy_943/ENA``). ``clock_gate_copy_928/ENA``
reads +123.5 ps placed, +73.3 ps before the tree's repair and +171.3 ps after it (run 38:
+145.2, +15.4 and +132.9 ps).

Wire capacitance on M7
----------------------

The layer values of release 1.4 were fitted to runs 35 and 37. Run 35's placement was built
with values taken from a second global route, and its M7 reads 0.181 fF a micron of kept
route, against 0.162 on run 37 and 0.161 on run 38, the two placements built with values
taken on the kept route. Run 35 pulled M7's value up to 0.171. ``make rc-fit`` with
``RC_FIT_MORE`` on runs 38 and 37 gives 0.1616 fF a micron, and the data resistance factor
goes from 1.337 to 1.346. Judged by ``make correlation`` with these values, run 38's database
reads M7 +0.4% and run 37's -0.5%, with M2 to M6 within 0.7% on both.

Estimated slack
---------------

On run 38, with the data path's differences taken out of each worst path, 992 of the 1,000
endpoints fall within 25 ps, so the misses are data paths. One buffer net,
``u_scatter_unit/g_bank[3].u_scatter_bank/u_queue/net3996`` (``BUFx10``, 89 loads), adds 28.5 ps
to each of 53 of the 134 misses. Its global route has 113.6 um, 83.4 um of it on M2, against
93.1 um routed with 48.6 um on M2, so its Elmore delays come out high. Over the whole block the
global route carries 1.57 times the detailed route's M2 length, which the fitted values absorb
on the mean, and the stage delays of the data nets are unbiased in every fanout class from 1
to over 64 loads (mean error within 1 ps) with a spread that grows with the fanout (2.7 ps
r.m.s. for single loads, 7.3 ps above 64). The factor that makes only the stages on the worst
paths unbiased would be 1.44 against 1.354 over every load, so a factor fitted to those paths
would change little.

On trial 39's final database the largest single cause is ``place3161``, which adds 33.6 ps to
each of 23 misses. The wire that feeds it, ``net3162``, has 44.5 um on M5 in the kept route
and 44.2 um routed, but ``make correlation`` estimated the slack on a new global route of the
routed netlist, which put none of it on M5. Its Elmore delay to ``place3161`` came out 61.2 ps
against 27.4 ps extracted. ``make correlation`` now estimates the slack on the kept route, the
route that the detailed router followed, as it already did for the capacitance by layer. That
route leaves some loads outside its guides (``EST-0026``), and the timer gives them no wire, so
a net with such a load, or with no wire at all, takes a new route's estimate (114 nets of trial
39). On the same database the share goes from 917 to 931 of the 1,000 endpoints (2132a34).

The timer's own wire capacitance on the kept route reads 2.3% under extraction for the data
nets (90,891 against 93,006 fF), against +0.0% on a new route. The shortfall lies on long buffer
nets of the scan enable (``u_scatter_unit/net4918``: 0 fF on the kept route, 15.0 fF on a new
route, 12.5 fF extracted), whose delays the timer still takes from the estimate's pi models.
The per-layer figures multiply the kept route's lengths by the values and do not use that sum.

Long nets also carry a capacitance per micron that depends on their unit, and the ratios are
steady over three placements (extraction over estimate, nets of 20 um and more)::

   unit                 run 37   run 38   trial 39
   u_lookup_crossbar    1.155    1.144    1.150
   g_lane               1.119    1.114    1.108
   u_source_sequencer   1.070    1.088    1.093
   u_window_loader      0.960    0.935    0.960
   u_fill_stage         0.883    0.861    0.881

An estimate with each of these units' data nets at its own capacitance scale was judged
offline, on a new route, on three routed databases with the new values: run 37 81.0% (80.6%
without), run 38 89.1% (86.4%) and trial 39's detailed route 90.1% (88.0%). The gain is small
and uneven, so the flow does not take it, and it was not judged on a layout of its own.

Trial 39, runs 40 and 41
------------------------

Trial 39 ran the flow of 67ba5c0 from run 38's scan database at 8 threads, to judge the three
figures before the release. Run 40 is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of 67ba5c0 with an empty build folder, at 8 flow threads and 4 sign-off jobs. Its
placed and final databases are byte for byte trial 39's. Run 41 is the same from 2132a34, whose
flow is 67ba5c0's and whose ``make correlation`` estimates the slack on the kept route, and it
is the release run of 1.5. Its placed and final databases are byte for byte run 40's. Run 40's
sign-off gave ``SIGNOFF PASS vrt: 28 passed`` with ``--record``, and its own checks passed but
for ``make correlation``.

.. table::

   ============== ========= ======== ============ ============ ============
   stage          WNS (ps)  hold     mean arrival hold buffers cell area
   ============== ========= ======== ============ ============ ============
   clock tree     +114.8    +8.8     365.6 ps     684          9,614 um2
   global route   +65.2     +4.9     341.6 ps     782          9,640 um2
   detailed route +66.3     -3.3     352.0 ps     782          9,640 um2
   ECO round      +15.6     +7.0     351.9 ps     913          9,655 um2
   ============== ========= ======== ============ ============ ============

The detailed route ended with 0 violations and the ECO round took one round (140 cells added,
1,936 nets routed again). ``make correlation`` on the final database of run 41::

   M2          21065.2       20877.8       +0.9%  PASS
   M3          33389.9       33579.1       -0.6%  PASS
   M4          23617.4       23754.9       -0.6%  PASS
   M5          15048.3       15105.4       -0.4%  PASS
   M6           4556.3        4439.3       +2.6%  PASS
   M7            339.5         333.2       +1.9%  PASS
   correlation: 114 nets with a load off the kept route take the new route's estimate
   worst slack extracted 15.7 ps, estimated -5.0 ps
   estimate minus extraction: mean -2.7 ps, least -43.6 ps, most +55.6 ps
   within 25 ps: 931 of 1000 (93.1%), 95% needed, 0 endpoints without an estimate  FAIL

Every layer is within 5%. With the check of 67ba5c0, on a new route, run 40 read 917 of 1,000
(91.7%, mean -1.4 ps, least -60.4 ps, most +60.0 ps). Of run 41's 69 misses, 25 are gate copy
enables (22 pessimistic, up to 37.7 ps, through the scatter unit's apron flag nets), 24 are
lane paths (16 pessimistic, 8 optimistic), 10 are crossbar reply registers (9 optimistic, up
to 55.6 ps), 9 are scatter unit paths (pessimistic) and 1 is a source sequencer path. The
estimated slack stays listed in ``signoff/pending`` at 93.1%.

Sign-off of run 41
------------------

The sign-off command on run 41's final database ended ``SIGNOFF PASS vrt: 28 passed`` with
``--record`` (frozen, antenna, rebuilt, levels, faults and record not applicable) and
``SIGNOFF PASS vrt: 29 passed`` with ``--release``. Its figures are run 40's, and
``runs/signoff.csv`` is the same for both.

.. table::

   ================================ ==================== ====================
   figure                           release 1.4 (run 38) release 1.5 (run 41)
   ================================ ==================== ====================
   setup, func SS                   +11.0 ps             +15.6 ps
   hold, FF                         +8.6 ps              +7.0 ps
   port skew clk SS / TT / FF       27.7 / 25.7 / 24.3   24.0 / 18.3 / 16.6 ps
   clock pin slew TT                56.0 ps              57.0 ps
   mean clk arrival SS              342.4 ps             351.9 ps
   hold buffers                     934                  913
   power / clock network            84.3 / 8.13 mW       84.3 / 8.14 mW
   static IR drop                   1.98%                1.77%
   SLVT share of logic cells        1.2%                 0.9%
   lane rate                        0.842                0.842
   wire capacitance, worst layer    M7 +6.7%             M6 +2.6%
   slack within 25 ps               86.6%                93.1%
   placement margin                 129.8 against 120    96.4 against 120
   ================================ ==================== ====================

The project's own checks pass on run 41 (scan shift through every chain of the final netlist,
four-state reset, floorplan and scan targets, cells, stage margins, clock pin slew on three
stages, views, and each bad case) except ``make correlation`` (above). The pictures
``vrt_final.png`` and ``vrt_groute_congestion.png`` are run 41's.

In run 38, ``make check-floorplan`` failed chain 14 (``FAIL chains: chain 14 breaks after 814
flops``), which is whole: its last flop reaches ``scan_out[14]`` through eight buffers of the
placement stage's repair, and the check's tracer stopped eight buffers deep. From c8a1bec the
tracer goes 32 buffers deep. It passes on run 38's placed database and fails on a copy with
one scan input of chain 14 cut.
