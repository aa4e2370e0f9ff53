Configuration copy, stage margins on every endpoint
====================================================

Two faults of the configuration path were mended in the RTL (90083ac). The source sequencer
asked for a tile's configuration copy as soon as the tile before it had issued its last read,
so a set committed while the block stood idle, or after a core reset and before the first
descriptor, reached only the tile after next. The sequencer now asks once it holds the tile,
which is after the tile's descriptor has been transferred. A commit was applied one ``hclk``
cycle after its data phase and loaded the held set through the staging write of the next
transfer. It is now applied in its own data phase whenever no copy holds the held set. Both
cases are bench tests at the end of the ``core_reset`` and ``registers`` runs, on the new
cases ``idle_commit`` and ``commit_then_stage``, and both fail on d409986::

   BENCH FAIL mismatch in tile 2 (play 16, descriptor 000000180040), beat 0, block 0 (tile row 0, column 0): expected 8fe00 got 0fe00 (...), configuration 1 of epochs 6 to 6
   BENCH FAIL mismatch in tile 2 (play 8, descriptor 0000000002a0), beat 0, block 0 (tile row 0, column 0): expected 40aec got 4e23c (...), configuration 0 of epochs 9 to 9

The first tile gets set A's classes where set B was committed, and the second gets set Y's
background vector (60, -30) with set X's threshold and frame. The same runs pass on 90083ac.
The workload's lane rate went from 0.844 to 0.842, since the copy, 16 to 20 ``clk`` cycles,
now falls between two tiles.

``make margins`` held 95% of the 1,000 endpoints to each stage's margin. It now holds every
one, reports the largest loss and its endpoint, and its bad case adds one endpoint 200 ps
lower on the tree's side, which the 95% rule passed.

Run 34
------

Run 34 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 90083ac with an
empty build folder, at 8 flow threads. Synthesis gave 60,067 cells (60,142 before).

.. table::

   ============== ============ ========== ============ ==================
   stage          setup (ps)   hold (ps)  hold buffers mean arrival (SS)
   ============== ============ ========== ============ ==================
   placement      +120.4       --         --           ideal
   tree           +77.8        +8.9       711          365.7 ps
   global route   +33.5        -0.0       812          342.2 ps
   detailed route +28.0        -8.1       812          347.5 ps
   ============== ============ ========== ============ ==================

With every endpoint held to its margin, run 34 misses two stages::

   stage         margin  loss at 95%  largest loss  covered  over  result  largest loss at
   placement     120 ps     104.6 ps      117.9 ps   100.0%     0  PASS  clock_gate_copy_15/ENA
   clock tree     75 ps      94.2 ps      105.2 ps    90.6%    94  FAIL  clock_gate_copy_930/ENA
   global route   40 ps      36.9 ps       62.9 ps    96.0%    40  FAIL  u_lookup_crossbar/g_reply[1].vector[8]$_DFF_P_/D

The tree's misses are 93 clock gate copy enables and one scatter unit enable. The global route
read them 100 ps lower than the tree did (-23.8 ps before its repair), and the detailed route
gave the tree's figure back (``clock_gate_copy_891``: +79.8 ps after the tree, -23.8 ps before
the global route's repair, +36.0 ps after it, +66.6 ps extracted). On the path from
``u_scatter_unit/fill_buffer`` the global route estimate and the extraction agree on the clock
pin of the gate (1,178.9 against 1,178.6 ps) and differ on the last net, a ``BUFx12f`` driving
nine gate enables along the tree, which the estimate gives a 90.4 ps slew and 29.5 ps of wire
against 68.2 and 21.6 ps extracted. The global route's misses are on the lookup crossbar's
reply registers, which keep 86 ps and more of slack after the detailed route, and come from the
estimate's optimism on the crossbar (*Vector retimer*, Wire estimates).

Run 34's ECO stage stopped after three rounds::

   eco: round 1: the router stopped: DRT-1231
   eco: round 1: 0 router markers, 2 access errors, 2146 unrouted nets, route time 741 s
   eco: round 2: 16 cells added, 0 resized, 16 changed, 118 beside them, 63620 nets routed again
   eco: round 3: the router stopped: DRT-1231
   Error: eco.tcl, 103 eco: still missing after 3 rounds: hold -23.0 ps at slow, hold -22.4 ps at fast, incremental route of the round before: 0 router markers, 2 access errors, 134 unrouted nets

Each incremental route stopped on a scan input of an untouched flop beside a new hold buffer
(``u_lookup_crossbar/entry_select[46]$_DFF_P_/SI`` and
``g_lane[0].u_projection_lane/entry_used[5]$_SDFFE_PP0P_/SI``). The round after such a stop
routes every net, so two stops left no round to check the second full route. 317a39c allows a
fourth round and, on such a stop, took the wires off the signal nets of the named cell and
routed once more in the same round. Run 34 went on from its detailed route at 317a39c (only the
pin stage, whose database came out byte for byte the same, and the ECO stage had new inputs).
That second route ended with 171 router markers, and the run was stopped in its second round
to leave the cores to run 35.

Trial 34a
---------

Trial 34a ran the global and detailed routes of 90083ac with a 70 ps global route margin from
run 34's tree at 4 threads. The global route read +53.4 / +6.4 ps and the detailed route
+40.5 / -0.3 ps, with the same 812 hold buffers. The largest loss rose with the margin to 71.0
ps, on the same crossbar register, which held +146.1 ps at global route and +75.1 ps extracted.

Run 35
------

Run 35 is ``make signoff SIGNOFF_ARGS=--record`` of a108977 at 8 flow threads in a folder that
held run 34's stages up to placement, whose inputs a108977 leaves unchanged (the pin stage ran
again and wrote the same database). a108977 sets the margins to run 34's largest losses with
about 10% in hand, 115 ps for the tree and 70 ps for the global route, and keeps the kit's
hold buffers to paths with 75 and 40 ps of setup left, as before.

.. table::

   ============== ============ ========== ============ ==================
   stage          setup (ps)   hold (ps)  hold buffers mean arrival (SS)
   ============== ============ ========== ============ ==================
   placement      +120.4       --         --           ideal
   tree           +114.9       +8.9       711          365.7 ps
   global route   +65.3        +7.0       811          341.2 ps
   detailed route +65.0        -2.5       811          346.6 ps
   ECO round      +11.9        +9.2       960          346.7 ps
   ============== ============ ========== ============ ==================

The global route began at +14.4 ps, without a violation (run 34: -23.8 ps), and the raised
margins cost 6.1 um2 of cells (9,635.2 against 9,629.1 um2 at the detailed route).

::

   stage         margin  loss at 95%  largest loss  covered  over  result  largest loss at
   placement     120 ps     104.6 ps      117.9 ps   100.0%     0  PASS  clock_gate_copy_15/ENA
   clock tree    115 ps      94.7 ps      112.0 ps   100.0%     0  PASS  u_scatter_unit/u_apron_flags/g_buffer[1].top_flags[86]$_SDFF_PP0_/D
   global route   70 ps      38.2 ps       76.8 ps    99.7%     3  FAIL  u_lookup_crossbar/g_reply[1].vector[8]$_DFF_P_/D

The global route misses on three crossbar reply registers, which keep more than 70 ps of slack
after the detailed route. The largest loss followed the margin (62.9, 71.0 and 76.8 ps at 40,
70 and 70 ps), so a larger margin is not expected to cover it, and ``signoff/pending`` lists the
miss.

ECO round
~~~~~~~~~

Every incremental route of run 35 stopped on ``DRT-1231``, on a scan input or scan enable of
an untouched flop, and each full route moved hold by about 12 ps. Three versions of the ECO
round ran on the same detailed route:

.. table::

   ========== ====== ================================================================== ===========
   eco.tcl    round  result                                                             next input
   ========== ====== ================================================================== ===========
   317a39c    1      repair, incremental route stopped, second route with 4 nets        1,267
                     reopened stalled                                                   markers
   317a39c    2      repair on that extraction, every net routed, 0 markers             hold -2.1
   317a39c    3      repair of 20 cells, incremental route stopped; attempt stopped     --
   bddbfaa    1      repair to 10 ps, incremental route stopped (2,138 unrouted nets)    --
   bddbfaa    2      no repair, every net routed (63,698), 0 markers                    hold -2.3
   bddbfaa    3      repair of 27 cells, incremental route stopped (476 unrouted nets)  --
   bddbfaa    4      no repair, every net routed (63,725), 0 markers                    hold -1.8
   ========== ====== ================================================================== ===========

Hold in the last column is the worst at FF in ps. bddbfaa's fifth round stopped the stage::

   eco: round 5: input has setup 58.1 ps and hold 15.8 ps at slow, setup 229.1 ps and hold -1.8 ps at fast, 0 slew violations, 0 capacitance violations, 0 router markers
   Error: eco.tcl, 103 eco: still missing after 4 rounds: hold -1.8 ps at fast

A repair to 10 ps followed by a route of every net gave -2.3 and -1.8 ps, a fall of 12.3 and
11.8 ps, where incremental routes had lost at most 7.2 ps (runs 31 and 33). 093561a repaired
hold to 20 ps instead, and its first round added 8,552 cells (151 at 10 ps), past the 3,500
hold buffer target, so it was stopped in that round's route. c6e5e81 keeps 10 ps and, after a
stopped incremental route, routes the named cells and their neighbours again in the next round
before it falls back to routing every net. That round routed clean, and the stage then stopped
on a hold path that the repair leaves:

.. table::

   ========== ====== ================================================================== ===========
   eco.tcl    round  result                                                             next input
   ========== ====== ================================================================== ===========
   c6e5e81    1      repair to 10 ps (151 cells), incremental route stopped              --
   c6e5e81    2      no repair, 1 cell without pin access and 9 beside it, 26 nets and  hold -2.3
                     the 2,138 unrouted ones routed, 0 markers, 863 s
   c6e5e81    3      4 hold buffers, 102 nets routed, 0 markers, 645 s                  hold -2.3
   c6e5e81    4      nothing inserted, nothing routed                                   hold -2.3
   ========== ====== ================================================================== ===========

The path is a scan shift path from tap 3 to tap 2, which the flow's constraints time in the
functional mode since they leave ``scan_en`` free::

   Startpoint: g_window_forward[6].u_window_bank/read_data[29]$_DFF_P_
   Endpoint: u_source_sequencer/tile_row[3]$_DFF_P_
   191.4 ^ g_window_forward[6].u_window_bank/read_data[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   237.6 v u_source_sequencer/tile_row[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   238.3 ^ u_source_sequencer/tile_row[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -2.3   slack (VIOLATED)

Its capture clock comes 46.9 ps after its launch clock. In rounds 3 and 4 ``repair_timing
-hold`` found the endpoint (``RSZ-0046 Found 1 endpoints with hold violations``) and the second
call, with ``BUFx2`` alone, then found none, so the first call's trial buffer left the net on
the placement estimate, which is optimistic for hold on these paths (*Vector retimer*, ECO
round). The fifth round stopped the stage at -2.3 ps.

50a5741 lists the hold misses at FF on the extraction before the repair, and gives each one
whose net still has its old driver after the repair an ``HB1xp67`` on its pin by
``insert_buffer -load_pins``. Run to its end in the same folder, the ECO stage converged::

   eco: round 1: 5 hold endpoints before the repair, 5 left with their old driver took a hold buffer
   eco: round 1: 156 cells added, 0 resized, 156 changed, 0 without pin access, 1075 beside them, 2182 nets routed again
   eco: round 1: the router stopped: DRT-1231
   eco: round 2: 0 cells added, 0 resized, 0 changed, 1 without pin access, 9 beside them, 26 nets routed again
   eco: round 3: leakage recovery: 11581 cells swapped to LVT, SLVT 11912 (19.19%) before, 331 (0.53%) after
   eco: round 3: leakage recovery: setup 64.7 ps before, 11.9 ps after (slow), hold 9.2 ps before, 9.2 ps after (fast)
   eco: setup wns 11.9 ps, tns 0.0 ps (slow), hold wns 9.2 ps (fast), cells 62072, cell area 9651.2 um2, run time 189 s
   eco: 960 hold buffers, mean clk arrival 346.7 ps (slow)

The make of that stage started from a working tree that held 50a5741's ``flow/eco.tcl`` before
it was committed, so files that the run generates name bf66863 with a ``-dirty`` mark; every
flow file of the run is 50a5741's.

Sign-off
--------

On run 35's final database the sign-off command ran once with ``--only
slack,clocks,power,ir,electrical,parasitics`` at 8 jobs, beside the full run with
``--record``, which had not ended when this record was written::

   PASS  electrical   13 of 13 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  power        4 of 4 items passed, 247 s
   PASS  ir           2 of 2 items passed, 427 s
   PASS  clocks       16 of 16 items passed, 448 s

.. table::

   ============================== ===================== =====================
   figure                         v1.3 (run 33)         run 35
   ============================== ===================== =====================
   setup, func SS                 +12.3 ps              +11.9 ps
   hold, FF                       +2.8 ps               +9.2 ps
   port skew clk SS / TT / FF     24.5 / 17.3 / 19.7 ps 30.1 / 26.9 / 25.2 ps
   clock pin slew, TT             55.7 ps               55.0 ps
   mean clk arrival, SS           343.7 ps              346.7 ps
   hold buffers                   1,024                 960
   power / clock network          84.7 / 8.35 mW        84.4 / 8.25 mW
   static IR drop                 2.51%                 1.92% (13.4 mV, VSS)
   SLVT share                     1.3%                  0.53%
   ============================== ===================== =====================

The port skew step's early branch delayed a clock gate whose loads are all early port
registers (``clock_gate_copy_194``, with two single registers) for the first time, in the tree
that runs 34 and 35 share, and the command's port skew passes on it. ``make scan-shift-final``,
``make check-cells`` and ``make clock-slew`` pass. ``make correlation`` reads 93.8% within 25 ps
and fails on M6 (+5.1%) and M7 (+24.0%), and ``make margins`` fails at the global route as above.
The checks of the full run that read the netlist or the layout (equivalence, gate-level
simulation, crossings, DRC, LVS and the rest) had not been read on run 35. The bench, mutants
and coverage pass on the sources in CI.
