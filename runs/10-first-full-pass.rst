First full pass to GDS and sign-off
===================================

Run 13 took the RTL of run 4 from synthesis to a routed database and a GDS with the stage
scripts of d6f75d7 (the narrower rail stacks of ``09-detailed-route-m3-shorts.rst``), at 8
threads. The finish stage and the GDS ran on the detailed route, because the ECO round did
not complete (below). ``signoff run signoff/vrt.toml`` then ran whole on that database, in
``func`` and ``shift`` at the SS, TT and FF corners, in 32 minutes.

.. image:: vrt_final.png
   :width: 600
   :alt: routed vrt, supply grid hidden

Stages
------

.. table::

   ================ ========= ========== ========= ======== ==============================
   stage            setup     TNS (ps)   hold      cells    note
                    WNS (ps)             WNS (ps)
   ================ ========= ========== ========= ======== ==============================
   placement        > +30     0          --        --       ideal clocks, no repair needed
   clock tree       +21.4     0          +7.5      68,227   5,903 hold buffers
   global route     -38.9     -192.6     -33.4     68,548   before repair -17.1 and -4.0
   detailed route   -37.1     -110.7     -29.9     68,548   extracted, 6 router markers
   ================ ========= ========== ========= ======== ==============================

Global route left no overflow. With the rail stacks narrowed, M3 has 1,043,355 tracks of
resource against 649,121 before, and the router took the wires down: M2 36%, M3 35%, M4 22%,
M5 13%, M6 5% and M7 0.5% in use. Detailed routing fell from 18,601 violations after the
first pass to 2,881, 2,006, 111 and 16, and ended at 6 after 64 passes in 75 minutes. The
congestion map is ``vrt_groute_congestion.png``.

.. image:: vrt_groute_congestion.png
   :width: 600
   :alt: routing congestion after global route

Timing was lost after repair at global route, with cells moved by at most 2.4 um in
legalisation. The worst paths show the cause in the routed clock nets. The top net of the tree
under tap 1 carries 65.6 fF, and the buffer after it takes 76 ps at the fast corner and 92 ps at
the slow one. The tree was built on estimates of M5 and M6, and the router took the clock nets
from M4 upwards.

The ECO round stopped twice. Its setup repair first failed on buffering
(``RSZ-0074 Failed to build tree from global routes``). With buffering left out, it resized
cells and inserted 120 hold buffers, but the detailed route after it ended with 2,301,143
violations and ``checkConnectivity break, net desc_data[11]``. The finish stage therefore starts
from the detailed route until the ECO round is fixed (``FINISH_FROM`` in ``flow/backend.mk``).

Sign-off
--------

.. code-block:: text

   FAIL  routing      5 of 6 items passed
   FAIL  drc          3 of 11 items passed
   FAIL  slack        29 of 36 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  electrical   10 of 13 items passed
   PASS  lvs equiv rtl gatesim crossings structure size placement macros grid ir power
   PASS  design bench coverage mutants corners parasitics sdc constrained exceptions goals

.. table::

   ============================ ============ ============ ==========================================
   mode and corner              setup (ps)   hold (ps)    worst path
   ============================ ============ ============ ==========================================
   func, SS                     -37.1        -24.8        setup: lookup crossbar ``entry_used`` to
                                                          ``delay_tag``; hold: window loader write
                                                          data to a window bank port register
   func, TT                     +185.1       -19.5        hold: lookup crossbar scan path
   func, FF                     +226.4       -29.9        hold: lookup crossbar scan path
                                                          (``delay_queue[2]`` to ``delay_valid[4]``)
   shift, SS                    +756.5       -99.0        hold: ``rst_n`` to the first flop of the
                                                          core reset synchroniser
   shift, TT                    +801.7       -82.0        as at SS
   shift, FF                    +827.1       -73.2        as at SS
   ============================ ============ ============ ==========================================

Every failing item stands in ``signoff/pending`` with its figure. A second whole run on the
same database with the pending list in place and ``--record`` ended ``SIGNOFF OPEN vrt (not
signed off): 23 passed; open: routing, drc, slack, clocks, electrical`` and wrote
``runs/signoff.csv``. The causes:

- Setup and functional hold: the loss after global route above, left unrepaired without
  the ECO round (5 setup endpoints, 155 hold endpoints at FF).
- Hold in ``shift``: the flow repairs hold against the functional constraints, in which
  ``rst_n`` is a bounded asynchronous input with no hold check. In ``shift`` the tester
  drives it through the bypassed synchroniser, and 57 to 156 scan and reset paths miss.
- Clock pin slew at TT, 83 ps against 60 ps on 36 register pins, and macro clock slew at
  SS, 391 ps against 320 ps on 11 macros, where an ``ICGx1`` drives the macro's clock pin.
- 49 ports meet logic with no buffer, since the flow inserts no port buffers.
- Routing and DRC: the double-width rule on the clock trunk gives widths that the deck
  forbids (``M*.W.3``, 25 markers) and jogs on M5 (6 router markers, 2 ``M5.AUX.3``). The
  M8 straps drawn by ``flow/pdn.tcl`` have cuts that are not the deck's V8 size (13,840
  ``V8.W.1`` markers), 36 cut spacing markers and 8 short strap ends at the macro halos.

The static drop at the workload's power (88.2 mW, 66.3 mW of it in the macros), fed only at
the 231 and 233 strap ends on the core edge, is 1.62% (11.3 mV), within the 3% limit. LVS,
equivalence, the RTL match, gate-level simulation and crossings pass.

Project checks
--------------

On the same database, the SLVT share is 18.9% of 68,548 cells (``flow/check_cells.tcl``).
``make rc-fit`` wrote ``flow/layer_rc.tcl`` from its extraction, and ``make correlation``
then compared the estimate with that extraction:

.. code-block:: text

   layer  estimated fF  extracted fF  difference  result
   M2          28925.0       21472.1      +34.7%  FAIL
   M3          31857.8       33301.9       -4.3%  PASS
   M4          23709.3       25149.8       -5.7%  FAIL
   M5          14596.2       14615.6       -0.1%  PASS
   M6           4863.9        4796.3       +1.4%  PASS
   M7            428.1         455.5       -6.0%  FAIL
   within 25 ps: 928 of 1000 (92.8%), 95% needed

The least-squares fit over nets leaves M2 far from its extracted share, so the fit must be
weighted by layer totals before the stages read it. ``make margins`` compared the endpoint
slacks of the stages:

.. code-block:: text

   stage         margin  loss at 95%  largest loss  covered  result
   placement      30 ps     113.1 ps      313.1 ps     9.5%  FAIL
   clock tree     20 ps      53.4 ps       93.1 ps    47.4%  FAIL
   global route   25 ps       6.5 ps       25.2 ps    99.9%  PASS

Placement times ideal clocks, so the tree's skew of up to 125 ps falls on the first stage
after it. The margins of placement and the clock tree must come from these losses, or the
estimates must take the tree into account.

The hand-off views were written from this database with the rules of ``flow/views.mk``, run
separately on its folder, and their check passed: an abstract of 314.28 by 159.3 um, a slow and
a fast model of 563 arc sets each (``clk`` to ``desc_ready`` 767.9 ps slow, 482.0 ps fast),
the netlist, the SPEF, the GDS and an SDC with 767 port delays against a reference pin. The
39 ports without an arc are the unread inputs, the constant outputs and the two scan
controls held by case analysis.

The scan shift through the final netlist (the script of ``make scan-shift-final`` on this
database's netlist) passed on all 16 chains, 1,030 bits compared over 879 shift cycles. The
four-state check ran on the RTL in CI, not on this netlist.
