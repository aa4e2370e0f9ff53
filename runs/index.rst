Runs
====

Each row is one run of the flow. Slack is setup in ``func`` at the slow corner with
``constraints/func.sdc``, hold at the fast corner; a dash is a figure that the stage does not
give. Placement figures use ideal clocks and estimated wires. The record of each run that
decided something is named in the last column.

.. table::

   ===== ========== ============== ========= ========== ======== ========== ===== ========== ===============================
   run   commit     stage reached  WNS (ps)  TNS (ps)   hold     overflow   DRC   area (um2) record
   ===== ========== ============== ========= ========== ======== ========== ===== ========== ===============================
   1     71c87a5    power grid     --        --         --       --         --    --         ``01-pdn-m8-straps.rst``
   2     71c87a5    placement      -0.3      -0.3       --       0          --    26,066     ``02-first-placement.rst``
   3     b6d6207*   placement      -31.3     -191.2     --       0          --    25,180     ``04-placement-three-lanes.rst``
   4     f569b62    placement      +8.3      0          --       0          --    24,663     ``04-placement-three-lanes.rst``
   5     71c87a5+   clock tree     +15.0     0          -22.1    --         --    --         ``05-first-clock-tree-and-route.rst``
   6     71c87a5+   global route   -2.8      -2.8       -0.3     0          --    --         ``05-first-clock-tree-and-route.rst``
   7     ae61c97    clock tree     +13.9     0          -42.6    --         --    --         ``06-hold-after-clock-tree.rst``
   8     ae61c97    global route   -56.3     -685.7     -33.3    0          --    --         ``07-global-route-three-lanes.rst``
   9     ee8b519    clock tree     +21.4     0          +7.5     --         --    --         ``08-gated-groups-in-scan-chains.rst``
   10    ee8b519    global route   -4.2      -4.3       +1.2     0          --    --         ``08-gated-groups-in-scan-chains.rst``
   11    ee8b519    detailed route --        --         --       0          22970 --         ``09-detailed-route-m3-shorts.rst``
   12    c18064f    global route   -4.1      -4.1       +3.8     0          --    --         ``09-detailed-route-m3-shorts.rst``
   13    d6f75d7    clock tree     +21.4     0          +7.5     --         --    10,387     ``10-first-full-pass.rst``
   13    d6f75d7    global route   -38.9     -192.6     -33.4    0          --    10,411     ``10-first-full-pass.rst``
   13    d6f75d7    sign-off       -37.1     -110.7     -99.0    0          13911 10,411     ``10-first-full-pass.rst``
   14    80d4f34    clock tree     +14.7     0          +7.0     --         --    10,293     ``11-timing-closed-in-both-modes.rst``
   14    80d4f34    global route   +15.3     0          +2.8     0          --    10,342     ``11-timing-closed-in-both-modes.rst``
   14    80d4f34    ECO round      +5.6      0          +4.2     0          0     10,344     ``11-timing-closed-in-both-modes.rst``
   14    80d4f34    sign-off       +5.6      0          +4.2     0          8     10,344     ``11-timing-closed-in-both-modes.rst``
   14a   80d4f34+   global route   +18.6     0          +2.5     0          --    10,344     ``11-timing-closed-in-both-modes.rst``
   15    8a9a111    clock tree     +14.7     0          +7.0     --         --    10,297     ``12-frozen-outline-and-clock-leaves.rst``
   15    8a9a111    global route   +20.0     0          +5.6     0          --    10,344     ``12-frozen-outline-and-clock-leaves.rst``
   15    8a9a111    ECO round      +14.9     0          +1.4     0          0     10,347     ``12-frozen-outline-and-clock-leaves.rst``
   15    8a9a111    sign-off       +14.9     0          +1.4     0          0     10,347     ``12-frozen-outline-and-clock-leaves.rst``
   16    a2739f1    clock tree     +13.3     0          +7.9     --         --    10,301     ``12-frozen-outline-and-clock-leaves.rst``
   16    a2739f1    global route   +24.4     0          +6.8     0          --    10,352     ``12-frozen-outline-and-clock-leaves.rst``
   16    a2739f1    detailed route +2.7      0          -17.4    0          0     10,352     ``12-frozen-outline-and-clock-leaves.rst``
   17    072f3aa+   clock tree     +47.1     0          +7.9     --         --    10,327     ``14-port-reference-and-release.rst``
   17    072f3aa+   global route   +22.2     0          -2.0     0          --    10,371     ``14-port-reference-and-release.rst``
   17    072f3aa+   detailed route +13.3     0          -4.2     0          0     10,371     ``14-port-reference-and-release.rst``
   17    072f3aa+   ECO round      +17.6     0          +3.5     0          0     10,375     ``14-port-reference-and-release.rst``
   17    072f3aa+   sign-off       +17.6     0          +3.5     0          0     10,375     ``14-port-reference-and-release.rst``
   18    60525ab+   clock tree     +8.9      0          +7.9     --         --    10,379     ``14-port-reference-and-release.rst``
   18    60525ab+   global route   +4.8      0          +1.2     0          --    10,443     ``14-port-reference-and-release.rst``
   18    60525ab+   detailed route -21.9     -22.0      -8.2     0          0     10,443     ``14-port-reference-and-release.rst``
   18    60525ab+   ECO round      +1.5      0          -0.5     0          0     10,453     ``14-port-reference-and-release.rst``
   18    60525ab+   sign-off       +1.5      0          -0.5     0          0     10,453     ``14-port-reference-and-release.rst``
   v1.0  3c370f5    sign-off       +17.6     0          +3.5     0          0     10,375     ``14-port-reference-and-release.rst``
   19    90948c1    clock tree     +46.8     0          +7.9     --         --    10,326     ``15-constraints-on-wires-margins-and-estimates.rst``
   19    90948c1    global route   +17.8     0          -8.5     0          --    10,326     ``15-constraints-on-wires-margins-and-estimates.rst``
   20    763daa0    clock tree     +46.9     0          +7.9     --         --    10,329     ``15-constraints-on-wires-margins-and-estimates.rst``
   20    763daa0    global route   +19.5     0          +6.4     0          --    10,376     ``15-constraints-on-wires-margins-and-estimates.rst``
   20    763daa0    detailed route +21.8     0          -2.6     0          0     10,376     ``15-constraints-on-wires-margins-and-estimates.rst``
   20    763daa0    ECO round      +18.3     0          +4.1     0          0     10,380     ``15-constraints-on-wires-margins-and-estimates.rst``
   20    763daa0    sign-off       +18.3     0          +4.1     0          0     10,380     ``15-constraints-on-wires-margins-and-estimates.rst``
   21    25526c1    clock tree     +46.8     0          +7.9     --         --    10,328     ``15-constraints-on-wires-margins-and-estimates.rst``
   21    25526c1    global route   +20.0     0          +1.4     0          --    10,375     ``15-constraints-on-wires-margins-and-estimates.rst``
   21    25526c1    detailed route +25.4     0          -2.2     0          0     10,375     ``15-constraints-on-wires-margins-and-estimates.rst``
   21    25526c1    ECO round      +26.9     0          +4.9     0          0     10,380     ``15-constraints-on-wires-margins-and-estimates.rst``
   21    25526c1    sign-off       +26.9     0          +4.9     0          0     10,380     ``15-constraints-on-wires-margins-and-estimates.rst``
   22    29406cc    clock tree     +46.9     0          +7.9     --         --    10,328     ``16-release-1.1.rst``
   22    29406cc    global route   +19.3     0          +0.9     0          --    10,375     ``16-release-1.1.rst``
   23    5097734    clock tree     +43.4     0          +9.9     --         --    10,328     ``16-release-1.1.rst``
   23    5097734    global route   +19.3     0          +0.9     0          --    10,375     ``16-release-1.1.rst``
   24    5097734    global route   +19.3     0          +0.9     0          --    10,375     ``16-release-1.1.rst``
   20a   5097734*   ECO round      +22.3     0          +4.7     0          0     10,380     ``16-release-1.1.rst``
   20b   6230e89    ECO round      --        --         --       --         --    --         ``16-release-1.1.rst``
   25    6230e89    clock tree     +43.4     0          +9.9     --         --    10,328     ``16-release-1.1.rst``
   25    6230e89    global route   +19.3     0          +0.9     0          --    10,375     ``16-release-1.1.rst``
   25    6230e89    detailed route +33.5     0          -3.7     0          0     10,375     ``16-release-1.1.rst``
   25    6230e89    ECO round      +28.1     0          +5.0     0          0     10,380     ``16-release-1.1.rst``
   v1.1  c70e475    sign-off       +28.1     0          +5.0     0          0     10,380     ``16-release-1.1.rst``
   26    6230e89    finish         +28.1     0          +5.0     0          0     10,380     ``16-release-1.1.rst``
   25a   8f4866c*   clock tree     +12.2     0          +8.8     --         --    9,986      ``17-release-1.2.rst``
   25b   8f4866c*   clock tree     -44.1     -52.6      +9.1     --         --    9,889      ``17-release-1.2.rst``
   25c   8f4866c*   clock tree     +5.3      0          +8.8     --         --    10,204     ``17-release-1.2.rst``
   25d   8f4866c*   clock tree     +50.2     0          +9.4     --         --    10,393     ``17-release-1.2.rst``
   25d   8f4866c*   global route   +14.7     0          +1.7     0          --    10,412     ``17-release-1.2.rst``
   25e   8f4866c*   clock tree     +41.5     0          +8.9     --         --    10,177     ``17-release-1.2.rst``
   25f   8f4866c*   clock tree     +43.0     0          +8.7     --         --    10,725     ``17-release-1.2.rst``
   25j   8f4866c    clock tree     +68.3     0          +8.8     --         --    10,068     ``17-release-1.2.rst``
   20b   ab09491    ECO round      +36.7     0          +3.9     --         0     10,381     ``17-release-1.2.rst``
   27    8f4866c    clock tree     +68.3     0          +8.8     --         --    10,068     ``17-release-1.2.rst``
   27    8f4866c    global route   +35.7     0          +5.7     0          --    10,114     ``17-release-1.2.rst``
   27    8f4866c    detailed route +10.7     0          -8.7     0          0     10,114     ``17-release-1.2.rst``
   27    9cc56bc    ECO round      +10.7     0          +5.5     0          0     10,117     ``17-release-1.2.rst``
   27    9cc56bc    sign-off       +10.7     0          +5.5     0          0     10,117     ``17-release-1.2.rst``
   28a   c1e72fc*   clock tree     +70.8     0          +8.9     --         --    9,961      ``18-clock-groups-at-placement.rst``
   28a   c1e72fc*   global route   +37.0     0          +3.2     0          --    9,998      ``18-clock-groups-at-placement.rst``
   28b   c1e72fc    clock tree     +65.9     0          +9.2     --         --    9,635      ``18-clock-groups-at-placement.rst``
   28b   c1e72fc    global route   +28.1     0          +5.9     0          --    9,660      ``18-clock-groups-at-placement.rst``
   28    2df4e2d    clock tree     +65.9     0          +9.2     --         --    9,635      ``18-clock-groups-at-placement.rst``
   28    2df4e2d    global route   +28.1     0          +5.9     0          --    9,660      ``18-clock-groups-at-placement.rst``
   28    2df4e2d    detailed route +22.9     0          +5.9     0          0     9,660      ``18-clock-groups-at-placement.rst``
   28    2df4e2d    ECO round      +10.6     0          +6.2     0          0     9,660      ``18-clock-groups-at-placement.rst``
   v1.2  2df4e2d    sign-off       +10.6     0          +6.2     0          0     9,660      ``18-clock-groups-at-placement.rst``
   29    2df4e2d    sign-off       +10.6     0          +6.2     0          0     9,660      ``18-clock-groups-at-placement.rst``
   29r   c6d9f01+   global route   +14.5     0          +0.2     0          --    9,679      ``18-clock-groups-at-placement.rst``
   29r   c6d9f01+   detailed route +25.0     0          +3.7     0          0     9,679      ``18-clock-groups-at-placement.rst``
   29r   c6d9f01+   ECO round      +12.8     0          +6.0     0          0     9,679      ``18-clock-groups-at-placement.rst``
   30a   306289d    clock tree     +65.9     0          +9.0     --         --    9,623      ``19-wire-estimate-by-class.rst``
   30a   306289d    global route   +21.6     0          +7.2     0          --    9,647      ``19-wire-estimate-by-class.rst``
   30a   306289d    detailed route +26.7     0          -2.2     0          1     9,647      ``19-wire-estimate-by-class.rst``
   30a   306289d    ECO round      +10.2     0          +4.5     0          0     9,650      ``19-wire-estimate-by-class.rst``
   30    cb149b6    clock tree     +75.2     0          +9.5     --         --    9,624      ``19-wire-estimate-by-class.rst``
   30    cb149b6    global route   +29.7     0          +7.0     0          --    9,652      ``19-wire-estimate-by-class.rst``
   30    cb149b6    detailed route +30.9     0          -10.4    0          0     9,652      ``19-wire-estimate-by-class.rst``
   30    fa6c13e    ECO round      +10.0     0          +9.3     0          0     9,668      ``19-wire-estimate-by-class.rst``
   30    fa6c13e    sign-off       +10.0     0          +9.3     0          0     9,668      ``19-wire-estimate-by-class.rst``
   31a   46345c3    clock tree     +75.1     0          +9.5     --         --    9,624      ``20-port-registers-and-release-1.3.rst``
   31a   46345c3    global route   +28.2     0          +7.3     0          --    9,651      ``20-port-registers-and-release-1.3.rst``
   31    46345c3    clock tree     +75.1     0          +9.5     --         --    9,624      ``20-port-registers-and-release-1.3.rst``
   31    46345c3    global route   +28.2     0          +7.3     0          --    9,651      ``20-port-registers-and-release-1.3.rst``
   31    46345c3    detailed route +13.4     0          -6.0     0          0     9,651      ``20-port-registers-and-release-1.3.rst``
   31    46345c3    ECO round      +12.3     0          +2.8     0          0     9,668      ``20-port-registers-and-release-1.3.rst``
   32    ea5ad65    clock tree     +75.1     0          +9.5     --         --    9,624      ``20-port-registers-and-release-1.3.rst``
   32    ea5ad65    global route   +28.2     0          +7.3     0          --    9,651      ``20-port-registers-and-release-1.3.rst``
   32    ea5ad65    detailed route +13.4     0          -6.0     0          0     9,651      ``20-port-registers-and-release-1.3.rst``
   33    1eb34d3    clock tree     +75.1     0          +9.5     --         --    9,624      ``20-port-registers-and-release-1.3.rst``
   33    1eb34d3    global route   +28.2     0          +7.3     0          --    9,651      ``20-port-registers-and-release-1.3.rst``
   33    1eb34d3    detailed route +13.4     0          -6.0     0          0     9,651      ``20-port-registers-and-release-1.3.rst``
   33    1eb34d3    ECO round      +12.3     0          +2.8     0          0     9,668      ``20-port-registers-and-release-1.3.rst``
   v1.3  1eb34d3    sign-off       +12.3     0          +2.8     0          0     9,668      ``20-port-registers-and-release-1.3.rst``
   34    90083ac    clock tree     +77.8     0          +8.9     --         --    9,606      ``21-configuration-copy-and-stage-margins.rst``
   34    90083ac    global route   +33.5     0          -0.0     0          --    9,629      ``21-configuration-copy-and-stage-margins.rst``
   34    90083ac    detailed route +28.0     0          -8.1     0          0     9,629      ``21-configuration-copy-and-stage-margins.rst``
   34a   90083ac+   global route   +53.4     0          +6.4     0          --    9,633      ``21-configuration-copy-and-stage-margins.rst``
   34a   90083ac+   detailed route +40.5     0          -0.3     0          0     9,633      ``21-configuration-copy-and-stage-margins.rst``
   35    a108977    clock tree     +114.9    0          +8.9     --         --    9,614      ``21-configuration-copy-and-stage-margins.rst``
   35    a108977    global route   +65.3     0          +7.0     0          --    9,635      ``21-configuration-copy-and-stage-margins.rst``
   35    a108977    detailed route +65.0     0          -2.5     0          0     9,635      ``21-configuration-copy-and-stage-margins.rst``
   35    c6e5e81    ECO round      +61.2     0          -2.3     0          0     9,652      ``21-configuration-copy-and-stage-margins.rst``
   35    50a5741    ECO round      +11.9     0          +9.2     0          0     9,651      ``21-configuration-copy-and-stage-margins.rst``
   36    684662a    ECO round      +11.9     0          +9.2     0          0     9,651      ``22-kept-global-route-and-release-1.4.rst``
   37    96a0ad5    clock tree     +94.4     0          +9.4     --         --    9,617      ``22-kept-global-route-and-release-1.4.rst``
   37    96a0ad5    global route   +68.2     0          +6.4     0          --    9,641      ``22-kept-global-route-and-release-1.4.rst``
   37    96a0ad5    detailed route +32.8     0          -0.5     0          0     9,641      ``22-kept-global-route-and-release-1.4.rst``
   37    96a0ad5    ECO round      +11.5     0          +8.6     0          0     9,652      ``22-kept-global-route-and-release-1.4.rst``
   38    749e8ba    clock tree     +115.1    0          +8.6     --         --    9,602      ``22-kept-global-route-and-release-1.4.rst``
   38    749e8ba    global route   +59.2     0          +8.7     0          --    9,627      ``22-kept-global-route-and-release-1.4.rst``
   38    749e8ba    detailed route +45.0     0          -1.8     0          0     9,627      ``22-kept-global-route-and-release-1.4.rst``
   38    749e8ba    ECO round      +11.0     0          +8.6     0          0     9,639      ``22-kept-global-route-and-release-1.4.rst``
   v1.4  749e8ba    sign-off       +11.0     0          +8.6     0          0     9,639      ``22-kept-global-route-and-release-1.4.rst``
   39    67ba5c0    clock tree     +114.8    0          +8.8     --         --    9,614      ``23-gate-lead-and-release-1.5.rst``
   39    67ba5c0    global route   +65.2     0          +4.9     0          --    9,640      ``23-gate-lead-and-release-1.5.rst``
   39    67ba5c0    detailed route +66.3     0          -3.3     0          0     9,640      ``23-gate-lead-and-release-1.5.rst``
   39    67ba5c0    ECO round      +15.6     0          +7.0     0          0     9,655      ``23-gate-lead-and-release-1.5.rst``
   40    67ba5c0    ECO round      +15.6     0          +7.0     0          0     9,655      ``23-gate-lead-and-release-1.5.rst``
   41    2132a34    ECO round      +15.6     0          +7.0     0          0     9,655      ``23-gate-lead-and-release-1.5.rst``
   v1.5  2132a34    sign-off       +15.6     0          +7.0     0          0     9,655      ``23-gate-lead-and-release-1.5.rst``
   ===== ========== ============== ========= ========== ======== ========== ===== ========== ===============================

Area is the synthesised cell and macro area (macros 16,853 um2) up to run 12, and the placed
cell area from run 13. The sign-off row of run 13 gives the extracted slack of the whole
sign-off run (setup in ``func`` at SS, hold the worst of both modes, which is in ``shift``)
and the DRC markers that stock blocks do not have; the router left 6. The ECO row of run 14 gives the
router's markers, and its sign-off row the deck's markers that stock blocks do not have.
Run 14a ran placement, tree and global route from run 14's scan netlist with the placement
and tree margins raised to 100 and 50 ps, which the flow took after run 14. Runs 1, 2, 5 and 6 had ``LANES``
at 4, runs 3 and 4 at 3. Runs 5 and 6 ran the stage scripts of ae61c97 on the database of
run 2. Runs 7 and 8 ran those scripts on the database of run 4, with ``LANES`` at 3. The lane-count trial is in ``03-lane-count.rst``. Run 3 ran from commit b6d6207 with
the scatter unit's later edits already in the working tree, so it is not repeatable from a
commit.
The split of run 14's estimated slack against extraction, and the refit that followed, are in
``13-estimate-against-extraction.rst``. Run 15 ran the whole flow with the outline frozen at RTL freeze, and trial 16 ran placement,
tree, global route and detailed route from run 15's scan database with the leaf buffer and port skew changes
of a2739f1. Runs 17 and 18 ran the whole flow from the stage scripts of 072f3aa and
60525ab, with the ECO round and finish of e7503fe in both, which were pulled in during their
detailed route. The sign-off rows of runs 17 and 18 give the extracted slack of the sign-off
command and the DRC markers beyond a stock block's. The ``v1.0`` row is the release run of
3c370f5, which reused run 17's stages through the detailed route and reran the ECO round,
finish, views and sign-off. Runs 19 to 21 started from run 17's scan database with the scan
stitching of f81357d. Run 19 was stopped during the global route's repair, so its global
route row gives the figures before repair. Run 21 reused run 20's placement, which its
changes do not touch. The sign-off row of run 21 is the sign-off command's run on its
database with ``--record`` and the pending list of 5040364, whose rows for the command's own
checks are those of the closing commit. Run 22 is a clean build of 29406cc to the global
route. Runs 23 and 24 ran placement, tree and global route side by side from run 21's global
placement with the mirroring of 5097734, and gave identical databases. Trials 20a and 20b ran
the new ECO round on run 20's detailed route database and on the old round's result; trial
20a used 5097734's round before its check printed its figures, and trial 20b was stopped in
its full route to free memory for run 25. Run 25 is the release run: ``make signoff`` from a
clean checkout of 6230e89, which stopped at the view check and went on in the same folder at
c70e475 without rebuilding a stage. Its ``v1.1`` row is the sign-off command's. Run 26 built
6230e89 to the finish beside it, with every database identical to run 25's. Trials 25a to 25j
ran the tree stage from run 25's placed database at 3 threads with the changes that led to
8f4866c (a star marks a trial whose tree differs from that commit's), and trial 25d also the
global route. Row 20b is trial 20b run to its end: the fourth round's check on the full route
of the third. Run 27 is ``make signoff`` from a clean checkout of 8f4866c, which stopped in the
ECO round and went on in the same folder at 9cc56bc, rebuilding the ECO round and every later
step and no earlier stage. Its sign-off row is the sign-off command's run of ``make signoff``
with ``--record``, which fails ``clocks`` on the clock pin slew at TT. The setup slack of
v1.1 was +28.1 ps and that of run 27 is +10.7 ps, so the recovery spent 17.4 ps of it.
Trial 28a ran the placement and tree stages of c1e72fc from run 27's scan database without
the macro gates on the tap outputs (marked with a star). Trial 28b ran the tree stage with that
change from 28a's placement. Both went on to the global route at 6 threads. Run 28 is ``make
signoff`` from a clean checkout of 2df4e2d with an empty build folder, run once from start to
end. Its ``v1.2`` row is the sign-off command's run in it, with ``--record``. The setup slack of run 28 is +10.6 ps, so release 1.2 spent 17.5 ps of v1.1's
+28.1 ps, 12.3 ps of it in the ECO round's swap of SLVT cells to LVT. Run 29 is the same
command from another clean checkout of 2df4e2d, and its stages are byte for byte run 28's.
Trial 29r ran the global route, detailed route and ECO round of c6d9f01 from run 28's tree
database with every layer's resistance times 1.25 (the plus sign), to judge the estimate. The
clock cost of each run from 25 on is in the table below.

Clock cost
----------

Mean ``clk`` arrival at the registers at SS, hold buffers in the database and the clock
network's power at the workload rate. The flow prints the first two at the end of every stage
from the tree on. Trials give the mean before the tree stage's repair and the power of the
stage's estimate; the sign-off command gives the power of a sign-off row.

.. table::

   ===== ============== ============ ============ ============
   run   stage          mean arrival hold buffers clock power
   ===== ============== ============ ============ ============
   25    clock tree     483.6 ps     6,310        10.60 mW
   25    global route   --           6,943        --
   v1.1  sign-off       475.1 ps     6,997        10.60 mW
   25a   clock tree     531.3 ps     2,993        8.09 mW
   25b   clock tree     586.2 ps     3,206        6.46 mW
   25c   clock tree     483.6 ps     3,291        10.60 mW
   25d   clock tree     437.8 ps     2,826        12.42 mW
   25d   global route   469.2 ps     2,961        --
   25e   clock tree     485.2 ps     3,291        9.77 mW
   25f   clock tree     442.9 ps     3,377        14.75 mW
   25j   clock tree     364.0 ps     5,078        8.33 mW
   27    clock tree     364.0 ps     5,078        --
   27    global route   374.9 ps     5,432        --
   27    detailed route 335.7 ps     5,432        --
   27    ECO round      335.7 ps     5,439        --
   27    sign-off       335.7 ps     5,439        8.45 mW
   28a   clock tree     363.6 ps     3,981        8.43 mW
   28a   global route   374.3 ps     4,252        --
   28b   clock tree     373.4 ps     804          8.23 mW
   28b   global route   385.1 ps     966          --
   28    clock tree     373.4 ps     804          8.23 mW
   28    global route   385.1 ps     966          --
   28    detailed route 344.4 ps     966          --
   28    ECO round      344.4 ps     966          --
   v1.2  sign-off       344.4 ps     966          8.37 mW
   29    sign-off       344.4 ps     966          8.37 mW
   29r   global route   400.7 ps     1,102        --
   29r   detailed route 343.9 ps     1,102        --
   29r   ECO round      343.9 ps     1,105        --
   33    clock tree     363.0 ps     774          --
   33    global route   338.2 ps     862          --
   33    detailed route 343.7 ps     862          --
   33    ECO round      343.7 ps     1,024        --
   v1.3  sign-off       343.7 ps     1,024        8.35 mW
   34    clock tree     365.7 ps     711          --
   34    global route   342.2 ps     812          --
   34    detailed route 347.5 ps     812          --
   35    clock tree     365.7 ps     711          --
   35    global route   341.2 ps     811          --
   35    detailed route 346.6 ps     811          --
   37    ECO round      346.8 ps     897          --
   38    clock tree     364.8 ps     718          --
   38    global route   340.7 ps     824          --
   38    detailed route 342.4 ps     824          --
   38    ECO round      342.4 ps     934          --
   v1.4  sign-off       342.4 ps     934          8.13 mW
   40    clock tree     365.6 ps     684          --
   40    global route   341.6 ps     782          --
   40    detailed route 352.0 ps     782          --
   40    ECO round      351.9 ps     913          --
   v1.5  sign-off       351.9 ps     913          8.14 mW
   ===== ============== ============ ============ ============

Correlation and margins
-----------------------

Each full run's routed database against the requirements' figures: the share of the 1,000
worst ``clk`` endpoints whose estimated slack falls within 25 ps of the extracted one (95%
needed), the largest wire capacitance difference of any layer (5% allowed), and the setup
slack that each stage's next stage loses at 95% of those endpoints against the stage's
margin, or from run 34 on the largest loss over all of them, which the margin must cover.
Run 13 had no layer fit.

.. table::

   ===== ============ =========== ================== ================== ==================
   run   slack within worst layer placement loss     tree loss          global route loss
         25 ps        capacitance against margin     against margin     against margin
   ===== ============ =========== ================== ================== ==================
   13    92.8%        +34.7% (M2) 113 against 30     53 against 20      6.5 against 25
   14    83.3%        +2.5%       100.1 against 30   45.6 against 20    48.0 against 25
   15    82.3%        +2.0% (M6)  99.9 against 100   28.0 against 50    30.3 against 25
   17    92.9%        +4.2% (M7)  111.7 against 100  59.0 against 50    36.3 against 25
   20    72.4%        +7.6% (M7)  111.4 against 120  59.0 against 65    44.6 against 40
   21    83.7%        +1.6% (M2)  111.4 against 120  59.0 against 65    41.5 against 40
   v1.1  83.7%        +2.6% (M7)  111.4 against 120  55.6 against 65    45.1 against 40
   27    88.5%        +22.4% (M7) see note           46.9 against 65    27.9 against 40
   v1.2  84.8%        -17.7% (M7) 114.7 against 120  44.0 against 65    31.3 against 40
   29r   94.3%        -10.7% (M7) --                 --                 see note
   30a   92.6%        -1.3% (M5)  114.0 against 120  66.0 against 65    28.1 against 40
   30    91.1%        +10.1% (M7) 95.2 against 120   54.5 against 75    20.2 against 40
   31    90.3%        +4.5% (M7)  96.3 against 120   56.6 against 75    23.1 against 40
   v1.3  90.3%        +4.5% (M7)  96.3 against 120   56.6 against 75    23.1 against 40
   34    --           --          117.9 against 120  105.2 against 75   62.9 against 40
   34a   --           --          --                 --                 71.0 against 70
   35    93.8%        +24.0% (M7) 117.9 against 120  112.0 against 115  76.8 against 70
   37    81.4%        +11.4% (M7) 118.0 against 120  83.7 against 115   78.1 against 70
   38    86.6%        +6.7% (M7)  129.8 against 120  84.1 against 115   64.0 against 70
   v1.4  86.6%        +6.7% (M7)  129.8 against 120  84.1 against 115   64.0 against 70
   39    91.7%        +2.6% (M6)  96.4 against 120   86.9 against 115   61.2 against 70
   41    93.1%        +2.6% (M6)  96.4 against 120   86.9 against 115   61.2 against 70
   v1.5  93.1%        +2.6% (M6)  96.4 against 120   86.9 against 115   61.2 against 70
   ===== ============ =========== ================== ================== ==================

In run 27, 284 of the tree stage's 1,000 worst endpoints are the enables of clock gate copies
that the tree stage adds, which the placement stage does not have, so ``make margins`` fails
the placement margin. The other endpoints lost 68.9 ps at 95% against 120 ps. The M7 figure
of run 27 is 433 against 354 fF, 0.35% of the block's wire capacitance.

Run 28 has the gate copies from the placement stage on, so every margin is judged on all
endpoints. Its M7 figure is 299.7 against 364.2 fF, 0.4% of the block's wire capacitance.
Trial 29r's correlation was measured on its ECO database with its own resistance values, and
``make margins`` was not run on it. Its global route read +14.5 ps and its detailed route +25.0
ps.

Trial 30a and run 30 use the estimate of fa6c13e, refitted to trial 29r's database with clock
nets on their own values and resistance from extracted delays
(``19-wire-estimate-by-class.rst``). The tree margin of trial 30a was still 65 ps; run 30
takes 75 ps. Trial 30a ran the tree, routes and ECO round of 306289d from run 28's placed
database at 6 threads. Run 30 started at fde91a4 from a clean checkout and went on at cb149b6
from its global placement and at fa6c13e from its detailed route, in the same folder, after its
ECO round stopped on a hold check; its sign-off row fails the port skew of ``clocks``.

Trial 31a ran the tree and global route of 46345c3 from run 30's placed database at 6
threads, and its global route database is byte for byte run 31's. Run 31 is a clean ``make
signoff`` of 46345c3 that stopped at the view check (``20-port-registers-and-release-1.3.rst``),
so its margins and correlation were run by hand on its databases and it has no sign-off row. Run 32 is
a clean ``make signoff`` of ea5ad65, which ended in its ECO round when the session ended. Run 33
is the release run of 1.3, ``make signoff`` from a clean checkout of 1eb34d3 (flow files of
ea5ad65) with an empty build folder. The sign-off command refused ``--record`` and
``--release`` in one run, and was then run on run 33's database with each. Its ``v1.3`` row is
the run with ``--record``. Every stage of run 33 gave run 31's figures.

Run 34 is ``make signoff`` from a clean checkout of 90083ac with an empty build folder. Its ECO
stage stopped after three rounds, went on at 317a39c in the same folder, and was stopped in its
second round. Trial 34a ran the global and detailed routes of 90083ac with a 70 ps global route
margin from run 34's tree at 4 threads. Run 35 is ``make signoff`` of a108977 in a folder that
held run 34's stages to placement, which a108977 does not change; its tree, global route and
detailed route are a108977's. Its ECO stage ran at 317a39c, bddbfaa, 093561a and c6e5e81
without a result: the first and third attempts were stopped, and the second and fourth stopped
on a hold miss at FF. The c6e5e81 row is the fourth round's input. At 50a5741 the stage gave
its database (``21-configuration-copy-and-stage-margins.rst``). Its correlation row is ``make correlation`` on
that database, on which M6 also misses, at +5.1%.

Run 36 is ``make signoff`` from a clean checkout of 684662a with an empty build folder, beside
run 37, and repeats every stage of run 35; its sign-off step was stopped. Runs 37 and 38 are
``make signoff SIGNOFF_ARGS=--record`` from clean checkouts of 96a0ad5 and 749e8ba with empty
build folders, at 8 flow threads, and the sign-off command then ran on each final database
with ``--release``. Run 38 is the release run of 1.4
(``22-kept-global-route-and-release-1.4.rst``), and its ``v1.4`` rows are the sign-off
command's run with ``--record``.

Trial 39 ran the flow of 67ba5c0 from run 38's scan database at 8 threads. Runs 40 and 41 are
``make signoff SIGNOFF_ARGS=--record`` from clean checkouts of 67ba5c0 and 2132a34 with empty
build folders, at 8 flow threads, side by side for part of their time. Their placed and final databases are byte for byte trial
39's. Run 41
is the release run of 1.5 (``23-gate-lead-and-release-1.5.rst``), and its ``v1.5`` rows are
the sign-off command's run with ``--record``. From 2132a34, ``make correlation`` takes the
estimated slack on the kept global route, so trial 39 and run 40 read 91.7% with the check of
67ba5c0 and run 41 reads 93.1% on the same database.
