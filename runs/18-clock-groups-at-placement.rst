Clock groups at placement, macro clocks, clock pin slew and leakage
===================================================================

Run 27 met release 1.2's power goals and failed the sign-off command's ``clocks`` check on
63 register clock pins over 60 ps at TT. Its tree stage split the clock gates after placement
and after the scan chains were stitched, and it kept 5,439 hold buffers against 3,500.

Causes found on run 27
----------------------

**Scan hold.** The split cut the chains at its group borders, so a shift path between two
groups saw the skew between two leaves of a tap tree. Scan repairs grew from 504 (run 25) to
1,327.

**Gate copy enables.** The copies came into being at the tree stage, so placement never timed
their enables: 284 of the tree stage's 1,000 worst endpoints had no placement slack, and the
worst setup path of run 27 at SS ends on ``clock_gate_copy_1060/ENA``.

**Clock pin slew.** The RTL gate kept the group nearest to it but stayed where placement had
put it, which for ``u_fill_stage/u_info_clock_gate`` (an ``ICGx1``) was away from its group:
143.7 ps at TT. Groups of 16 within 16 um behind an ``ICGx4`` reached 74 ps. Per pin,
extraction read between 31.1 ps below and 10.2 ps above the tree stage's estimate, 1.0 ps
above on average::

   tree estimate      95 of 13039 pins over 60 ps, worst 141.4 ps
   global route       71 of 13039 pins over 60 ps, worst 149.9 ps
   detailed route     63 of 13039 pins over 60 ps, worst 144.0 ps

**Hold on the macro inputs.** The macro's view (typical only, read at both corners) asks for
50 ps of hold on ``we_in``, ``ce_in``, ``addr_in`` and ``wd_in``, flat over slew. Each macro
gate hung on a buffer ``clock_macro_tap_N`` on its tap's net, and because that net was passed
to the tree builder with ``-clk_nets``, the builder took the buffer as a sink and placed it at
a leaf, three ``BUFx16f`` levels below the tap. The macro clock then passed one ``BUFx16f``
and one ``ICGx4`` more than a register's. On the final database at FF it arrived 69.0 ps after
the launching register's clock on average (43.7 to 88.9 ps, 48.8 ps after reconvergence
pessimism), and the 1,712 timed macro inputs would have had a mean hold slack of -56.5 ps
without hold cells. At the tree stage 1,290 hold buffers drove a macro pin directly, and 3,161
of its 5,078 ended on a macro pin once chains through inverters are followed. The class
"logic ahead of a register's data pin" of runs/17 counted most of the latter. All of these
figures rest on the macro's typical-only view.

**Detailed route setup loss.** The global route ended at +35.7 ps and the detailed route at
+10.7 ps. The worst endpoint after routing, ``clock_gate_copy_1060/ENA``, had +53.6 ps on the
global route, above that stage's 40 ps repair margin, and lost 42.9 ps::

   data path, cell delay                 33.5 ps
   data path, wire delay                  4.0 ps
   capture clock, relative to launch      3.7 ps
   clock reconvergence pessimism          2.4 ps

The rows add to 43.6 ps, and the remaining 0.7 ps was not broken down.

The path runs from ``lookup_skid_valid`` of lane 1 through ``lane_source_ready[1]`` and
``lane_give[2]`` to the enables of two gate copies and ``u_lane_gate``. Its long M4 nets are as
long in both routes, but extract 12 to 19% over the estimate (``lane_source_ready[1]``: 8.8
against 10.6 fF), and their drivers (``SDFHx1``, ``INVx1``, ``NOR2x1`` at 120 to 210 ps of slew)
turn each fF into about 5 ps. Run 25 lost the same 42.9 ps on the same family of paths, where
it did not set the block's worst slack. The gate-to-register nets extract 5 to 10% over the
estimate but are short, and the gate output to register delay changed by -0.17 ps on average;
the copies' enable nets agree within 2%. The tap trees extract 27% under their estimate
(1,155 against 1,591 fF on 243 nets), so every register's clock arrives 15 to 57 ps earlier
after routing, launch and capture alike. This is the estimate's per-length error on long
crossbar and lane nets that the correlation row of the pending list describes, and it is not
mended here: raising the capacitance of every signal layer by 15% at the global route would
have repaired this path (+2.1 ps), but it lowers the correlation (882 against 935 of run 27's
1,000 worst endpoints within 25 ps, global route estimate against detailed route extraction) and repairs the whole block against an error of a few nets.

Changes
-------

c1e72fc moves the split to the placement stage (``flow/clock_groups.tcl``), after global
placement and before stitching. Each group of at most 16 registers within 16 um gets a gate on
the same enable, placed in its middle, the RTL's gate included, and the ungated registers get a
``BUFx4`` per group as before. ``flow/scan_stitch.tcl`` takes every register behind a gate or
group buffer as one group and keeps it whole in a chain. The macro gates join the tap outputs
after ``clock_tree_synthesis`` and hang on nothing the builder sees. The tree stage measures
every register clock pin at TT on its estimate in a session of its own and resizes
(``ICGx1`` to ``ICGx5``, ``BUFx4`` to ``BUFx12``) or splits each driver with a pin over 50 ps, 10 ps
below the limit for the estimate's largest error above. The ECO round swaps SLVT cells to LVT
where the cell keeps 10 ps of setup (``flow/leakage_recovery.tcl``).

Trials
------

Trial 28a ran the placement and tree stages of c1e72fc without the macro change, from run 27's
scan database (so its global placement is run 27's), at 6 threads. Trial 28b ran the tree with
the macro change from 28a's placement, and its global route. Clock power is the tree stage's
estimate at TT with run 25's activity, as in runs/17. Mean arrival is at SS before repair.

.. table::

   ===================================== ========== ========== ==========
   figure                                run 27     trial 28a  trial 28b
   ===================================== ========== ========== ==========
   gate copies                           1,170      1,183      1,183
   scan wire between flops               45,976 um  42,674 um  42,674 um
   placement setup                       +120.2 ps  +118.5 ps  +118.5 ps
   mean arrival, port to tap             241.7 ps   241.9 ps   247.5 ps
   mean arrival, tap to gate output      148.5 ps   148.4 ps   153.7 ps
   mean arrival, gate to register        1.1 ps     0.6 ps     0.6 ps
   mean arrival, ungated, tap to reg.    157.5 ps   158.0 ps   161.5 ps
   mean arrival                          364.0 ps   363.6 ps   373.4 ps
   clock pin slew at TT, tree estimate   141.4 ps   49.7 ps    49.7 ps
   clock power estimate                  8.33 mW    8.43 mW    8.23 mW
   tree setup / hold                     +68.3/+8.8 +70.8/+8.9 +65.9/+9.2
   hold buffers after the tree           5,078      3,981      804
   global route setup / hold             +35.7/+5.7 +37.0/+3.2 +28.1/+5.9
   hold buffers after the global route   5,432      4,252      966
   ===================================== ========== ========== ==========

Hold buffers after the tree stage by what each chain of them drives (run 27 as trial 25j of
runs/17; a macro input is counted only where the chain drives it directly), and in run 28's
final database:

.. table::

   ======================================= ========== ========== ========== ==========
   load                                    run 27     trial 28a  trial 28b  run 28
                                                                            final
   ======================================= ========== ========== ========== ==========
   logic                                   2,190      2,241      366        461
   a register's data pin                   110        64         83         88
   a scan input                            1,327      340        342        403
   logic and a scan input                  161        33         13         14
   a macro input                           1,290      1,300      0          0
   logic and a macro input                 --         3          0          0
   ======================================= ========== ========== ========== ==========

Stitching by group took the scan repairs from 1,327 to 340 on the same global placement, below
run 25's 504. Clocking the macros from the tap outputs removed every hold buffer on a macro
input and 1,875 of those ahead of logic, which were the chains through inverters into the
macros. The macros now stand ahead of their launching registers. Before the change the worst
macro input had 287.7 ps of setup at SS and
the worst macro gate enable 311.2 ps, with the gates' clock pins 142 to 162 ps after their
tap's output (trial 28a).

The first round of 28a's sizing found 12 copies over 50 ps (worst 65.9 ps at TT, all
``ICGx1`` with up to 6 registers on a 16 um span), took them to ``ICGx2``, and the second round
measured a worst of 49.7 ps. The placement stage's margin check now sees the copies' enables:
on 28b, placement lost 114.7 ps at 95% against its 120 ps margin and the tree 44.0 ps against
65 ps.

Leakage recovery
----------------

``flow/leakage_recovery.tcl`` was run in the ECO round on run 27's final database (whose check
passes) at 4 threads. It swapped cells by batches of 1,000 from the most slack down, took back
any cell left under 10 ps, and checked the round's input rule after each batch::

   SLVT cells            12,619 (18.9%)   ->   958 (1.4%)
   setup, slow           10.7 ps          ->   10.2 ps
   hold, fast            5.5 ps           ->   5.5 ps
   cell leakage, SS      1.176 mW         ->   0.654 mW
   run time              329 s

Register pins within 50 ps of a setup miss rose from 43 to 605. Clock cells keep their
masters. The leakage at TT, where sign-off judges power, was not measured before and after the
swap.

Release run
-----------

Run 28 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 2df4e2d (c1e72fc with
the clock pin slew rows taken off the pending list) with an empty build folder, at 8 flow
threads and 4 sign-off jobs. It ran once from start to end, with no stage rerun and no file
changed, in 3 h 14 min. Its placement, tree and global route are byte for byte those of trials
28a and 28b. The ECO round's first check passed, so the round only swapped thresholds::

   eco: round 1: leakage recovery: 11616 cells swapped to LVT, SLVT 12617 (20.31%) before, 1001 (1.61%) after
   eco: round 1: leakage recovery: setup 22.9 ps before, 10.6 ps after (slow), hold 5.9 ps before, 6.2 ps after (fast)
   eco: round 1: leakage recovery: cell leakage 1.176 mW before, 0.656 mW after (slow), run time 265 s

.. table::

   ============== ============ ========== ============ ============
   stage          setup (ps)   hold (ps)  hold buffers mean arrival
   ============== ============ ========== ============ ============
   placement      +118.5       --         --           ideal
   tree           +65.9        +9.2       804          373.4 ps
   global route   +28.1        +5.9       966          385.1 ps
   detailed route +22.9        +5.9       966          344.4 ps
   ECO round      +10.6        +6.2       966          344.4 ps
   ============== ============ ========== ============ ============

The detailed route lost 5.2 ps of setup (run 27: 25.0 ps). The path family that lost 42.9 ps in
run 27 gained here: ``u_source_sequencer/g_lane[2].u_lane_gate/u_cell/ENA`` reads +57.7 ps on the
global route and +66.1 ps on the detailed route, through the same ``SDFHx1``, ``INVx1`` and
``NOR2x1`` drivers. Among the 140 endpoints under 60 ps at either stage (stage endpoint files),
the largest loss is 35.6 ps, on the entry 0 value bits of the bank 2 scatter queue (88.1 to
52.5 ps), inside the global route's 40 ps margin. Nothing in the estimate or the repair was
changed for this family, so its error on long nets with weak drivers stands, and the correlation
row of the pending list still counts it.

Register clock pin slew at TT on each stage's wires (``make clock-slew``)::

   clock slew: 0 of 13039 register clock pins over 60 ps at TT, worst 49.7 ps at u_lookup_crossbar/entry_tag[204]$_DFF_P_/CLK
   clock slew: 0 of 13039 register clock pins over 60 ps at TT, worst 52.0 ps at u_lookup_crossbar/entry_tag[174]$_DFF_P_/CLK
   clock slew: 0 of 13039 register clock pins over 60 ps at TT, worst 57.5 ps at u_lookup_crossbar/entry_select[10]$_DFF_P_/CLK

The worst pin on extraction, 57.5 ps, read 48.9 ps on the tree's estimate. Over all pins,
extraction read between 2.6 ps below and 8.6 ps above the tree's estimate, inside the 10 ps
kept.

Worst path of each path group, mode and corner in the sign-off command's timing reports
(``build/signoff/vrt/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``; ``path`` is the group of
the bounded paths)::

   func  SS setup  path       193.9 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func  SS setup  clk         10.6 ps  u_lookup_crossbar/g_reply[2].tag[2]$_DFF_P_ -> g_lane[2].u_projection_lane/mismatch_y[8]$_DFF_P_
   func  SS setup  hclk       707.4 ps  hresetn -> u_config/threshold_gate/u_cell
   func  SS hold   clk         17.2 ps  scan_in[5] -> g_window_backward[1].u_window_bank/read_data[35]$_DFF_P_
   func  SS hold   hclk        27.6 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_
   func  TT setup  path       305.3 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func  TT setup  clk        173.2 ps  u_core_reset_sync/reset_copy_second$_DFF_P_ -> vin_ready
   func  TT setup  hclk       867.3 ps  hresetn -> u_config/threshold_gate/u_cell
   func  TT hold   clk         11.0 ps  u_window_loader/g_write[1].data[124]$_DFF_P_ -> u_scatter_unit/u_apron_flags/g_buffer[0].bottom_flags[62]$_SDFF_PP0_
   func  TT hold   hclk        14.8 ps  u_config/capture_tiles[8]$_DFF_P_ -> u_config/capture_tiles[7]$_DFF_P_
   func  FF setup  path       365.7 ps  scan_in[0] -> u_ahb_slave/error_second$_SDFF_PP0_
   func  FF setup  clk        223.0 ps  u_core_reset_sync/reset_copy_second$_DFF_P_ -> vin_ready
   func  FF setup  hclk       948.7 ps  hresetn -> u_config/threshold_gate/u_cell
   func  FF hold   clk          6.2 ps  u_window_loader/g_write[1].data[55]$_DFF_P_ -> g_window_forward[0].u_window_bank/port_data[55]$_DFF_P_
   func  FF hold   hclk         8.1 ps  u_config/capture_tiles[8]$_DFF_P_ -> u_config/capture_tiles[7]$_DFF_P_
   shift SS setup  path       760.7 ps  u_config/status_request$_SDFF_PP0_ -> u_config/status_request_synchroniser/first_stage$_SDFF_PP0_
   shift SS setup  clk       3499.0 ps  rst_n -> vin_ready
   shift SS setup  hclk      4798.5 ps  u_config/status_acknowledge_synchroniser/q$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift SS hold   clk         17.2 ps  scan_in[5] -> g_window_backward[1].u_window_bank/read_data[35]$_DFF_P_
   shift SS hold   hclk        27.6 ps  hwdata[1] -> u_config/staged_background[1]$_SDFF_PP0_
   shift TT setup  path       806.4 ps  u_config/status_request$_SDFF_PP0_ -> u_config/status_request_synchroniser/first_stage$_SDFF_PP0_
   shift TT setup  clk       3633.1 ps  rst_n -> vin_ready
   shift TT setup  hclk      4832.8 ps  u_config/status_acknowledge_synchroniser/q$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift TT hold   clk         11.0 ps  u_window_loader/g_write[1].data[124]$_DFF_P_ -> u_scatter_unit/u_apron_flags/g_buffer[0].bottom_flags[62]$_SDFF_PP0_
   shift TT hold   hclk        14.8 ps  u_config/capture_tiles[8]$_DFF_P_ -> u_config/capture_tiles[7]$_DFF_P_
   shift FF setup  path       831.5 ps  u_config/status_request$_SDFF_PP0_ -> u_config/status_request_synchroniser/first_stage$_SDFF_PP0_
   shift FF setup  clk       3708.7 ps  rst_n -> vin_ready
   shift FF setup  hclk      4852.9 ps  u_config/status_acknowledge_synchroniser/q$_SDFF_PP0_ -> scan_lockup_0_0_latch
   shift FF hold   clk          6.2 ps  u_window_loader/g_write[1].data[55]$_DFF_P_ -> g_window_forward[0].u_window_bank/port_data[55]$_DFF_P_
   shift FF hold   hclk         8.1 ps  u_config/capture_tiles[8]$_DFF_P_ -> u_config/capture_tiles[7]$_DFF_P_

Sign-off of run 28
------------------

The sign-off command's run in ``make signoff`` (with ``--record``, which renewed
``runs/signoff.csv``) ends ``SIGNOFF PASS vrt: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. ``signoff run signoff/vrt.toml --release`` on the same
database, with its own output folder, ends ``SIGNOFF PASS vrt: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, its ``record`` check comparing against run 27's
figures. The project's checks that follow pass (four-state reset, scan shift on the placed and
the final netlist through all 16 chains, floorplan, cells, margins, clock pin slew, view check
and every bad case) except ``make correlation``.

.. table::

   ====================== ============ ============ ===============
   figure                 v1.1         run 28       target
   ====================== ============ ============ ===============
   power                  87.6 mW      84.7 mW      at most 85.5 mW
   clock network power    10.6 mW      8.37 mW      at most 9.0 mW
   leakage                --           3.17 mW      --
   mean ``clk`` arrival   475.1 ps     344.4 ps     at most 400 ps
   hold buffers           6,997        966          at most 3,500
   setup, func SS         +28.1 ps     +10.6 ps     at least 0
   hold, FF               +5.0 ps      +6.2 ps      at least 0
   clock pin slew, TT     38.5 ps      57.5 ps      at most 60 ps
   port skew, func SS     41.5 ps      33.9 ps      at most 45.45 ps
   static drop            1.87%        1.87%        at most 3%
   SLVT share             18.6%        1.6%         at most v1.1's
   cells placed           69,547       62,132       --
   ====================== ============ ============ ===============

The release spent 17.5 ps of v1.1's setup slack, 12.3 ps of it in the threshold swap. Stage
margins on run 28 (``make margins``), on the 1,000 worst endpoints of each next stage::

   placement     120 ps     114.7 ps      125.6 ps    98.4%  PASS
   clock tree     65 ps      44.0 ps       66.1 ps    99.9%  PASS
   global route   40 ps      31.3 ps       68.5 ps    98.8%  PASS

The placement margin is judged on every endpoint now that the copies exist at placement. The
correlation check fails as before::

   M7            299.7         364.2      -17.7%  FAIL
   within 25 ps: 848 of 1000 (84.8%), 95% needed, 0 endpoints without an estimate  FAIL

Capacitance on M2 to M6 is within 1.3%. The slack share fell from 88.5% (run 27) to 84.8%,
and was 83.7% in run 25. The estimate's error on long crossbar and lane nets (above) is its
cause, and it was not addressed in this release. The threshold swap does not touch it, since
both sides of the comparison see the same cells.

Four readings on run 28's final database, after the release, locate the error further. All
use the correlation check's own global route.

- Nets of 20 um and more are estimated 15% under extraction in the lookup crossbar, 8% under
  in the lanes and 9% under in the source sequencer, but 16% over in the fill stage and 6%
  over in the window loader. The layer totals average these out.
- The tap trees' nets are estimated 40% over extraction (1,604.7 against 1,149.1 fF on 228
  nets), since their global route is 15% longer than their detailed route and they extract at
  0.140 fF/um against the layer values' 0.17 to 0.19. The six trunk nets, the only ones with
  the double spacing rule, are 42 to 62% over. These nets' extraction was put in place of their
  estimate, by writing the estimate to SPEF and reading it back merged. Against that round trip
  alone (702 of 1,000 within 25 ps, since the SPEF read differs from the timer's own
  estimate), the merged parasitics gave 714, so at these layer values the data paths' error
  outweighs the clock's.
- The layer values refitted to run 28 (``make rc-fit``) put every layer within 0.1% and give
  825 of 1,000 (82.5%). They were not committed, because the slack share fell.
- Every layer's resistance times 1.25 centres the error (mean +0.9 ps, 920 of 1,000), times 1.5
  overshoots (mean -10.1 ps, 841), and M2 and M3 alone times 1.3 give 918. The layer values
  times the global route's lengths, with the kit's via values, already come to 8 to 28% above
  the extracted resistance in every class of net length, so such a scale does not correct the
  resistance. It stands in for the capacitance that the estimate
  misplaces along long nets, which the layer totals cannot carry.

Trial 29r ran the global route, detailed route and ECO round of c6d9f01 from run 28's tree
database at 4 threads, with every layer's resistance times 1.25 in a working copy of
``flow/layer_rc.tcl``:

.. table::

   ============== ============ ========== ============ ============
   stage          setup (ps)   hold (ps)  hold buffers mean arrival
   ============== ============ ========== ============ ============
   global route   +14.5        +0.2       1,102        400.7 ps
   detailed route +25.0        +3.7       1,102        343.9 ps
   ECO round      +12.8        +6.0       1,105        343.9 ps
   ============== ============ ========== ============ ============

Before its repair the global route read -1.1 ps (run 28: +24.1 ps). The ECO round's first
check found 32 slew violations, which run 28's did not, buffered one net and routed 108 nets
again in 43 min, and the second round swapped thresholds (SLVT 1.39%). The correlation check
on its ECO database::

   M7            343.6         384.9      -10.7%  FAIL
   estimate minus extraction: mean +0.3 ps, least -46.2 ps, most +39.4 ps
   within 25 ps: 943 of 1000 (94.3%), 95% needed, 0 endpoints without an estimate  FAIL

M2 to M6 are within 1.5%. Of the 57 endpoints outside 25 ps, 45 are enables of gate copies read
25 to 46 ps pessimistic, and 55 are launched on one tap's tree and captured on another's (worst
path of each, estimate against extraction, on the trial's database). The estimate puts the tap
buffers' outputs 38 to 53 ps after extraction and the clock pins of these paths 42 to 79 ps
after, by tap. The enables are launched on taps 6, 0 and 4 (57 to 72 ps late) and captured on
taps 4, 5 and 2 (42 to 59 ps late), and their data paths read 2 to 38 ps slow. M7 carries 0.3
to 0.4% of the wire, and its error moved from +22.4% (run 27) to -17.7% (run 28) and -10.7%
(29r) with the few nets that the routers put there.

With the differences in launch and capture clock arrival and in the reconvergence credit
taken out of the worst path of each of the 1,000 endpoints, 957 fall within 25 ps, so the clock
estimate is most of what the trial leaves.

A resistance scale from a generator, a correction of the clock nets' estimate and the
handling of M7 make the next attempt. None of them is in the flow. Trial 29r is no sign-off
run: power, the sign-off command and the other own checks were not run on it.

Leakage at TT before and after the swap was read afterwards with ``report_power`` on the
detailed route and ECO databases of run 28 (TT libraries, functional constraints, no
parasitics, which leakage does not depend on)::

   leakage at TT         detailed route   ECO round
   macros                3.094 mW         3.094 mW
   cells                 0.161 mW         0.070 mW
   total                 3.254 mW         3.164 mW

The sign-off command gives 3.17 mW after the swap.

Run 29 repeated run 28 after the release: ``make signoff SIGNOFF_ARGS=--record`` from
another clean checkout of 2df4e2d with an empty build folder, at the same 8 flow threads and
4 sign-off jobs, in 3 h 15 min. Every stage database from the floorplan to ``final.odb``, the
synthesized and final netlists, the scan chains and the final DEF are byte for byte those of
run 28. The SPEF files differ only in their date line, and the GDS in its timestamps (KLayout's
layout comparison finds no difference). The sign-off command ends ``SIGNOFF PASS vrt: 28
passed`` with ``runs/signoff.csv`` unchanged, and the own checks give run 28's figures, the
correlation failure included.
