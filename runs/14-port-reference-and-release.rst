Port budget reference, gate lead and the release run
====================================================

Runs 17 and 18 took the whole flow from clean checkouts at 8 threads, side by side. Run 17
ran the stage scripts of 072f3aa: the layer values refitted to run 14, leaf buffers moved to
the middle of their loads, up to six rounds of the port skew step and slew repair with 10% in
hand at global route. Run 18 ran 60525ab, which adds two changes to those: clock gate enables
timed against the gate's early clock at placement (``set_clock_latency`` of -120 ps on the
gates' clock pins, -150 ps at macro gates), and a global route margin of 35 ps in place of
25 ps. While both were in the detailed route, the ECO round and finish of e7503fe were
pulled into both checkouts, so both ran those two stages with the constraints read after
extraction (below).

Stages
------

.. table::

   ================ ==================== ==================== =================================
   stage            run 17 setup / hold  run 18 setup / hold  note
   ================ ==================== ==================== =================================
   placement        +100.1 / --          +100.2 / --          5 and 40 buffers at repair
   clock tree       -30.8 / -53.5        -5.9 / -71.8         before repair
   clock tree       +47.1 / +7.9         +8.9 / +7.9          6,355 and 6,836 hold buffers
   global route     +18.9 / -10.0        -7.7 / -16.9         before repair, no overflow
   global route     +22.2 / -2.0         +4.8 / +1.2          573 and 832 hold buffers
   detailed route   +13.3 / -4.2         -21.9 / -8.2         0 router markers, 56 min
   ECO round        +17.6 / +3.5         +1.5 / -0.5          53 and 97 hold buffers, 0 markers
   ================ ==================== ==================== =================================

Slacks are the flow's in ps, setup at the slow corner and hold at the fast one. The mean
register clock arrival after the tree at the slow corner was 483.6 ps in run 17 and 511.0 ps
in run 18. The segments were 236.9 and 253.7 ps from the port to the taps, 193.9 and 204.0 ps
from the tap to the gate output, and 278.9 and 305.6 ps from the tap to an ungated register.

Gate lead at placement
----------------------

With the lead, placement met its 100 ps margin on every enable, but run 18's tree came out
27 ps longer on the mean. That added 481 hold buffers at the tree and 259 at global route,
and its ECO round ended with hold at -0.5 ps. The longer tree also limits repair. A scan
input path to an ``hclk`` register (``scan_in[0]`` to ``u_ahb_slave/error_second``) is timed
under the flow's constraints as a crossing from the mean ``clk`` arrival, and its slack
shrinks as the mean grows. It stood at 19 ps after the tree's repair, below the 50 ps
margin. Run 18's sign-off command ended ``SIGNOFF FAIL``: hold -0.5 ps at FF on one endpoint
(``u_source_sequencer/tile_segment[0]`` to ``issue_slot[5]``), setup +1.5 ps, port skew
54.6 ps on ``u_window_loader/desc_open`` at SS against 45.45 ps, and the clock pin slew at TT
61.5 ps on 2 pins. It had no pin over the slew limit at SS. The flow therefore keeps ideal
clocks at placement and the 25 ps global route margin (9fa172f). The cause of the longer
tree was not split further.

Port budget reference
---------------------

The port budgets count from a register clock pin that ``at_mean_arrival`` picks as the one
nearest the mean arrival, when the constraints are read. Every stage after the tree read
its constraints before its wires existed, so the pin was picked on cell delays alone. On
run 18's global route database, with the estimated wires, that pin was 24 ps ahead of the
mean:

.. code-block:: text

   mean slow 538.1 ps
   picked before the wires   g_lane[2].u_projection_lane/input_column[5]$_DFF_P_/CLK   513.9 ps
   picked on the wires       u_scatter_unit/g_bank[0].u_scatter_bank/stage2_value[29]$_DFF_P_/CLK   537.9 ps

Input paths were thus timed 24 ps optimistic and output paths 24 ps pessimistic. On run 18's
global route the flow gave ``vout_ready`` to ``u_fill_stage/queue_count[1]`` +21.9 ps, and
the constraints read again on the wires gave -5.1 ps. The endpoint files that each stage
writes at its end read the func constraints again on the wires, so they had the right pin.
On run 15's detailed route the two pins were within 3 ps, which is why sign-off agreed with
the flow there. The ECO round and finish now read the constraints after extraction
(e7503fe). The tree, global route and detailed route stages still read them before their
wires, and the endpoint files that the tree and global route write before their repair use
that pick too, which moves the measured stage losses on port endpoints. That change has not
been made, because it reruns the flow from the tree.

Run 18's detailed route left one endpoint at -21.9 ps,
``u_lookup_crossbar/delay_select[1]``. Four hold buffers (117 ps) sit on its setup path,
put there by the tree's and global route's hold repair for a shorter path through the same
nets. The ECO round sized the path to +6.1 ps before its reroute.

Sign-off of run 17
------------------

``SIGNOFF FAIL vrt (not signed off): 26 passed; failed: crossings, clocks; open: electrical``.
The ``clocks`` failure was only the two pending rows that nothing matched any more, which
are removed (3c370f5).

.. table::

   ========================== ================================================ ===================
   item                       run 17                                           run 15
   ========================== ================================================ ===================
   setup, func SS             +17.6 ps                                         +14.9 ps
   hold, both modes FF        +3.5 ps                                          +1.4 ps
   clock pin slew, TT         45.5 ps at worst, 0 of 13,039 pins over 60 ps    100.5 ps, 39 pins
   port skew, SS              39.8 ps against 45.45 ps, 0 of 270 over          48.4 ps, 2 over
   electrical slew, SS        1 pin over 320 ps, 332.4 ps at                   3 pins, 328.4 ps
                              ``g_window_forward[4].u_window_bank/port_write``
                              ``$_SDFF_PP0_/SI``
   crossings                  fails: a synchroniser's first stage drives a     passes
                              scan lockup latch
   IR drop                    1.87% (13.1 mV) at 87.6 mW                       1.65% at 87.8 mW
   cells                      69,490, cell area 10,374.5 um2                   69,010
   drc, lvs, equiv, gatesim   pass, 0 markers beyond a stock block's           pass
   ========================== ================================================ ===================

The worst path of each check (``slack`` items, slack in ps):

.. code-block:: text

   setup func SS  +17.6  u_scatter_unit/project_buffer$_SDFFE_PP0P_/QN to u_scatter_unit/g_bank[1].g_port[0].write_data[13]$_SDFF_PN0_/D
   output func SS +128.5 u_core_reset_sync/reset_copy_second$_DFF_P_/QN to vin_ready
   hold func SS   +12.8  u_window_loader/g_write[1].data[81]$_DFF_P_/QN to g_window_forward[7].u_window_bank/port_data[17]$_DFF_P_/D
   hold func FF   +3.5   g_window_forward[1].u_window_bank/port_data[2]$_DFF_P_/QN to g_lane[0].u_projection_lane/distance_x[6]$_DFF_P_/SI
   hold shift SS  +12.0  scan_en to g_lane[0].u_projection_lane/input_vector[12]$_DFF_P_/SE
   setup shift SS +754.7 u_config/config_request$_SDFF_PP0_/QN to u_config/config_request_synchroniser/first_stage$_SDFF_PP0_/D

The crossing check fails on ``u_config.status_acknowledge_synchroniser.first_stage``, which
also drives ``scan_lockup_0_0_latch``. Scan stitching placed that flop last before the
lockup latch of chain 0's change from ``hclk`` to ``clk``, and the latch's data input is an
ordinary load. ``flow/scan_stitch.tcl`` keeps a first stage off the end of a chain but not
off a change of domain, so the order found by placement decides it. Runs 15 and 18 passed.

After v1.0 the stitch also keeps a first stage away from the flop position before a lockup
latch, trading it with the nearest earlier flop of its domain. Global placement of 3c370f5
with that script, on run 17's scan database, gave the same placement and moved one flop:

.. code-block:: text

   scan_stitch: 1 synchroniser stages moved away from lockup latches
   latch D net u_config/status_acknowledge_synchroniser/_0_ driver u_config/status_acknowledge_synchroniser/q$_SDFF_PP0_

The latch now takes the second stage, and the scan shift passes on all 16 chains of that
netlist. The tree, routing and the crossing check have not run on it.

The one slew miss is a scan net into a window bank's port register, which the ECO round
routed again after the last repair on estimates at global route. The ECO round does not
repair slew.

Correlation and margins
-----------------------

``make correlation`` on run 17's routed database, with the values refitted to run 14:

.. code-block:: text

   M2  +1.8%  M3  -0.8%  M4  -0.6%  M5  +1.1%  M6  -1.1%  M7  +4.2%  (all PASS)
   estimate minus extraction: mean +12.7 ps, least -38.5 ps, most +76.3 ps
   within 25 ps: 929 of 1000 (92.9%), 95% needed  FAIL

``make margins``:

.. code-block:: text

   stage         margin  loss at 95%  largest loss  covered  result
   placement     100 ps     111.7 ps      267.9 ps    90.3%  FAIL
   clock tree     50 ps      59.0 ps       68.2 ps    91.3%  FAIL
   global route   25 ps      36.3 ps       64.6 ps    91.9%  FAIL

The refit moved the slack agreement from 82.3% to 92.9%. The stage losses grew against run
15 at every stage, and the tree's loss doubled (28.0 to 59.0 ps). The losses on port
endpoints carry the reference error above.

Release run
-----------

Run 17's ``make signoff`` was stopped during the project's checks after the sign-off
command. The pull of e7503fe had also brought the gate lead into ``flow/load.tcl``, which
every stage reads, so the checks' prerequisites began to rebuild the flow from the floorplan.
The floorplan, pins and macro stages were rebuilt before it was stopped.

The release commit 3c370f5 has the content of 072f3aa in every input of the stages through
the detailed route, and that of e7503fe in the ECO round and finish, apart from the unused
gate lead procedure in ``flow/load.tcl``. Its ``make signoff`` ran in a clean checkout with
run 17's stage results in the build folder. Each stage checked the content of its inputs
and reran where it changed: the floorplan stages, whose databases came out identical so
that placement, the tree and routing were not rerun, then the ECO round, finish, views, the
sign-off command and the project's checks. The ECO round repeated run 17's figures (+17.6 ps
setup, +3.5 ps hold, 53 hold buffers, 69,490 cells), and its database and the final netlist
are byte-identical to run 17's (same MD5), so run 17's figures stand for the release commit.
The sign-off command ended ``SIGNOFF OPEN vrt (not signed off): 27 passed; open: crossings,
electrical``, with the same slack, clock, drop and electrical figures as run 17, the two
misses matched by their pending rows.

The project's checks after it passed except three. ``make correlation`` and ``make margins``
gave run 17's figures (above). ``make clock-slew`` failed on the tree's and global route's
estimates, each with one register clock pin over 60 ps at TT
(``u_window_loader/desc_sampled``, 92.6 and 61.4 ps), and passed on the detailed route's
extraction (worst 45.8 ps). xcheck, the scan shift on the placed and final netlists, the
floorplan and cell checks, and every bad case passed or failed as they must.

Not checked
-----------

Run 18's project checks were not run, because its ``make signoff`` was stopped with run
17's. Its sign-off command finished. The cause of the one high pin on the tree's and global
route's estimates was not looked into.
