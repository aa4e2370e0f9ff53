Clock tree, hold and power recovery, and release 1.2
====================================================

Release 1.1 (run 25) spent 10.6 mW of its 87.6 mW on the clock network and about 7,000
buffers on hold repair, with a mean ``clk`` arrival of 475 ps at SS. This record follows the
tree stage trials that changed that, the completion of ECO trial 20b, and the release run of
8f4866c (run 27).

Where the clock power went
--------------------------

The sign-off command writes the power of every instance of the final netlist. Summed over
run 25's clock cells::

   BUFx16f tree and delay buffers   2,158 cells   9.89 mW
     of which delay buffers           293 cells   3.10 mW
   clock gates (ICGx1)                293 cells   0.39 mW
   dummy loads (clkload*)           1,000 cells   0.31 mW

The tree builder picked ``BUFx16f`` for every level, because its sink buffer is chosen for a
wire across the whole core. It also gave every clock gate a subtree of two or more levels,
and balanced all branches to the deepest one with chains of ``BUFx16f``. The deepest were
the two scatter apron gates, each driving 800 registers over 100 by 86 um. At SS on run 25's
tree their input was reached at 266 ps and their registers at up to 551 ps, 200 ps below the
gate, while the gates of the lanes sat behind 244 ps of delay buffers to match. A path
through a delay chain read::

   clock_tap_5/Y (BUFx16f)           1071.2
   delaybuf_60_clk/Y (BUFx16f)  17.7 1091.3   ... 13 in a row ...
   delaybuf_72_clk/Y (BUFx16f)  17.5 1303.7
   clkbuf_regs_2_clk/Y (BUFx16f)     1321.1

Trials
------

Each trial ran the tree stage from run 25's placed database at 3 threads, with the clock
power estimated at TT on the stage's own wire estimate and run 25's simulated activity
(gates that the trial added take the activity of the gate whose enable they share). The
estimate gave 10.595 mW on run 25's tree against the sign-off command's 10.596 mW on its
final database. Mean arrival is at SS before repair, hold buffers after the stage.

.. table::

   ====== ============================================== ======== ======== ====== ========
   trial  change                                         mean     max      clock  hold
                                                         (ps)     (ps)     (mW)   buffers
   ====== ============================================== ======== ======== ====== ========
   25     release 1.1                                    483.6    551.1    10.60  6,310
   25a    tree and sink buffers ``BUFx8``, root          531.3    591.9    8.09   2,993
          ``BUFx12``; hold with the HB cells
   25b    tree and sink buffers ``BUFx4``, root          586.2    643.5    6.46   3,206
          ``BUFx8``; hold with the HB cells
   25c    hold with the HB cells only                    483.6    551.1    10.60  3,291
   25d    gates split into groups of 48 within 40 um,    437.8    483.8    12.42  2,826
          each copy with its own subtree; inner delay
          buffers ``BUFx3``; HB cells at 40 ps margin
   25e    inner delay buffers ``BUFx3`` only             485.2    556.8    9.77   3,291
   25f    as 25d, groups of 32 within 28 um              442.9    490.9    14.75  3,377
   25g    as 25d, root buffer a quarter into the core    446.2    492.3    --     --
   25h    groups of 16 within 16 um, ``ICGx4``, gate     458.0    530.6    --     --
          nets skipped by ``set_cts_config``
   25i    as 25h, the tree built only on the trunk,      363.9    423.7    --     --
          taps and hclk (``-clk_nets``), ungated
          registers behind a ``BUFx4`` per group
   25j    as 25i, macro gates ``ICGx4`` on a buffer      364.0    424.1    8.33   5,078
          of their own below each tap
   25k    as 25j, sink buffer ``BUFx8``                  372.1    424.1    9.18   --
   25l    as 25j, sink and tree buffer ``BUFx12``        383.2    434.8    9.03   --
   ====== ============================================== ======== ======== ====== ========

Smaller tree buffers (25a, 25b) cut the power but lengthened every level, so the latency
rose by 48 and 103 ps, and 25b ended its stage with setup at -44.1 ps. The kit's hold buffers (25c) halved the hold cells, but with no setup
margin they took the tree stage's setup from +43.4 to +5.3 ps; the flow now inserts them only
where the stage's setup margin is left and repairs the rest with ``BUFx2``. ``BUFx3`` has the
stage delay of a ``BUFx16f`` inside a delay chain (the mean moved by 1.5 ps) at a quarter of
its input capacitance (25e, -0.8 mW), and no longer applies once no chain is built.

Splitting the gates removed the deepest branches (25d: -46 ps on the mean, -67 ps at the
maximum), but each copy got a subtree of two ``BUFx16f`` levels of its own and the power rose
by 1.8 mW. Smaller groups (25f) made that worse, and moving the root buffer inward (25g) added
the port wire to the trunk. ``set_cts_config -skip_nets`` on the gate nets (25h) was not
honoured: the gates still got subtrees and the builder added 862 delay buffers.

Listing only the trunk, the tap nets and ``hclk`` to the tree builder (25i) leaves every gate
driving its group directly, and with the ungated registers behind one buffer per group no
branch is deeper than another by more than a cell. Every register then sits one gate or
buffer below a leaf of the tap trees, and the mean fell to 364 ps. The macros on the tap
trees were clocked 200 ps after the registers at SS, behind the leaf wires into the macro
rows and an ``ICGx1`` driving the macro's 25 fF clock pin; a buffer of their own below each
tap and ``ICGx4`` gates (25j) put them back ahead of the registers. Smaller leaf or tree
buffers (25k, 25l) needed more of them and cost both latency and power.

Trial 25j is the release's tree (8f4866c). On the same placement its split of the mean
arrival was 241.7 ps from the port to the taps and 148.5 ps from the tap to the gate output,
with 1.1 ps from the gate to the register, and 157.5 ps from the tap for the 887 ungated
registers (run 25: 236.9, 193.9, 88.5 and 278.1 ps). Its tree stage ended with setup
+68.3 ps and hold +8.8 ps. Its estimate of the whole design, beside run 25's tree on the same
terms, moved as follows (the sign-off command adds 2 mW a macro on top)::

   group        run 25 tree   trial 25j
   clock          10.595 mW     8.330 mW
   registers       5.575 mW     5.597 mW
   logic           4.862 mW     4.908 mW
   macros         18.166 mW    18.166 mW

Hold buffers did not fall as far as in 25d: 3,643 endpoints missed hold before repair
(3,179 on run 25's tree) and took 5,078 ``HB4xp67``. By what each chain of hold buffers
drives at the end of the tree stage:

.. table::

   ======================================= ============ =========
   load                                    run 25 tree  trial 25j
   ======================================= ============ =========
   logic ahead of a register's data pin    3,854        2,190
   a register's data pin                   735          110
   a scan input                            504          1,327
   logic and a scan input                  108          161
   a macro input                           1,108        1,290
   ======================================= ============ =========

The functional repairs halved, as the shorter tree and its smaller derated share promised,
but the scan repairs grew 2.6 times. The worst hold skew before repair was
118 ps at FF, between an ungated group of the fill stage and a gated one of its queue. The
chains are stitched after global placement and take each gate's registers whole, so
neighbours in a chain shared a gate's subtree. The split cuts the chains at its group
borders, and a shift path between two groups sees the difference of two leaves of a tap
tree, an ``ICGx4`` against a ``BUFx4`` or an ``ICGx1`` included. Stitching the chains by the
groups, or splitting the groups along the chains, is the next step for the hold count.

ECO trial 20b to its end
------------------------

Trial 20b gave the ECO round the old round's database, whose check found the slew
violation. Its second round's incremental route had stopped with DRT-1231, and its third
round, the full route that follows such a note, had been stopped at 80% of its first pass.
It was run to its end with ab09491's round script (unchanged since 6230e89) at 4 threads::

   eco: round 3: incremental route of the round before: 0 router markers, 2 access errors, 72 unrouted nets
   eco: round 3: 0 cells added, 0 resized, 0 changed, 0 beside them, 70350 nets routed again
   eco: round 3: 0 router markers, 0 access errors, 0 unrouted nets, route time 5698 s
   eco: round 4: input has setup 36.7 ps and hold 16.0 ps at slow, setup 241.2 ps and hold 3.9 ps at fast, 0 slew violations, 0 capacitance violations, 0 router markers
   eco: round 4: input met, taken as the result

The third round repaired nothing, because its check's hold misses (-10.6 ps) lay on the 72
nets that the failed route had left open, which the repair does not see as violated. The full
route closed them.

Release run
-----------

Run 27 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 8f4866c with an
empty build folder, at 8 flow threads and 4 sign-off jobs. Its placement is byte for byte
run 25's, and its tree is trial 25j's. It stopped in the ECO round: the detailed route left
four scan enable pins of clock gate copies at 320.1 ps against 320 ps, behind one
``BUFx16f`` with 47 loads, and ``repair_design`` reported the net and changed nothing, so the
second round repeated the first round's miss and the third would have stopped the stage::

   eco: round 2: input has setup 10.6 ps and hold 9.7 ps at slow, setup 243.7 ps and hold 5.5 ps at fast, 4 slew violations, 0 capacitance violations, 0 router markers
   eco: round 2: 0 cells added, 0 resized, 0 changed, 0 beside them, 0 nets routed again

The make was stopped there. 9cc56bc gives such loads a buffer of their own after
``repair_design``, and ``make signoff`` went on in the same folder at 9cc56bc, which rebuilt
the ECO round and everything after it and no earlier stage. The release therefore rests on a
run continued in its folder after a later commit, as v1.1's did. No clean build of 9cc56bc
has run.

.. table::

   ============== ============ ========== ============ ============
   stage          setup (ps)   hold (ps)  hold buffers mean arrival
   ============== ============ ========== ============ ============
   tree           +68.3        +8.8       5,078        364.0 ps
   global route   +35.7        +5.7       5,432        374.9 ps
   detailed route +10.7        -8.7       5,432        335.7 ps
   ============== ============ ========== ============ ============

The mean arrival of the tree and global route stages is on estimated wires, that of the
detailed route on extraction. Run 25 had +43.4, +19.3 and +33.5 ps of setup at the same
stages. The detailed route lost 25 ps of setup against run 25's gain of 14 ps.

The ECO round at 9cc56bc took one net's far loads behind a buffer in its first round, added
19 cells in all, routed 289 nets again with 0 markers, and its second round's check passed
with setup +10.7 ps and hold +5.5 ps, 5,439 hold buffers and a mean arrival of 335.7 ps.

Worst path of each path group, mode and corner in the sign-off command's timing reports
(``build/signoff/vrt/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``; ``path`` is the group of
the bounded paths)::

   func SS setup    path           204.1 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func SS setup    clk             10.7 ps  g_lane[1].u_projection_lane/lookup_skid_valid$_SDFFE_PP0P_ -> clock_gate_copy_1060
   func SS setup    hclk           745.2 ps  hresetn -> u_config/background_gate/u_cell
   func SS hold     clk              9.7 ps  scan_in[5] -> g_window_backward[3].u_window_bank/lookup_data_valid$_SDFF_PP0_
   func SS hold     hclk            28.9 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_
   func TT setup    path           311.6 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func TT setup    clk            209.0 ps  u_core_reset_sync/reset_copy_second$_DFF_P_ -> vin_ready
   func TT setup    hclk           888.9 ps  hresetn -> u_config/background_gate/u_cell
   func TT hold     clk             11.0 ps  scan_in[6] -> u_window_loader/g_write[0].data[6]$_DFF_P_
   func TT hold     hclk            15.9 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_
   func FF setup    path           369.6 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func FF setup    clk            243.7 ps  u_core_reset_sync/reset_copy_second$_DFF_P_ -> vout_valid
   func FF setup    hclk           963.2 ps  hresetn -> u_config/background_gate/u_cell
   func FF hold     clk              5.5 ps  u_scatter_unit/u_apron_flags/g_buffer[0].bottom_flags[154]$_SDFF_PP0_ -> u_scatter_unit/u_apron_flags/g_buffer[0].bottom_flags[171]$_SDFF_PP0_
   func FF hold     hclk             9.9 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_
   shift SS setup   path           754.5 ps  u_config/config_request$_SDFF_PP0_ -> u_config/config_request_synchroniser/first_stage$_SDFF_PP0_
   shift SS setup   clk           3550.7 ps  rst_n -> vin_ready
   shift SS setup   hclk          4791.1 ps  u_config/status_acknowledge_synchroniser/q$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift SS hold    clk              9.7 ps  scan_in[5] -> g_window_backward[3].u_window_bank/lookup_data_valid$_SDFF_PP0_
   shift SS hold    hclk            28.9 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_
   shift TT setup   path           801.5 ps  u_config/config_request$_SDFF_PP0_ -> u_config/config_request_synchroniser/first_stage$_SDFF_PP0_
   shift TT setup   clk           3666.9 ps  rst_n -> vin_ready
   shift TT setup   hclk          4828.9 ps  u_config/status_acknowledge_synchroniser/q$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift TT hold    clk             11.0 ps  scan_in[6] -> u_window_loader/g_write[0].data[6]$_DFF_P_
   shift TT hold    hclk            15.9 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_
   shift FF setup   path           827.0 ps  u_config/config_request$_SDFF_PP0_ -> u_config/config_request_synchroniser/first_stage$_SDFF_PP0_
   shift FF setup   clk           3730.9 ps  rst_n -> vin_ready
   shift FF setup   hclk          4850.8 ps  u_config/status_acknowledge_synchroniser/q$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift FF hold    clk              5.5 ps  u_scatter_unit/u_apron_flags/g_buffer[0].bottom_flags[154]$_SDFF_PP0_ -> u_scatter_unit/u_apron_flags/g_buffer[0].bottom_flags[171]$_SDFF_PP0_
   shift FF hold    hclk             9.9 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_

Sign-off of run 27
------------------

The sign-off command's run in ``make signoff`` (with ``--record``, which renewed
``runs/signoff.csv``) passes every check but ``clocks``::

   FAIL  clocks       14 of 16 items passed, 1750 s
           fail slew/func/TT: 143.69 ps (at most 60), u_fill_stage/row_limit[4]$_SDFF_PP0_/CLK; 63 of 13039 pins over
           fail slew/shift/TT: 143.69 ps (at most 60), u_fill_stage/row_limit[4]$_SDFF_PP0_/CLK; 63 of 13039 pins over

The run ends ``SIGNOFF FAIL vrt (not signed off): 27 passed; failed: clocks``, with ``goals``
passing on ``power_mw`` (85.33 mW) and ``clock_power_mw`` (8.45 mW). A run with
``--release`` on the same database ends ``SIGNOFF FAIL vrt (not signed off): 28 passed;
failed: clocks``. Mean ``clk`` arrival at SS is 335.7 ps, port skew 31.0 ps against 45.45 ps,
static drop 2.21% (15.5 mV), 0 DRC markers beyond a stock block's.

The project's ``make clock-slew`` gives the same 63 pins on the detailed route, and it had
shown 95 on the tree stage's wires. The worst four hang on ``u_info_clock_gate``, an ``ICGx1``
that drives its group of up to 6 registers directly; the rest are groups of up to 16 behind an
``ICGx4``, at up to 74 ps. The group size and the gate sizes were set from the library's slew
tables without the group's wire, and the trials were judged on latency, power and hold and
were not run through ``make clock-slew``. The next tree takes ``ICGx4`` for every gate that
drives registers, and groups of at most 12 registers within 12 um or a leaf buffer below a
larger group, judged at the tree stage with ``make clock-slew``.

.. table::

   ====================== ============ ============ ===============
   figure                 v1.1         run 27       target
   ====================== ============ ============ ===============
   power                  87.6 mW      85.3 mW      at most 85.5 mW
   clock network power    10.6 mW      8.45 mW      at most 9.0 mW
   mean ``clk`` arrival   475.1 ps     335.7 ps     at most 400 ps
   hold buffers           6,997        5,439        at most 3,500
   setup, func SS         +28.1 ps     +10.7 ps     at least 0
   hold, FF               +5.0 ps      +5.5 ps      at least 0
   SLVT share             18.6%        18.9%        at most v1.1's
   cells placed           69,547       66,628       --
   ====================== ============ ============ ===============

Leakage was not recovered in this release. At TT the block leaks 3.29 mW in run 25, of which
3.09 mW are the macros, so threshold and size swaps on the logic could save at most about
0.2 mW; the SLVT share rose by 0.3 points with the new tree's repairs and is over v1.1's.

Open after this run: the clock pin slew at TT, the hold buffer count, the SLVT share against
v1.1's, the slack correlation (88.5%) and M7's capacitance, and the placement margin on the
gate copies' enables. No clean ``make signoff`` of 9cc56bc has run, and ``v1.2`` is not
tagged.
