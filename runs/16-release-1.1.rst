Repeatable stages, an ECO round that checks itself, and release 1.1
===================================================================

Release 1.1 is the database that one ``make signoff`` builds from a clean checkout of
6230e89 with an empty build folder (run 25). Two changes lead up to it. The stages repeat
byte for byte at 8 threads, and the ECO round checks its own extraction and routes only what
its repair changed.

Repeatability
-------------

A clean build of 29406cc (run 22, to the global route) gave byte-identical databases to run
21 from synthesis through placement, and the global route stage, run again from run 21's tree
database, gave run 21's global route database byte for byte. The tree stage did not repeat.
Its log matched run 21's line for line up to the last mirroring step::

   run 21   [INFO DPL-0020] Mirrored 21517 instances
            [INFO DPL-0022] HPWL after           535200.3 u
   run 22   [INFO DPL-0020] Mirrored 21518 instances
            [INFO DPL-0022] HPWL after           535201.2 u

Two more runs of the tree stage from run 21's placed database, side by side and saving the
database just before ``optimize_mirroring``, gave the same database there and different
databases after it. Twelve cells differed in orientation between them, and seven between
run 21 and run 22: clock delay buffers stacked in one column (``delaybuf_285_clk`` to
``delaybuf_287_clk``), two hold buffers on the west edge and an input buffer on the north
edge. Positions were equal. Run in a fresh session, the step gave one result in six runs at
1 and 8 threads. The effect on the tree was 0.1 ps of setup, and it grew downstream:

.. table::

   ============== ============== ============== ====================== =====================
   stage          run 21         run 22         clean build of 29406cc  note
   ============== ============== ============== ====================== =====================
   tree           +46.8 / +7.9   +46.9 / +7.9   +46.9 / +7.9
   global route   +20.0 / +1.4   +19.3 / +0.9   +19.3 / +1.4           after repair
   detailed route +25.4 / -2.2   --             +20.5 / -4.6
   ============== ============== ============== ====================== =====================

The clean build in the third column is the one reported with the job for this release; its
database is not on this machine. Since 5097734 the tree stage mirrors the placement first
thing in its session, and the global route stage mirrors the tree and its repair cells first
thing in its own. Runs 23 and 24, side by side at 8 threads from run 21's global placement,
gave byte-identical databases at placement, tree and global route (MD5 ``0094713b``,
``addf5e2d``, ``f497736b``). Their tree database is byte for byte the one that the two
earlier tree runs saved just before their last mirroring, so mirroring the placement at the
start of the tree stage gives what mirroring at the end of placement gave. The tree stage's own figures are now taken before its cells are mirrored
(+43.4 / +9.9 ps), and the global route before repair includes them (+25.2 / -11.0 ps, as
before).

The release run (run 25) and a second build of the same commit beside it (run 26) then gave
byte-identical databases at every stage from the floorplan to the finish, and the same final
netlist (below).

ECO round
---------

The round of 29406cc repaired on the detailed route's extraction and then routed all 70,133
nets again, which took about an hour and which it never checked. On run 20 that reroute took
a 94 um scan hop from 215.8 ps to 336.7 ps at SS. The round is now one session per round
(``doc/plan.rst``, ECO round). Two trials ran on run 20's databases at 8 threads.

.. table::

   ================================ ============================= ============================
   figure                           trial 20a: run 20's detailed  trial 20b: run 20's ECO
                                    route database                database (the old round's
                                                                  result) as a round's input
   ================================ ============================= ============================
   check of the input               hold -2.6 ps at FF            1 slew violation (the scan
                                                                  hop), hold +4.1 ps
   repair                           49 hold buffers               5 cells (slew and hold)
   nets routed again                685 (396 neighbours)          72 (39 neighbours)
   incremental route                0 markers, 1,460 s            stopped: DRT-1231 on
                                                                  ``stage1_value[14]``'s
                                                                  ``SE`` in scatter bank 0
   next round                       check passed: +22.3 / +4.7    every net routed again;
                                    ps, no slew violation         stopped at 80% of the first
                                                                  pass to free memory
   ================================ ============================= ============================

In trial 20a, 486 of the nets that had wires came out with a different length, and every
other net kept its wire length. The old round gave +18.3 / +4.1 ps on the same database.
Trial 20b shows the check catching the old round's slew miss. Its first attempt ran in a
session that had extracted the database before routing, and met 886,311 markers and
connectivity breaks on kept wires, which is why a round now extracts only after its save.
Run again, its route stopped with the same error as run 13's attempt, on a scan enable pin,
so the fallback to a full route was added (6230e89).

Release run
-----------

Run 25 is ``make signoff`` on a clean clone of 6230e89 with an empty build folder, at 8 flow
threads and 4 sign-off jobs. Run 26 built the same commit to the finish stage in a second
clone beside it (``make finish``, started from 5097734, whose flow differs only in
``flow/eco.tcl``, and brought to 6230e89 before its detailed route ended).

.. table::

   ================ ============== ================================================
   stage            run 25         note
   ================ ============== ================================================
   placement        +120.2 / --    ideal clocks
   clock tree       -24.5 / -51.4  before repair
   clock tree       +43.4 / +9.9   6,310 hold buffers, before mirroring
   global route     +25.2 / -11.0  before repair, no overflow
   global route     +19.3 / +0.9   633 hold buffers
   detailed route   +33.5 / -3.7   0 router markers, 59 minutes
   ECO round 1      +28.1 / +5.0   2 slew and 54 hold buffers, 763 nets routed
                                   again, 0 markers, 23 minutes of routing
   ECO round 2      check passed   taken as the result
   ================ ============== ================================================

Slacks are the flow's, setup at the slow corner and hold at the fast one, in ps. The databases
of runs 25 and 26 are byte-identical at every stage from the floorplan to the finish, and so
are their final netlists (MD5 ``69641847`` and ``497153de``). Against run 21 the detailed route kept 8.1 ps more setup (+33.5 against
+25.4 ps), and the ECO round, which routed 763 nets instead of all of them, kept most of it.

Worst paths
~~~~~~~~~~~

The worst setup and hold path of each mode and corner, from the sign-off command's timing
reports (``build/signoff/vrt/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)::

   func  SS setup  +28.1 ps  u_scatter_unit/project_buffer -> u_scatter_unit/g_bank[1].g_port[0].write_data[13]
   func  SS hold   +16.0 ps  u_window_loader/g_write[1].data[73] -> g_window_forward[6].u_window_bank/port_data[9]
   func  TT setup +190.1 ps  vout_ready -> u_fill_stage/u_output_clock_gate
   func  TT hold   +11.7 ps  u_window_loader/loaded_column[1] -> u_source_sequencer/project_column[1]
   func  FF setup +242.5 ps  u_core_reset_sync/reset_copy_second -> vout_valid
   func  FF hold    +5.0 ps  u_scatter_unit/g_bank[1].g_port[1].write_data[3] -> u_scatter_unit/g_bank[1].u_buffer1 (macro)
   shift SS setup +754.7 ps  u_config/config_acknowledge -> config_acknowledge_synchroniser/first_stage (path delay)
   shift SS hold   +13.9 ps  scan_en -> g_lane[0].u_projection_lane/input_vector[12]
   shift TT setup +801.8 ps  u_config/config_acknowledge -> config_acknowledge_synchroniser/first_stage (path delay)
   shift TT hold    +7.7 ps  scan_en -> g_lane[0].u_projection_lane/input_vector[12]
   shift FF setup +827.5 ps  u_config/config_request -> config_request_synchroniser/first_stage (path delay)
   shift FF hold    +5.0 ps  u_scatter_unit/g_bank[1].g_port[1].write_data[3] -> u_scatter_unit/g_bank[1].u_buffer1 (macro)

The setup path at SS is the scatter unit's write-back of the projection buffer, a scatter path
as in run 21 (there a crossbar reply). The hold path at FF ends on a macro data pin, whose
timing is an estimate from the macro's typical-only view.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The view check stopped run 25 before the sign-off command. Since 5097734 the pin table's
first line names the run that wrote it, and the check compared that line too::

   FAIL pins: doc/pins.rst differs from vrt_pins.rst of the database; make pin-table copies it

c70e475 compares the tables without that line, and ``make signoff`` went on in run 25's
folder at c70e475, whose stage inputs are those of 6230e89, so no stage was rebuilt. The view
check then passed, and the sign-off command ended::

   SIGNOFF PASS vrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vrt.toml --release`` on the same database, in its own folder, ended with
the same line and nothing open. The record check passed against run 21's figures in
``runs/signoff.csv``.

.. table::

   ================================ ======================= =======================
   figure                           run 21                  run 25
   ================================ ======================= =======================
   setup, func, SS                  +26.9 ps                +28.1 ps
   hold, FF, both modes             +4.9 ps                 +5.0 ps
   port skew, clk, SS               41.5 ps                 41.5 ps (at most 45.45)
   clock pin slew, TT               39.6 ps                 38.5 ps (at most 60)
   worst slew, SS                   315.6 ps                315.4 ps (at most 320)
   static drop                      1.86%                   1.87% (13.1 mV)
   power at the workload rate       87.6 mW                 87.6 mW
   placed cells                     69,546                  69,547
   wire length                      605,541 um              605,725 um
   ================================ ======================= =======================

The project's checks ran on run 25's database in its checkout, beside the end of the
sign-off command, and again in ``make signoff`` after it. The four-state reset check, scan
shift on the placed and final netlists (16 chains), floorplan (52.5% at the floorplan), SLVT
(18.6% of logic cells), the clock pin slew at the tree, global route and detailed route
(36.2, 52.3 and 38.5 ps at TT against 60 ps), the views and every bad case pass. Two fail:

.. table::

   ============ ====================================================================
   check        run 25
   ============ ====================================================================
   correlation  capacitance within 2.6% on every layer (M7); slack within 25 ps on
                837 of 1,000 endpoints (83.7%), estimate +16.1 ps on average
   margins      placement 111.4 ps lost against 120 (97.8%), tree 55.6 against 65
                (99.9%), global route 45.1 against 40 (93.7%, fails)
   ============ ====================================================================

Both stay in ``signoff/pending`` with these figures. The tree's loss fell by 3.4 ps because
its own figures are now taken before mirroring, and the global route's rose by 3.6 ps. The
global route margin has had its three attempts (``15-constraints-on-wires-margins-and-estimates.rst``);
its loss is the estimate's error on long crossbar, lane and scatter nets, which a larger
margin made worse.

Open
~~~~

- Correlation and the global route margin, as above. The next attempt is at the crossbar's
  density, from placement.
- The fallback of a failed incremental route was seen to start (trial 20b) but not to finish.
- ``runs/signoff.csv`` holds run 21's figures, within 2% of run 25's. A sign-off run with
  ``--record`` on run 25's database was started and stopped unfinished, so the file was not
  renewed.
- No clean ``make signoff`` of c70e475 itself has run. One was started after run 25 and
  stopped unfinished, so the release rests on run 25 (6230e89, with the view check fix of
  c70e475 applied in its folder) and on run 26's identical databases.

Surviving mutants
-----------------

The signoff run of 788c01e's mutants left three survivors, and the bench still leaves them.

.. table::

   ======= ======================================== ===========================================
   mutant  change                                   evidence
   ======= ======================================== ===========================================
   26      ``free_pick`` bit 0 stuck at 0 in        caught by ``make mutant-proofs``: the
           ``rtl/vrt_projection_lane.sv`` (lane 0)  lane's hold rule of ``doc/plan.rst`` (Lanes
                                                    and lookups), bound to the lane as an
                                                    assertion, is proved on the lane and fails
                                                    on the mutant at step 23. The bench cannot
                                                    see the lane's ready, so sign-off still
                                                    lists it.
   29      ``status_count[1]`` inverted in          proved equivalent at ``vrt_config``'s ports
           ``rtl/vrt_config.sv``                    from the all-zero state (``abc pdr``,
                                                    16 s); bit 0 inverted fails the same proof
                                                    (``make mutant-proofs-bad``)
   106     ``(|head_valid) || (|entry_used)``       no proof completed: a miter with the three
           stuck at 0 in the crossbar's ``busy``    lanes and sixteen window banks, and an
                                                    induction with invariants on the lookups in
                                                    flight, stayed undecided after 15 to 25
                                                    minutes. Reading only: a lookup held in the
                                                    crossbar keeps its lane's table entry in
                                                    use, so the lane's busy flag covers the
                                                    dropped terms where the sequencer reads them.
   ======= ======================================== ===========================================

CI
--

``.ci/run`` on a clean clone of 27256a3 with an empty ``HOME`` took 21.9 minutes beside a
sign-off run. In a run of 6fe1279, synthesis took 4 minutes, the floorplan stages through
scan insertion 4, global placement 12 and the checks after it 3, the longest being
``signoff run --early`` and the scan shift. The sign-off of the sources ended within the
global placement. ``.ci/run`` on a clean clone of 9233b48 with an empty ``HOME`` exited 0
in 2,031 seconds (33.9 minutes), beside runs 25 and 26 and trial 20b, with about 24 threads
asked of 15 cores. The later commits change the view check, which CI does not run, and
documents.
