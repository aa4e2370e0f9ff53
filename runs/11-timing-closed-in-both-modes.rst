Timing closed in both modes
===========================

Run 14 took the RTL of run 4 from the floorplan to a GDS with the stage scripts of 80d4f34,
at 8 threads, and ``signoff run signoff/vrt.toml --record`` then ran whole on the result, in
``func`` and ``shift`` at SS, TT and FF. Against run 13 (``10-first-full-pass.rst``) it
changed:

- the power grid's M8 to M9 cuts, which now keep the deck's V8 spacing from the cuts of
  pdngen's stacks instead of overlapping them;
- the trunk rule, now double spacing at the default width of each layer;
- the 24 SRAM clock gates, moved beside their macros' clock pins before the tree;
- a buffer at every switching port (``buffer_ports``: 186 inputs, 130 outputs);
- the flow's constraints, which now keep the hold check of ``rst_n`` that the shift mode
  has;
- the wire values, now fitted to run 13's extraction by layer totals and read by every
  stage up to the ECO round;
- the ECO round, which now completes (below), so the finish stage starts from it.

The layout picture and the congestion map in ``runs/`` are now run 15's
(``12-frozen-outline-and-clock-leaves.rst``). Run 15 has the same floorplan, and its global
route has the same layer use to within 0.3%.

Stages
------

.. table::

   ================ ========= ========= ========= ======== ====================================
   stage            setup     TNS (ps)  hold      cells    note
                    WNS (ps)            WNS (ps)
   ================ ========= ========= ========= ======== ====================================
   placement        +52.8     0         --       --       ideal clocks, fitted wire values
   clock tree       -78.2     -211.4    -66.8    62,542   before repair, mean latency 486 ps
   clock tree       +14.7     0         +7.0     68,287   5,727 hold buffers
   global route     -4.8      -4.8      -9.7     68,287   before repair, no overflow
   global route     +15.3     0         +2.8     68,955   38 hold buffers
   detailed route   +7.0      0         -0.7     68,955   extracted, 0 router markers, 46 min
   ECO round        +5.6      0         +4.2     68,980   25 hold buffers, 0 markers, 53 min
   ================ ========= ========= ========= ======== ====================================

Slacks are the flow's, under its constraints (``constraints/flow.sdc`` with the test settings of
``flow/load.tcl``), setup at the slow corner and hold at the fast one. Run 13 lost 34 ps of
setup and 41 ps of hold from the tree to the detailed route, and run 14 lost 8 ps of each. The
global route congestion map is ``vrt_groute_congestion.png``. It shows no overflow, with M2 35%,
M3 35%, M4 22%, M5 13%, M6 5% and M7 0.3% in use, and the densest area in the band at about
x = 90 um, between the two window fields.

Detailed routing fell from 19,084 markers after the first pass to 2,734, 1,784, 80 and 1,
and ended at 0 in 46 minutes.

ECO round
---------

The round times the routed block on the detailed route stage's extraction, repairs, and
routes again. Two ways of routing after the repair were tried first on run 13's routed
database (runs on ``/var/cache``, logs not kept):

- Rerouting only the changed nets, with the guides of all other nets set aside. The router
  stopped after its first pass over the block (20 minutes) with ``DRT-1231`` on the scan enable
  pin of an untouched flop beside a new cell. With that net rerouted too, the first pass
  completed, and the router then stayed between 599 and 636 markers for 28 passes, with shorts
  and spacing violations against kept wires, which it did not move.
- Routing every net again from its guides, as the detailed route stage does, after the
  untouched cells are locked while the new ones are legalised. This is what
  ``flow/eco.tcl`` now does.

On run 14 the repair found no setup miss and hold at -0.7 ps, added 25 hold buffers, and
the detailed route ended with 0 markers in 53 minutes. The extracted result was +5.6 ps of
setup and +4.2 ps of hold.

Sign-off
--------

The whole run with ``--record`` (folder ``build/signoff-run14``) read the pending list of
run 13, so its verdict was ``SIGNOFF FAIL``. It passed 23 checks, and the rows of the items that
now passed were stale. With those rows removed, a second whole run on the same database
(``build/signoff-run14b``) ended ``SIGNOFF OPEN vrt (not signed off): 27 passed; open: drc,
clocks``, with ``record`` passing against the figures of the first:

.. code-block:: text

   OPEN  clocks       slew at TT 94.4 ps on 42 pins; port skew at SS 48.97 ps on 2 registers
   OPEN  drc          M8.L.1, 8 markers
   PASS  slack        every setup, hold, pulse width and period item in both modes
   PASS  electrical   slew and capacitance at every corner, port buffers
   PASS  routing      0 opens, 0 shorts, 0 rule violations, nothing above M7
   PASS  lvs equiv rtl gatesim crossings structure size placement macros grid ir power
   PASS  design bench coverage mutants corners parasitics sdc constrained exceptions goals
   PASS  record lock

.. table::

   ============================ ============ ============ ==========================================
   mode and corner              setup (ps)   hold (ps)    worst path
   ============================ ============ ============ ==========================================
   func, SS                     +5.6         +16.8        setup: scatter unit ``project_buffer`` to
                                                          a bank's ``write_data[43]``
   func, TT                     +162.5       +13.5        hold: window bank port scan path
   func, FF                     +234.4       +4.2         hold: projection lane ``update_data[4]``
                                                          to the scatter unit's lane input
   shift, SS                    +753.0       +16.8        as in func
   shift, TT                    +799.4       +13.5        as in func
   shift, FF                    +825.4       +4.2         as in func
   ============================ ============ ============ ==========================================

The items still failing, each in ``signoff/pending``:

- Clock pin slew at TT, 94.4 ps against 60 ps on 42 register pins (run 13: 83.1 ps on 36).
  The flow's report after the tree and after global route found no clock pin over 80 ps at the
  slow corner, so the slew comes with the detailed route. A count of run 13's tree showed 87 of
  its 2,464 clock nets with a sink more than 40 um from the driver, up to 100 um, mostly in the
  branches behind the gates of the fill stage's link clock and the window loader's write clocks,
  whose registers spread over the whole band. A trial of
  ``repair_clock_nets -max_wire_length 50`` after the tree (on run 13's placement) raised
  the hold buffers from 6,240 to 7,839 and the registers more than 30 ps from the mean
  arrival from 1,109 to 3,652, and was not taken.
- Port skew at SS, 48.97 ps against 45.45 ps on 2 of 270 port registers (the window
  loader's ``vin_open``, 49 ps after the mean). The port skew step left one register more
  than 20 ps late after three rounds at the tree. TT and FF pass.
- ``M8.L.1``, 8 markers at x = 246.28 um, where M8 strap ends at the halo of the macro
  ``g_bank[1].u_buffer0`` stop 26 nm short of an M8 piece of pdngen's stack. The grid script
  carried strap ends only to via pads. After run 14 it also takes pdngen's M8 pieces. On
  run 14's macros the strap there now ends at 246.294 um, flush with the piece, as read from the
  database, not from a DRC run.

Every other marker of the deck is in the 21 rules that stock blocks break too. The run 13
markers of the trunk rule (``M*.W.3``, ``M5.AUX.3``, ``Rect_Only``) and of the grid's cuts
(13,840 ``V8.W.1``, 36 ``V8.S.1-2``) are gone. The static drop at the workload's 87.8 mW,
fed only at the strap ends on the core edge, is 1.65% on VDD (11.6 mV) and 1.62% on VSS.

Project checks
--------------

On the final database, SLVT cells are 18.7% of 68,980 logic cells (``flow/check_cells.tcl``),
the scan shift through the final netlist passes on all 16 chains (``make scan-shift-final``,
1,030 bits over 879 shift cycles), and the hand-off views were written and their check passed
(``make views``).

``make correlation`` compared the estimate with run 14's extraction, using the layer values
fitted to run 13, which the stages of run 14 read:

.. code-block:: text

   layer  estimated fF  extracted fF  difference  result
   M2          21315.2       21417.6       -0.5%  PASS
   M3          33120.4       32815.4       +0.9%  PASS
   M4          24666.6       24587.0       +0.3%  PASS
   M5          15412.3       15508.2       -0.6%  PASS
   M6           5111.3        4988.8       +2.5%  PASS
   M7            375.2         374.0       +0.3%  PASS
   estimate minus extraction: mean +18.4 ps, least -42.2 ps, most +65.1 ps
   within 25 ps: 833 of 1000 (83.3%), 95% needed  FAIL

The wire capacitance now agrees on every layer, on a block that the values were not fitted
to, but the estimated slack is 18 ps better than the extracted one on average. The endpoint
with the largest difference, ``u_lookup_crossbar/g_reply[2].vector[15]`` (174.0 ps
estimated, 108.8 ps extracted), was timed both ways. The data nets of its path, in the lookup
crossbar where the congestion map is densest, extract 12% to 27% above their estimate (23.5 fF
against 29.9 fF on the buffer ``place3758``), while the clock root nets, which carry the trunk's
spacing rule, extract about 37% below theirs. Values fitted on the signal nets alone moved no
layer by more than 2.4%, so the per-layer values are not the cause. The likely cause is the
detours of congested areas, which layer totals average over the whole block, and these were not
measured. The more than 1,000 ``EST-0026`` warnings (a pin without a route) came from the global
route of that comparison, which routed no nets (``Routed nets: 0``) because the router skips
every net with a detailed route. The estimate then read the guides kept in the database, whose
pin cells no longer matched the routed pins, so some pins had no wire. With the wires removed in
the comparison's own session and the clocks read first, all 69,669 nets are routed again (2,484
of them as clock nets), no ``EST-0026`` is left, and the estimate's total is 99,822 fF against
99,691 fF extracted. The slack did not move:

.. code-block:: text

   layer  estimated fF  extracted fF  difference  result
   M2          22466.1       21417.6       +4.9%  PASS
   M3          32179.6       32815.4       -1.9%  PASS
   M4          24491.1       24587.0       -0.4%  PASS
   M5          15175.3       15508.2       -2.1%  PASS
   M6           5141.6        4988.8       +3.1%  PASS
   M7            368.5         374.0       -1.5%  PASS
   estimate minus extraction: mean +18.6 ps, least -44.5 ps, most +74.9 ps
   within 25 ps: 787 of 1000 (78.7%), 95% needed  FAIL

The missing pins were therefore not the cause of the optimistic slack.

``make margins`` compared the stages' endpoint slacks with those of the next stage before
its repair:

.. code-block:: text

   stage         margin  loss at 95%  largest loss  covered  result
   placement      30 ps     100.1 ps      311.8 ps     7.8%  FAIL
   clock tree     20 ps      45.6 ps       66.0 ps    70.1%  FAIL
   global route   25 ps      48.0 ps       65.6 ps    81.2%  FAIL

The median placement loss is 51 ps, about what the 5% late and early derates take on some
490 ps of clock latency, and the largest losses are at clock gate enables, whose gate is
clocked earlier than the registers (311 ps on the window loader's write gates). Trial 14a
ran placement, tree and global route again from run 14's scan netlist with margins of 100 and
50 ps. Placement repair resized 35 cells and added 15, the cell area at global route was
10,343.6 um2 against 10,342.4, and placement and the tree covered 95.1% and 99.8% of their next
stages' worst endpoints. Those margins are now in the flow. The global route margin stays at
25 ps, short of the 48 ps lost, until the estimate's slack agrees better.
