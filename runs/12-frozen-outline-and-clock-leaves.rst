Frozen outline and clock leaves
===============================

Run 15 took the RTL of run 4 from the floorplan to a GDS with the stage scripts of 8a9a111,
at 8 threads, and ``make signoff`` then ran the sign-off command whole. Against run 14 it
changed three things: the floorplan keeps the outline frozen at RTL freeze as a fixed figure
(core 309.96 by 154.98 um, die 50,065 um2), placement and the tree repair setup to margins
of 100 and 50 ps, and the grid script carries M8 strap ends to pdngen's M8 pieces.

Stages
------

.. table::

   ================ ========= ========= ========= ======== ====================================
   stage            setup     TNS (ps)  hold      cells    note
                    WNS (ps)            WNS (ps)
   ================ ========= ========= ========= ======== ====================================
   placement        +100.4    0         --        --       ideal clocks, fitted wire values
   clock tree       -78.2     -89.7     -66.8     62,557   before repair, mean latency 486 ps
   clock tree       +14.7     0         +7.0      68,320   5,726 hold buffers
   global route     +15.0     0         -10.0     68,320   before repair, no overflow
   global route     +20.0     0         +5.6      68,958   31 hold buffers
   detailed route   +17.4     0         -5.3      68,958   extracted, 0 router markers, 42 min
   ECO round        +14.9     0         +1.4      69,010   52 hold buffers, 0 markers, 57 min
   ================ ========= ========= ========= ======== ====================================

Slacks are the flow's, setup at the slow corner and hold at the fast one. The run took
3 hours 11 minutes with the sign-off command.

Sign-off
--------

The command ended ``SIGNOFF FAIL vrt (not signed off): 25 passed; failed: drc, electrical;
open: clocks``. The run was made from a clone without the lock beside it, so ``lock`` was
not applicable there. ``make signoff`` stopped after the command and did not start the
project's checks, which were then run separately on the same database (below). The recipe now
runs them whatever the result of the command.

.. table::

   ========================== ============================================ ==========================
   item                       run 15                                       run 14
   ========================== ============================================ ==========================
   setup, func SS             +14.9 ps                                     +5.6 ps
   hold, both modes FF        +1.4 ps                                      +4.2 ps
   IR drop                    1.65% (11.6 mV) at 87.8 mW                   1.65% at 87.8 mW
   goals                      die 50,065 um2 (at most 50,065), lane rate   lane rate 0.844
                              0.844
   drc                        0 markers beyond a stock block's. The        8 ``M8.L.1`` markers
                              pending ``M8.L.1`` row now matches nothing
   electrical slew, SS        3 pins over 320 ps, worst 328.4 ps at        0 pins over, worst
                              ``u_source_sequencer/_5962_/B1``             317.6 ps
   clock pin slew, TT         100.5 ps on 39 of 13,039 pins                94.4 ps on 42 pins
   port skew, SS              48.4 ps against 45.45 on 2 of 270            48.97 ps on 2 of 270
                              (``u_window_loader/vin_open``)
   ========================== ============================================ ==========================

The worst path of each check in the sign-off run (``slack`` items, slack in ps):

.. table::

   ================ ======= ============================================================
   check            slack   path
   ================ ======= ============================================================
   setup func SS    +14.9   ``u_lookup_crossbar/head_valid[0]`` to the ENA of
                            ``g_input[0].u_head_gate``
   setup func TT    +160.5  ``vout_ready`` to the ENA of ``u_fill_stage/u_output_clock_gate``
   setup func FF    +233.2  as at TT
   setup shift SS   +756.8  ``u_config/status_request`` to its synchroniser's first stage
   setup shift TT   +802.0  as at SS
   setup shift FF   +827.3  as at SS
   hold SS, both    +12.6   ``u_window_loader/g_write[1].data[91]`` to
                            ``g_window_forward[7].u_window_bank/port_data[27]``
   hold TT, both    +11.2   ``u_lookup_crossbar/delay_queue[7]`` to ``entry_tag[241]/SI``
   hold FF, both    +1.4    ``u_window_loader/beat_port[109]`` to ``g_write[0].data[109]``
   ================ ======= ============================================================

.. image:: vrt_final.png
   :width: 600
   :alt: routed vrt of run 15, supply grid hidden

.. image:: vrt_groute_congestion.png
   :width: 600
   :alt: routing congestion after global route, run 15

The layout picture and the global route congestion map above are run 15's. The congestion map
shows no overflow, with M2 35.1%, M3 34.9%, M4 21.9%, M5 13.3%, M6 5.5% and M7 0.3% in use.

The strap-end rule of 96c0efb removed the ``M8.L.1`` markers, so that pending row is removed.
The three slew misses are data pins whose nets the ECO round routed again from their guides,
with 0.7% of the limit left at the last repair on estimates in run 14. The global route
repair now keeps 10% of the slew limit in hand (``repair_design -slew_margin 10``).

Project checks
--------------

``make -k xcheck scan-shift-final check-floorplan check-cells correlation margins`` was run on
run 15's final database. Of these, xcheck, the scan shift through 16 chains of the final
netlist, the floorplan check (52.5% at the floorplan) and the SLVT check pass. ``correlation``
fails on slack, and ``margins`` on global route:

.. code-block:: text

   M2 +0.1%  M3 +0.2%  M4 +0.9%  M5 -0.3%  M6 +2.0%  M7 +1.6%  (all PASS)
   estimate minus extraction: mean +16.3 ps, least -51.8 ps, most +93.3 ps
   within 25 ps: 823 of 1000 (82.3%), 95% needed  FAIL

   stage         margin  loss at 95%  largest loss  covered  result
   placement     100 ps      99.9 ps      311.8 ps    95.1%  PASS
   clock tree     50 ps      28.0 ps       39.8 ps   100.0%  PASS
   global route   25 ps      30.3 ps       93.8 ps    89.8%  FAIL

The placement and tree margins of trial 14a hold on a full run. Global route loses 30.3 ps
at 95% against its 25 ps.

Clock pin slew at TT
--------------------

``flow/clock_slew.tcl`` reads the stage's database and wires with the TT libraries and
reports every register clock pin against 60 ps. On run 14's final database and its extraction it
gives the same figure as sign-off, and fails:

.. code-block:: text

   clock slew: 42 of 13039 register clock pins over 60 ps at TT, worst 94.4 ps at
     g_window_forward[7].u_window_bank/read_data[14]$_DFF_P_/CLK
   93.5 ps  u_window_loader/g_write[1].data[125]$_DFF_P_/CLK  net clknet_4_10_0_u_window_loader/write_clk[1]

Every pin over the limit hangs on a leaf net of the tree whose buffer stands far from its
registers, not on a net whose registers are spread. The 13 registers of
``clknet_4_10_0_u_window_loader/write_clk[1]`` lie within 13 by 2 um at y = 101 um, and their
buffer is placed at (105.1, 126.9), in a macro channel 50 um west. Over the whole tree, 123 of
2,458 clock nets had their driver more than 20 um, and more than half their loads' span, from
the middle of the loads. The builder places a leaf buffer at the centre of its sub-region of the
H-tree and then legalises it, and where that centre falls in the macro row the buffer is placed
in a channel. ``flow/cts.tcl`` now moves every buffer whose loads are all register or gate clock
pins to the middle of those loads, with the dummy loads that the builder hangs on it, before the
tree is legalised and timed. The first version skipped nets with a dummy load, which were most
of the offending nets. This is fixed in a2739f1.

The check is also run after the tree and global route on their estimated wires, and after
the detailed route on its extraction (``make clock-slew``). On estimated wires it reads low.
Run 14's tree gave 11.7 ps at worst.

Port skew
---------

``u_window_loader/vin_open`` is an ungated register of tap 3's register branch, which the
builder delays by eight buffers to balance it against the tap's gated branches. The port
skew step moves a late register's clock pin one buffer up its branch per round, 20 to 35 ps
a round, and stopped after three rounds without measuring the third move. The step now runs
up to six rounds and reports the registers still late after the last one.

Latency by segment
------------------

``report_latency_segments`` splits the mean arrival at the registers on run 14's final
database at the slow corner:

.. code-block:: text

   latency segments clk slow: port to tap 243.9 ps over 12886 registers; 11999 gated,
     tap to gate output 189.0, gate to register 88.1 ps; 887 ungated, tap to register 274.0 ps

The trunk from the port to the taps takes half the latency. Driving the trunk from the middle
of the band would not shorten it, because the clock port is on the west edge and the farthest
tap stays about 310 um of wire from the port either way. The tap to gate segment carries the
builder's balancing buffers, and the ungated registers (7%) are delayed to match the gated
ones. Neither was changed in this run.

Hold buffers by class
---------------------

Of the 6,410 hold buffers in run 15's final database, 4,763 lead to functional data pins,
960 to SRAM macro inputs, 583 to scan inputs and 104 to both functional and scan pins. Scan
shift does not dominate, so the chains were not reordered.

Trial 16
--------

Trial 16 ran placement, tree, global route and detailed route from run 15's scan database with
the stage scripts of a2739f1 (the run's checkout differed from it only in the testbench and one
sentence of the interface document). Placement in two stages reproduced run 15's placement (the
same slack, cells and endpoints). The tree stage moved 1,481 leaf buffers.

.. table::

   ==================================== ===================== =====================
   figure                               run 15                trial 16
   ==================================== ===================== =====================
   tree, before repair (setup / hold)   -78.2 / -66.8 ps      -78.9 / -67.6 ps
   tree, after repair                   +14.7 / +7.0 ps       +13.3 / +7.9 ps
   hold buffers at the tree             5,726                 5,793
   registers beyond 30 ps of the mean   1,076                 1,181
   port registers late after the step   1 (after 3 rounds)    0 (after 2 rounds)
   global route, before repair          +15.0 / -10.0 ps      +0.1 / -17.5 ps
   global route, after repair           +20.0 / +5.6 ps       +24.4 / +6.8 ps
   hold buffers at global route         31                    103
   cell area at global route            10,343.5 um2          10,352.3 um2
   clock pin slew at TT, tree           --                    6 pins, 68.9 ps
   clock pin slew at TT, global route   --                    0 pins, 51.1 ps
   detailed route (setup / hold)        +17.4 / -5.3 ps       +2.7 / -17.4 ps
   detailed route time, markers         42 min, 0             54 min, 0
   clock pin slew at TT, detailed route 32 pins, 98.1 ps      0 pins, 39.1 ps
   ==================================== ===================== =====================

Run 15's detailed route figure is ``flow/clock_slew.tcl`` on its database and extraction. On its
final database the same check gives 39 pins and 100.5 ps, as sign-off does. The global route
lost 13 ps more setup and 7.5 ps more hold before its repair than in run 15, and its repair
added 72 more hold buffers. After the detailed route every register clock pin is within the
limit at TT, the worst at 39.1 ps (``u_lookup_crossbar/entry_tag[102]``). The detailed route
then lost 21.7 ps of setup and 24.2 ps of hold against the global route, where run 15 lost 2.6
and 10.9 ps. Its hold misses are left to the ECO round, which trial 16 did not run.

Both larger losses are those of a few endpoints, not of the block. Over every ``clk``
endpoint the detailed route took 1.8 ps of setup on average (run 15: 1.1 ps), and over the
1,000 worst 16.9 ps (run 15: 15.3 ps), from the endpoint files of the two stages. The setup
figure is one endpoint, ``u_lookup_crossbar/delay_select[1]``, which went from +24.6 to +2.75 ps.
The next is at +16.7 ps. The hold misses at FF, read from trial 16's database and extraction,
are the window loader's ``g_write[0].data`` registers, captured 81 ps after their launch from
``beat_skid`` on a two-cell path:

.. code-block:: text

   u_window_loader/g_write[0].data[124]$_DFF_P_/D  361.30  343.92  -17.38 (VIOLATED)
   u_window_loader/g_write[0].data[125]$_DFF_P_/D  361.38  345.78  -15.59 (VIOLATED)
   u_window_loader/g_write[0].data[123]$_DFF_P_/D  361.17  346.04  -15.12 (VIOLATED)

The ECO round repairs such misses with delay buffers (52 of them in run 15), so the
next full run takes the scripts as they are.

Not checked
-----------

Trial 16 stopped after the detailed route. Its ECO round, finish stage and sign-off were not
run, so the port skew after the six-round step and the slew at SS with the 10% margin are not
measured. The estimate's slack
optimism (mean +16.3 ps) is not explained yet. The ECO round does not repair slew.
