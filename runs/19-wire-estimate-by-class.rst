Wire estimate by class of net, and release 1.3
==============================================

Release 1.2 (run 28) passed every project check but ``make correlation``: estimated slack
within 25 ps of extraction on 84.8% of the 1,000 worst ``clk`` endpoints, and M7's wire
capacitance 17.7% under extraction. Its layer table was fitted to run 14 with one set of
values for every net, and with each layer's resistance fitted on the extracted resistance.

Readings before the change
--------------------------

All readings below use the correlation check's own global route on run 28's final database,
which no fit has seen. The timer's estimated wire capacitance against extraction, by class of
net, with run 14's table::

   clock nets, trunk rule (6)            63.9 against 42.2 fF    +51.4%
   clock nets, tap trees (228)         1604.7 against 1149.1 fF  +39.6%
   clock nets, default rule (1,846)    5207.0 against 5063.6 fF   +2.8%
   data nets of 20 um and more
     lookup crossbar                   5216.1 against 6132.8 fF  -14.9%
     lanes                             4738.7 against 5130.8 fF   -7.6%
     source sequencer                  3255.4 against 3581.9 fF   -9.1%
     fill stage                        2240.2 against 1926.7 fF  +16.3%
     scatter unit                     20468.4 against 20825.7 fF   -1.7%
   data nets under 20 um              24584.3 against 23919.4 fF   +2.8%

The clock nets share the layers with the data nets but have other neighbours, and the trunk
nets have twice the spacing, so their values belong to neither.

Changes
-------

**Clock nets on their own values.** ``flow/wire_estimate.tcl`` estimates the nets of each
clock routing rule in a pass of its own with that rule's values, keeps their reduced models
(pi model and Elmore delay to each load, at every corner) and puts them back after the last
pass, which gives the data nets the data values. The groute stage and the correlation check
both estimate this way. The tree stage gives its clock wires the default rule's M4 and M5
values. With the new table, on run 28::

   clock nets, trunk rule (6)            61.9 against 62.6 fF     -1.2%
   clock nets, tap trees (228)         1291.1 against 1149.1 fF  +12.4%
   clock nets, default rule (1,846)    5063.6 against 5063.6 fF   -0.0%

Launch and capture clock arrivals now agree: with the data paths' differences taken out of
each worst path, 999 of run 28's 1,000 endpoints fall within 25 ps.

**Capacitance by class.** Each layer's value is the class's extracted capacitance on that
layer over its global route length there, for the data nets and for each clock rule. The long
data nets keep their regional errors (lookup crossbar -14.3%, lanes -7.0%, fill stage +17.0%
on run 28). A value for each top-level unit was tried on trial 29r's database and gave 877 of
1,000 against 882 without, so it was not taken.

**Resistance on delays.** ``make rc-fit`` now extracts the Elmore delay to every load and the
stage delay (the largest late arc delay into the driver plus the wire's) and estimates the
nets again with the fitted capacitance, once with the vias alone and once with 1 kohm/um on
each layer. A least-squares fit over every load gives each layer's resistance on the Elmore
delays. At those values the data nets' stage delays were 0.85 ps fast on the mean over
155,433 loads, and the error grew with net length (mean stage error by global route length,
trial 29r)::

   0-2 um   -0.60 ps    10-20 um  -1.01 ps    40-80 um  -1.08 ps
   2-5 um   -0.01 ps    20-40 um  -1.86 ps    80 um up  -1.67 ps
   5-10 um  -0.12 ps

A least-squares fit of each layer's resistance to the stage delays (M2 61.5, M3 45.2, M4 22.1,
M5 30.0 and M6 33.7 ohm/um) moved the mean only to -0.56 ps and left the nets of 10 um and more
0.8 to 1.6 ps fast, because a stage delay changes little with the resistance (a 20% rise
gives 0.2 to 0.9 ps) and the spread of the short stages sets such a fit. It was not taken. The table instead takes the Elmore fit's ratios between layers and one
factor on all of them that makes the mean stage error zero, 1.351 on trial 29r. A path adds
its stages' bias and averages their spread. The pi models read on the worst paths give the
reason: on ``u_scatter_unit/net3979`` (97 um) the estimate has 6.6 fF near the driver,
1,394 ohm and 10.5 fF far, extraction 2.9 fF, 983 ohm and 14.2 fF, with the same total and the
same Elmore delay, so the estimate's driver sees less of the far capacitance.

The table in use was written by ``make rc-fit`` from trial 29r's ECO database. Slack agreement
of each step, on the fit's own database and on run 28's::

   step                                        trial 29r           run 28
   run 14's table                              --                  84.8%, mean +10.9 ps
   clock rules, capacitance by class,          88.2%, mean +12.3   81.2%, mean +13.3 ps
     resistance on Elmore delays
   with a capacitance for each unit            87.7%, mean +11.1   --
   with each layer fitted on stage delays      92.6%, mean +8.1    91.0%, mean +9.0 ps
   with one factor for unbiased stages (used)  96.3%, mean +1.0    91.5%, mean +1.6 ps

Why the first fit lowered the agreement
---------------------------------------

Run 13, on the kit's values, read 92.8%, and the first fit (run 14) 83.3%. The kit's M2
capacitance, 0.185 fF/um, is 84% above this block's extraction and slows every stage. The
first fit put the capacitance right and the resistance at its extracted value, so nothing
stood in for the load that the estimate's pi models hide from the drivers, and the stages
came out fast. Every later refit on resistance kept that bias.

Remaining misses on run 28
--------------------------

With the table in use, run 28's misses are data paths (892 of 1,000 within 25 ps with the
launch and capture differences taken out, 999 with the data differences taken out). Two of
the largest, stage by stage:

- ``u_lookup_crossbar/g_reply[1].vector[8]`` reads 57.0 ps optimistic. Three crossbar drivers
  (``_10441_``, ``place3705``, ``_10621_``) come out 12.7 to 16.2 ps fast each, where the
  crossbar's long nets carry 14% less capacitance in the estimate than in extraction.
- ``clock_gate_copy_1021/ENA`` reads 56.2 ps pessimistic, 28.6 ps of it on the last wire,
  ``u_scatter_unit/u_fill_info_clock_gate/net2468``, whose Elmore delay the factor raises by
  35% where the wire delay fit already matched it.

Per-layer values cannot follow either: the first is a regional capacitance error, the second
the cost of carrying a driver's load in the wire's resistance.

Trial 30a
---------

Trial 30a ran the tree, global route, detailed route and ECO round of 306289d (the new
estimate, with the tree margin still at 65 ps) from run 28's placed database at 6 threads, then
``make correlation`` and ``make margins`` on its own databases.

.. table::

   ============== ============ ========== ============ ==================
   stage          setup (ps)   hold (ps)  hold buffers mean arrival (SS)
   ============== ============ ========== ============ ==================
   tree           +65.9        +9.0       704          363.3 ps
   global route   +21.6        +7.2       793          337.9 ps
   detailed route +26.7        -2.2       793          342.7 ps
   ECO round      +10.2        +4.5       821          342.7 ps
   ============== ============ ========== ============ ==================

The global route read -3.8 ps before its repair (run 28: +24.1 ps). The detailed route left one
router marker. The ECO round's first round added 34 hold buffers and routed 525 nets again in
32 min, and its second swapped 11,814 SLVT cells to LVT (SLVT 1.33%). The global route's
estimated mean arrival, 337.9 ps, is 4.8 ps under extraction (run 28: 40.7 ps over).

``make correlation`` on its ECO database::

   M2          21136.6       21330.7       -0.9%  PASS
   M3          34354.8       34162.6       +0.6%  PASS
   M4          24060.6       23939.2       +0.5%  PASS
   M5          14436.1       14624.1       -1.3%  PASS
   M6           4811.0        4807.2       +0.1%  PASS
   M7            316.1         318.7       -0.8%  PASS
   clock_trunk       6          61.8          61.8       -0.0%
   default        1845        5042.8        5046.7       -0.1%
   estimate minus extraction: mean +2.3 ps, least -67.5 ps, most +60.4 ps
   within 25 ps: 926 of 1000 (92.6%), 95% needed, 0 endpoints without an estimate  FAIL

``make margins``::

   placement     120 ps     114.0 ps      124.2 ps    99.0%  PASS
   clock tree     65 ps      66.0 ps      104.5 ps    94.2%  FAIL
   global route   40 ps      28.1 ps       76.9 ps    98.5%  PASS

The tree's margin was raised to 75 ps for the release (99.2% of these endpoints covered). The
global route's loss fell from 31.3 ps (run 28) to 28.1 ps.

All 1,000 endpoints fall within 25 ps once the data paths' differences are taken out, and 905
once the clock differences are. Of the 74 misses, 26 are enables of the fill stage's gate
copies (``clock_gate_copy_1020`` to ``1022`` and others), read up to 67.5 ps pessimistic, and
8 are the crossbar's ``g_reply[1].vector`` registers, up to 60.4 ps optimistic; the rest are in
the scatter unit (24), the source sequencer (10) and the lanes (6). The enables' largest step
is the wire ``u_scatter_unit/u_fill_info_clock_gate/net2468``, 137 um with 114 um on M4 in both
routes, which the estimate gives 25.6 fF and an Elmore delay of 70 ps against 20.9 fF and
41 ps extracted, so it extracts at 0.152 fF/um against the estimate's 0.186. The crossbar's
long nets, in the block's densest wiring, go the other way: the estimate gives them 14% less
capacitance than extraction (run 28). The capacitance per micron follows the neighbours,
which per-layer values cannot. That, and the
resistance factor that lengthens every long wire alike, is the cause of the remaining misses.

Release run
-----------

Run 30 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build
folder, at 8 flow threads and 4 sign-off jobs. It started at fde91a4 and was moved, during
its global placement, to cb149b6, which raised the tree's margin to 75 ps after trial 30a and
changed no file that the stages before the tree read. Its ECO round then stopped: the first
round added 37 cells and routed 534 nets again, and the next two read the same hold miss at
the fast corner on extraction::

   eco: round 2: input has setup 30.7 ps and hold 22.0 ps at slow, setup 224.8 ps and hold -0.7 ps at fast, 0 slew violations, 0 capacitance violations, 0 router markers
   eco: round 3: hold -0.7 ps at fast
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.736 |  -0.736 | u_source_sequencer/project_column[2]$_DFF_P_/SI
       final |       0 |       0 |            0 |    +0.0% |   5.147 |   0.000 | u_window_loader/load_phase[7]$_DFF_P_/D

The check is a scan-in pin fed straight from ``g_window_forward[7].u_window_bank/read_data[22]``
on another tap (launch clock 187.1 ps, capture 230.5 ps at FF). ``repair_hold`` read it 5.9 ps
better after a pass that changed nothing and left it, so round 4 would have stopped the stage.
fa6c13e raises the round's hold margin from 5 to 10 ps, and the run went on from its detailed
route in the same folder; no stage before the ECO round was rebuilt.

.. table::

   ============== ============ ========== ============ ==================
   stage          setup (ps)   hold (ps)  hold buffers mean arrival (SS)
   ============== ============ ========== ============ ==================
   placement      +110.4       --         --           ideal
   tree           +75.2        +9.5       762          363.1 ps
   global route   +29.7        +7.0       864          337.7 ps
   detailed route +30.9        -10.4      864          342.1 ps
   ECO round      +10.0        +9.3       1,002        342.3 ps
   ============== ============ ========== ============ ==================

The global route read +27.9 ps before its repair. With the 10 ps margin the ECO round's first
round added 151 cells and routed 1,991 nets again in 25 min, and its second found the input
met and swapped thresholds::

   eco: round 2: leakage recovery: 11891 cells swapped to LVT, SLVT 12623 (20.29%) before, 732 (1.18%) after
   eco: round 2: leakage recovery: setup 31.2 ps before, 10.0 ps after (slow), hold 7.6 ps before, 9.3 ps after (fast)

Stage margins on run 30 (``make margins``)::

   placement     120 ps      95.2 ps      108.1 ps   100.0%  PASS
   clock tree     75 ps      54.5 ps       60.8 ps   100.0%  PASS
   global route   40 ps      20.2 ps       65.0 ps    97.1%  PASS

The placement and tree losses fell by 19.5 and 10.5 ps against run 28, and the global route's
by 11.1 ps: the global route's estimate now sits closer to extraction, so less is lost to the
detailed route, and the tree's higher margin leaves more slack behind it.

``make correlation`` on run 30's ECO database, which gave the same figures on the final
database in ``make signoff``::

   M2          21119.8       21528.8       -1.9%  PASS
   M3          34092.2       33831.3       +0.8%  PASS
   M4          24055.9       23805.5       +1.1%  PASS
   M5          14519.0       14739.5       -1.5%  PASS
   M6           4917.9        4896.7       +0.4%  PASS
   M7            399.5         363.0      +10.1%  FAIL
   all         99104.3       99164.7       -0.1%
   clock_trunk       6          61.4          61.3       +0.2%
   data          61883       93986.8       94024.1       -0.0%
   default        1830        5056.1        5079.3       -0.5%
   worst slack extracted 10.0 ps, estimated -67.7 ps
   estimate minus extraction: mean -3.1 ps, least -110.5 ps, most +61.0 ps
   within 25 ps: 911 of 1000 (91.1%), 95% needed, 0 endpoints without an estimate  FAIL

Of the 89 misses, 58 read pessimistic. The largest, up to 110.5 ps, end on the fill stage's
``beat`` and ``half_beat`` registers, where the path's long wires (``u_fill_stage/net4060``,
``u_fill_window/net2527``, and ``net6541`` behind the hold buffer ``hold6544``) each read 14 to
30 ps slow: long fill stage nets carry about 17% more capacitance in the estimate than in
extraction, and a hold buffer drives its long wire through the raised resistance. 28 are gate
copy enables and 21 the crossbar's reply registers, read optimistic as in trial 30a. M7 reads
+10.1%, because the two routers' M7 lengths came out nearly equal this time (2,131 um detailed
against 2,072 um global, where the fit's database had 1.20 to 1).

The sign-off command's run in ``make signoff`` fails one check, ``clocks``, on port skew::

   FAIL  clocks       14 of 16 items passed, 1511 s
           fail port_skew/func/SS/clk: 0.04815 ns (at most 0.04545), u_fill_stage/vout_data[34]$_DFF_P_/CLK at 0.3904, mean 0.3423; 30 of 270 port registers over
           fail port_skew/func/TT/clk: 0.04562 ns (at most 0.04545), u_fill_stage/vout_data[34]$_DFF_P_/CLK at 0.3068, mean 0.2612; 4 of 270 port registers over

Run 28 held the same figure to 33.9 ps. The late registers are the fill stage's ``vout_data``
registers behind ``clock_gate_copy_449`` on tap 6, whose branch buffer
``clkbuf_4_11_0_clock_tap_6_clock`` drives 15 loads and 25.6 fF and reaches the gate 76.6 ps
after its input at SS. The tree stage's port skew step found no port register more than 20 ps
late on its own estimate after one round (run 28: none before any round), so it moved nothing
more. That estimate gives the tree's wires the default clock rule's M4 and M5 values, which
were fitted per micron of global route and are applied to Steiner lengths, about 15% shorter
for clock nets (``18-clock-groups-at-placement.rst``), so the tree stage sees its branches
light. This is the likely cause; it was not confirmed by a run. The port skew items stand in
``signoff/pending`` with these figures.

The command ends ``SIGNOFF FAIL vrt (not signed off): 27 passed; failed: clocks; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Every other check passes.
Since the run fails, ``signoff run signoff/vrt.toml --release`` was not run on it, its
``runs/signoff.csv`` was not taken into the repository, and no tag was set: release 1.3 was
not made, and ``v1.2`` stays the signed-off state.

.. table::

   ====================== ============ ============ ===============
   figure                 v1.2         run 30       target
   ====================== ============ ============ ===============
   power                  84.7 mW      84.7 mW      at most 85.5 mW
   clock network power    8.37 mW      8.36 mW      at most 9.0 mW
   leakage                3.17 mW      3.17 mW      --
   mean ``clk`` arrival   344.4 ps     342.3 ps     at most 400 ps
   hold buffers           966          1,002        at most 3,500
   setup, func SS         +10.6 ps     +10.0 ps     at least 0
   hold, FF               +6.2 ps      +9.3 ps      at least 0
   clock pin slew, TT     57.5 ps      55.9 ps      at most 60 ps
   port skew, func SS     33.9 ps      48.2 ps      at most 45.45 ps
   static drop            1.87%        2.54%        at most 3%
   SLVT share             1.6%         1.18%        at most 18.6%
   cells placed           62,132       62,212       --
   ====================== ============ ============ ===============

Setup slack moved from +10.6 to +10.0 ps. The layout picture ``vrt_final.png`` and the global
route's congestion map ``vrt_groute_congestion.png`` are run 30's; the congestion map shows no
overflow, with its densest spot in the logic band west of the middle. Worst
path of each path group, mode and corner in the
sign-off command's timing reports::

   func  SS setup  clk         10.0 ps  u_scatter_unit/project_buffer$_SDFFE_PP0P_ -> u_scatter_unit/g_bank[3].g_port[1].write_data[5]$_SDFF_PN0_
   func  SS setup  hclk       733.2 ps  hresetn -> clock_gate_copy_370
   func  SS setup  path       176.5 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func  SS hold   clk         25.0 ps  g_lane[2].u_projection_lane/g_entry[1].vector[4]$_DFF_P_ -> g_lane[2].u_projection_lane/g_entry[3].field$_DFF_P_
   func  SS hold   hclk        32.4 ps  u_fabric_reset_sync/reset_copy_first$_DFF_P_ -> u_fabric_reset_sync/reset_copy_second$_DFF_P_
   func  TT setup  clk        158.7 ps  u_core_reset_sync/reset_copy_second$_DFF_P_ -> vin_ready
   func  TT setup  hclk       882.9 ps  hresetn -> u_config/held_gate/u_cell
   func  TT setup  path       293.0 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func  TT hold   clk         17.0 ps  u_config/cfg_ready$_SDFF_PP0_ -> u_source_sequencer/tile_height[4]$_DFF_P_
   func  TT hold   hclk        20.9 ps  u_fabric_reset_sync/reset_copy_first$_DFF_P_ -> u_fabric_reset_sync/reset_copy_second$_DFF_P_
   func  FF setup  clk        207.8 ps  u_core_reset_sync/reset_copy_second$_DFF_P_ -> vout_valid
   func  FF setup  hclk       960.8 ps  hresetn -> clock_gate_copy_367
   func  FF setup  path       356.2 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func  FF hold   clk          9.3 ps  u_window_loader/g_write[1].data[75]$_DFF_P_ -> u_window_loader/beat_port[78]$_DFF_P_
   func  FF hold   hclk        12.5 ps  u_fabric_reset_sync/reset_copy_first$_DFF_P_ -> u_fabric_reset_sync/reset_copy_second$_DFF_P_
   shift SS setup  clk       3477.9 ps  rst_n -> vin_ready
   shift SS setup  hclk      4795.4 ps  u_config/status_request$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift SS setup  path       732.2 ps  u_config/status_request$_SDFF_PP0_ -> u_config/status_request_synchroniser/first_stage$_SDFF_PP0_
   shift SS hold   clk         25.0 ps  g_lane[2].u_projection_lane/g_entry[1].vector[4]$_DFF_P_ -> g_lane[2].u_projection_lane/g_entry[3].field$_DFF_P_
   shift SS hold   hclk        32.4 ps  u_fabric_reset_sync/reset_copy_first$_DFF_P_ -> u_fabric_reset_sync/reset_copy_second$_DFF_P_
   shift TT setup  clk       3617.7 ps  rst_n -> vin_ready
   shift TT setup  hclk      4830.1 ps  u_config/status_request$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift TT setup  path       787.9 ps  u_config/status_request$_SDFF_PP0_ -> u_config/status_request_synchroniser/first_stage$_SDFF_PP0_
   shift TT hold   clk         17.0 ps  u_config/cfg_ready$_SDFF_PP0_ -> u_source_sequencer/tile_height[4]$_DFF_P_
   shift TT hold   hclk        20.9 ps  u_fabric_reset_sync/reset_copy_first$_DFF_P_ -> u_fabric_reset_sync/reset_copy_second$_DFF_P_
   shift FF setup  clk       3694.9 ps  rst_n -> vin_ready
   shift FF setup  hclk      4850.4 ps  u_config/status_request$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift FF setup  path       818.6 ps  u_config/status_request$_SDFF_PP0_ -> u_config/status_request_synchroniser/first_stage$_SDFF_PP0_
   shift FF hold   clk          9.3 ps  u_window_loader/g_write[1].data[75]$_DFF_P_ -> u_window_loader/beat_port[78]$_DFF_P_
   shift FF hold   hclk        12.5 ps  u_fabric_reset_sync/reset_copy_first$_DFF_P_ -> u_fabric_reset_sync/reset_copy_second$_DFF_P_

The project's own checks that follow in the same ``make signoff`` pass (four-state reset,
scan shift on the placed and the final netlists through all 16 chains, floorplan, cells,
margins, clock pin slew, view check and every bad case) except ``make correlation``, whose
figures on the final database are those of the ECO database above. Its bad case, M3's
capacitance raised by 20% in the data values, still fails as it must. Clock pin slew at TT on
each stage's wires::

   clock slew: 0 of 13039 register clock pins over 60 ps at TT, worst 50.0 ps at u_lookup_crossbar/entry_tag[51]$_DFF_P_/CLK
   clock slew: 0 of 13039 register clock pins over 60 ps at TT, worst 51.7 ps at u_lookup_crossbar/entry_tag[166]$_DFF_P_/CLK
   clock slew: 0 of 13039 register clock pins over 60 ps at TT, worst 56.8 ps at u_window_loader/g_write[1].data[46]$_DFF_P_/CLK

``make signoff`` exits 2 on the two failures, the command's ``clocks`` and ``make
correlation``.


M7
--

M7 carries 0.3% to 0.4% of the wire. Its estimate is the global route's M7 length times the
fitted value, and its extraction the detailed route's. The two routers put different nets
there::

   database    both routes        detailed only       global only       total M7
   run 28      15 nets 713/747    165 nets 1,573 um   26 nets 994 um    2,287 against 1,741 um
   trial 29r   16 nets 825/877    186 nets 1,569 um   33 nets 1,119 um  2,394 against 1,996 um
   trial 30a   15 nets 704/780    156 nets 1,234 um   23 nets 859 um    1,939 against 1,639 um
   run 30      12 nets 687/711    181 nets 1,444 um   33 nets 1,361 um  2,131 against 2,072 um

(detailed against global route length in um.) The detailed router adds short M7 pieces, about
9 um each, on some 170 nets, about the same in both databases. The global router sends 26 to 33
long nets of the scatter unit and the window banks (macro read data and the scatter buffers'
nets, 60 to 96 um) to M7 that the detailed router keeps on M5, and the detailed router does
the same with others (``u_scatter_unit/net3987``, 94.7 um on M7 after detailed routing,
none in the global route). The M8 straps run across M7 and cover it alike everywhere. A
value fitted on one database is off on the next by the change in the ratio of the two routes'
M7 length (1.20 on trial 29r, 1.31 on run 28, 1.18 on trial 30a, 1.03 on run 30): with trial
29r's value M7 reads -7.8% on run 28, -0.8% on trial 30a and +10.1% on run 30. Neither the estimate nor the layer assignment was changed for this; the signal layers
stay M2 to M7 as the specification sets them.

Mutant 106
----------

Mutant 106 sticks ``(|head_valid) || (|entry_used)`` at 0 in the crossbar's ``busy``. It is now
proved unobservable by three unbounded proofs in ``make mutant-proofs``:

.. table::

   ============== ================================== ================================ =======
   case           proves                             assumes                          time
   ============== ================================== ================================ =======
   lane-table     a lane never sends a tag still     a reply comes only for an        1 s
                  outstanding; an outstanding tag    outstanding tag (crossbar-hold)
                  keeps the lane busy next cycle
   crossbar-hold  every reply is for an outstanding  the lane's rule (lane-table);    213 s
                  tag; the dropped term implies      bank data valid 3 cycles after
                  an outstanding tag                 the bank took the lookup
                                                     (window-reply)
   window-reply   that 3-cycle timing at the bank    functional mode                  1 s
   ============== ================================== ================================ =======

So wherever the dropped term is true, a lane's own busy flag is high in the cycle where the
original busy register would carry it, and the sequencer, which reads only
``handed & ~|lane_busy & ~lookup_busy``, sees the same value. Each case has a bad case that
fails (``make mutant-proofs-bad``: lane busy without its table, 4 s; a retire that keeps the
entry, 111 s; a bank that ignores writes, 1 s). Two steps are argued rather than proved: that
the mutant changes only ``lookup_busy``, which only the sequencer reads, and that the circle
between the lane's and the crossbar's assumptions is sound because each rule reads only port
registers and holds on an idle port. The proofs cover functional mode, the crossbar with three
lanes and the sizes of the RTL, from the all-zero state. The bench still cannot see the mutant,
so the sign-off command still counts it as a survivor.
